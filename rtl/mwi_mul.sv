// Two-stage signed multiplier with the weight split into a signed upper and an unsigned lower half.
module mwi_mul #(
  parameter int DATA_WIDTH   = 24,
  parameter int WEIGHT_WIDTH = 12,
  parameter int LOW_WIDTH    = 6
) (
  input  logic                                 clk_partial,   // gated clock of the partial-product register
  input  logic                                 clk_product,   // gated clock of the product register
  input  logic signed [DATA_WIDTH-1:0]         data,
  input  logic signed [WEIGHT_WIDTH-1:0]       weight,
  output logic signed [DATA_WIDTH+WEIGHT_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH    = WEIGHT_WIDTH - LOW_WIDTH;
  localparam int PARTIAL_WIDTH = DATA_WIDTH + LOW_WIDTH;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + WEIGHT_WIDTH;

  logic signed [HIGH_WIDTH-1:0]    weight_high;
  logic signed [LOW_WIDTH:0]       weight_low;
  logic signed [PARTIAL_WIDTH-1:0] partial_high;
  logic signed [PARTIAL_WIDTH-1:0] partial_low;
  logic signed [PARTIAL_WIDTH-1:0] partial_high_q;
  logic signed [PARTIAL_WIDTH-1:0] partial_low_q;
  logic signed [PRODUCT_WIDTH-1:0] high_shifted;
  logic signed [PRODUCT_WIDTH-1:0] low_extended;

  // WEIGHT SPLIT
  // weight = weight_high * 2^LOW_WIDTH + weight_low, with the lower half taken as unsigned
  assign weight_high = weight[WEIGHT_WIDTH-1:LOW_WIDTH];
  assign weight_low  = {1'b0, weight[LOW_WIDTH-1:0]};

  // STAGE 1: PARTIAL PRODUCTS
  assign partial_high = data * weight_high;
  assign partial_low  = data * weight_low;

  always_ff @(posedge clk_partial) begin
    partial_high_q <= partial_high;
    partial_low_q  <= partial_low;
  end

  // STAGE 2: PRODUCT
  assign high_shifted = {partial_high_q, {LOW_WIDTH{1'b0}}};
  assign low_extended = {{(PRODUCT_WIDTH-PARTIAL_WIDTH){partial_low_q[PARTIAL_WIDTH-1]}}, partial_low_q};

  always_ff @(posedge clk_product) begin
    product <= high_shifted + low_extended;
  end

endmodule
