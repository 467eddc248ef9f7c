// Scan outputs of the RTL: the interface document (section Ports) states that the
// RTL ties scan_out low, the chains being stitched after placement. This bench holds
// every bit of scan_out at 0 at each edge of either clock and at each change of
// scan_out, in four phases: both resets low; the functional mode with random
// traffic on every input and reset pulses; the shift mode (test_mode = 1, both
// clocks at 40 ns) with scan_en shifting and capturing and random scan_in; and the
// functional mode again. The finished layout drives scan_out from the chains, so
// this bench is for the RTL only.
`timescale 1ns / 1ps

module scan_ports_tb;

  localparam int  PHASE_RESET   = 0;
  localparam int  PHASE_FUNC    = 1;
  localparam int  PHASE_SHIFT   = 2;
  localparam int  PHASE_RESUME  = 3;
  localparam int  PHASES        = 4;
  // A phase passes only with at least this many checks of scan_out
  localparam int  MIN_CHECKS    = 50;
  localparam int  MAX_FAILURES  = 10;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam real WATCHDOG_NS   = 400000.0;

  // CLOCKS
  // Half periods: 6.25 ns and 10 ns in the functional mode, 40 ns for both in shift
  real  clk_half_ns = 3.125;
  real  fab_half_ns = 5.0;
  logic clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(fab_half_ns);
      fab_clk = ~fab_clk;
    end
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] grid_tdata = '0;
  logic         grid_tvalid = 1'b0;
  logic         grid_tready;
  logic         grid_tlast = 1'b0;
  logic [0:0]   grid_tuser = 1'b0;
  logic [127:0] coord_tdata;
  logic         coord_tvalid;
  logic         coord_tready = 1'b0;
  logic         coord_tlast;
  logic [3:0]   coord_tuser;
  logic [63:0]  bbox_data;
  logic         bbox_valid;
  logic         bbox_ready = 1'b0;
  logic [191:0] pt_in_data = '0;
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

  // CHECKS
  int phase = PHASE_RESET;
  int checks [PHASES];
  int failures = 0;
  int beats_accepted = 0;
  int coord_beats = 0;

  initial begin
    for (int index = 0; index < PHASES; index++) begin
      checks[index] = 0;
    end
  end

  function automatic string phase_name(input int index);
    case (index)
      PHASE_RESET:  return "reset";
      PHASE_FUNC:   return "functional";
      PHASE_SHIFT:  return "shift";
      PHASE_RESUME: return "functional again";
      default:      return "unknown";
    endcase
  endfunction

  task automatic check_scan_out(input string when);
    checks[phase]++;
    if (scan_out !== '0) begin
      failures++;
      if (failures <= MAX_FAILURES) begin
        $display("ERROR scan_out %b at %0.3f ns, %s, phase %s (scan_en %b, test_mode %b, rst_n %b, fab_rst_n %b)",
                 scan_out, $realtime, when, phase_name(phase), scan_en, test_mode, rst_n, fab_rst_n);
      end
    end
  endtask

  always @(posedge clk) begin
    check_scan_out("clk edge");
  end

  always @(posedge fab_clk) begin
    check_scan_out("fab_clk edge");
  end

  always @(scan_out) begin
    check_scan_out("change of scan_out");
  end

  // Traffic seen, so that the functional phases are known to have run the design
  always @(posedge fab_clk) begin
    if (fab_rst_n && grid_tvalid && grid_tready) begin
      beats_accepted++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && coord_tvalid && coord_tready) begin
      coord_beats++;
    end
  end

  // STIMULUS
  // Random inputs, driven a little after the edge of their clock
  bit random_inputs = 1'b0;

  always @(posedge fab_clk) begin
    if (random_inputs) begin
      #(DRIVE_SKEW_NS);
      grid_tvalid = $urandom_range(3) != 0;
      grid_tdata = {$urandom, $urandom, $urandom, $urandom};
      grid_tlast = $urandom_range(7) == 0;
      grid_tuser = $urandom_range(3) == 0;
    end
  end

  always @(posedge clk) begin
    if (random_inputs) begin
      #(DRIVE_SKEW_NS);
      coord_tready = $urandom_range(1);
      bbox_ready = $urandom_range(1);
      pt_in_valid = $urandom_range(1);
      pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      scan_in = 20'($urandom);
    end
  end

  task automatic functional_clocks();
    clk_half_ns = 3.125;
    fab_half_ns = 5.0;
  endtask

  task automatic shift_clocks();
    clk_half_ns = 20.0;
    fab_half_ns = 20.0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #(DRIVE_SKEW_NS);
  endtask

  task automatic reset_pulse(input bit pulse_rst_n, input bit pulse_fab_rst_n, input int cycles);
    if (pulse_rst_n) begin
      rst_n = 1'b0;
    end
    if (pulse_fab_rst_n) begin
      fab_rst_n = 1'b0;
    end
    wait_clk(cycles);
    fab_rst_n = 1'b1;
    wait_clk(3);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Both resets low, inputs random
    phase = PHASE_RESET;
    random_inputs = 1'b1;
    wait_clk(40);

    // Functional mode: resets released, random traffic, a pulse on each reset and on both
    phase = PHASE_FUNC;
    fab_rst_n = 1'b1;
    wait_clk(3);
    rst_n = 1'b1;
    wait_clk(2000);
    reset_pulse(1'b1, 1'b0, 20);
    wait_clk(1000);
    reset_pulse(1'b0, 1'b1, 12);
    wait_clk(1000);
    reset_pulse(1'b1, 1'b1, 20);
    wait_clk(1000);

    // Shift mode: test_mode high, scan_en high for 30 shifts and low for a capture,
    // with a reset pulse on both resets in the middle
    phase = PHASE_SHIFT;
    shift_clocks();
    test_mode = 1'b1;
    for (int load = 0; load < 12; load++) begin
      scan_en = 1'b1;
      wait_clk(30);
      scan_en = 1'b0;
      wait_clk(1);
      if (load == 6) begin
        reset_pulse(1'b1, 1'b1, 2);
      end
    end

    // Functional mode again, after both resets
    phase = PHASE_RESUME;
    test_mode = 1'b0;
    functional_clocks();
    reset_pulse(1'b1, 1'b1, 20);
    wait_clk(1000);

    random_inputs = 1'b0;
    for (int index = 0; index < PHASES; index++) begin
      if (checks[index] < MIN_CHECKS) begin
        failures++;
        $display("ERROR phase %s checked scan_out %0d times, fewer than %0d", phase_name(index), checks[index],
                 MIN_CHECKS);
      end
    end
    $display("scan_out checked %0d times in reset, %0d functional, %0d in shift, %0d functional again",
             checks[PHASE_RESET], checks[PHASE_FUNC], checks[PHASE_SHIFT], checks[PHASE_RESUME]);
    $display("grid beats accepted %0d, coordinate beats taken %0d", beats_accepted, coord_beats);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
