// Output buffer bench: issue rule model, random receivers, latency and occupancy checks.
`timescale 1ns / 1ps

module outbuf_tb;

  parameter int LANES = 4;

  localparam int LATENCY = 7;
  localparam int LANE_DEPTH = 5;
  localparam int HISTORY = 1024;
  localparam int BEATS = 6000;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     seed;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic                res_valid;
  logic [LANES*32-1:0] res_data;
  logic [5:0]          res_flags;
  logic [LANES*32-1:0] coord_tdata;
  logic                coord_tvalid;
  logic                coord_tready;
  logic                coord_tlast;
  logic [3:0]          coord_tuser;
  logic                out_stall;
  logic                idle;

  mwi_outbuf #(.LANES(LANES)) u_outbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_flags    (res_flags),
    .coord_tdata  (coord_tdata),
    .coord_tvalid (coord_tvalid),
    .coord_tready (coord_tready),
    .coord_tlast  (coord_tlast),
    .coord_tuser  (coord_tuser),
    .out_stall    (out_stall),
    .idle         (idle)
  );

  // ISSUE MODEL
  // A slot exists in every cycle without out_stall; a beat takes a slot at random.
  int                  issue_percent;
  int                  issued_total = 0;
  int                  issue_limit = 0;
  logic                pipe_valid [LANE_DEPTH];
  logic [LANES*32-1:0] pipe_data [LANE_DEPTH];
  logic [5:0]          pipe_flags [LANE_DEPTH];
  logic                issue;
  logic [LANES*32-1:0] issue_data;
  logic [5:0]          issue_flags;

  typedef struct {
    longint              issue_cycle;
    logic [LANES*32-1:0] data;
    logic [4:0]          flags;
  } beat_t;

  beat_t beat_queue [$];
  int    issued_history [HISTORY];

  always @(posedge clk) begin
    beat_t beat;
    if (!rst_n) begin
      for (int s = 0; s < LANE_DEPTH; s++) begin
        pipe_valid[s] <= 1'b0;
        pipe_data[s] <= '0;
        pipe_flags[s] <= '0;
      end
    end else begin
      issue = !out_stall && issued_total < issue_limit && int'($urandom_range(99)) < issue_percent;
      for (int i = 0; i < LANES; i++) begin
        issue_data[32*i +: 32] = $urandom;
      end
      issue_flags = 6'($urandom);
      if (issue) begin
        beat.issue_cycle = cycle;
        beat.data = issue_data;
        beat.flags = issue_flags[4:0];
        beat_queue.push_back(beat);
        issued_total++;
      end
      issued_history[int'(cycle % longint'(HISTORY))] = issued_total;
      pipe_valid[0] <= issue;
      pipe_data[0] <= issue_data;
      pipe_flags[0] <= issue_flags;
      for (int s = 1; s < LANE_DEPTH; s++) begin
        pipe_valid[s] <= pipe_valid[s-1];
        pipe_data[s] <= pipe_data[s-1];
        pipe_flags[s] <= pipe_flags[s-1];
      end
    end
  end

  assign res_valid = pipe_valid[LANE_DEPTH-1];
  assign res_data = pipe_data[LANE_DEPTH-1];
  assign res_flags = pipe_flags[LANE_DEPTH-1];

  // RECEIVER
  // Mode 0: random ready. Mode 1: ready raised 1 to 3 cycles after valid, for
  // one transfer. Mode 2: long stalls of 5 to 40 cycles between ready bursts.
  int mode;
  int ready_percent;
  int ready_wait = 0;

  always @(negedge clk) begin
    case (mode)
      0: begin
        coord_tready = int'($urandom_range(99)) < ready_percent;
      end
      1: begin
        if (!coord_tvalid || coord_tready) begin
          coord_tready = 1'b0;
          ready_wait = 1 + int'($urandom_range(2));
        end else if (ready_wait > 0) begin
          ready_wait--;
        end else begin
          coord_tready = 1'b1;
        end
      end
      default: begin
        if (ready_wait > 0) begin
          ready_wait--;
        end else begin
          coord_tready = !coord_tready;
          ready_wait = coord_tready ? 5 + int'($urandom_range(30)) : 5 + int'($urandom_range(35));
        end
      end
    endcase
  end

  // PORT CHECK
  int                  accepted_total = 0;
  int                  latency_checked = 0;
  int                  latency_max = 0;
  int                  occupancy_max = 0;
  logic                head_seen = 1'b0;
  logic                previous_stalled = 1'b0;
  logic [LANES*32+4:0] previous_port;
  logic                stalled_history [HISTORY];

  always @(posedge clk) begin
    int occupancy;
    int latency;
    logic stall_free;
    beat_t beat;
    if (rst_n) begin
      // the stall register
      if (out_stall !== previous_stalled) begin
        $display("FAIL: out_stall %b, port stalled %b in the previous cycle, at cycle %0d", out_stall, previous_stalled, cycle);
        errors++;
      end

      // occupancy
      if (cycle >= longint'(LATENCY)) begin
        occupancy = issued_history[int'((cycle - longint'(LATENCY)) % longint'(HISTORY))] - accepted_total;
        if (occupancy > occupancy_max) begin
          occupancy_max = occupancy;
        end
        if (occupancy > LATENCY + 1) begin
          $display("FAIL: %0d beats held at cycle %0d", occupancy, cycle);
          errors++;
        end
        if (coord_tvalid !== (occupancy > 0)) begin
          $display("FAIL: coord_tvalid %b with %0d beats due at cycle %0d", coord_tvalid, occupancy, cycle);
          errors++;
        end
      end

      // stable while stalled
      if (previous_stalled && (!coord_tvalid || {coord_tlast, coord_tuser, coord_tdata} !== previous_port)) begin
        $display("FAIL: port changed while stalled at cycle %0d", cycle);
        errors++;
      end
      previous_stalled = coord_tvalid && !coord_tready;
      previous_port = {coord_tlast, coord_tuser, coord_tdata};
      stalled_history[int'(cycle % longint'(HISTORY))] = previous_stalled;

      // latency
      if (coord_tvalid && !head_seen && beat_queue.size() > 0) begin
        head_seen = 1'b1;
        latency = int'(cycle - beat_queue[0].issue_cycle);
        stall_free = 1'b1;
        for (longint c = beat_queue[0].issue_cycle; c < beat_queue[0].issue_cycle + longint'(LATENCY); c++) begin
          if (stalled_history[int'(c % longint'(HISTORY))]) begin
            stall_free = 1'b0;
          end
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < LATENCY || (stall_free && latency != LATENCY)) begin
          $display("FAIL: latency %0d at cycle %0d", latency, cycle);
          errors++;
        end
        if (stall_free) begin
          latency_checked++;
        end
      end

      // transfer
      if (coord_tvalid && coord_tready) begin
        head_seen = 1'b0;
        if (beat_queue.size() == 0) begin
          $display("FAIL: beat %h that was never issued at cycle %0d", coord_tdata, cycle);
          errors++;
        end else begin
          beat = beat_queue.pop_front();
          if (coord_tdata !== beat.data || {coord_tlast, coord_tuser} !== beat.flags) begin
            $display("FAIL: beat %0d is %h %b, expected %h %b", accepted_total, coord_tdata, {coord_tlast, coord_tuser},
                     beat.data, beat.flags);
            errors++;
          end
        end
        accepted_total++;
      end
    end
  end

  // RUNS
  task automatic run(input int run_mode, input int ready, input int issue_rate);
    longint start;
    int     first;
    int     case_errors;
    case_errors = errors;
    first = accepted_total;
    mode = run_mode;
    ready_percent = ready;
    issue_percent = issue_rate;
    latency_checked = 0;
    latency_max = 0;
    occupancy_max = 0;
    issue_limit = issued_total + BEATS;
    start = cycle;
    while (accepted_total < issue_limit && cycle - start < 200000) begin
      @(posedge clk);
    end
    mode = 0;
    ready_percent = 100;
    repeat (12) @(posedge clk);
    if (accepted_total != issue_limit || beat_queue.size() != 0) begin
      $display("FAIL: %0d beats accepted of %0d", accepted_total - first, BEATS);
      errors++;
    end
    if (!idle) begin
      $display("FAIL: not idle after the run");
      errors++;
    end
    $display("mode %0d ready %0d%% issue %0d%%: %0d beats, %0d at L = %0d, latency max %0d, buffer max %0d, %0d errors",
             run_mode, ready, issue_rate, accepted_total - first, latency_checked, LATENCY, latency_max, occupancy_max,
             errors - case_errors);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    coord_tready = 1'b0;
    mode = 0;
    ready_percent = 100;
    issue_percent = 100;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    run(0, 100, 100);
    run(0, 70, 100);
    run(0, 30, 100);
    run(0, 90, 60);
    run(1, 0, 100);
    run(2, 0, 100);
    run(2, 0, 40);

    if (errors == 0) begin
      $display("PASS outbuf_tb lanes %0d seed %0d", LANES, seed);
    end else begin
      $display("FAIL outbuf_tb lanes %0d seed %0d: %0d errors", LANES, seed, errors);
    end
    $finish;
  end

endmodule
