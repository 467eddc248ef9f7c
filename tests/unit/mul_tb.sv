// Unit bench of the two-stage multiplier at the lane and vertical operand widths.
module mul_tb;

  localparam int BEATS = 20000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic valid_in = 1'b0;
  logic valid_partial = 1'b0;
  logic clk_partial;
  logic clk_product;

  logic signed [23:0] lane_data;
  logic signed [15:0] vert_data;
  logic signed [11:0] weight;
  logic signed [35:0] lane_product;
  logic signed [27:0] vert_product;

  longint expected_lane [$];
  longint expected_vert [$];
  int     expected_cycle [$];
  int     cycle = 0;
  int     errors = 0;
  int     checked = 0;

  always #5 clk = ~clk;

  mwi_clock_gate u_gate_partial (.clk(clk), .enable(valid_in), .scan_en(scan_en), .gclk(clk_partial));
  mwi_clock_gate u_gate_product (.clk(clk), .enable(valid_partial), .scan_en(scan_en), .gclk(clk_product));

  mwi_mul #(.DATA_WIDTH(24), .WEIGHT_WIDTH(12)) u_lane_mul (
    .clk_partial (clk_partial),
    .clk_product (clk_product),
    .data        (lane_data),
    .weight      (weight),
    .product     (lane_product)
  );

  mwi_mul #(.DATA_WIDTH(16), .WEIGHT_WIDTH(12)) u_vert_mul (
    .clk_partial (clk_partial),
    .clk_product (clk_product),
    .data        (vert_data),
    .weight      (weight),
    .product     (vert_product)
  );

  always @(posedge clk) begin
    valid_partial <= valid_in;
    cycle <= cycle + 1;
  end

  // OPERANDS
  function automatic logic [31:0] pick(input int width);
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 32'(1) << (width - 1);
      1: return (32'(1) << (width - 1)) - 1;
      2: return '0;
      3: return '1;
      4: return 32'($urandom_range(0, 63));
      default: return $urandom;
    endcase
  endfunction

  // STIMULUS AND CHECK
  initial begin
    int issued = 0;
    while (issued < BEATS || expected_cycle.size() != 0) begin
      @(negedge clk);
      if (expected_cycle.size() != 0 && expected_cycle[0] == cycle) begin
        checked++;
        if (longint'(lane_product) != expected_lane[0] || longint'(vert_product) != expected_vert[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("mul_tb: mismatch at cycle %0d: lane %0d expected %0d, vertical %0d expected %0d",
                     cycle, lane_product, expected_lane[0], vert_product, expected_vert[0]);
          end
        end
        void'(expected_cycle.pop_front());
        void'(expected_lane.pop_front());
        void'(expected_vert.pop_front());
      end
      valid_in = issued < BEATS && $urandom_range(0, 3) != 0;
      lane_data = 24'(pick(24));
      vert_data = 16'(pick(16));
      weight = 12'(pick(12));
      if (valid_in) begin
        expected_lane.push_back(longint'(lane_data) * longint'(weight));
        expected_vert.push_back(longint'(vert_data) * longint'(weight));
        expected_cycle.push_back(cycle + 2);
        issued++;
      end
    end
    if (errors == 0 && checked == BEATS) begin
      $display("mul_tb: PASS (%0d products checked)", checked);
    end else begin
      $display("mul_tb: FAIL (%0d errors, %0d of %0d checked)", errors, checked, BEATS);
    end
    $finish;
  end

endmodule
