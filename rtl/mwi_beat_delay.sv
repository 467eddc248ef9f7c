// Delay of the beat valid and flags by the lane depth, with the stage valids for the lanes' clock gates.
module mwi_beat_delay (
  input  logic        clk,
  input  logic        rst_n,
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
  // The flags load every cycle and are read only with their valid, so they need no clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        flags_q[stage] <= '0;
      end
    end else begin
      flags_q[1] <= beat_flags;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        flags_q[stage] <= flags_q[stage-1];
      end
    end
  end

  // OUTPUTS
  assign valid_stage = {valid_q[DEPTH-1:1], beat_valid};
  assign res_valid   = valid_q[DEPTH];
  assign res_flags   = flags_q[DEPTH];
  assign idle        = ~|valid_q;

endmodule
