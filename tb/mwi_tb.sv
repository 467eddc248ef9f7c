// Self-checking top-level testbench of mwi, driven by the generated cases in tests/cases.
`timescale 1ns/1ps

module mwi_tb;

  // COMMAND CODES OF THE CASE FILES
  localparam logic [7:0] OP_IDLE       = 8'h10;
  localparam logic [7:0] OP_WAIT       = 8'h11;
  localparam logic [7:0] OP_CHECK      = 8'h12;
  localparam logic [7:0] OP_RESET      = 8'h13;
  localparam logic [7:0] OP_WAIT_RESET = 8'h14;
  localparam logic [7:0] OP_GAP        = 8'h15;
  localparam logic [7:0] OP_CONFIG_WAIT = 8'h16;
  localparam logic [7:0] OP_END        = 8'h1F;
  localparam int         NO_GROUP      = 24'hFFFFFF;

  localparam int READY_HIGH             = 0;
  localparam int READY_RANDOM           = 1;
  localparam int READY_AFTER_VALID      = 2;
  localparam int READY_BURSTS           = 3;
  localparam int READY_WHILE_COORD_IDLE = 4;
  localparam int READY_HOLD_END         = 5;
  localparam int READY_ROOM             = 6;
  localparam int HOLD_UNIT_CYCLES       = 16;

  localparam int LATENCY      = 7;
  localparam int MAX_FAILURES = 10;
  localparam int STUCK_CYCLES = 40000;
  // Interface, section Bounding boxes
  localparam int BOX_BUFFER   = 32;
  // Grid beats that a waiting configuration lets in: 16 in the FIFO, the input
  // register and the FIFO head (interface, section Error flags)
  localparam int WAITING_BEATS = 18;
  // A coordinate stream this long without a beat, with coord_tready high, has stopped
  localparam int ROOM_SILENCE = 300;
  // Inputs change this long after the clock edge, clear of the gated clocks' edges
  localparam real DRIVE_SKEW_NS = 1.0;
  // fab_clk edges after the later reset release at which grid_tready rises (interface,
  // section Resets): edge 7 or 8 when fab_rst_n is released last or with rst_n, edge 5
  // to 8 when rst_n is released last, and up to edge 11 when a fabric reset alone of
  // under 95 ns leaves the discard of a full FIFO to run after its release
  localparam int  READY_EDGE_FAB_FIRST   = 7;
  localparam int  READY_EDGE_CLK_FIRST   = 5;
  localparam int  READY_EDGE_LAST        = 8;
  localparam int  READY_EDGE_LAST_FLUSH  = 11;
  localparam int  FLUSH_IN_RESET_PS      = 95000;
  // Reset lengths at the interface's minimum, for the start from a random state
  localparam int  RST_N_MIN_PS           = 100000;
  localparam int  FAB_RST_N_MIN_PS       = 60000;
  localparam real RANDOM_START_GAP_NS    = 400.0;

  // PORTS
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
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

  // CASE DATA
  logic [135:0] commands [int];
  logic [132:0] exp_beats [int];
  logic [63:0]  exp_boxes [int];
  logic [255:0] alts [int];
  logic [31:0]  params [int];
  int           n_commands;
  int           n_alts;
  int           n_groups;
  longint       max_cycles;
  int           alt_group [];
  int           alt_beat_start [];
  int           alt_beat_count [];
  int           alt_box_start [];
  int           alt_box_count [];
  int           group_first [];
  int           group_alts [];
  int           coord_chosen [];
  int           box_chosen [];
  string        case_dir;
  string        test_name;

  // RUN STATE
  longint cycle = 0;
  int     command_index = 0;
  longint last_progress = 0;
  int     failures = 0;
  longint grid_accepted = 0;
  longint coord_accepted = 0;
  longint boxes_accepted = 0;
  bit     started = 1'b0;
  bit     finished = 1'b0;
  real    clk_half_ns;

  // Reset control shared by the driver and the monitors
  bit     reset_done = 1'b1;
  // Set by the first reset edge that the bench drives; the reset-level checks hold from then
  bit     reset_checks = 1'b0;
  bit     clk_domain_reset = 1'b0;
  bit     fab_domain_reset = 1'b0;
  bit     tail_blocked = 1'b0;
  int     fab_edges_in_rst_n = 0;
  longint force_ready_until = 0;
  int     flags_prev = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d command %0d: %s", cycle, command_index, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures, stopping", failures);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  // LOADING
  task automatic load_file(input string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: missing case file %s/%s", case_dir, name);
      $fatal(1, "BENCH FAIL");
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    int seed;
    if (!$value$plusargs("casedir=%s", case_dir)) begin
      if (!$value$plusargs("test=%s", test_name)) begin
        $display("BENCH FAIL: no +test given");
        $fatal(1, "BENCH FAIL");
      end
      case_dir = {"tests/cases/", test_name};
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_file("params.hex");
    load_file("grid.hex");
    load_file("beats.hex");
    load_file("boxes.hex");
    load_file("alts.hex");
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/grid.hex"}, commands);
    $readmemh({case_dir, "/beats.hex"}, exp_beats);
    $readmemh({case_dir, "/boxes.hex"}, exp_boxes);
    $readmemh({case_dir, "/alts.hex"}, alts);
    n_commands = params[0];
    n_alts = params[3];
    n_groups = params[4];
    max_cycles = params[5];
    if (commands.num() != n_commands || exp_beats.num() != params[1] || exp_boxes.num() != params[2]
        || alts.num() != n_alts) begin
      $display("BENCH FAIL: case files of %s do not match their counts", case_dir);
      $fatal(1, "BENCH FAIL");
    end
    alt_group = new[n_alts];
    alt_beat_start = new[n_alts];
    alt_beat_count = new[n_alts];
    alt_box_start = new[n_alts];
    alt_box_count = new[n_alts];
    group_first = new[n_groups];
    group_alts = new[n_groups];
    coord_chosen = new[n_groups];
    box_chosen = new[n_groups];
    for (int g = 0; g < n_groups; g++) begin
      group_alts[g] = 0;
      coord_chosen[g] = 0;
      box_chosen[g] = 0;
    end
    for (int a = 0; a < n_alts; a++) begin
      alt_group[a] = int'(alts[a][23:0]);
      alt_beat_start[a] = int'(alts[a][47:24]);
      alt_beat_count[a] = int'(alts[a][71:48]);
      alt_box_start[a] = int'(alts[a][95:72]);
      alt_box_count[a] = int'(alts[a][119:96]);
      if (group_alts[alt_group[a]] == 0) begin
        group_first[alt_group[a]] = a;
      end
      group_alts[alt_group[a]]++;
    end
    $display("BENCH case %s: %0d commands, %0d beats, %0d boxes, %0d groups", case_dir, n_commands,
             params[1], params[2], n_groups);
  endtask

  // CLOCKS
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.25;
    end
    clk_half_ns = period_ns / 2.0;
    // The offset keeps every clk edge off the fab_clk edges and off the reset instants
    #0.7;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    forever #5.0 fab_clk = ~fab_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // EXPECTED STREAMS
  // Each output stream is matched against the groups in order. A group has one or more
  // alternatives, the outcomes that timing between the clocks allows, and the states
  // below are the (alternative, position) pairs still consistent with what was seen.
  int coord_state_alt [$];
  int coord_state_pos [$];
  int box_state_alt [$];
  int box_state_pos [$];
  int next_alt [$];
  int next_pos [$];

  function automatic int item_count(input bit is_box, input int alt);
    return is_box ? alt_box_count[alt] : alt_beat_count[alt];
  endfunction

  function automatic void add_next(input int alt, input int pos);
    for (int i = 0; i < next_alt.size(); i++) begin
      if (next_alt[i] == alt && next_pos[i] == pos) begin
        return;
      end
    end
    next_alt.push_back(alt);
    next_pos.push_back(pos);
  endfunction

  function automatic void expand(input bit is_box, input int alt, input int pos);
    int work_alt [$];
    int work_pos [$];
    work_alt.push_back(alt);
    work_pos.push_back(pos);
    while (work_alt.size() > 0) begin
      int a;
      int p;
      int g;
      a = work_alt.pop_front();
      p = work_pos.pop_front();
      if (a < 0) begin
        add_next(-1, 0);
      end else if (p < item_count(is_box, a)) begin
        add_next(a, p);
      end else begin
        g = alt_group[a];
        if (is_box) begin
          box_chosen[g] |= 1 << (a - group_first[g]);
        end else begin
          coord_chosen[g] |= 1 << (a - group_first[g]);
        end
        if (g + 1 >= n_groups) begin
          work_alt.push_back(-1);
          work_pos.push_back(0);
        end else begin
          for (int k = 0; k < group_alts[g + 1]; k++) begin
            work_alt.push_back(group_first[g + 1] + k);
            work_pos.push_back(0);
          end
        end
      end
    end
  endfunction

  function automatic void start_group(input bit is_box, input int g);
    next_alt.delete();
    next_pos.delete();
    if (g >= n_groups) begin
      add_next(-1, 0);
    end else begin
      for (int k = 0; k < group_alts[g]; k++) begin
        expand(is_box, group_first[g] + k, 0);
      end
    end
    if (is_box) begin
      box_state_alt = next_alt;
      box_state_pos = next_pos;
    end else begin
      coord_state_alt = next_alt;
      coord_state_pos = next_pos;
    end
  endfunction

  function automatic int lowest_group(input bit is_box);
    int lowest;
    lowest = n_groups;
    if (is_box) begin
      foreach (box_state_alt[i]) begin
        if (box_state_alt[i] >= 0 && alt_group[box_state_alt[i]] < lowest) begin
          lowest = alt_group[box_state_alt[i]];
        end
      end
    end else begin
      foreach (coord_state_alt[i]) begin
        if (coord_state_alt[i] >= 0 && alt_group[coord_state_alt[i]] < lowest) begin
          lowest = alt_group[coord_state_alt[i]];
        end
      end
    end
    return lowest;
  endfunction

  function automatic int current_alt(input bit is_box);
    if (is_box) begin
      return box_state_alt.size() > 0 ? box_state_alt[0] : -1;
    end
    return coord_state_alt.size() > 0 ? coord_state_alt[0] : -1;
  endfunction

  // COORDINATE RECEIVER AND CHECKS
  logic         coord_prev_valid = 1'b0;
  logic         coord_prev_ready = 1'b0;
  logic [132:0] coord_prev_word;
  longint       head_since = 0;
  longint       frame_first = 0;
  bit           frame_measured = 1'b0;
  bit           in_continuous = 1'b0;
  int           figure_min = -1;
  int           coord_wait = 0;
  int           coord_burst = 0;
  bit           coord_level = 1'b1;
  int           coord_hold_left = 0;
  int           coord_hold_alt = -1;
  longint       coord_last_taken = 0;

  // ISSUE RULE AT THE PORT
  // The issue cycle is not visible at the ports, so the bench keeps the set of output
  // buffer occupancies (0 to L + 1) that some issue sequence explains, where a beat
  // issued in cycle i can first be on the port in cycle i + LATENCY, no beat is issued
  // in the cycle after a stalled cycle, and the port takes beats in order. A cycle
  // whose coord_tvalid no such sequence explains is a failure.
  logic [8:0]   occupancy = 9'b1;
  logic [7:0]   stall_history = '0;

  task automatic coord_accept(input logic [132:0] seen);
    int matched_alt;
    int matched_pos;
    matched_alt = -1;
    matched_pos = 0;
    next_alt.delete();
    next_pos.delete();
    foreach (coord_state_alt[i]) begin
      int a;
      int p;
      a = coord_state_alt[i];
      p = coord_state_pos[i];
      if (a >= 0 && exp_beats[alt_beat_start[a] + p] == seen) begin
        if (matched_alt < 0) begin
          matched_alt = a;
          matched_pos = p;
        end
        expand(1'b0, a, p + 1);
      end
    end
    if (next_alt.size() == 0) begin
      int a;
      a = current_alt(1'b0);
      if (a < 0) begin
        fail($sformatf("coordinate beat after the last expected one: tuser %h tlast %b data %s",
                       seen[132:129], seen[128], hex128(seen[127:0])));
      end else begin
        logic [132:0] expected;
        expected = exp_beats[alt_beat_start[a] + coord_state_pos[0]];
        fail($sformatf("coordinate beat %0d of group %0d (alternative %0d of %0d): expected tuser %h tlast %b data %s, seen tuser %h tlast %b data %s",
                       coord_state_pos[0], alt_group[a], a - group_first[alt_group[a]], group_alts[alt_group[a]],
                       expected[132:129], expected[128], hex128(expected[127:0]),
                       seen[132:129], seen[128], hex128(seen[127:0])));
      end
      // Resynchronise on the expected stream so that one fault is reported once
      foreach (coord_state_alt[i]) begin
        if (coord_state_alt[i] >= 0) begin
          expand(1'b0, coord_state_alt[i], coord_state_pos[i] + 1);
        end
      end
      if (next_alt.size() == 0) begin
        add_next(-1, 0);
      end
    end
    coord_state_alt = next_alt;
    coord_state_pos = next_pos;
    if (matched_alt >= 0) begin
      logic [7:0] props;
      props = alts[matched_alt][167:160];
      if (matched_pos == 0) begin
        frame_first = head_since;
        frame_measured = props[1];
        in_continuous = props[0] && alt_beat_count[matched_alt] > 1;
      end
      if (matched_pos == alt_beat_count[matched_alt] - 1) begin
        if (frame_measured) begin
          int figure;
          figure = int'((64'd4000 * alt_beat_count[matched_alt]) / (cycle - frame_first + 1));
          $display("BENCH frame of group %0d: %0d beats in %0d cycles, %0d pairs per kcycle",
                   alt_group[matched_alt], alt_beat_count[matched_alt], cycle - frame_first + 1, figure);
          if (figure_min < 0 || figure < figure_min) begin
            figure_min = figure;
          end
        end
        frame_measured = 1'b0;
        in_continuous = 1'b0;
      end
    end
  endtask

  function automatic logic next_ready(input int mode, input int param, input logic valid,
                                      input logic ready, inout int wait_count, inout int burst,
                                      inout bit level);
    case (mode)
      READY_RANDOM: begin
        return ($urandom % 256) < param;
      end
      READY_AFTER_VALID: begin
        if (!valid) begin
          wait_count = $urandom % (param + 1);
          return 1'b0;
        end
        if (ready) begin
          wait_count = $urandom % (param + 1);
          return 1'b0;
        end
        if (wait_count == 0) begin
          return 1'b1;
        end
        wait_count--;
        return 1'b0;
      end
      READY_BURSTS: begin
        if (burst == 0) begin
          level = !level;
          burst = 1 + ($urandom % (4 * param + 1));
        end
        burst--;
        return level;
      end
      READY_WHILE_COORD_IDLE: begin
        return !coord_tvalid && (cycle % param) == 0;
      end
      READY_HIGH: begin
        return 1'b1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // Ready high, but low for param x HOLD_UNIT_CYCLES cycles from the cycle in which
  // the alternative's last beat or box is the next one due
  function automatic logic hold_ready(input int alt, input int position, input int count,
                                      input int param, inout int left, inout int held_alt);
    if (left > 0) begin
      left--;
      return 1'b0;
    end
    if (held_alt != alt && position == count - 1) begin
      held_alt = alt;
      left = param * HOLD_UNIT_CYCLES - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [132:0] word;
    logic         valid;
    logic         ready;
    logic [8:0]   possible;
    logic         ready_next;
    int           a;
    valid = coord_tvalid;
    ready = coord_tready;
    word = {coord_tuser, coord_tlast, coord_tdata};
    if (started && rst_n) begin
      // Handshake rules
      if (coord_prev_valid && !coord_prev_ready && (!valid || word != coord_prev_word)) begin
        fail("coord_tvalid dropped or coord_* changed before the beat was accepted");
      end
      if (in_continuous && !valid) begin
        fail("gap in the coordinate stream of a full-rate frame");
        in_continuous = 1'b0;
      end
      if (valid && (!coord_prev_valid || coord_prev_ready)) begin
        head_since = cycle;
      end

      // Issue rule
      possible = occupancy;
      if (!stall_history[LATENCY]) begin
        possible = possible | {occupancy[7:0], 1'b0};
      end
      possible = valid ? (possible & 9'h1FE) : (possible & 9'h001);
      if (possible == 0) begin
        fail($sformatf("coord_tvalid %b not explained by the issue rule (occupancy set %b, stalls %b)",
                       valid, occupancy, stall_history));
        possible = valid ? 9'h002 : 9'h001;
      end
      occupancy = (valid && ready) ? (possible >> 1) : possible;
      stall_history = {stall_history[6:0], valid && !ready};

      if (valid && ready) begin
        last_progress = cycle;
        coord_last_taken = cycle;
        coord_accepted++;
        coord_accept(word);
      end
    end
    coord_prev_valid = valid;
    coord_prev_ready = ready;
    coord_prev_word = word;

    // Receiver behaviour of the frame in progress
    // Ready is worked out first, so that the state that the functions update is
    // never written inside the delayed assignment
    a = current_alt(1'b0);
    if (!rst_n || cycle <= force_ready_until || a < 0) begin
      ready_next = 1'b1;
    end else if (int'(alts[a][175:168]) == READY_HOLD_END) begin
      ready_next = hold_ready(a, coord_state_pos[0], alt_beat_count[a], int'(alts[a][183:176]),
                              coord_hold_left, coord_hold_alt);
    end else begin
      ready_next = next_ready(int'(alts[a][175:168]), int'(alts[a][183:176]), valid, ready,
                              coord_wait, coord_burst, coord_level);
    end
    coord_tready <= #(DRIVE_SKEW_NS) ready_next;
  end

  // BOX RECEIVER AND CHECKS
  logic        box_prev_valid = 1'b0;
  logic        box_prev_ready = 1'b0;
  logic [63:0] box_prev_data;
  int          box_wait = 0;
  int          box_burst = 0;
  bit          box_level = 1'b1;
  int          box_hold_left = 0;
  int          box_hold_alt = -1;

  // BOX ROOM RULE AT THE PORT
  // The first beat of the last line of a tile row issues only when the box buffer
  // has room for all boxes of the tile row. With bbox_ready low, the room left is
  // the buffer size less the boxes of earlier tile rows that the port has not
  // taken, which fixes the beat at which the coordinate stream must stop.
  int          room_release = 0;
  int          room_limit = 0;
  int          room_limit_alt = -1;
  int          room_limit_taken = -1;
  int          room_failed_alt = -1;
  longint      room_last_probe = 0;

  // Beats of the alternative that may leave while the port has taken the given number of its boxes
  function automatic int room_stall_position(input int alt, input int taken);
    logic [132:0] beat;
    int           line_beats;
    int           tiles;
    int           boxes_before;
    line_beats = alt_beat_count[alt];
    tiles = 0;
    for (int p = 0; p < alt_beat_count[alt]; p++) begin
      beat = exp_beats[alt_beat_start[alt] + p];
      if (beat[130]) begin
        tiles++;
      end
      if (beat[128]) begin
        line_beats = p + 1;
        break;
      end
    end
    boxes_before = 0;
    for (int start = 0; start < alt_beat_count[alt]; start += line_beats) begin
      beat = exp_beats[alt_beat_start[alt] + start];
      if (beat[131]) begin
        if (BOX_BUFFER - (boxes_before - taken) < tiles) begin
          return start;
        end
        boxes_before += tiles;
      end
    end
    return alt_beat_count[alt];
  endfunction

  // bbox_ready low, but when the coordinate stream has stopped, check where it
  // stopped and then release param boxes
  task automatic room_step(input int alt, input bit taken, output logic ready_next);
    int group;
    int coord_alt;
    int position;
    int boxes_taken;
    group = alt_group[alt];
    if (taken && room_release > 0) begin
      room_release--;
    end
    ready_next = 1'b0;
    coord_alt = current_alt(1'b0);
    if (coord_alt < 0 || alt_group[coord_alt] != group) begin
      ready_next = 1'b1;
      return;
    end
    position = coord_state_pos[0];
    boxes_taken = box_state_pos[0];
    if (room_limit_alt != coord_alt || room_limit_taken != boxes_taken) begin
      room_limit = room_stall_position(coord_alt, boxes_taken);
      room_limit_alt = coord_alt;
      room_limit_taken = boxes_taken;
    end
    if (position > room_limit && room_failed_alt != coord_alt) begin
      fail($sformatf("coordinate beat %0d of group %0d left without box room: %0d boxes taken, the rule stops the stream after %0d beats",
                     room_limit, group, boxes_taken, room_limit));
      room_failed_alt = coord_alt;
    end
    if (room_release > 0) begin
      ready_next = 1'b1;
      return;
    end
    if (position > 0 && cycle - coord_last_taken > ROOM_SILENCE && cycle - room_last_probe > ROOM_SILENCE) begin
      if (position != room_limit) begin
        fail($sformatf("coordinate stream of group %0d stopped after %0d beats with %0d boxes taken; the box room rule stops it after %0d",
                       group, position, boxes_taken, room_limit));
      end else begin
        $display("BENCH box room: group %0d stopped after %0d beats with %0d boxes taken, as the rule gives",
                 group, position, boxes_taken);
      end
      room_release = int'(alts[alt][199:192]);
      room_last_probe = cycle;
      ready_next = 1'b1;
    end
  endtask

  task automatic box_accept(input logic [63:0] seen);
    next_alt.delete();
    next_pos.delete();
    foreach (box_state_alt[i]) begin
      int a;
      int p;
      a = box_state_alt[i];
      p = box_state_pos[i];
      if (a >= 0 && exp_boxes[alt_box_start[a] + p] == seen) begin
        expand(1'b1, a, p + 1);
      end
    end
    if (next_alt.size() == 0) begin
      int a;
      a = current_alt(1'b1);
      if (a < 0) begin
        fail($sformatf("box after the last expected one: %016h", seen));
      end else begin
        fail($sformatf("box %0d of group %0d (alternative %0d of %0d): expected %016h, seen %016h",
                       box_state_pos[0], alt_group[a], a - group_first[alt_group[a]], group_alts[alt_group[a]],
                       exp_boxes[alt_box_start[a] + box_state_pos[0]], seen));
      end
      foreach (box_state_alt[i]) begin
        if (box_state_alt[i] >= 0) begin
          expand(1'b1, box_state_alt[i], box_state_pos[i] + 1);
        end
      end
      if (next_alt.size() == 0) begin
        add_next(-1, 0);
      end
    end
    box_state_alt = next_alt;
    box_state_pos = next_pos;
  endtask

  always @(posedge clk) begin
    logic valid;
    logic ready;
    logic ready_next;
    int   a;
    valid = bbox_valid;
    ready = bbox_ready;
    if (started && rst_n) begin
      if (box_prev_valid && !box_prev_ready && (!valid || bbox_data != box_prev_data)) begin
        fail("bbox_valid dropped or bbox_data changed before the box was accepted");
      end
      if (valid && ready) begin
        last_progress = cycle;
        boxes_accepted++;
        box_accept(bbox_data);
      end
    end
    box_prev_valid = valid;
    box_prev_ready = ready;
    box_prev_data = bbox_data;
    a = current_alt(1'b1);
    if (!rst_n || cycle <= force_ready_until || a < 0) begin
      ready_next = 1'b1;
    end else if (int'(alts[a][191:184]) == READY_HOLD_END) begin
      ready_next = hold_ready(a, box_state_pos[0], alt_box_count[a], int'(alts[a][199:192]),
                              box_hold_left, box_hold_alt);
    end else if (int'(alts[a][191:184]) == READY_ROOM) begin
      room_step(a, started && rst_n && valid && ready, ready_next);
    end else begin
      ready_next = next_ready(int'(alts[a][191:184]), int'(alts[a][199:192]), valid, ready,
                              box_wait, box_burst, box_level);
    end
    bbox_ready <= #(DRIVE_SKEW_NS) ready_next;
  end

  // PASS-THROUGH: pt_out is pt_in of two clk cycles earlier, on every cycle
  logic         pt_sample1_valid = 1'b0;
  logic [191:0] pt_sample1_data = '0;
  logic         pt_sample2_valid = 1'b0;
  logic [191:0] pt_sample2_data = '0;
  logic [191:0] pt_held_data = '0;
  bit           pt_held_known = 1'b0;
  int           pt_samples = 0;

  always @(posedge clk) begin
    logic [191:0] data;
    if (pt_samples >= 2) begin
      if (pt_out_valid !== pt_sample2_valid) begin
        fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, pt_sample2_valid));
      end else if (pt_sample2_valid && pt_out_data !== pt_sample2_data) begin
        fail($sformatf("pt_out_data %048h, expected %048h", pt_out_data, pt_sample2_data));
      end else if (!pt_sample2_valid && pt_held_known && pt_out_data !== pt_held_data) begin
        fail($sformatf("pt_out_data %048h while not valid, expected the last valid word %048h",
                       pt_out_data, pt_held_data));
      end
    end
    if (pt_sample2_valid) begin
      pt_held_data = pt_sample2_data;
      pt_held_known = pt_samples >= 2;
    end
    pt_sample2_valid = pt_sample1_valid;
    pt_sample2_data = pt_sample1_data;
    pt_sample1_valid = pt_in_valid;
    pt_sample1_data = pt_in_data;
    pt_samples++;
    for (int i = 0; i < 6; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    pt_in_valid <= #(DRIVE_SKEW_NS) ($urandom % 8) < 5;
    pt_in_data <= #(DRIVE_SKEW_NS) data;
  end

  // CONFIGURATION WAIT
  // A configuration packet behind a frame in flight stays at the parser until the
  // frame has left both ports, so from its first beat until then the block takes
  // no more grid beats than the FIFO and its two registers hold.
  bit     wait_active = 1'b0;
  int     wait_group = 0;
  int     wait_taken = 0;
  int     wait_refused = 0;

  function automatic bit frame_left(input int group);
    return lowest_group(1'b0) > group && lowest_group(1'b1) > group;
  endfunction

  task automatic wait_beat_taken();
    if (!wait_active || frame_left(wait_group)) begin
      return;
    end
    wait_taken++;
    if (wait_taken == WAITING_BEATS + 1) begin
      fail($sformatf("%0d grid beats taken behind a configuration while the frame of group %0d is still in flight",
                     wait_taken, wait_group));
    end
  endtask

  always @(posedge fab_clk) begin
    if (wait_active) begin
      if (frame_left(wait_group)) begin
        $display("BENCH configuration behind group %0d: %0d grid beats taken and %0d fab_clk cycles refused while it waited",
                 wait_group, wait_taken, wait_refused);
        wait_active = 1'b0;
      end else if (grid_tvalid && grid_tready !== 1'b1) begin
        wait_refused++;
      end
    end
  end

  // RESET AND FLAG MONITORS
  always @(posedge clk) begin
    if (reset_checks && !rst_n) begin
      if (coord_tvalid !== 1'b0 || bbox_valid !== 1'b0) begin
        fail("coord_tvalid or bbox_valid high while rst_n is asserted");
      end
      if (err_flags !== 7'd0) begin
        fail($sformatf("err_flags %b while rst_n is asserted", err_flags));
      end
    end
    if (started && rst_n && !finished) begin
      if ((err_flags & flags_prev[6:0]) != flags_prev[6:0]) begin
        fail($sformatf("err_flags %b cleared a bit of %b without rst_n", err_flags, flags_prev[6:0]));
      end
      if (cycle - last_progress > STUCK_CYCLES) begin
        fail($sformatf("no progress on any port: %0d grid beats, %0d coordinate beats and %0d boxes taken, next coordinate group %0d, next box group %0d, grid_tready %b, coord_tvalid %b, bbox_valid %b, err_flags %b",
                       grid_accepted, coord_accepted, boxes_accepted, lowest_group(1'b0), lowest_group(1'b1),
                       grid_tready, coord_tvalid, bbox_valid, err_flags));
        $fatal(1, "BENCH FAIL");
      end
    end
    if (cycle > max_cycles && max_cycles > 0) begin
      fail($sformatf("run longer than its %0d cycles", max_cycles));
      $fatal(1, "BENCH FAIL");
    end
  end

  always @(posedge fab_clk) begin
    if (reset_checks && !fab_rst_n && grid_tready !== 1'b0) begin
      fail("grid_tready high while fab_rst_n is asserted");
    end

    if (!rst_n) begin
      fab_edges_in_rst_n <= fab_edges_in_rst_n + 1;
      // The fabric side sees rst_n through its synchroniser within 3 fab_clk cycles
      if (reset_checks && fab_edges_in_rst_n >= 3 && grid_tready !== 1'b0) begin
        fail("grid_tready high more than 3 fab_clk cycles into rst_n");
      end
      if (fab_edges_in_rst_n >= 2) begin
        tail_blocked = 1'b1;
      end
    end else begin
      fab_edges_in_rst_n <= 0;
    end
  end

  // READY WINDOW AFTER A RESET
  // Armed at the later release once both domains have been reset. grid_tready is read
  // 0.5 ns after each fab_clk edge, so edge n is the edge that raised it.
  int ready_edge = -1;
  int ready_first = 0;
  int ready_last = 0;
  string ready_case = "";

  task automatic arm_ready_window(input bit fab_last, input bit late_flush, input string name);
    if (!clk_domain_reset || !fab_domain_reset) begin
      return;
    end
    ready_edge = 0;
    ready_first = fab_last ? READY_EDGE_FAB_FIRST : READY_EDGE_CLK_FIRST;
    ready_last = late_flush ? READY_EDGE_LAST_FLUSH : READY_EDGE_LAST;
    ready_case = name;
  endtask

  initial begin
    forever begin
      @(posedge fab_clk);
      #0.5;
      if (ready_edge >= 0) begin
        ready_edge++;
        if (!rst_n || !fab_rst_n) begin
          ready_edge = -1;
        end else if (grid_tready === 1'b1) begin
          if (ready_edge < ready_first) begin
            fail($sformatf("grid_tready rose at fab_clk edge %0d after %s, before edge %0d",
                           ready_edge, ready_case, ready_first));
          end
          $display("BENCH grid_tready rose at fab_clk edge %0d after %s (window %0d to %0d)",
                   ready_edge, ready_case, ready_first, ready_last);
          ready_edge = -1;
        end else if (ready_edge >= ready_last) begin
          fail($sformatf("grid_tready still low at fab_clk edge %0d after %s",
                         ready_edge, ready_case));
          ready_edge = -1;
        end
      end
    end
  end

  // settled: the receiver FIFO is empty when the reset is asserted
  task automatic reset_pulse(input int kind, input int delay_ps, input int clk_length_ps,
                             input int fab_length_ps, input int next_group, input bit settled);
    #(delay_ps / 1000.0);
    reset_checks = 1'b1;
    $display("BENCH reset %s at cycle %0d: %0d grid beats, %0d coordinate beats, %0d boxes taken so far",
             kind == 1 ? "rst_n" : (kind == 2 ? "fab_rst_n" : "rst_n and fab_rst_n"), cycle,
             grid_accepted, coord_accepted, boxes_accepted);
    if (kind[0]) begin
      rst_n = 1'b0;
      start_group(1'b0, next_group);
      start_group(1'b1, next_group);
      occupancy = 9'b1;
      stall_history = '0;
      in_continuous = 1'b0;
      frame_measured = 1'b0;
      flags_prev = 0;
    end
    if (kind[1]) begin
      fab_rst_n = 1'b0;
      tail_blocked = 1'b1;
    end
    wait_active = 1'b0;
    room_release = 0;
    // Outputs that the reset clears at once
    #0.05;
    if (kind[0] && (coord_tvalid !== 1'b0 || bbox_valid !== 1'b0)) begin
      fail("coord_tvalid or bbox_valid still high just after rst_n fell");
    end
    if (kind[1] && grid_tready !== 1'b0) begin
      fail("grid_tready still high just after fab_rst_n fell");
    end
    fork
      begin
        if (kind[0]) begin
          #((clk_length_ps / 1000.0) - 0.05);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind[1]) begin
          #((fab_length_ps / 1000.0) - 0.05);
          fab_rst_n = 1'b1;
        end
      end
    join
    clk_domain_reset |= kind[0];
    fab_domain_reset |= kind[1];
    if (kind == 1) begin
      arm_ready_window(1'b0, 1'b0, "rst_n alone");
    end else if (kind == 2) begin
      arm_ready_window(1'b1, !settled && fab_length_ps < FLUSH_IN_RESET_PS, "fab_rst_n alone");
    end else if (fab_length_ps >= clk_length_ps) begin
      arm_ready_window(1'b1, 1'b0, "both resets, fab_rst_n released last");
    end else begin
      arm_ready_window(1'b0, 1'b0, "both resets, rst_n released last");
    end
    // Both output receivers stay ready through the first cycles after the reset
    force_ready_until = cycle + 4;
    reset_done = 1'b1;
  endtask

  // POWER-UP
  // Without +start, both resets are low from time zero. With +start, every variable
  // holds its random start value and both resets are high; then each reset at its
  // minimum length: both together, rst_n then fab_rst_n, or fab_rst_n then rst_n.
  // Reset instants lie on a 0.125 ns grid offset by 0.03 ns, clear of every clock edge.
  // +start=none (no reset) and shorter lengths (+start_rst_n_ps, +start_fab_rst_n_ps)
  // show that the start state matters; they are no part of the bench's runs.
  task automatic power_up();
    string start;
    int    clk_length_ps;
    int    fab_length_ps;
    clk_length_ps = RST_N_MIN_PS;
    fab_length_ps = FAB_RST_N_MIN_PS;
    void'($value$plusargs("start_rst_n_ps=%d", clk_length_ps));
    void'($value$plusargs("start_fab_rst_n_ps=%d", fab_length_ps));
    if (!$value$plusargs("start=%s", start)) begin
      #200.0;
      fab_rst_n = 1'b1;
      rst_n = 1'b1;
      clk_domain_reset = 1'b1;
      fab_domain_reset = 1'b1;
      reset_checks = 1'b1;
      arm_ready_window(1'b1, 1'b0, "both resets from power-up");
      force_ready_until = 4;
      return;
    end
    // The design's own assertions hold only from the reset of each domain on
    $assertoff;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(40.03 + 0.125 * ($urandom % 80));
    $display("BENCH start from a random state, resets: %s, rst_n %0d ps, fab_rst_n %0d ps", start,
             clk_length_ps, fab_length_ps);
    case (start)
      "both": begin
        reset_pulse(3, 0, clk_length_ps, fab_length_ps, 0, 1'b0);
      end
      "clk_fab": begin
        reset_pulse(1, 0, clk_length_ps, 0, 0, 1'b0);
        #(RANDOM_START_GAP_NS + 0.125 * ($urandom % 80));
        reset_pulse(2, 0, 0, fab_length_ps, 0, 1'b1);
      end
      "fab_clk": begin
        reset_pulse(2, 0, 0, fab_length_ps, 0, 1'b0);
        #(RANDOM_START_GAP_NS + 0.125 * ($urandom % 80));
        reset_pulse(1, 0, clk_length_ps, 0, 0, 1'b0);
      end
      "none": begin
      end
      default: begin
        $display("BENCH FAIL: unknown +start=%s", start);
        $fatal(1, "BENCH FAIL");
      end
    endcase
    $asserton;
  endtask

  // GRID DRIVER
  int           gap_probability = 0;
  logic [135:0] reset_command;

  // The driver runs either DRIVE_SKEW_NS after a fab_clk edge or at a reset release,
  // never on an edge, and drives the grid inputs with blocking assignments.
  task automatic next_fab_cycle();
    @(posedge fab_clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic send_beat(input logic [135:0] command, input bit tail);
    while (gap_probability > 0 && ($urandom % 256) < gap_probability) begin
      grid_tvalid = 1'b0;
      next_fab_cycle();
    end
    if (tail && tail_blocked) begin
      grid_tvalid = 1'b0;
      return;
    end
    grid_tvalid = 1'b1;
    grid_tdata = command[127:0];
    grid_tlast = command[128];
    grid_tuser = command[129];
    forever begin
      @(posedge fab_clk);
      if (grid_tready === 1'b1 && fab_rst_n) begin
        last_progress = cycle;
        grid_accepted++;
        wait_beat_taken();
        break;
      end
      if (tail && tail_blocked) begin
        break;
      end
    end
    #(DRIVE_SKEW_NS);
    grid_tvalid = 1'b0;
  endtask

  task automatic check_flags(input logic [127:0] payload);
    int base;
    int reference;
    bit allowed;
    string listed;
    base = int'(payload[7:0]) | flags_prev;
    reference = int'(payload[31:8]);
    @(posedge clk);
    allowed = 1'b0;
    listed = "";
    if (reference == NO_GROUP) begin
      allowed = err_flags == base[6:0];
      listed = $sformatf("%b", base[6:0]);
    end else begin
      int chosen;
      chosen = coord_chosen[reference] & box_chosen[reference];
      if (chosen == 0) begin
        fail($sformatf("coordinates and boxes of group %0d match different alternatives (%b, %b)",
                       reference, coord_chosen[reference], box_chosen[reference]));
      end
      for (int k = 0; k < group_alts[reference]; k++) begin
        if (chosen[k]) begin
          logic [255:0] entry;
          entry = alts[group_first[reference] + k];
          for (int v = 0; v < int'(entry[127:120]); v++) begin
            logic [6:0] value;
            value = base[6:0] | entry[128 + 8 * v +: 7];
            listed = {listed, $sformatf(" %b", value)};
            if (err_flags == value) begin
              allowed = 1'b1;
            end
          end
        end
      end
    end
    if (!allowed) begin
      fail($sformatf("err_flags %b, expected%s", err_flags, listed));
    end
    flags_prev = int'(err_flags);
  endtask

  initial begin : driver
    logic [135:0] command;
    logic [7:0]   op;
    load_case();
    start_group(1'b0, 0);
    start_group(1'b1, 0);
    // Receiver state is set here: in simulation, declaration values of variables that
    // functions write through inout arguments were seen to be lost
    coord_level = 1'b1;
    box_level = 1'b1;
    coord_hold_alt = -1;
    box_hold_alt = -1;
    room_limit_alt = -1;
    room_limit_taken = -1;
    room_failed_alt = -1;

    // Both resets from power-up, then an access in the first cycle after
    power_up();
    started = 1'b1;

    for (int index = 0; index < n_commands; index++) begin
      command_index = index;
      command = commands[index];
      op = command[135:128];
      if (op < 8'h08) begin
        send_beat(command, op[2]);
      end else begin
        case (op)
          OP_IDLE: begin
            grid_tvalid = 1'b0;
            repeat (int'(command[31:0])) next_fab_cycle();
          end
          OP_GAP: begin
            gap_probability = int'(command[7:0]);
          end
          OP_CONFIG_WAIT: begin
            wait_active = 1'b1;
            wait_group = int'(command[23:0]);
            wait_taken = 0;
            wait_refused = 0;
          end
          OP_WAIT: begin
            grid_tvalid = 1'b0;
            while (lowest_group(1'b0) <= int'(command[23:0]) || lowest_group(1'b1) <= int'(command[23:0])) begin
              next_fab_cycle();
            end
          end
          OP_CHECK: begin
            check_flags(command[127:0]);
            last_progress = cycle;
          end
          OP_RESET: begin
            reset_done = 1'b0;
            tail_blocked = 1'b0;
            // The forked process starts only when this one waits, so it reads a copy
            reset_command = command;
            fork
              reset_pulse(int'(reset_command[1:0]), int'(reset_command[31:8]), int'(reset_command[55:32]),
                          int'(reset_command[79:56]), int'(reset_command[103:80]), reset_command[104]);
            join_none
          end
          OP_WAIT_RESET: begin
            while (!reset_done) begin
              @(reset_done);
            end
            tail_blocked = 1'b0;
            last_progress = cycle;
          end
          OP_END: begin
            grid_tvalid = 1'b0;
          end
          default: begin
            fail($sformatf("unknown command %h", op));
          end
        endcase
      end
    end

    // Nothing more may arrive, and every expected beat and box has arrived
    repeat (300) @(posedge clk);
    finished = 1'b1;
    if (lowest_group(1'b0) < n_groups || lowest_group(1'b1) < n_groups) begin
      fail($sformatf("run ended with coordinate group %0d and box group %0d of %0d still open",
                     lowest_group(1'b0), lowest_group(1'b1), n_groups));
    end
    if (figure_min >= 0) begin
      $display("FIGURE pairs_per_kcycle %0d", figure_min);
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("BENCH FAIL");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
