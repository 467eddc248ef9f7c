// Delay of the beat valid and flags by the lane depth, with the stage valids for the lanes' clock gates.
module mwi_beat_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,    // cycle 0
  input  logic [5:0]  beat_flags,
  output logic [4:0]  valid_stage,   // beat valid in cycles 0 .. 4
  output logic        res_valid,     // cycle 5
  output logic [5:0]  res_flags,
  output logic        idle
);

  localparam int DEPTH = 5;

  logic [DEPTH:1]  valid_q;
  logic [5:0]      flags_q [1:DEPTH];

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], beat_valid};
    end
  end

  // FLAG PIPELINE
  // A stage loads only while it or the stage before it holds a flag. Zero
  // shifted into zero changes nothing, so every stage holds what it would
  // hold if it loaded in every cycle.
  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_flags
    logic [5:0] flags_in;
    logic       flags_gclk;
    logic [5:0] flags;

    if (stage == 1) begin : g_first
      assign flags_in = beat_flags;
    end else begin : g_next
      assign flags_in = flags_q[stage-1];
    end

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (|flags_in || |flags),
      .scan_en (scan_en),
      .gclk    (flags_gclk)
    );

    always_ff @(posedge flags_gclk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        flags <= flags_in;
      end
    end

    assign flags_q[stage] = flags;
  end

  // OUTPUTS
  assign valid_stage = {valid_q[DEPTH-1:1], beat_valid};
  assign res_valid   = valid_q[DEPTH];
  assign res_flags   = flags_q[DEPTH];
  assign idle        = ~|valid_q;

endmodule
