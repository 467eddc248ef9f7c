// Scan flush test: a random pattern is shifted through every chain of the stitched netlist, one clock at a time.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS     = 20;
  localparam int FAB_CHAINS = 3;

  // Chains hold at most about 1,000 flip-flops (specification, section Test);
  // the search for a chain's length goes 10% beyond that.
  localparam int MAX_LENGTH = 1100;
  localparam int WINDOW     = 200;
  localparam int SHIFTS     = MAX_LENGTH + WINDOW;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam real RESET_NS      = 200.0;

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
  logic [191:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [191:0] pt_out_data;
  logic         pt_out_valid;
  logic [6:0]   err_flags;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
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

  // PATTERNS
  // shifted_in[i][k] is the bit that chain i takes at its k-th rising edge, and
  // shifted_out[i][k] is its scan_out after that edge.
  logic shifted_in  [CHAINS][SHIFTS + 1];
  logic shifted_out [CHAINS][SHIFTS + 1];
  int   length      [CHAINS];
  int   failures = 0;

  // Shifts the chains of one clock: the other clock stays low. Inputs change at
  // the falling edge, scan_out is read just before the next one.
  task automatic shift_chains(input bit on_fab_clk, input int first, input int last);
    for (int k = 1; k <= SHIFTS; k++) begin
      for (int i = first; i <= last; i++) begin
        shifted_in[i][k] = 1'($urandom);
        scan_in[i] = shifted_in[i][k];
      end
      #(SHIFT_HALF_NS);
      if (on_fab_clk) begin
        fab_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(SHIFT_HALF_NS - 1.0);
      for (int i = first; i <= last; i++) begin
        shifted_out[i][k] = scan_out[i];
      end
      #1.0;
      fab_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  // A chain of d flip-flops shows after edge k the bit taken at edge k - d + 1.
  // Its length is the smallest d for which every output from edge d on matches.
  function automatic int chain_length(input int i);
    for (int d = 1; d <= MAX_LENGTH; d++) begin
      bit match;
      match = 1'b1;
      for (int k = d; k <= SHIFTS && match; k++) begin
        match = shifted_out[i][k] === shifted_in[i][k - d + 1];
      end
      if (match) begin
        return d;
      end
    end
    return 0;
  endfunction

  // SEQUENCE
  initial begin
    int expected_fab;
    int expected_clk;
    int unknown_flops;
    int plain_flops;
    int total_fab;
    int total_clk;

    if (!$value$plusargs("fab_clk_flops=%d", expected_fab) || !$value$plusargs("clk_flops=%d", expected_clk)
        || !$value$plusargs("unknown_flops=%d", unknown_flops) || !$value$plusargs("plain_flops=%d", plain_flops)) begin
      $display("SCAN FLUSH FAIL: the flip-flop counts of the netlist are not given");
      $fatal(1, "SCAN FLUSH FAIL");
    end

    // Reset with test_mode high, clocks still
    #(RESET_NS / 4);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_NS / 2);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(RESET_NS / 4);
    scan_en = 1'b1;

    void'($urandom(7));
    shift_chains(1'b1, 0, FAB_CHAINS - 1);
    shift_chains(1'b0, FAB_CHAINS, CHAINS - 1);

    // LENGTHS
    total_fab = 0;
    total_clk = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = chain_length(i);
      if (length[i] == 0) begin
        failures++;
        $display("SCAN FLUSH FAIL chain %0d on %s: the pattern does not come out within %0d shifts", i,
                 i < FAB_CHAINS ? "fab_clk" : "clk", MAX_LENGTH);
      end else begin
        $display("SCAN chain %0d on %s: %0d flip-flops", i, i < FAB_CHAINS ? "fab_clk" : "clk", length[i]);
      end
      if (i < FAB_CHAINS) begin
        total_fab += length[i];
      end else begin
        total_clk += length[i];
      end
    end

    // Every scan flip-flop of a clock must be on one of that clock's chains
    $display("SCAN chains on fab_clk hold %0d of its %0d scan flip-flops", total_fab, expected_fab);
    $display("SCAN chains on clk hold %0d of its %0d scan flip-flops", total_clk, expected_clk);
    if (total_fab != expected_fab || total_clk != expected_clk) begin
      failures++;
      $display("SCAN FLUSH FAIL: the chains do not hold every scan flip-flop of their clock");
    end
    if (unknown_flops != 0 || plain_flops != 0) begin
      failures++;
      $display("SCAN FLUSH FAIL: %0d scan flip-flops on no clock port, %0d sequential cells without scan",
               unknown_flops, plain_flops);
    end

    if (failures > 0) begin
      $display("SCAN FLUSH FAIL: %0d failures", failures);
      $error("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
