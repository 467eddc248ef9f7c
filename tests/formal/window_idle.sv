// Proof that the window's idle output does not change when its prefetch_wanted term is
// left out (mutant 106). The mutated unit differs from the original only in that
// output expression, which nothing inside the unit reads, so both hold the same state
// under the same inputs, and the proof compares the two expressions on that state.
// Each step is one clk cycle: no register in the fan-in of idle is on a gated clock.
// Field widths and frame limits are the frame package's, of the released block or, with
// the define MWI_WIDE, of the 2048-wide derivative.
module window_idle import mwi_frame_pkg::*; (
  input logic        clk,
  input logic        rst_n,
  input logic [WIDTH_BITS-1:0]  cfg_width,
  input logic [HEIGHT_BITS-1:0] cfg_height,
  input logic [1:0]  cfg_scode,
  input logic [COLUMN_BITS-1:0] cfg_gx,
  input logic        pp_we,
  input logic        pp_half,
  input logic [BANK_ADDR_BITS-1:0] pp_addr,
  input logic        pp_line_done,
  input logic        out_stall,
  input logic [5:0]  box_free
);

  logic [1:0]   pp_full;
  logic         beat_valid;
  logic [191:0] beat_cols;
  logic [15:0]  beat_phase;
  logic [5:0]   beat_flags;
  logic         idle;

  mwi_window u_window (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_width (cfg_width), .cfg_height (cfg_height), .cfg_scode (cfg_scode), .cfg_gx (cfg_gx),
    .pp_we (pp_we), .pp_half (pp_half), .pp_addr (pp_addr), .pp_wdata (48'd0),
    .pp_line_done (pp_line_done), .pp_full (pp_full), .out_stall (out_stall), .box_free (box_free),
    .beat_valid (beat_valid), .beat_cols (beat_cols), .beat_cols_new (), .beat_phase (beat_phase),
    .beat_flags (beat_flags), .idle (idle)
  );

  // RESET IN THE FIRST CYCLE
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
  end

  // CONFIGURATION AS THE BLOCK GIVES IT
  // A valid configuration (interface, Configuration packet) with Gx = ceil(W / S) + 3. It
  // changes only while the block is idle, and a frame reaches the window only after the
  // vertical pass has written a line, so it has held for two cycles whenever the window
  // is not idle.
  localparam int CFG_BITS = WIDTH_BITS + HEIGHT_BITS + 2 + COLUMN_BITS;

  logic [WIDTH_BITS-1:0]  spacing;
  logic [COLUMN_BITS-1:0] columns;
  logic [CFG_BITS-1:0]    cfg_now;
  logic [CFG_BITS-1:0]    cfg_q1 = '0;
  logic [CFG_BITS-1:0]    cfg_q2 = '0;

  assign spacing = cfg_scode == 2'd0 ? WIDTH_BITS'(8) : cfg_scode == 2'd1 ? WIDTH_BITS'(16) : WIDTH_BITS'(32);
  assign columns = COLUMN_BITS'((cfg_width + spacing - WIDTH_BITS'(1)) / spacing + WIDTH_BITS'(3));
  assign cfg_now = {cfg_width, cfg_height, cfg_scode, cfg_gx};

  always_ff @(posedge clk) begin
    cfg_q1 <= cfg_now;
    cfg_q2 <= cfg_q1;
  end

  always_comb begin
    if (!idle) begin
      assume (cfg_width >= WIDTH_BITS'(64) && cfg_width <= WIDTH_BITS'(FRAME_WIDTH_MAX) && cfg_width[1:0] == 2'd0);
      assume (cfg_height >= HEIGHT_BITS'(16) && cfg_height <= HEIGHT_BITS'(FRAME_HEIGHT_MAX));
      assume (cfg_scode != 2'd3);
      assume (cfg_gx == columns);
      assume (cfg_now == cfg_q1 && cfg_q1 == cfg_q2);
    end
  end

  // MUTATED EXPRESSION
`ifdef CONTROL
  // Control: the pp_full term left out instead, which does change idle
  logic idle_mutant;
  assign idle_mutant = !u_window.issue_valid
                    && u_window.at_line_start
                    && u_window.next_py == HEIGHT_BITS'(0)
                    && u_window.next_line_count == 3'd0
                    && !u_window.next_line_tag1_valid
                    && !u_window.next_line_tag2_valid
                    && u_window.stream_ok == 2'b00
                    && !u_window.stream_tag1_valid
                    && !u_window.stream_tag2_valid
                    && u_window.fifo_count == 2'd0
                    && !u_window.prefetch_valid
                    && !u_window.prefetch_wanted;
`else
  logic idle_mutant;
  assign idle_mutant = !u_window.issue_valid
                    && u_window.at_line_start
                    && u_window.next_py == HEIGHT_BITS'(0)
                    && u_window.pp_full == 2'b00
                    && u_window.next_line_count == 3'd0
                    && !u_window.next_line_tag1_valid
                    && !u_window.next_line_tag2_valid
                    && u_window.stream_ok == 2'b00
                    && !u_window.stream_tag1_valid
                    && !u_window.stream_tag2_valid
                    && u_window.fifo_count == 2'd0
                    && !u_window.prefetch_valid;
`endif

  // PROPERTY
  always_comb begin
    if (!init) begin
      assert (idle == idle_mutant);
    end
  end

`ifdef COVER
  // Reached under the same assumptions: the crossing into the last cell of a line,
  // which clears prefetch_wanted, followed by the start of the next line
  logic dropped = 1'b0;

  always_ff @(posedge clk) begin
    if (u_window.prefetch_drop) begin
      dropped <= 1'b1;
    end
  end

  always_comb begin
    cover (dropped && u_window.take_start);
  end
`endif

endmodule
