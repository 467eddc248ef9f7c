// Four-state check that no control output of mwi is unknown once the power-up reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

  // RESET TIMES
  // Both resets fall before the first clock edge, so that nothing but the
  // reset can make an output known at the first check. Each is held for its
  // minimum length (interface document, section Resets) plus 1 ns, so that no
  // release falls on a clock edge.
  localparam real RESET_AT_NS    = 2.0;
  localparam real FIRST_CHECK_NS = 3.0;
  localparam real CLK_RESET_NS   = 101.0;
  localparam real FAB_RESET_NS   = 61.0;

  localparam real CLK_HALF_NS   = 3.125;
  localparam real FAB_HALF_NS   = 5.0;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam real DRIVE_SKEW_NS = 1.0;

  // TEST FRAME
  // 64 x 16 pixels at S = 8 with the bilinear table: Gx = 11, Gy = 5, one tile.
  localparam int WIDTH       = 64;
  localparam int HEIGHT      = 16;
  localparam int SPACING     = 8;
  localparam int GRID_X      = 11;
  localparam int GRID_Y      = 5;
  localparam int FRAME_BEATS = WIDTH / 4 * HEIGHT;
  localparam int FRAME_BOXES = 1;
  localparam int FRAME_LIMIT = 20000;

  // Chains hold at most about 1,000 flip-flops (specification, section Test).
  // Flip-flops without a reset are unknown until the shift has passed them.
  localparam int SHIFT_FLUSH  = 1100;
  localparam int SHIFT_CHECKS = 100;

  localparam int MAX_REPORTS = 20;

  // PORTS
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic [127:0] grid_tdata = '0;
  logic         grid_tvalid = 1'b0;
  logic         grid_tready;
  logic         grid_tlast = 1'b0;
  logic [0:0]   grid_tuser = 1'b0;
  logic [127:0] coord_tdata;
  logic         coord_tvalid;
  logic         coord_tready = 1'b1;
  logic         coord_tlast;
  logic [3:0]   coord_tuser;
  logic [63:0]  bbox_data;
  logic         bbox_valid;
  logic         bbox_ready = 1'b1;
  logic [191:0] pt_in_data = {6{32'h1234_5678}};
  logic         pt_in_valid = 1'b0;
  logic [191:0] pt_out_data;
  logic         pt_out_valid;
  logic [6:0]   err_flags;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  mwi dut (
    .clk          (clk),
    .fab_clk      (fab_clk),
    .rst_n        (rst_n),
    .fab_rst_n    (fab_rst_n),
    .grid_tdata   (grid_tdata),
    .grid_tvalid  (grid_tvalid),
    .grid_tready  (grid_tready),
    .grid_tlast   (grid_tlast),
    .grid_tuser   (grid_tuser),
    .coord_tdata  (coord_tdata),
    .coord_tvalid (coord_tvalid),
    .coord_tready (coord_tready),
    .coord_tlast  (coord_tlast),
    .coord_tuser  (coord_tuser),
    .bbox_data    (bbox_data),
    .bbox_valid   (bbox_valid),
    .bbox_ready   (bbox_ready),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .err_flags    (err_flags),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  real clk_half = CLK_HALF_NS;
  real fab_half = FAB_HALF_NS;

  initial begin
    #0.7;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    forever #(fab_half) fab_clk = ~fab_clk;
  end

  // CHECK STATE
  typedef enum {PHASE_RESET, PHASE_RUN, PHASE_SHIFT} phase_t;

  phase_t phase = PHASE_RESET;
  bit     reset_acted = 1'b0;
  int     clk_edges = 0;
  int     fab_edges = 0;
  int     shift_edges = 0;
  int     failures = 0;
  int     checks = 0;
  int     beats_seen = 0;
  int     boxes_seen = 0;

  // Narrower signals are extended with zeros, which are known
  task automatic expect_known(input string name, input logic [19:0] value, input int width);
    string bits;
    checks++;
    if ($isunknown(value)) begin
      failures++;
      bits = $sformatf("%b", value);
      if (failures <= MAX_REPORTS) begin
        $display("XCHECK FAIL at %0.3f ns (%s): %s = %s", $realtime,
                 phase == PHASE_SHIFT ? "shift" : (phase == PHASE_RUN ? "run" : "reset"), name,
                 bits.substr(20 - width, 19));
      end
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (phase == PHASE_SHIFT) begin
      shift_edges++;
    end
  end

  always @(posedge fab_clk) begin
    fab_edges++;
  end

  // FUNCTIONAL OUTPUTS
  // Sampled at every falling edge of either clock, away from the rising edges.
  task automatic check_functional();
    expect_known("grid_tready", grid_tready, 1);
    expect_known("coord_tvalid", coord_tvalid, 1);
    expect_known("coord_tlast", coord_tlast, 1);
    expect_known("coord_tuser", coord_tuser, 4);
    expect_known("bbox_valid", bbox_valid, 1);
    expect_known("err_flags", err_flags, 7);

    // pt_out_valid has no reset: it is known two clk edges after pt_in_valid is
    // driven, and pt_in_valid is driven from time 0.
    if (clk_edges >= 2) begin
      expect_known("pt_out_valid", pt_out_valid, 1);
    end
  endtask

  always @(negedge clk or negedge fab_clk) begin
    if (reset_acted && phase != PHASE_SHIFT) begin
      check_functional();
    end
  end

  // SCAN OUTPUTS IN SHIFT
  // scan_out of chains 0 to 2 follows fab_clk, of chains 3 to 19 clk.
  always @(negedge clk) begin
    if (phase == PHASE_SHIFT && shift_edges > SHIFT_FLUSH) begin
      expect_known("scan_out[19:3]", scan_out[19:3], 17);
    end
  end

  always @(negedge fab_clk) begin
    if (phase == PHASE_SHIFT && shift_edges > SHIFT_FLUSH) begin
      expect_known("scan_out[2:0]", scan_out[2:0], 3);
    end
  end

  // OUTPUT RECEIVERS
  // Both receivers are always ready, so each cycle with valid high is one transfer.
  always @(negedge clk) begin
    if (phase == PHASE_RUN && coord_tvalid === 1'b1 && coord_tready) begin
      beats_seen++;
    end
    if (phase == PHASE_RUN && bbox_valid === 1'b1 && bbox_ready) begin
      boxes_seen++;
    end
  end

  // Pass-through valid in a fixed pattern, driven after each clk edge
  always @(posedge clk) begin
    pt_in_valid <= #(DRIVE_SKEW_NS) (clk_edges % 3) != 0;
  end

  // Scan inputs in shift: a fixed pattern, each chain driven after its own clock's edge
  always @(posedge clk) begin
    if (phase == PHASE_SHIFT) begin
      scan_in[19:3] <= #(DRIVE_SKEW_NS) {17{shift_edges[0] ^ shift_edges[3]}} ^ 17'h0A5C3;
    end
  end

  always @(posedge fab_clk) begin
    if (phase == PHASE_SHIFT) begin
      scan_in[2:0] <= #(DRIVE_SKEW_NS) {3{fab_edges[1]}} ^ 3'b101;
    end
  end

  // GRID STREAM
  task automatic send_beat(input logic [127:0] data, input bit configuration, input bit last);
    logic ready;
    grid_tdata = data;
    grid_tuser = configuration;
    grid_tlast = last;
    grid_tvalid = 1'b1;

    // grid_tready is sampled between the edges, where it is stable
    forever begin
      @(negedge fab_clk);
      ready = grid_tready;
      @(posedge fab_clk);
      if (ready === 1'b1) begin
        break;
      end
    end
    #(DRIVE_SKEW_NS);
    grid_tvalid = 1'b0;
  endtask

  function automatic logic [11:0] bilinear_weight(input int phase_index, input int tap);
    case (tap)
      1: return 12'(1024 - 64 * phase_index);
      2: return 12'(64 * phase_index);
      default: return 12'd0;
    endcase
  endfunction

  task automatic send_configuration();
    logic [127:0] beat;
    beat = '0;
    beat[15:0] = 16'(WIDTH);
    beat[31:16] = 16'(HEIGHT);
    beat[33:32] = 2'd0;
    beat[127:96] = 32'h4D57_4943;
    send_beat(beat, 1'b1, 1'b0);
    for (int k = 1; k <= 8; k++) begin
      beat = '0;
      for (int j = 0; j < 8; j++) begin
        beat[16 * j +: 12] = bilinear_weight(2 * (k - 1) + (j >> 2), j % 4);
      end
      send_beat(beat, 1'b0, k == 8);
    end
  endtask

  // Grid point (r, c) sits at pixel ((c - 1) S, (r - 1) S), so the warp is the identity.
  task automatic send_row(input int row);
    int beats;
    logic [127:0] beat;
    beats = (GRID_X + 3) / 4;
    for (int b = 0; b < beats; b++) begin
      beat = '0;
      for (int j = 0; j < 4; j++) begin
        int column;
        column = 4 * b + j;
        beat[32 * j +: 16] = 16'((column - 1) * SPACING * 16);
        beat[32 * j + 16 +: 16] = 16'((row - 1) * SPACING * 16);
      end
      send_beat(beat, 1'b0, b == beats - 1);
    end
  endtask

  // SEQUENCE
  initial begin
    int waited;

    // Both resets low from power-up, each for its minimum length. The reset is
    // asynchronous, so every control output is known before the first clock edge.
    #(RESET_AT_NS);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(FIRST_CHECK_NS - RESET_AT_NS);
    reset_acted = 1'b1;
    check_functional();
    fork
      #(CLK_RESET_NS - FIRST_CHECK_NS + RESET_AT_NS) rst_n = 1'b1;
      #(FAB_RESET_NS - FIRST_CHECK_NS + RESET_AT_NS) fab_rst_n = 1'b1;
    join
    phase = PHASE_RUN;

    // One frame through the block
    @(posedge fab_clk);
    #(DRIVE_SKEW_NS);
    send_configuration();
    for (int row = 0; row < GRID_Y; row++) begin
      send_row(row);
    end
    waited = 0;
    while ((beats_seen < FRAME_BEATS || boxes_seen < FRAME_BOXES) && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    if (beats_seen != FRAME_BEATS || boxes_seen != FRAME_BOXES) begin
      failures++;
      $display("XCHECK FAIL: the test frame gave %0d beats and %0d boxes, expected %0d and %0d",
               beats_seen, boxes_seen, FRAME_BEATS, FRAME_BOXES);
    end
    $display("XCHECK frame: %0d beats and %0d boxes, err_flags %b", beats_seen, boxes_seen, err_flags);

    // Scan shift at 25 MHz on both clocks
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_half = SHIFT_HALF_NS;
    fab_half = SHIFT_HALF_NS;
    phase = PHASE_SHIFT;
    while (shift_edges < SHIFT_FLUSH + SHIFT_CHECKS) begin
      @(posedge clk);
    end
    @(negedge fab_clk);

    $display("XCHECK %0d values checked after reset, %0d shift cycles", checks, shift_edges);
    if (failures > 0) begin
      $display("XCHECK FAIL: %0d failures", failures);
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
