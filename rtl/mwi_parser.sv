// Packet parser: configuration packets, grid rows to points, commit delay and error events.
module mwi_parser import mwi_frame_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  input  logic         rx_last,
  input  logic         rx_user,
  input  logic         rx_flush,
  output logic         rx_pop,

  input  logic         frame_idle,
  input  logic [COLUMN_BITS-1:0] cfg_gx,

  output logic         cfg_hdr_we,
  output logic [127:0] cfg_hdr,
  output logic         cfg_kern_we,
  output logic [2:0]   cfg_kern_idx,
  output logic [127:0] cfg_kern_data,
  output logic         cfg_commit,
  output logic         cfg_drop,

  output logic         pt_valid,
  output logic [31:0]  pt_data,
  output logic [COLUMN_BITS-1:0] pt_col,
  input  logic         pt_ready,
  output logic         row_commit,
  output logic         row_first,
  output logic         abort_cfg,
  input  logic         wr_frame_open,

  output logic         ev_row_short,
  output logic         ev_row_long,
  output logic         ev_cfg_invalid,
  output logic         ev_beat_dropped
);

  localparam logic [31:0] MARKER = 32'h4D57_4943;

  typedef enum logic [2:0] {
    HUNT,
    IDLE,
    KERNEL,
    SKIP,
    ROW,
    CUT,
    COMMIT
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         marker_match;
  logic         packet_first;
  logic         header_seen;
  logic         header_valid;
  logic         header_load;
  logic         header_drop;
  logic         row_start;
  logic         kernel_drop;
  logic         commit_request;
  logic         commit_is_row;
  logic [1:0]   commit_count;
  logic         commit_now;
  logic         abort_request;
  logic         abort_pulse;
  logic         flush_seen;
  logic         abort_sent;

  logic         beat_load;
  logic         beat_clk;
  logic         row_clk;
  logic [127:0] beat;
  logic         beat_last;
  logic         beat_full;
  logic [1:0]   point;
  logic         padding;
  logic [COLUMN_BITS-1:0] column;
  logic         accept;
  logic         last_column;
  logic         beat_done;
  logic         next_beat;

  // HEADER CHECKS
  assign marker_match = rx_data[127:96] == MARKER;

  // A header is a packet's first beat with tuser set; while hunting it also needs
  // the marker. In IDLE every beat is a first beat, since a packet is committed
  // only at its tlast; in HUNT packet_first tells.
  assign header_seen = rx_valid & rx_user & ((state == IDLE) | ((state == HUNT) & packet_first & marker_match));

  assign header_valid = marker_match
                      & (rx_data[15:0] >= 16'd64)
                      & (rx_data[15:0] <= 16'(FRAME_WIDTH_MAX))
                      & (rx_data[1:0] == 2'd0)
                      & (rx_data[31:16] >= 16'd16)
                      & (rx_data[31:16] <= 16'(FRAME_HEIGHT_MAX))
                      & (rx_data[33:32] != 2'd3)
                      & ~rx_last;

  // A valid header waits for the frame in flight to leave both ports
  assign header_load = header_seen & header_valid & frame_idle & ~wr_frame_open;

  assign header_drop = header_seen & ~header_valid;

  assign row_start = rx_valid & ~rx_user & (state == IDLE);

  assign kernel_drop = (state == KERNEL) & rx_valid & (rx_last != (cfg_kern_idx == 3'd7));

  // POINT SERIALISATION
  assign pt_valid = (state == ROW) & beat_full & ~rx_flush;

  assign pt_data = beat[32*point +: 32];

  assign pt_col = column;

  assign row_first = pt_valid & (column == COLUMN_BITS'(0));

  assign accept = pt_valid & pt_ready;

  // The last point of a beat that is not the row's last beat asks for the next one
  assign beat_done = accept & ~last_column & ~padding & (point == 2'd3);

  assign next_beat = beat_done & ~beat_last;

  // FIFO POP
  always_comb begin
    rx_pop = 1'b0;
    case (state)
      HUNT:    rx_pop = rx_valid & ~(header_seen & header_valid & ~header_load);
      IDLE:    rx_pop = rx_valid & ~(header_seen & header_valid & ~header_load);
      KERNEL:  rx_pop = rx_valid;
      SKIP:    rx_pop = rx_valid;
      ROW:     rx_pop = rx_valid & (~beat_full | next_beat);
      CUT:     rx_pop = rx_valid;
      default: rx_pop = 1'b0;
    endcase
  end

  assign beat_load = (row_start | ((state == ROW) & rx_pop)) & ~rx_flush;

  // COMMIT DELAY
  // A row or configuration takes effect three cycles after its end, and a
  // flush in that time cancels it.
  assign commit_request = (accept & last_column & beat_last)
                        | ((state == CUT) & rx_valid & rx_last)
                        | ((state == KERNEL) & rx_valid & rx_last & (cfg_kern_idx == 3'd7));

  assign commit_now = (state == COMMIT) & (commit_count == 2'd2) & ~rx_flush;

  assign row_commit = commit_now & commit_is_row;

  assign cfg_commit = commit_now & ~commit_is_row;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (header_load) begin
          state_next = KERNEL;
        end else if (header_drop) begin
          state_next = rx_last ? HUNT : SKIP;
        end
      end
      IDLE: begin
        if (header_load) begin
          state_next = KERNEL;
        end else if (header_drop) begin
          state_next = rx_last ? HUNT : SKIP;
        end else if (row_start) begin
          state_next = ROW;
        end
      end
      KERNEL: begin
        if (commit_request) begin
          state_next = COMMIT;
        end else if (kernel_drop) begin
          state_next = rx_last ? HUNT : SKIP;
        end
      end
      SKIP: begin
        if (rx_valid & rx_last) begin
          state_next = HUNT;
        end
      end
      ROW: begin
        if (commit_request) begin
          state_next = COMMIT;
        end else if (accept & last_column) begin
          state_next = CUT;
        end
      end
      CUT: begin
        if (commit_request) begin
          state_next = COMMIT;
        end
      end
      COMMIT: begin
        if (commit_now) begin
          state_next = IDLE;
        end
      end
      default: state_next = HUNT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
    end else if (rx_flush) begin
      state <= HUNT;
    end else begin
      state <= state_next;
    end
  end

  // PACKET POSITION
  // The next beat read is the first of a packet: after a reset, once its flush
  // has ended, and after each beat with tlast.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_first <= 1'b1;
    end else if (rx_flush) begin
      packet_first <= 1'b1;
    end else if (rx_pop) begin
      packet_first <= rx_last;
    end
  end

  // Commit counter and kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count  <= '0;
      commit_is_row <= 1'b0;
    end else if (commit_request) begin
      commit_count  <= '0;
      commit_is_row <= state != KERNEL;
    end else if (state == COMMIT) begin
      commit_count <= commit_count + 2'd1;
    end
  end

  // CONFIGURATION LOAD
  assign cfg_hdr_we = header_load & ~rx_flush;

  assign cfg_hdr = rx_data;

  assign cfg_kern_we = (state == KERNEL) & rx_valid & ~rx_flush;

  assign cfg_kern_data = rx_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kern_idx <= '0;
    end else if (header_load) begin
      cfg_kern_idx <= '0;
    end else if (cfg_kern_we) begin
      cfg_kern_idx <= cfg_kern_idx + 3'd1;
    end
  end

  // One abort for each header that meets an open frame, registered
  assign abort_request = header_seen & wr_frame_open & ~abort_sent & ~rx_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_sent  <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= abort_request;
      if (rx_flush | rx_pop) begin
        abort_sent <= 1'b0;
      end else if (abort_request) begin
        abort_sent <= 1'b1;
      end
    end
  end

  assign abort_cfg = abort_pulse & ~rx_flush;

  // Drop on the first cycle of a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b1;
    end else begin
      flush_seen <= rx_flush;
    end
  end

  assign cfg_drop = (rx_flush & ~flush_seen) | ev_cfg_invalid;

  // ROW REGISTERS
  mwi_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_load),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= rx_data;
  end

  // The row registers change only with a flush, a row start, a point taken or a beat load
  mwi_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (rx_flush | row_start | accept | beat_load),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full   <= 1'b0;
      beat_last   <= 1'b0;
      point       <= '0;
      padding     <= 1'b0;
      column      <= '0;
      last_column <= 1'b0;
    end else if (rx_flush) begin
      beat_full <= 1'b0;
      padding   <= 1'b0;
    end else begin
      // last_column is kept as a register to keep the compare off the pop path
      if (row_start) begin
        column      <= '0;
        last_column <= 1'b0;
        padding     <= 1'b0;
      end else if (accept) begin
        column      <= column + COLUMN_BITS'(1);
        last_column <= column + COLUMN_BITS'(2) == cfg_gx;
      end

      if (beat_load) begin
        beat_full <= 1'b1;
        beat_last <= rx_last;
        point     <= '0;
      end else if (accept) begin
        if (last_column | next_beat) begin
          beat_full <= 1'b0;
        end else if (beat_done) begin
          padding <= 1'b1;
        end else if (~padding) begin
          point <= point + 2'd1;
        end
      end
    end
  end

  // EVENTS
  assign ev_row_short = beat_done & beat_last & ~rx_flush;

  assign ev_row_long = accept & last_column & ~beat_last;

  assign ev_cfg_invalid = (header_drop | kernel_drop) & ~rx_flush;

  assign ev_beat_dropped = (state == HUNT) & rx_pop & ~header_load & ~header_drop & ~rx_flush;

endmodule
