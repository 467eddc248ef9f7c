// Read side bench: window, a lane delay model, output buffer and box unit against a reference.
`timescale 1ns / 1ps

module window_tb;

  parameter int LANES = 4;

  localparam int LATENCY = 7;
  localparam int LANE_DEPTH = 5;
  localparam int HISTORY = 4096;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE SETTINGS
  int          width;
  int          height;
  int          scode;
  int          frames;
  int          case_id;
  int          vertical_delay;
  int          vertical_gap_percent;
  int          ready_percent;
  int          ready_after_valid;
  int          box_ready_percent;
  int          full_rate;
  int          kernel [16][4];
  int          errors = 0;
  int          seed;
  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic [1:0]  cfg_scode;
  logic [7:0]  cfg_gx;

  function automatic int spacing_of(input int code);
    return 8 << code;
  endfunction

  function automatic int grid_columns(input int w, input int code);
    return (w + spacing_of(code) - 1) / spacing_of(code) + 3;
  endfunction

  // VERTICAL RESULTS
  // A stand-in for the vertical pass: the node position in 8 fraction bits,
  // shifted by a case offset to both sides of zero, plus a hashed disturbance.
  int offset_x;
  int offset_y;

  function automatic int disturbance(input int id, input int line, input int column, input int part);
    logic [31:0] h;
    h = 32'(line) * 32'h9E37_79B1 ^ 32'(column) * 32'h85EB_CA77 ^ 32'(part) * 32'hC2B2_AE3D ^ 32'(id) * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return int'(h[13:0]) - 8192;
  endfunction

  function automatic logic [47:0] vertical_word(input int id, input int line, input int column);
    int x;
    int y;
    x = (column - 1) * spacing_of(scode) * 256 + offset_x + disturbance(id, line, column, 0);
    y = (line % 512) * 256 + offset_y + disturbance(id, line, column, 1);
    return {24'(y), 24'(x)};
  endfunction

  // HORIZONTAL ARITHMETIC
  function automatic logic [15:0] lane_result(input logic [4*24-1:0] taps, input int phase);
    longint sum;
    longint rounded;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      sum += longint'(signed'(taps[24*k +: 24])) * longint'(kernel[phase][k]);
    end
    rounded = (sum + 8192) >>> 14;
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32768) begin
      rounded = -32768;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] pixel_coordinate(input logic [4*48-1:0] columns, input int phase);
    logic [4*24-1:0] x_taps;
    logic [4*24-1:0] y_taps;
    for (int k = 0; k < 4; k++) begin
      x_taps[24*k +: 24] = columns[48*k +: 24];
      y_taps[24*k +: 24] = columns[48*k+24 +: 24];
    end
    return {lane_result(y_taps, phase), lane_result(x_taps, phase)};
  endfunction

  function automatic int phase_of(input int px, input int code);
    return ((px % spacing_of(code)) * 16) / spacing_of(code);
  endfunction

  function automatic logic [4*48-1:0] columns_of(input int line, input int px);
    logic [4*48-1:0] columns;
    int first_column;
    first_column = px / spacing_of(scode);
    for (int k = 0; k < 4; k++) begin
      columns[48*k +: 48] = vertical_word(case_id, line, first_column + k);
    end
    return columns;
  endfunction

  // DEVICES
  logic                 pp_we;
  logic                 pp_half;
  logic [7:0]           pp_addr;
  logic [47:0]          pp_wdata;
  logic                 pp_line_done;
  logic [1:0]           pp_full;
  logic                 out_stall;
  logic [5:0]           box_free;
  logic                 beat_valid;
  logic [4*48-1:0]      beat_cols;
  logic                 beat_cols_new;
  logic [LANES*4-1:0]   beat_phase;
  logic [5:0]           beat_flags;
  logic                 window_idle;
  logic                 res_valid;
  logic [LANES*32-1:0]  res_data;
  logic [5:0]           res_flags;
  logic [LANES*32-1:0]  coord_tdata;
  logic                 coord_tvalid;
  logic                 coord_tready;
  logic                 coord_tlast;
  logic [3:0]           coord_tuser;
  logic                 outbuf_idle;
  logic [63:0]          bbox_data;
  logic                 bbox_valid;
  logic                 bbox_ready;
  logic                 bbox_idle;

  mwi_window #(.LANES(LANES)) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_scode    (cfg_scode),
    .cfg_gx       (cfg_gx),
    .pp_we        (pp_we),
    .pp_half      (pp_half),
    .pp_addr      (pp_addr),
    .pp_wdata     (pp_wdata),
    .pp_line_done (pp_line_done),
    .pp_full      (pp_full),
    .out_stall    (out_stall),
    .box_free     (box_free),
    .beat_valid   (beat_valid),
    .beat_cols    (beat_cols),
    .beat_cols_new (beat_cols_new),
    .beat_phase   (beat_phase),
    .beat_flags   (beat_flags),
    .idle         (window_idle)
  );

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
    .idle         (outbuf_idle)
  );

  mwi_bbox #(.LANES(LANES)) u_bbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cfg_width  (cfg_width),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flags  (res_flags),
    .bbox_data  (bbox_data),
    .bbox_valid (bbox_valid),
    .bbox_ready (bbox_ready),
    .box_free   (box_free),
    .idle       (bbox_idle)
  );

  // LANE DELAY MODEL
  // Five register stages, as the lanes, computing the coordinates at once.
  logic                 lane_valid [LANE_DEPTH];
  logic [LANES*32-1:0]  lane_data [LANE_DEPTH];
  logic [5:0]           lane_flags [LANE_DEPTH];
  logic [LANES*32-1:0]  lane_compute;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_compute[32*i +: 32] = pixel_coordinate(beat_cols, int'(beat_phase[4*i +: 4]));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LANE_DEPTH; s++) begin
        lane_valid[s] <= 1'b0;
        lane_data[s] <= '0;
        lane_flags[s] <= '0;
      end
    end else begin
      lane_valid[0] <= beat_valid;
      lane_data[0] <= lane_compute;
      lane_flags[0] <= beat_flags;
      for (int s = 1; s < LANE_DEPTH; s++) begin
        lane_valid[s] <= lane_valid[s-1];
        lane_data[s] <= lane_data[s-1];
        lane_flags[s] <= lane_flags[s-1];
      end
    end
  end

  // The lanes' copy of beat_cols loads in the cycle after beat_cols does, and
  // must hold the columns of each beat in the cycle after its issue
  logic [4*48-1:0] columns_copy = '0;
  logic [4*48-1:0] issued_columns = '0;
  logic            issued = 1'b0;

  always @(posedge clk) begin
    if (beat_cols_new) begin
      columns_copy <= beat_cols;
    end
    issued <= beat_valid;
    issued_columns <= beat_cols;
    if (rst_n && issued && columns_copy != issued_columns) begin
      $display("FAIL cycle %0d: column copy %h differs from the columns %h of the beat issued in the cycle before",
               cycle, columns_copy, issued_columns);
      errors++;
    end
  end

  assign res_valid = lane_valid[LANE_DEPTH-1];
  assign res_data = lane_data[LANE_DEPTH-1];
  assign res_flags = lane_flags[LANE_DEPTH-1];

  // VERTICAL STAND-IN
  // Writes lines into halves 0, 1, 0, ... after a half is seen empty and a
  // pipeline delay, one column a cycle, with random gaps when asked.
  int   vertical_request = 0;
  int   vertical_request_seen = 0;
  int   vertical_lines_left = 0;
  int   vertical_line = 0;
  int   vertical_column = 0;
  int   vertical_wait = 0;
  logic vertical_half = 1'b0;
  logic vertical_writing = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_we <= 1'b0;
      pp_half <= 1'b0;
      pp_addr <= '0;
      pp_wdata <= '0;
      pp_line_done <= 1'b0;
      vertical_half <= 1'b0;
      vertical_writing <= 1'b0;
      vertical_column <= 0;
    end else begin
      pp_we <= 1'b0;
      pp_line_done <= 1'b0;
      if (vertical_request != vertical_request_seen) begin
        vertical_request_seen <= vertical_request;
        vertical_line <= 0;
        vertical_lines_left <= frames * height;
      end else if (vertical_lines_left > 0 && !vertical_writing && !pp_full[vertical_half]) begin
        vertical_writing <= 1'b1;
        vertical_wait <= vertical_delay - 1;
        vertical_column <= 0;
      end else if (vertical_writing && vertical_wait > 0) begin
        vertical_wait <= vertical_wait - 1;
      end else if (vertical_writing && int'($urandom_range(99)) >= vertical_gap_percent) begin
        pp_we <= 1'b1;
        pp_half <= vertical_half;
        pp_addr <= 8'(vertical_column);
        pp_wdata <= vertical_word(case_id, vertical_line, vertical_column);
        if (vertical_column == int'(cfg_gx) - 1) begin
          pp_line_done <= 1'b1;
          vertical_writing <= 1'b0;
          vertical_half <= !vertical_half;
          vertical_line <= vertical_line + 1;
          vertical_lines_left <= vertical_lines_left - 1;
        end else begin
          vertical_column <= vertical_column + 1;
        end
      end
    end
  end

  // RECEIVERS
  int ready_wait = 0;

  always @(negedge clk) begin
    if (ready_after_valid != 0) begin
      if (!coord_tvalid || coord_tready) begin
        coord_tready = 1'b0;
        ready_wait = 1 + int'($urandom_range(2));
      end else if (ready_wait > 0) begin
        ready_wait = ready_wait - 1;
      end else begin
        coord_tready = 1'b1;
      end
    end else begin
      coord_tready = int'($urandom_range(99)) < ready_percent;
    end
    bbox_ready = int'($urandom_range(99)) < box_ready_percent;
  end

  // EXPECTED BEATS AND BOXES
  typedef struct {
    longint              issue_cycle;
    logic [LANES*32-1:0] data;
    logic                last;
    logic [3:0]          user;
  } beat_t;

  beat_t       beat_queue [$];
  logic [63:0] box_queue [$];
  int          expected_boxes;

  task automatic prepare_boxes();
    int tiles_x;
    int tiles_y;
    logic [15:0] x;
    logic [15:0] y;
    logic [31:0] coordinate;
    logic [63:0] box;
    tiles_x = (width + 63) / 64;
    tiles_y = (height + 15) / 16;
    for (int f = 0; f < frames; f++) begin
      for (int ty = 0; ty < tiles_y; ty++) begin
        for (int tx = 0; tx < tiles_x; tx++) begin
          box = {16'h8000, 16'h8000, 16'h7FFF, 16'h7FFF};
          for (int py = 16 * ty; py < 16 * ty + 16 && py < height; py++) begin
            for (int px = 64 * tx; px < 64 * tx + 64 && px < width; px++) begin
              coordinate = pixel_coordinate(columns_of(f * height + py, px), phase_of(px, scode));
              x = coordinate[15:0];
              y = coordinate[31:16];
              if ($signed(x) < $signed(box[15:0])) box[15:0] = x;
              if ($signed(y) < $signed(box[31:16])) box[31:16] = y;
              if ($signed(x) > $signed(box[47:32])) box[47:32] = x;
              if ($signed(y) > $signed(box[63:48])) box[63:48] = y;
            end
          end
          box_queue.push_back(box);
        end
      end
    end
    expected_boxes = box_queue.size();
  endtask

  // ISSUE CHECK
  int     issue_px;
  int     issue_py;
  int     issue_frame;
  int     beats_issued = 0;
  int     issued_total = 0;
  int     lost_slots = 0;
  int     box_short = 0;
  longint previous_issue = -1;
  logic   previous_line_end;
  logic   stalled_history [HISTORY];
  logic   slot_history [HISTORY];
  int     issued_history [HISTORY];

  function automatic logic [5:0] flags_of(input int px, input int py);
    logic line_end;
    logic last_line;
    line_end = px + LANES == width;
    last_line = py == height - 1;
    return {px == 0 && py % 16 == 0,
            line_end,
            line_end && last_line,
            py % 16 == 15 || last_line,
            px % 64 == 64 - LANES || line_end,
            px == 0 && py == 0};
  endfunction

  always @(posedge clk) begin
    int line;
    logic [LANES*4-1:0] phases;
    logic [LANES*32-1:0] data;
    logic [5:0] flags;
    logic [4*48-1:0] columns;
    beat_t beat;
    if (rst_n) begin
      slot_history[int'(cycle % longint'(HISTORY))] = !out_stall;
      if (int'(box_free) < (width + 63) / 64) begin
        box_short++;
      end
      if (beat_valid) begin
        line = issue_frame * height + issue_py;
        columns = columns_of(line, issue_px);
        flags = flags_of(issue_px, issue_py);
        for (int i = 0; i < LANES; i++) begin
          phases[4*i +: 4] = 4'(phase_of(issue_px + i, scode));
          data[32*i +: 32] = pixel_coordinate(columns, phase_of(issue_px + i, scode));
        end
        if (issue_frame >= frames) begin
          $display("FAIL case %0d: beat issued after the last frame at cycle %0d", case_id, cycle);
          errors++;
        end
        if (beat_cols !== columns) begin
          $display("FAIL case %0d: columns of frame %0d line %0d px %0d", case_id, issue_frame, issue_py, issue_px);
          errors++;
        end
        if (beat_phase !== phases) begin
          $display("FAIL case %0d: phases %h, expected %h at line %0d px %0d", case_id, beat_phase, phases, issue_py, issue_px);
          errors++;
        end
        if (beat_flags !== flags) begin
          $display("FAIL case %0d: flags %b, expected %b at line %0d px %0d", case_id, beat_flags, flags, issue_py, issue_px);
          errors++;
        end

        // removed slots only
        if (previous_issue >= 0 && (!previous_line_end || full_rate != 0)) begin
          for (longint c = previous_issue + 1; c < cycle; c++) begin
            if (slot_history[int'(c % longint'(HISTORY))]) begin
              lost_slots++;
              if (lost_slots <= 5) begin
                $display("FAIL case %0d: slot at cycle %0d lost before line %0d px %0d", case_id, c, issue_py, issue_px);
              end
              errors++;
            end
          end
        end
        previous_issue = cycle;
        previous_line_end = flags[4];

        beat.issue_cycle = cycle;
        beat.data = data;
        beat.last = flags[4];
        beat.user = flags[3:0];
        beat_queue.push_back(beat);
        beats_issued++;
        issued_total++;
        issue_px += LANES;
        if (issue_px == width) begin
          issue_px = 0;
          issue_py++;
          if (issue_py == height) begin
            issue_py = 0;
            issue_frame++;
          end
        end
      end
      issued_history[int'(cycle % longint'(HISTORY))] = issued_total;
    end
  end

  // PORT CHECK
  int          beats_accepted = 0;
  int          accepted_total = 0;
  int          latency_checked = 0;
  int          latency_max = 0;
  int          occupancy_max = 0;
  logic        head_seen = 1'b0;
  logic        previous_stalled = 1'b0;
  logic [LANES*32+4:0] previous_port;
  logic        previous_box_stalled = 1'b0;
  logic [63:0] previous_box;
  int          boxes_accepted = 0;

  always @(posedge clk) begin
    int occupancy;
    int latency;
    logic stall_free;
    beat_t beat;
    logic [63:0] box;
    if (!rst_n) begin
      head_seen = 1'b0;
      previous_stalled = 1'b0;
      previous_box_stalled = 1'b0;
    end else begin
      // known control outputs
      if ($isunknown({beat_valid, pp_full, window_idle, out_stall, coord_tvalid, outbuf_idle, bbox_valid, box_free, bbox_idle})) begin
        $display("FAIL: unknown control output at cycle %0d", cycle);
        errors++;
      end

      // buffer occupancy
      if (cycle >= longint'(LATENCY)) begin
        occupancy = issued_history[int'((cycle - longint'(LATENCY)) % longint'(HISTORY))] - accepted_total;
        if (occupancy > occupancy_max) begin
          occupancy_max = occupancy;
        end
        if (occupancy > LATENCY + 1) begin
          $display("FAIL case %0d: %0d beats in the output buffer at cycle %0d", case_id, occupancy, cycle);
          errors++;
        end
        if (coord_tvalid !== (occupancy > 0)) begin
          $display("FAIL case %0d: coord_tvalid %b with %0d beats due at cycle %0d", case_id, coord_tvalid, occupancy, cycle);
          errors++;
        end
      end

      // stable while stalled
      if (previous_stalled && (!coord_tvalid || {coord_tlast, coord_tuser, coord_tdata} !== previous_port)) begin
        $display("FAIL case %0d: port changed while stalled at cycle %0d", case_id, cycle);
        errors++;
      end
      previous_stalled = coord_tvalid && !coord_tready;
      stalled_history[int'(cycle % longint'(HISTORY))] = previous_stalled;
      previous_port = {coord_tlast, coord_tuser, coord_tdata};

      // latency
      if (coord_tvalid && !head_seen) begin
        head_seen = 1'b1;
        if (beat_queue.size() == 0) begin
          $display("FAIL case %0d: beat on the port that was never issued at cycle %0d", case_id, cycle);
          errors++;
        end else begin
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
            $display("FAIL case %0d: latency %0d at cycle %0d", case_id, latency, cycle);
            errors++;
          end
          if (stall_free) begin
            latency_checked++;
          end
        end
      end

      // transfer
      if (coord_tvalid && coord_tready) begin
        head_seen = 1'b0;
        if (beat_queue.size() > 0) begin
          beat = beat_queue.pop_front();
          if (coord_tdata !== beat.data || coord_tlast !== beat.last || coord_tuser !== beat.user) begin
            $display("FAIL case %0d: beat %0d data %h last %b user %b, expected %h %b %b", case_id, beats_accepted,
                     coord_tdata, coord_tlast, coord_tuser, beat.data, beat.last, beat.user);
            errors++;
          end
        end
        beats_accepted++;
        accepted_total++;
      end

      // boxes
      if (previous_box_stalled && (!bbox_valid || bbox_data !== previous_box)) begin
        $display("FAIL case %0d: box port changed while stalled at cycle %0d", case_id, cycle);
        errors++;
      end
      previous_box_stalled = bbox_valid && !bbox_ready;
      previous_box = bbox_data;
      if (bbox_valid && bbox_ready) begin
        if (box_queue.size() == 0) begin
          $display("FAIL case %0d: box %h not expected", case_id, bbox_data);
          errors++;
        end else begin
          box = box_queue.pop_front();
          if (bbox_data !== box) begin
            $display("FAIL case %0d: box %0d is %h, expected %h", case_id, boxes_accepted, bbox_data, box);
            errors++;
          end
        end
        boxes_accepted++;
      end
    end
  end

  // CASES
  task automatic run_case(input int id, input int w, input int h, input int code, input int frame_count,
                          input int delay, input int gap, input int ready, input int after_valid,
                          input int box_ready, input int rate, input int bilinear);
    longint start;
    longint first_issue;
    int     case_errors;
    int     total_beats;
    case_errors = errors;
    case_id = id;
    width = w;
    height = h;
    scode = code;
    frames = frame_count;
    vertical_delay = delay;
    vertical_gap_percent = gap;
    ready_percent = ready;
    ready_after_valid = after_valid;
    box_ready_percent = box_ready;
    full_rate = rate;
    offset_x = -256 * int'($urandom_range(w));
    offset_y = -256 * int'($urandom_range(frame_count * h));
    for (int p = 0; p < 16; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (bilinear != 0) begin
          kernel[p][k] = k == 1 ? 1024 - 64 * p : k == 2 ? 64 * p : 0;
        end else begin
          kernel[p][k] = int'($urandom_range(4095)) - 2048;
        end
      end
    end
    cfg_width = 11'(w);
    cfg_height = 11'(h);
    cfg_scode = 2'(code);
    cfg_gx = 8'(grid_columns(w, code));
    issue_px = 0;
    issue_py = 0;
    issue_frame = 0;
    previous_issue = -1;
    lost_slots = 0;
    box_short = 0;
    beats_issued = 0;
    beats_accepted = 0;
    boxes_accepted = 0;
    latency_checked = 0;
    latency_max = 0;
    occupancy_max = 0;
    beat_queue.delete();
    box_queue.delete();
    prepare_boxes();
    total_beats = frames * h * w / LANES;
    vertical_request++;
    start = cycle;
    first_issue = -1;
    while ((beats_accepted < total_beats || boxes_accepted < expected_boxes) && cycle - start < 400000) begin
      @(posedge clk);
      if (first_issue < 0 && beat_valid) begin
        first_issue = cycle;
      end
    end
    repeat (12) @(posedge clk);
    if (beats_accepted != total_beats || beats_issued != total_beats) begin
      $display("FAIL case %0d: %0d beats issued, %0d accepted, %0d expected", id, beats_issued, beats_accepted, total_beats);
      errors++;
    end
    if (boxes_accepted != expected_boxes || box_queue.size() != 0) begin
      $display("FAIL case %0d: %0d boxes accepted, %0d expected", id, boxes_accepted, expected_boxes);
      errors++;
    end
    if (!(window_idle && outbuf_idle && bbox_idle)) begin
      $display("FAIL case %0d: not idle after the last frame (window %b, outbuf %b, bbox %b)", id, window_idle, outbuf_idle, bbox_idle);
      errors++;
    end
    $display("case %0d: W %0d H %0d S %0d frames %0d lanes %0d: %0d beats in %0d cycles from the first issue, %0d beats at L = %0d, latency max %0d, buffer max %0d, %0d boxes, %0d cycles short of box room, %0d errors",
             id, w, h, spacing_of(code), frame_count, LANES, beats_accepted, int'(previous_issue - first_issue + 1),
             latency_checked, LATENCY, latency_max, occupancy_max, boxes_accepted, box_short, errors - case_errors);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    coord_tready = 1'b0;
    bbox_ready = 1'b0;
    cfg_width = 11'd256;
    cfg_height = 11'd16;
    cfg_scode = 2'd0;
    cfg_gx = 8'd35;
    vertical_delay = 8;
    vertical_gap_percent = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    //       id  W     H   s  fr dly gap rdy  rav box rate bil
    run_case(1,  256,  32, 0, 2, 8,  0,  100, 0,  100, 1,  1);
    run_case(2,  256,  40, 1, 1, 8,  0,  60,  0,  50,  0,  0);
    run_case(3,  260,  17, 0, 2, 8,  0,  70,  0,  30,  0,  0);
    run_case(4,  196,  33, 2, 1, 8,  0,  100, 1,  60,  0,  1);
    run_case(5,  64,   16, 2, 2, 8,  0,  50,  0,  50,  0,  0);
    run_case(6,  96,   20, 2, 1, 8,  30, 80,  0,  40,  0,  0);
    run_case(7,  1920, 18, 0, 1, 8,  0,  85,  0,  3,   0,  0);
    run_case(8,  100,  30, 1, 1, 8,  40, 90,  0,  70,  0,  1);
    run_case(9,  132,  20, 0, 1, 8,  0,  100, 1,  100, 0,  0);
    run_case(10, 1920, 17, 1, 1, 8,  0,  100, 0,  100, 1,  1);
    run_case(11, 320,  48, 0, 1, 8,  0,  100, 0,  100, 1,  0);

    if (errors == 0) begin
      $display("PASS window_tb lanes %0d seed %0d", LANES, seed);
    end else begin
      $display("FAIL window_tb lanes %0d seed %0d: %0d errors", LANES, seed, errors);
    end
    $finish;
  end

endmodule
