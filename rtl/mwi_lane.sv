// One lane: horizontal 4-tap filter of x and y with rounding and saturation to signed 16 bit.
module mwi_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        valid_stage,   // beat valid in cycles 0 .. 4
  input  logic [4*48-1:0]   beat_cols,     // tap k column {vy, vx} at [48k +: 48]
  input  logic              cols_new,      // beat_cols loaded at the last edge
  input  logic [3:0]        beat_phase,    // phase fx of this lane
  input  logic [64*12-1:0]  cfg_kernel,    // w[p][k] at [(4p+k)*12 +: 12]
  output logic [31:0]       res            // {y, x}, cycle 5
);

  localparam int TAPS          = 4;
  localparam int COORD_WIDTH   = 24;
  localparam int WEIGHT_WIDTH  = 12;
  localparam int PRODUCT_WIDTH = COORD_WIDTH + WEIGHT_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 2;
  localparam int SHIFT         = 14;
  // Sum bits below SHIFT-1 reach the result only through the carry, so the sum register starts there
  localparam int KEPT_WIDTH    = SUM_WIDTH - SHIFT + 1;
  localparam int ROUND_WIDTH   = SUM_WIDTH - SHIFT;

  logic clk_operand;
  logic clk_columns;
  logic clk_partial;
  logic clk_product;
  logic clk_sum;
  logic clk_result;

  logic [TAPS*WEIGHT_WIDTH-1:0]     weights_selected;
  logic [TAPS*WEIGHT_WIDTH-1:0]     weights_q;
  logic [TAPS*48-1:0]               cols_q;
  logic signed [PRODUCT_WIDTH-1:0]  product_x [TAPS];
  logic signed [PRODUCT_WIDTH-1:0]  product_y [TAPS];
  logic signed [SUM_WIDTH-1:0]      sum_x;
  logic signed [SUM_WIDTH-1:0]      sum_y;
  logic signed [KEPT_WIDTH-1:0]     sum_x_q;
  logic signed [KEPT_WIDTH-1:0]     sum_y_q;
  logic signed [ROUND_WIDTH-1:0]    rounded_x;
  logic signed [ROUND_WIDTH-1:0]    rounded_y;
  logic signed [15:0]               result_x;
  logic signed [15:0]               result_y;

  // SATURATION TO SIGNED 16 BIT
  function automatic logic [15:0] saturate(input logic [ROUND_WIDTH-1:0] value);
    logic in_range;
    in_range = value[ROUND_WIDTH-1:15] == {(ROUND_WIDTH-15){value[15]}};
    if (in_range) begin
      return value[15:0];
    end
    return value[ROUND_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // STAGE CLOCK GATES
  // The gate of each register bank opens with the valid of the data that it loads
  mwi_clock_gate u_gate_operand (
    .clk     (clk),
    .enable  (valid_stage[0]),
    .scan_en (scan_en),
    .gclk    (clk_operand)
  );

  // The column copy loads in the cycle after beat_cols does, so in the cycle
  // after a beat's issue it holds that beat's columns, whatever the stalls
  mwi_clock_gate u_gate_columns (
    .clk     (clk),
    .enable  (cols_new),
    .scan_en (scan_en),
    .gclk    (clk_columns)
  );

  mwi_clock_gate u_gate_partial (
    .clk     (clk),
    .enable  (valid_stage[1]),
    .scan_en (scan_en),
    .gclk    (clk_partial)
  );

  mwi_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (valid_stage[2]),
    .scan_en (scan_en),
    .gclk    (clk_product)
  );

  mwi_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (valid_stage[3]),
    .scan_en (scan_en),
    .gclk    (clk_sum)
  );

  mwi_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (valid_stage[4]),
    .scan_en (scan_en),
    .gclk    (clk_result)
  );

  // CYCLE 1: WEIGHT SELECT AND OPERAND REGISTERS
  assign weights_selected = cfg_kernel[beat_phase*TAPS*WEIGHT_WIDTH +: TAPS*WEIGHT_WIDTH];

  // The weights take a reset so that copies made by the layout's cloning step start equal
  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      weights_q <= '0;
    end else begin
      weights_q <= weights_selected;
    end
  end

  always_ff @(posedge clk_columns) begin
    cols_q <= beat_cols;
  end

  // CYCLES 2 AND 3: MULTIPLIERS
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    mwi_mul #(
      .DATA_WIDTH   (COORD_WIDTH),
      .WEIGHT_WIDTH (WEIGHT_WIDTH)
    ) u_mul_x (
      .clk_partial (clk_partial),
      .clk_product (clk_product),
      .data        (cols_q[48*tap +: COORD_WIDTH]),
      .weight      (weights_q[WEIGHT_WIDTH*tap +: WEIGHT_WIDTH]),
      .product     (product_x[tap])
    );

    mwi_mul #(
      .DATA_WIDTH   (COORD_WIDTH),
      .WEIGHT_WIDTH (WEIGHT_WIDTH)
    ) u_mul_y (
      .clk_partial (clk_partial),
      .clk_product (clk_product),
      .data        (cols_q[48*tap+COORD_WIDTH +: COORD_WIDTH]),
      .weight      (weights_q[WEIGHT_WIDTH*tap +: WEIGHT_WIDTH]),
      .product     (product_y[tap])
    );
  end

  // CYCLE 4: 4-TAP SUMS
  assign sum_x = SUM_WIDTH'(product_x[0]) + SUM_WIDTH'(product_x[1]) + SUM_WIDTH'(product_x[2]) + SUM_WIDTH'(product_x[3]);
  assign sum_y = SUM_WIDTH'(product_y[0]) + SUM_WIDTH'(product_y[1]) + SUM_WIDTH'(product_y[2]) + SUM_WIDTH'(product_y[3]);

  always_ff @(posedge clk_sum) begin
    sum_x_q <= sum_x[SUM_WIDTH-1:SHIFT-1];
    sum_y_q <= sum_y[SUM_WIDTH-1:SHIFT-1];
  end

  // CYCLE 5: ROUND HALF UP AND SATURATE
  // Adding 2^13 and shifting right by 14 is the same as adding sum bit 13 to sum bits 37..14
  assign rounded_x = sum_x_q[KEPT_WIDTH-1:1] + ROUND_WIDTH'(sum_x_q[0]);
  assign rounded_y = sum_y_q[KEPT_WIDTH-1:1] + ROUND_WIDTH'(sum_y_q[0]);

  assign result_x = saturate(rounded_x);
  assign result_y = saturate(rounded_y);

  always_ff @(posedge clk_result) begin
    res <= {result_y, result_x};
  end

endmodule
