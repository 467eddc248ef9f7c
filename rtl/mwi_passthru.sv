// Two pipeline stages of the neighbour's bus, on no reset.
module mwi_passthru (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          pt_in_valid,
  input  logic [191:0]  pt_in_data,
  output logic          pt_out_valid,
  output logic [191:0]  pt_out_data
);

  logic          stage1_valid;
  logic [191:0]  stage1_data;
  logic          clk_stage1;
  logic          clk_stage2;

  // VALID STAGES
  // No reset here: the neighbour's traffic must pass while this block is in reset
  always_ff @(posedge clk) begin
    stage1_valid <= pt_in_valid;
    pt_out_valid <= stage1_valid;
  end

  // DATA STAGES
  mwi_clock_gate u_gate_stage1 (
    .clk     (clk),
    .enable  (pt_in_valid),
    .scan_en (scan_en),
    .gclk    (clk_stage1)
  );

  mwi_clock_gate u_gate_stage2 (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (clk_stage2)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_data <= pt_in_data;
  end

  always_ff @(posedge clk_stage2) begin
    pt_out_data <= stage1_data;
  end

endmodule
