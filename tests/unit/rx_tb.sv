// Receiver path bench: grid stream across both clocks into the banks, with errors and resets.
`timescale 1ns / 1ps

module rx_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.125 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 fab_clk = ~fab_clk;
  end

  // DESIGN
  logic         clk_rst_n;
  logic [127:0] grid_tdata = '0;
  logic         grid_tvalid = 1'b0;
  logic         grid_tready;
  logic         grid_tlast = 1'b0;
  logic         grid_tuser = 1'b0;

  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_last;
  logic         rx_user;
  logic         rx_flush;
  logic         rx_pop;

  logic         frame_idle;
  logic         cfg_active;
  logic [10:0]  cfg_width;
  logic [10:0]  cfg_height;
  logic [1:0]   cfg_scode;
  logic [7:0]   cfg_gx;
  logic [7:0]   cfg_gy;
  logic [767:0] cfg_kernel;
  logic         cfg_hdr_we;
  logic [127:0] cfg_hdr;
  logic         cfg_kern_we;
  logic [2:0]   cfg_kern_idx;
  logic [127:0] cfg_kern_data;
  logic         cfg_commit;
  logic         cfg_drop;

  logic         pt_valid;
  logic [31:0]  pt_data;
  logic [7:0]   pt_col;
  logic         pt_ready;
  logic         row_commit;
  logic         row_first;
  logic         abort_cfg;
  logic         wr_frame_open;

  logic         frame_run;
  logic [7:0]   rows_avail;
  logic [7:0]   last_row;
  logic [159:0] bank_rdata;
  logic         vrd_en;
  logic [7:0]   vrd_addr;
  logic [4:0]   vrd_banks;
  logic [7:0]   vert_cy;
  logic         vert_frame_done;
  logic         bank_idle;

  logic         ev_row_short;
  logic         ev_row_long;
  logic         ev_cfg_in_frame;
  logic         ev_reset_in_frame;
  logic         ev_cfg_invalid;
  logic         ev_beat_dropped;
  logic         ev_frame_discard;
  logic [6:0]   err_flags;

  mwi_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  mwi_rx u_rx (
    .fab_clk     (fab_clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_rst_n   (fab_rst_n),
    .clk_rst_n   (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tready (grid_tready),
    .grid_tlast  (grid_tlast),
    .grid_tuser  (grid_tuser),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_user     (rx_user),
    .rx_flush    (rx_flush),
    .rx_pop      (rx_pop)
  );

  mwi_parser u_parser (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_user         (rx_user),
    .rx_flush        (rx_flush),
    .rx_pop          (rx_pop),
    .frame_idle      (frame_idle),
    .cfg_gx          (cfg_gx),
    .cfg_hdr_we      (cfg_hdr_we),
    .cfg_hdr         (cfg_hdr),
    .cfg_kern_we     (cfg_kern_we),
    .cfg_kern_idx    (cfg_kern_idx),
    .cfg_kern_data   (cfg_kern_data),
    .cfg_commit      (cfg_commit),
    .cfg_drop        (cfg_drop),
    .pt_valid        (pt_valid),
    .pt_data         (pt_data),
    .pt_col          (pt_col),
    .pt_ready        (pt_ready),
    .row_commit      (row_commit),
    .row_first       (row_first),
    .abort_cfg       (abort_cfg),
    .wr_frame_open   (wr_frame_open),
    .ev_row_short    (ev_row_short),
    .ev_row_long     (ev_row_long),
    .ev_cfg_invalid  (ev_cfg_invalid),
    .ev_beat_dropped (ev_beat_dropped)
  );

  mwi_config u_config (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .cfg_hdr_we    (cfg_hdr_we),
    .cfg_hdr       (cfg_hdr),
    .cfg_kern_we   (cfg_kern_we),
    .cfg_kern_idx  (cfg_kern_idx),
    .cfg_kern_data (cfg_kern_data),
    .cfg_commit    (cfg_commit),
    .cfg_drop      (cfg_drop),
    .cfg_active    (cfg_active),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_scode     (cfg_scode),
    .cfg_gx        (cfg_gx),
    .cfg_gy        (cfg_gy),
    .cfg_kernel    (cfg_kernel)
  );

  mwi_bank_ctl u_bank_ctl (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .cfg_gy            (cfg_gy),
    .pt_valid          (pt_valid),
    .pt_data           (pt_data),
    .pt_col            (pt_col),
    .pt_ready          (pt_ready),
    .row_commit        (row_commit),
    .row_first         (row_first),
    .abort_cfg         (abort_cfg),
    .rx_flush          (rx_flush),
    .wr_frame_open     (wr_frame_open),
    .frame_run         (frame_run),
    .rows_avail        (rows_avail),
    .last_row          (last_row),
    .bank_rdata        (bank_rdata),
    .vrd_en            (vrd_en),
    .vrd_addr          (vrd_addr),
    .vrd_banks         (vrd_banks),
    .vert_cy           (vert_cy),
    .vert_frame_done   (vert_frame_done),
    .ev_cfg_in_frame   (ev_cfg_in_frame),
    .ev_reset_in_frame (ev_reset_in_frame),
    .ev_frame_discard  (ev_frame_discard),
    .idle              (bank_idle)
  );

  // Sticky flags as the top level keeps them
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      err_flags <= '0;
    end else begin
      err_flags <= err_flags | {ev_frame_discard, ev_beat_dropped, ev_cfg_invalid, ev_reset_in_frame,
                                ev_cfg_in_frame, ev_row_long, ev_row_short};
    end
  end

  // SCOREBOARD
  localparam int TAGS = 128;
  localparam int ROWS = 16;
  localparam int COLUMNS = 256;
  localparam logic [31:0] MARKER = 32'h4D57_4943;

  int          errors = 0;
  int          checks = 0;
  logic [31:0] expected_word [TAGS][ROWS][COLUMNS];
  int          frame_gx [TAGS];
  int          frame_gy [TAGS];
  int          frame_rows_sent [TAGS];
  int          frame_last_row [TAGS];
  int          frame_last_min [TAGS];
  int          run_queue [$];
  int          frames_done = 0;
  int          frames_total = 0;
  int          frames_expected = 0;
  logic [6:0]  flags_expected = '0;

  typedef struct packed {
    logic [10:0]  width;
    logic [10:0]  height;
    logic [1:0]   scode;
    logic [7:0]   gx;
    logic [7:0]   gy;
    logic [767:0] kernel;
  } config_t;

  config_t config_queue [$];
  config_t config_now;
  int      configs_done = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // STREAM DRIVER
  logic [129:0] beat_queue [$];
  int           gap_percent = 30;

  bit           upstream_reset = 1'b0;

  always @(posedge fab_clk) begin
    automatic bit took = grid_tvalid && grid_tready;

    if (took && !upstream_reset) begin
      void'(beat_queue.pop_front());
    end

    if (upstream_reset) begin
      grid_tvalid <= 1'b0;
    end else if (!grid_tvalid || took) begin
      if (beat_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        grid_tvalid <= 1'b1;
        {grid_tuser, grid_tlast, grid_tdata} <= beat_queue[0];
      end else begin
        grid_tvalid <= 1'b0;
        grid_tdata  <= {4{$urandom}};
      end
    end
  end

  // PACKET BUILDERS
  function automatic logic [31:0] point_word(int tag, int row, int column);
    return {tag[7:0], row[7:0], column[7:0], 8'($urandom)};
  endfunction

  function automatic int grid_size(int size, int scode);
    return ((size + (8 << scode) - 1) >> (3 + scode)) + 3;
  endfunction

  // Configuration packet; length is the beat count, last_at the beat with tlast
  task automatic send_config(input int width, input int height, input int scode, input bit marker_ok,
                             input int length, input int last_at, input bit valid_expected);
    config_t     entry;
    logic [127:0] data;

    entry.width  = 11'(width);
    entry.height = 11'(height);
    entry.scode  = 2'(scode);
    entry.gx     = 8'(grid_size(width, scode));
    entry.gy     = 8'(grid_size(height, scode));
    for (int beat = 0; beat < length; beat++) begin
      data = {4{$urandom}};
      if (beat == 0) begin
        data[15:0]   = 16'(width);
        data[31:16]  = 16'(height);
        data[33:32]  = 2'(scode);
        data[127:96] = marker_ok ? MARKER : MARKER ^ 32'h0000_0100;
      end else if (beat <= 8) begin
        for (int field = 0; field < 8; field++) begin
          entry.kernel[(8*(beat-1)+field)*12 +: 12] = data[16*field +: 12];
        end
      end
      beat_queue.push_back({beat == 0, beat == last_at, data});
    end
    if (valid_expected) begin
      config_queue.push_back(entry);
    end
  endtask

  // Grid row packet of a given number of points, registered as row of frame tag
  task automatic send_row(input int tag, input int row, input int points, input int gx);
    logic [31:0]  point [COLUMNS+8];
    logic [127:0] data;
    int           beats;

    beats = (points + 3) / 4;
    for (int column = 0; column < 4 * beats; column++) begin
      point[column] = point_word(tag, row, column);
    end
    for (int beat = 0; beat < beats; beat++) begin
      for (int j = 0; j < 4; j++) begin
        data[32*j +: 32] = point[4*beat+j];
      end
      beat_queue.push_back({1'b0, beat == beats - 1, data});
    end
    for (int column = 0; column < gx; column++) begin
      expected_word[tag][row][column] = column < points ? point[column] : point[points-1];
    end
  endtask

  // A frame of rows; short and long pick rows that are padded or cut
  task automatic send_frame(input int tag, input int gx, input int gy, input int rows, input int short_row,
                            input int long_row, input bit runs, input int last_expected);
    frame_gx[tag]        = gx;
    frame_gy[tag]        = gy;
    frame_rows_sent[tag] = rows;
    frame_last_row[tag]  = last_expected;
    frame_last_min[tag]  = 0;
    for (int row = 0; row < rows; row++) begin
      if (row == short_row) begin
        // A row packet carries four points in every beat, so a short row has whole beats
        send_row(tag, row, 4 * ((gx + 3) / 4 - 1 - $urandom_range((gx + 3) / 8 - 1)), gx);
      end else if (row == long_row) begin
        send_row(tag, row, gx + 4 + $urandom_range(9), gx);
      end else begin
        send_row(tag, row, gx, gx);
      end
    end
    if (runs) begin
      run_queue.push_back(tag);
      frames_expected++;
    end
  endtask

  // VERTICAL PASS MODEL
  // Reads rows cy .. cy+3 (taps above last_row read last_row) column by column
  // once they are available, checks every word two cycles later, and ends the
  // frame after the pass with cy = Gy - 4.
  typedef enum logic [1:0] {
    V_IDLE,
    V_WAIT,
    V_READ,
    V_DRAIN
  } vstate_t;

  vstate_t      vstate;
  int           vtag;
  int           vcy;
  int           vcol;
  int           drain_wait;
  int           settle;
  logic [31:0]  check_word [3][5];
  logic [4:0]   check_banks [3];
  int           check_row [3][5];

  assign vert_cy = 8'(vcy);

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      vstate          <= V_IDLE;
      vcy             <= 0;
      vcol            <= 0;
      vrd_en          <= 1'b0;
      vrd_banks       <= '0;
      vrd_addr        <= '0;
      vert_frame_done <= 1'b0;
      check_banks[0]  <= '0;
      check_banks[1]  <= '0;
      check_banks[2]  <= '0;
      settle          <= 0;
    end else begin
      vert_frame_done <= 1'b0;
      vrd_en          <= 1'b0;
      vrd_banks       <= '0;

      // Read data check, two cycles after the request cycle
      for (int bank = 0; bank < 5; bank++) begin
        if (check_banks[2][bank]) begin
          checks++;
          if (bank_rdata[32*bank +: 32] !== check_word[2][bank]) begin
            fail($sformatf("frame %0d row %0d bank %0d: read %h, expected %h", vtag, check_row[2][bank],
                           bank, bank_rdata[32*bank +: 32], check_word[2][bank]));
          end
        end
      end
      check_banks[2] <= check_banks[1];
      check_word[2]  <= check_word[1];
      check_row[2]   <= check_row[1];
      check_banks[1] <= check_banks[0];
      check_word[1]  <= check_word[0];
      check_row[1]   <= check_row[0];
      check_banks[0] <= '0;

      case (vstate)
        V_IDLE: begin
          // frame_run falls in the cycle after vert_frame_done
          if (frame_run && !vert_frame_done) begin
            if (run_queue.size() == 0) begin
              fail("a frame runs that should not");
              vtag <= TAGS - 1;
            end else begin
              vtag <= run_queue.pop_front();
            end
            vcy    <= 0;
            vstate <= V_WAIT;
          end
        end
        V_WAIT: begin
          if ((rows_avail >= 8'(vcy + 4)) && ($urandom_range(3) == 0)) begin
            vcol   <= 0;
            vstate <= V_READ;
          end
        end
        V_READ: begin
          if ($urandom_range(7) != 0) begin
            automatic logic [4:0] banks = '0;
            for (int tap = 0; tap < 4; tap++) begin
              automatic int row = (vcy + tap > last_row) ? int'(last_row) : vcy + tap;
              banks[row % 5] = 1'b1;
              check_word[0][row % 5] <= expected_word[vtag][row][vcol];
              check_row[0][row % 5]  <= row;
            end
            vrd_en         <= 1'b1;
            vrd_banks      <= banks;
            vrd_addr       <= 8'(vcol);
            check_banks[0] <= banks;
            if (vcol == frame_gx[vtag] - 1) begin
              settle <= 3;
              vstate <= V_DRAIN;
            end else begin
              vcol <= vcol + 1;
            end
          end
        end
        V_DRAIN: begin
          if (settle > 0) begin
            settle <= settle - 1;
          end else if (vcy == frame_gy[vtag] - 4) begin
            if (frame_last_row[vtag] >= 0 && int'(last_row) != frame_last_row[vtag]) begin
              fail($sformatf("frame %0d ends with last row %0d, expected %0d", vtag, last_row,
                             frame_last_row[vtag]));
            end
            if (int'(last_row) + 1 > frame_rows_sent[vtag] || int'(last_row) < frame_last_min[vtag]) begin
              fail($sformatf("frame %0d ends with last row %0d, outside %0d .. %0d", vtag, last_row,
                             frame_last_min[vtag], frame_rows_sent[vtag] - 1));
            end
            vert_frame_done <= 1'b1;
            frames_done++;
            frames_total++;
            drain_wait <= $urandom_range(40);
            vcy        <= 0;
            vstate     <= V_IDLE;
          end else begin
            vcy    <= vcy + 1;
            vstate <= V_WAIT;
          end
        end
        default: vstate <= V_IDLE;
      endcase

      if (drain_wait > 0 && vstate == V_IDLE) begin
        drain_wait <= drain_wait - 1;
      end
    end
  end

  // Frame idle as the top level forms it, with a drain time for the later units
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      frame_idle <= 1'b0;
    end else begin
      frame_idle <= bank_idle && vstate == V_IDLE && drain_wait == 0 && !vert_frame_done;
    end
  end

  // CONFIGURATION CHECK
  always @(posedge clk) begin
    if (clk_rst_n && cfg_commit) begin
      #0.5;
      if (config_queue.size() == 0) begin
        fail("configuration committed that should not be");
      end else begin
        config_now = config_queue.pop_front();
        configs_done++;
        checks++;
        if (!cfg_active || cfg_width !== config_now.width || cfg_height !== config_now.height ||
            cfg_scode !== config_now.scode || cfg_gx !== config_now.gx || cfg_gy !== config_now.gy ||
            cfg_kernel !== config_now.kernel) begin
          fail($sformatf("configuration registers W %0d H %0d S %0d Gx %0d Gy %0d, expected %0d %0d %0d %0d %0d",
                         cfg_width, cfg_height, cfg_scode, cfg_gx, cfg_gy, config_now.width,
                         config_now.height, config_now.scode, config_now.gx, config_now.gy));
        end
      end
    end
  end

  // Frame registers never change under a frame in flight
  config_t config_seen;

  always @(posedge clk) begin
    if (clk_rst_n && !frame_idle && vstate != V_IDLE) begin
      if ({cfg_width, cfg_height, cfg_scode, cfg_gx, cfg_gy, cfg_kernel} !== config_seen) begin
        fail("configuration changed under a frame in flight");
      end
    end
    config_seen <= {cfg_width, cfg_height, cfg_scode, cfg_gx, cfg_gy, cfg_kernel};
  end

  // Packet position: in IDLE the last beat read ended a packet, so the header
  // check takes every beat there as a first beat without packet_first
  always @(posedge clk) begin
    if (clk_rst_n && u_parser.state == u_parser.IDLE) begin
      checks++;
      if (u_parser.packet_first !== 1'b1) begin
        fail("parser in IDLE with packet_first low");
      end
    end
  end

  // Commit rule: a row or configuration commits three or more cycles after
  // its last beat left the FIFO, and never when the flush rose in between
  int cycles_since_last = 0;
  bit flush_since_last = 1'b0;

  always @(posedge clk) begin
    if (clk_rst_n && (row_commit || cfg_commit)) begin
      checks++;
      if (cycles_since_last < 3 || flush_since_last || rx_flush) begin
        fail($sformatf("commit %0d cycles after the last beat, flush in between %b", cycles_since_last,
                       flush_since_last | rx_flush));
      end
    end
    if (rx_pop && rx_valid && rx_last) begin
      cycles_since_last <= 1;
      flush_since_last  <= 1'b0;
    end else begin
      cycles_since_last <= cycles_since_last + 1;
      flush_since_last  <= flush_since_last | rx_flush;
    end
  end

  // RESET CHECKS
  // No transfer while the fabric side is in reset; under rst_n alone the
  // fabric side sees it through its synchroniser within four edges.
  int fab_edges_in_reset = 0;
  real reset_phase = -1.0;
  bit powered = 1'b0;

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      fab_edges_in_reset <= fab_edges_in_reset + 1;
    end else begin
      fab_edges_in_reset <= 0;
    end
    if (powered && !fab_rst_n && grid_tready) begin
      fail("grid_tready high in fabric reset");
    end
    if (powered && !rst_n && fab_edges_in_reset >= 4 && grid_tready) begin
      fail("grid_tready high four fab_clk edges into rst_n");
    end
  end

  // Control signals are known from the end of the power-up reset on
  always @(posedge clk) begin
    if (powered && $isunknown({grid_tready, rx_valid, rx_flush, rx_pop, pt_valid, pt_ready, row_commit,
                               row_first, abort_cfg, cfg_hdr_we, cfg_kern_we, cfg_commit, cfg_drop,
                               cfg_active, wr_frame_open, frame_run, rows_avail, last_row, bank_idle,
                               err_flags})) begin
      fail("control signal unknown");
    end
  end

  // The FIFO runs full, so ready throttles the stream
  int full_cycles = 0;

  always @(posedge fab_clk) begin
    if (powered && u_rx.full && grid_tvalid && !grid_tready) begin
      full_cycles++;
    end
  end

  // grid_tready changes only at fab_clk edges but under fab_rst_n
  realtime fab_edge_time = 0;

  always @(posedge fab_clk) begin
    fab_edge_time = $realtime;
  end

  always @(grid_tready) begin
    if (powered && fab_rst_n && $realtime != fab_edge_time) begin
      fail("grid_tready changed between fab_clk edges");
    end
  end

  always @(negedge fab_rst_n) begin
    #0.01;
    if (powered && grid_tready) begin
      fail("grid_tready not low at once with fab_rst_n");
    end
  end

  // TEST STEPS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_stream_empty;
    int guard = 0;
    while (beat_queue.size() > 0 || grid_tvalid) begin
      @(posedge fab_clk);
      guard++;
      if (guard > 200000) begin
        fail("stream stalled");
        return;
      end
    end
  endtask

  task automatic wait_frames;
    int guard = 0;
    while (frames_done < frames_expected) begin
      @(posedge clk);
      guard++;
      if (guard > 400000) begin
        fail($sformatf("frames stalled at %0d of %0d", frames_done, frames_expected));
        return;
      end
    end
    wait_clk(2);
  endtask

  task automatic wait_quiet;
    wait_stream_empty();
    wait_clk(200);
  endtask

  task automatic check_flags(input string step);
    $display("%t %s", $realtime, step);
    checks++;
    if (err_flags !== flags_expected) begin
      fail($sformatf("%s: err_flags %b, expected %b", step, err_flags, flags_expected));
    end
  endtask

  // The header waits on the port; the first edge with grid_tready takes it
  task automatic expect_first_access;
    int guard = 0;
    while (!(rst_n && fab_rst_n && grid_tready)) begin
      @(posedge fab_clk);
      #0.01;
      guard++;
      if (guard > 40) begin
        fail("grid_tready did not return after reset");
        return;
      end
    end
    checks++;
    if (!(grid_tvalid && grid_tuser && grid_tdata[127:96] == MARKER)) begin
      fail("no header on the port in the first cycle after reset");
    end
    @(posedge fab_clk);
    #0.01;
    if (beat_queue.size() != 8) begin
      fail("header not taken in the first cycle after reset");
    end
  endtask

  // Asserts the given resets at a random phase, holds them for the minimum
  // length and releases them, each at its own random time. With restart, the
  // upstream is reset too and offers a new configuration from the first cycle
  // after the reset, which must be taken in the first cycle with grid_tready.
  task automatic pulse_reset(input bit compute, input bit fabric, input bit restart);
    real skew_on;
    real skew_off;

    skew_on  = real'($urandom_range(1000)) / 100.0;
    skew_off = real'($urandom_range(1000)) / 100.0;
    if (reset_phase >= 0.0) begin
      @(posedge fab_clk);
      #(reset_phase);
    end else begin
      #(real'($urandom_range(10000)) / 1000.0);
    end
    if (compute) begin
      rst_n = 1'b0;
    end
    if (compute && fabric) begin
      #(skew_on);
    end
    if (fabric) begin
      fab_rst_n = 1'b0;
    end
    if (restart) begin
      upstream_reset = 1'b1;
      beat_queue.delete();
      gap_percent = 0;
    end
    if (compute) begin
      #100.0;
    end else begin
      #60.0;
    end
    if (compute) begin
      run_queue.delete();
      config_queue.delete();
      flags_expected  = '0;
      frames_done     = 0;
      frames_expected = 0;
    end
    if (restart) begin
      send_config(128, 40, 0, 1, 9, 8, 1);
      upstream_reset = 1'b0;
    end
    if (compute) begin
      rst_n = 1'b1;
    end
    if (compute && fabric) begin
      #(skew_off);
    end
    if (fabric) begin
      fab_rst_n = 1'b1;
    end
    if (restart) begin
      expect_first_access();
      gap_percent = 30;
    end
  endtask

  int tag = 0;
  int rows_before;

  initial begin
    // POWER-UP
    #1.0;
    rst_n     = 1'b0;
    fab_rst_n = 1'b0;
    // Registers start at random values, and an asynchronous reset that is low
    // from time zero acts only at the first clock edge in simulation
    wait_clk(20);
    powered   = 1'b1;
    rst_n     = 1'b1;
    fab_rst_n = 1'b1;
    wait_clk(10);
    check_flags("power-up");

    // Rows before any configuration are dropped
    send_row(TAGS - 2, 0, 35, 35);
    send_row(TAGS - 2, 1, 35, 35);
    wait_quiet();
    flags_expected[5] = 1'b1;
    check_flags("rows before a configuration");

    // NORMAL FRAMES: W 256, H 64, S 8: Gx 35, Gy 11
    send_config(256, 64, 0, 1, 9, 8, 1);
    send_frame(tag++, 35, 11, 11, -1, -1, 1, 10);
    send_frame(tag++, 35, 11, 11, -1, -1, 1, 10);
    wait_frames();
    check_flags("two frames");

    // Padding and cutting
    send_frame(tag++, 35, 11, 11, 3, 7, 1, 10);
    wait_frames();
    flags_expected[0] = 1'b1;
    flags_expected[1] = 1'b1;
    check_flags("short and long rows");

    // Widest frame: W 1920, H 16, S 8: Gx 243, Gy 5
    gap_percent = 5;
    send_config(1920, 16, 0, 1, 9, 8, 1);
    send_frame(tag++, 243, 5, 5, -1, -1, 1, 4);
    send_frame(tag++, 243, 5, 5, 4, 0, 1, 4);
    wait_frames();
    gap_percent = 30;
    check_flags("widest frame");

    // CONFIGURATION INSIDE A FRAME: W 324, H 100, S 16: Gx 24, Gy 10
    send_frame(tag++, 243, 5, 3, -1, -1, 1, 2);
    send_config(324, 100, 1, 1, 9, 8, 1);
    send_frame(tag++, 24, 10, 10, -1, -1, 1, 9);
    wait_frames();
    flags_expected[2] = 1'b1;
    check_flags("configuration inside a frame");

    // S 32: W 100, H 16: Gx 7, Gy 4
    send_config(100, 16, 2, 1, 9, 8, 1);
    send_frame(tag++, 7, 4, 4, 1, 2, 1, 3);
    send_config(64, 16, 2, 1, 9, 8, 1);
    send_frame(tag++, 5, 4, 4, 1, 2, 1, 3);
    wait_frames();
    check_flags("spacing 32");

    // INVALID CONFIGURATIONS, from cleared flags: W 128, H 40, S 8: Gx 19, Gy 8
    pulse_reset(1, 0, 1);
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    wait_frames();
    check_flags("compute reset before the invalid configurations");

    send_config(256, 64, 0, 0, 9, 8, 0);
    send_frame(tag++, 35, 11, 2, -1, -1, 0, -1);
    wait_quiet();
    flags_expected[4] = 1'b1;
    flags_expected[5] = 1'b1;
    check_flags("bad marker");
    checks++;
    if (cfg_active) begin
      fail("configuration active after an invalid one");
    end

    send_config(60, 64, 0, 1, 9, 8, 0);
    send_config(1924, 64, 0, 1, 9, 8, 0);
    send_config(322, 64, 0, 1, 9, 8, 0);
    send_config(256, 15, 0, 1, 9, 8, 0);
    send_config(256, 1537, 0, 1, 9, 8, 0);
    send_config(256, 64, 3, 1, 9, 8, 0);
    send_config(256, 64, 0, 1, 6, 5, 0);
    send_config(256, 64, 0, 1, 11, 10, 0);
    send_config(256, 64, 0, 1, 1, 0, 0);
    wait_quiet();
    check_flags("out of range");

    // A tail with tuser and no marker is dropped; a tail with the marker fails the length check
    beat_queue.push_back({1'b1, 1'b0, 128'h1234});
    beat_queue.push_back({1'b0, 1'b1, 128'h5678});
    send_config(256, 64, 0, 1, 3, 2, 0);
    wait_quiet();
    check_flags("hunt");

    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    wait_frames();
    check_flags("valid after invalid");

    // FABRIC RESET IN A STARTED FRAME
    for (int round = 0; round < 4; round++) begin
      send_frame(tag, 19, 8, 8, -1, -1, 1, -1);
      while (rows_avail < 8'(2 + round)) begin
        @(posedge clk);
      end
      repeat ($urandom_range(30)) @(posedge clk);
      rows_before = rows_avail;
      frame_last_min[tag] = rows_before - 1;
      tag++;
      pulse_reset(0, 1, 1);
      flags_expected[3] = 1'b1;
      send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
      wait_frames();
      check_flags($sformatf("fabric reset in a started frame, round %0d", round));
    end

    // FABRIC RESET IN A PENDING FRAME
    send_frame(tag++, 19, 8, 1, -1, -1, 0, -1);
    while (!wr_frame_open) begin
      @(posedge clk);
    end
    pulse_reset(0, 1, 1);
    flags_expected[6] = 1'b1;
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    wait_frames();
    check_flags("fabric reset in a pending frame");

    // Fabric reset in the commit window of a row: the row commits or not, never wrongly
    for (int round = 0; round < 6; round++) begin
      send_frame(tag, 19, 8, 3, -1, -1, 1, -1);
      while (!(u_parser.state == u_parser.COMMIT && u_parser.commit_is_row && rows_avail == 8'd2)) begin
        @(posedge clk);
      end
      repeat (round % 3) @(posedge clk);
      frame_last_min[tag] = 1;
      tag++;
      pulse_reset(0, 1, 1);
      send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
      wait_frames();
      check_flags($sformatf("fabric reset in the commit window, round %0d", round));
    end

    // Fabric reset while a configuration loads: it never becomes active
    send_config(256, 64, 0, 1, 9, 8, 0);
    while (!(u_parser.state == u_parser.KERNEL && cfg_kern_idx == 3'd4)) begin
      @(posedge clk);
    end
    pulse_reset(0, 1, 0);
    wait_quiet();
    checks++;
    if (cfg_active) begin
      fail("configuration active after a fabric reset during its load");
    end
    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    wait_frames();
    check_flags("fabric reset during a configuration");

    // Fabric reset with the stream going on: the tail is hunted through
    send_frame(tag, 19, 8, 8, -1, -1, 1, -1);
    while (rows_avail < 8'd3) begin
      @(posedge clk);
    end
    frame_last_min[tag] = 2;
    tag++;
    pulse_reset(0, 1, 0);
    wait_quiet();
    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    wait_frames();
    check_flags("fabric reset with the stream going on");

    // COMPUTE RESET ALONE IN MID-TRAFFIC
    for (int round = 0; round < 4; round++) begin
      send_config(256, 64, 0, 1, 9, 8, 1);
      send_frame(tag++, 35, 11, 11, -1, -1, 1, 10);
      repeat (100 + $urandom_range(400)) @(posedge clk);
      pulse_reset(1, 0, 1);
      send_frame(tag++, 19, 8, 8, 2, -1, 1, 7);
      wait_frames();
      flags_expected[0] = 1'b1;
      check_flags($sformatf("compute reset, round %0d", round));
    end

    // BOTH RESETS AT SEVERAL PHASES
    for (int round = 0; round < 8; round++) begin
      send_config(256, 64, 0, 1, 9, 8, 1);
      send_frame(tag++, 35, 11, 11, -1, -1, 1, 10);
      repeat (50 + $urandom_range(500)) @(posedge clk);
      pulse_reset(1, 1, 1);
      send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
      wait_frames();
      check_flags($sformatf("both resets, round %0d", round));
      if (tag > TAGS - 8) begin
        tag = 0;
      end
    end

    // EACH PHASE OF A TRANSFER BETWEEN CLOCKS
    // The reset lands at 0.5 ns steps after a fab_clk edge while beats flow,
    // which also walks it across the clk edges.
    for (int round = 0; round < 60; round++) begin
      send_config(256, 64, 0, 1, 9, 8, 1);
      send_frame(tag, 35, 11, 11, -1, -1, 1, -1);
      while (rows_avail < 8'd2) begin
        @(posedge clk);
      end
      frame_last_min[tag] = 1;
      tag = (tag + 1) % (TAGS - 4);
      reset_phase = 0.5 * (round % 20);
      pulse_reset(round >= 20, round < 20 || round >= 40, 1);
      if (round < 20) begin
        flags_expected[3] = 1'b1;
      end
      send_frame(tag, 19, 8, 8, -1, -1, 1, 7);
      tag = (tag + 1) % (TAGS - 4);
      wait_frames();
      check_flags($sformatf("reset phase %0.1f ns, %s", reset_phase,
                            round < 20 ? "fabric" : round < 40 ? "compute" : "both"));
    end
    reset_phase = -1.0;

    // Compute reset with the stream going on: accepted beats are dropped, the tail is hunted
    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    repeat (60) @(posedge clk);
    pulse_reset(1, 0, 0);
    wait_quiet();
    flags_expected[5] = 1'b1;
    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag++, 19, 8, 8, -1, -1, 1, 7);
    wait_frames();
    check_flags("compute reset with the stream going on");

    // An invalid configuration inside a frame completes the frame too
    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag, 19, 8, 4, -1, -1, 1, 3);
    tag = (tag + 1) % (TAGS - 4);
    send_config(128, 40, 3, 1, 9, 8, 0);
    send_frame(tag, 19, 8, 2, -1, -1, 0, -1);
    tag = (tag + 1) % (TAGS - 4);
    send_config(128, 40, 0, 1, 9, 8, 1);
    send_frame(tag, 19, 8, 8, -1, -1, 1, 7);
    tag = (tag + 1) % (TAGS - 4);
    wait_frames();
    flags_expected[2] = 1'b1;
    flags_expected[4] = 1'b1;
    check_flags("invalid configuration inside a frame");

    wait_clk(100);
    checks++;
    if (full_cycles == 0) begin
      fail("the FIFO never ran full");
    end
    checks++;
    if (run_queue.size() != 0 || config_queue.size() != 0) begin
      fail($sformatf("%0d frames and %0d configurations never arrived", run_queue.size(), config_queue.size()));
    end

    $display("rx_tb: %0d checks, %0d frames, %0d configurations, %0d cycles with the FIFO full, %0d errors", checks,
             frames_total, configs_done, full_cycles, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
