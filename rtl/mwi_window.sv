// Ping-pong halves, column window and beat issue for the lane array.
module mwi_window import mwi_frame_pkg::*; #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [WIDTH_BITS-1:0]  cfg_width,
  input  logic [HEIGHT_BITS-1:0] cfg_height,
  input  logic [1:0]         cfg_scode,
  input  logic [COLUMN_BITS-1:0] cfg_gx,
  input  logic               pp_we,
  input  logic               pp_half,
  input  logic [BANK_ADDR_BITS-1:0] pp_addr,
  input  logic [47:0]        pp_wdata,
  input  logic               pp_line_done,
  output logic [1:0]         pp_full,
  input  logic               out_stall,
  input  logic [5:0]         box_free,
  output logic               beat_valid,
  output logic [4*48-1:0]    beat_cols,
  output logic               beat_cols_new,
  output logic [LANES*4-1:0] beat_phase,
  output logic [5:0]         beat_flags,
  output logic               idle
);

  localparam int NEXT_COLUMNS = 5;

  // FRAME GEOMETRY
  // Held in registers to keep the adders off the issue paths. The configuration
  // only changes while the window is idle, so the cycle of delay is never seen.
  logic [COLUMN_BITS-1:0] last_column;
  logic [COLUMN_BITS-1:0] last_cell;
  logic [WIDTH_BITS-1:0]  last_px;
  logic [HEIGHT_BITS-1:0] last_py;
  logic [5:0]  tile_count;
  logic        five_columns;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
      last_cell <= '0;
      last_px <= '0;
      last_py <= '0;
      tile_count <= '0;
      five_columns <= 1'b0;
    end else begin
      last_column <= cfg_gx - COLUMN_BITS'(1);
      last_cell <= cfg_gx - COLUMN_BITS'(4);
      last_px <= cfg_width - WIDTH_BITS'(LANES);
      last_py <= cfg_height - HEIGHT_BITS'(1);
      tile_count <= 6'(((WIDTH_BITS + 1)'(cfg_width) + (WIDTH_BITS + 1)'(63)) >> 6);
      five_columns <= cfg_gx == COLUMN_BITS'(5);
    end
  end

  // POSITION OF THE NEXT BEAT
  // The flags of the next beat are registers, worked out when the position moves.
  logic [WIDTH_BITS-1:0]  next_px;
  logic [HEIGHT_BITS-1:0] next_py;
  logic [4:0]  next_offset;
  logic        at_line_start;
  logic [4:0]  start_select;
  logic        at_crossing;
  logic        at_last_cell;
  logic        at_line_end;
  logic        at_last_line;
  logic        at_tile_row_end;
  logic        box_room;
  logic [WIDTH_BITS-1:0]  following_px;
  logic [HEIGHT_BITS-1:0] following_py;
  logic [COLUMN_BITS-1:0] following_cell;
  logic [4:0]  following_offset;

  assign following_px = at_line_end ? WIDTH_BITS'(0) : next_px + WIDTH_BITS'(LANES);

  always_comb begin
    if (!at_line_end) begin
      following_py = next_py;
    end else if (at_last_line) begin
      following_py = HEIGHT_BITS'(0);
    end else begin
      following_py = next_py + HEIGHT_BITS'(1);
    end
  end

  always_comb begin
    case (cfg_scode)
      2'd0: begin
        following_cell = COLUMN_BITS'(following_px[WIDTH_BITS-1:3]);
        following_offset = {2'b00, following_px[2:0]};
      end
      2'd1: begin
        following_cell = COLUMN_BITS'(following_px[WIDTH_BITS-1:4]);
        following_offset = {1'b0, following_px[3:0]};
      end
      default: begin
        following_cell = COLUMN_BITS'(following_px[WIDTH_BITS-1:5]);
        following_offset = following_px[4:0];
      end
    endcase
  end

  assign at_tile_row_end = next_py[3:0] == 4'hF || at_last_line;

  // box_free comes from the far end of the block, so the room check is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_room <= 1'b0;
    end else begin
      box_room <= box_free >= tile_count;
    end
  end

  // ISSUE DECISION
  // The issue registers hold the next beat ahead of its slot. A stalled cycle at
  // the port removes the slot that follows it, so beat_valid is cut by out_stall.
  logic        next_ready;
  logic        load;
  logic        take;
  logic        take_start;
  logic        take_crossing;
  logic        issue_valid;
  logic        next_line_ready;
  logic        prefetch_valid;

  always_comb begin
    if (at_line_start) begin
      next_ready = next_line_ready && (!at_tile_row_end || box_room);
    end else if (at_crossing) begin
      next_ready = prefetch_valid;
    end else begin
      next_ready = 1'b1;
    end
  end

  assign beat_valid = issue_valid && !out_stall;
  assign load = !issue_valid || !out_stall;
  assign take = load && next_ready;
  assign take_start = take && at_line_start;
  assign take_crossing = take && at_crossing;

  // position and its flags
  // start_select holds copies of at_line_start, one for each column loaded from
  // the next-line window, so that no copy selects more than 48 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      next_px <= '0;
      next_py <= '0;
      next_offset <= '0;
      at_line_start <= 1'b1;
      start_select <= '1;
      at_crossing <= 1'b0;
      at_last_cell <= 1'b0;
      at_line_end <= 1'b0;
      at_last_line <= 1'b0;
    end else begin
      if (load) begin
        issue_valid <= next_ready;
      end
      if (take) begin
        next_px <= following_px;
        next_py <= following_py;
        next_offset <= following_offset;
        at_line_start <= at_line_end;
        start_select <= {5{at_line_end}};
        at_crossing <= !at_line_end && following_offset == 5'd0;
        at_last_cell <= following_cell == last_cell;
        at_line_end <= following_px == last_px;
        at_last_line <= following_py == last_py;
      end
    end
  end

  // PING-PONG HALVES
  logic [1:0]  half_write;
  logic [1:0]  half_read_next_line;
  logic [1:0]  half_read_stream;
  logic [1:0]  half_enable;
  logic [BANK_ADDR_BITS-1:0] half_addr [2];
  logic [47:0] half_rdata [2];
  logic [1:0]  full_set;
  logic [1:0]  full_clear;
  logic        next_line_read;
  logic        next_line_half;
  logic [2:0]  next_line_count;
  logic        stream_read;
  logic        stream_half;
  logic [COLUMN_BITS-1:0] stream_column;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_write[h] = pp_we && pp_half == h;
    assign half_read_next_line[h] = next_line_read && next_line_half == h;
    assign half_read_stream[h] = stream_read && stream_half == h;
    assign half_enable[h] = half_write[h] || half_read_next_line[h] || half_read_stream[h];

    always_comb begin
      if (half_write[h]) begin
        half_addr[h] = pp_addr;
      end else if (half_read_next_line[h]) begin
        half_addr[h] = BANK_ADDR_BITS'(next_line_count);
      end else begin
        half_addr[h] = stream_column;
      end
    end

`ifdef MWI_WIDE
    mwi_sram_512x48 u_sram (
`else
    mwi_sram_256x48 u_sram (
`endif
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .en      (half_enable[h]),
      .we      (half_write[h]),
      .addr    (half_addr[h]),
      .wdata   (pp_wdata),
      .rdata   (half_rdata[h])
    );

    // full flags
    // The flag drops in the cycle of the read of the last column, so the vertical
    // pass writes the half at the earliest one cycle after that read.
    assign full_set[h] = pp_line_done && pp_half == h;
    assign full_clear[h] = (half_read_next_line[h] && COLUMN_BITS'(next_line_count) == last_column)
                        || (half_read_stream[h] && stream_column == last_column);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pp_full[h] <= 1'b0;
      end else if (full_set[h]) begin
        pp_full[h] <= 1'b1;
      end else if (full_clear[h]) begin
        pp_full[h] <= 1'b0;
      end
    end
  end

  // NEXT-LINE WINDOW
  // Columns 0 to 4 of the line after the current one, read once its half is full.
  logic                  next_line_last_read;
  logic                  next_line_tag1_valid;
  logic                  next_line_tag1_half;
  logic [2:0]            next_line_tag1_index;
  logic                  next_line_tag2_valid;
  logic                  next_line_tag2_half;
  logic [2:0]            next_line_tag2_index;
  logic [47:0]           next_line_land_data;
  logic [47:0]           next_line_column [NEXT_COLUMNS];

  assign next_line_read = next_line_count != 3'(NEXT_COLUMNS) && pp_full[next_line_half];
  assign next_line_last_read = next_line_read && next_line_count == 3'(NEXT_COLUMNS - 1);
  assign next_line_ready = next_line_count == 3'(NEXT_COLUMNS) && !next_line_tag1_valid && !next_line_tag2_valid;
  assign next_line_land_data = half_rdata[next_line_tag2_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line_count <= '0;
      next_line_half <= 1'b0;
      next_line_tag1_valid <= 1'b0;
      next_line_tag1_half <= 1'b0;
      next_line_tag1_index <= '0;
      next_line_tag2_valid <= 1'b0;
      next_line_tag2_half <= 1'b0;
      next_line_tag2_index <= '0;
    end else begin
      if (take_start) begin
        next_line_count <= '0;
        next_line_half <= !next_line_half;
      end else if (next_line_read) begin
        next_line_count <= next_line_count + 3'd1;
      end
      // read tags, two stages for the SRAM read latency
      next_line_tag1_valid <= next_line_read;
      next_line_tag1_half <= next_line_half;
      next_line_tag1_index <= next_line_count;
      next_line_tag2_valid <= next_line_tag1_valid;
      next_line_tag2_half <= next_line_tag1_half;
      next_line_tag2_index <= next_line_tag1_index;
    end
  end

  for (genvar k = 0; k < NEXT_COLUMNS; k++) begin : g_next
    logic        next_line_gclk;
    logic [47:0] column;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (next_line_tag2_valid && next_line_tag2_index == k),
      .scan_en (scan_en),
      .gclk    (next_line_gclk)
    );

    always_ff @(posedge next_line_gclk or negedge rst_n) begin
      if (!rst_n) begin
        column <= '0;
      end else begin
        column <= next_line_land_data;
      end
    end

    assign next_line_column[k] = column;
  end

  // STREAM READS
  // Columns 5 to Gx-1 of each line, in order, at most two ahead in the column FIFO.
  // A half is read here only after its next-line reads have been issued, so the
  // two readers never meet on one SRAM.
  logic [1:0]  stream_ok;
  logic        stream_skip;
  logic        stream_finish;
  logic        stream_credit;
  logic        stream_tag1_valid;
  logic        stream_tag1_half;
  logic        stream_tag2_valid;
  logic        stream_tag2_half;
  logic [1:0]  fifo_count;
  logic [2:0]  stream_pending;

  // A line of five columns lies wholly in the next-line window
  assign stream_skip = stream_ok[stream_half] && five_columns;
  assign stream_pending = 3'(fifo_count) + 3'(stream_tag1_valid) + 3'(stream_tag2_valid);
  assign stream_credit = stream_pending < 3'd2;
  assign stream_read = stream_ok[stream_half] && !stream_skip && stream_credit;
  assign stream_finish = stream_skip || (stream_read && stream_column == last_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_ok <= '0;
      stream_half <= 1'b0;
      stream_column <= COLUMN_BITS'(NEXT_COLUMNS);
      stream_tag1_valid <= 1'b0;
      stream_tag1_half <= 1'b0;
      stream_tag2_valid <= 1'b0;
      stream_tag2_half <= 1'b0;
    end else begin
      if (next_line_last_read) begin
        stream_ok[next_line_half] <= 1'b1;
      end
      if (stream_finish) begin
        stream_ok[stream_half] <= 1'b0;
        stream_half <= !stream_half;
        stream_column <= COLUMN_BITS'(NEXT_COLUMNS);
      end else if (stream_read) begin
        stream_column <= stream_column + COLUMN_BITS'(1);
      end
      // read tags
      stream_tag1_valid <= stream_read;
      stream_tag1_half <= stream_half;
      stream_tag2_valid <= stream_tag1_valid;
      stream_tag2_half <= stream_tag1_half;
    end
  end

  // COLUMN FIFO
  logic        fifo_write;
  logic        fifo_pop;
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [47:0] fifo_entry [2];
  logic [47:0] fifo_head;

  assign fifo_write = stream_tag2_valid;
  assign fifo_head = fifo_entry[fifo_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_write) - 2'(fifo_pop);
      if (fifo_write) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic        fifo_gclk;
    logic [47:0] column;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_write && fifo_write_pointer == e),
      .scan_en (scan_en),
      .gclk    (fifo_gclk)
    );

    always_ff @(posedge fifo_gclk or negedge rst_n) begin
      if (!rst_n) begin
        column <= '0;
      end else begin
        column <= half_rdata[stream_tag2_half];
      end
    end

    assign fifo_entry[e] = column;
  end

  // PREFETCH REGISTER
  // Holds column cx+4 of the current line. It takes column 4 of the next-line
  // window at a line start and stays empty after the last crossing of a line,
  // so that the next line's columns wait in the FIFO behind it. The data select
  // is the registered line start, not take_start: the FIFO is never popped at
  // a line start, so the two agree whenever the register loads.
  logic        prefetch_wanted;
  logic        prefetch_from_next;
  logic        prefetch_drop;
  logic        prefetch_refill;
  logic        prefetch_load;
  logic        prefetch_gclk;
  logic [47:0] prefetch_column;

  assign prefetch_from_next = take_start;
  assign prefetch_drop = take_crossing && at_last_cell;
  assign prefetch_refill = prefetch_wanted && !prefetch_drop && (!prefetch_valid || take_crossing);
  assign fifo_pop = prefetch_refill && fifo_count != 2'd0;
  assign prefetch_load = prefetch_from_next || fifo_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_wanted <= 1'b0;
    end else begin
      if (prefetch_from_next) begin
        prefetch_valid <= 1'b1;
        prefetch_wanted <= 1'b1;
      end else if (prefetch_drop) begin
        prefetch_valid <= 1'b0;
        prefetch_wanted <= 1'b0;
      end else if (prefetch_refill) begin
        prefetch_valid <= fifo_count != 2'd0;
      end
    end
  end

  mwi_clock_gate u_pf_gate (
    .clk     (clk),
    .enable  (prefetch_load),
    .scan_en (scan_en),
    .gclk    (prefetch_gclk)
  );

  always_ff @(posedge prefetch_gclk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_column <= '0;
    end else begin
      prefetch_column <= start_select[4] ? next_line_column[4] : fifo_head;
    end
  end

  // ISSUE REGISTERS
  logic                 columns_gclk;
  logic                 beat_gclk;
  logic [4*48-1:0]      columns_next;
  logic [LANES*4-1:0]   phase_next;
  logic [5:0]           flags_next;
  logic [4:0]           lane_offset [LANES];

  // window columns
  for (genvar k = 0; k < 4; k++) begin : g_column
    if (k == 3) begin : g_last
      assign columns_next[48*k +: 48] = start_select[k] ? next_line_column[k] : prefetch_column;
    end else begin : g_shift
      assign columns_next[48*k +: 48] = start_select[k] ? next_line_column[k] : beat_cols[48*(k+1) +: 48];
    end
  end

  // per-lane phases
  for (genvar i = 0; i < LANES; i++) begin : g_phase
    assign lane_offset[i] = next_offset + 5'(i);

    always_comb begin
      case (cfg_scode)
        2'd0: phase_next[4*i +: 4] = {lane_offset[i][2:0], 1'b0};
        2'd1: phase_next[4*i +: 4] = lane_offset[i][3:0];
        default: phase_next[4*i +: 4] = lane_offset[i][4:1];
      endcase
    end
  end

  // beat flags
  assign flags_next[0] = at_line_start && next_py == HEIGHT_BITS'(0);
  assign flags_next[1] = next_px[5:0] == 6'(64 - LANES) || at_line_end;
  assign flags_next[2] = at_tile_row_end;
  assign flags_next[3] = at_line_end && at_last_line;
  assign flags_next[4] = at_line_end;
  assign flags_next[5] = at_line_start && next_py[3:0] == 4'h0;

  mwi_clock_gate u_columns_gate (
    .clk     (clk),
    .enable  (take_start || take_crossing),
    .scan_en (scan_en),
    .gclk    (columns_gclk)
  );

  always_ff @(posedge columns_gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_cols <= '0;
    end else begin
      beat_cols <= columns_next;
    end
  end

  // The lanes copy beat_cols in the cycle after it loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_cols_new <= 1'b0;
    end else begin
      beat_cols_new <= take_start || take_crossing;
    end
  end

  mwi_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_phase <= '0;
      beat_flags <= '0;
    end else begin
      beat_phase <= phase_next;
      beat_flags <= flags_next;
    end
  end

  // IDLE
  assign idle = !issue_valid
             && at_line_start
             && next_py == HEIGHT_BITS'(0)
             && pp_full == 2'b00
             && next_line_count == 3'd0
             && !next_line_tag1_valid
             && !next_line_tag2_valid
             && stream_ok == 2'b00
             && !stream_tag1_valid
             && !stream_tag2_valid
             && fifo_count == 2'd0
             && !prefetch_valid
             && !prefetch_wanted;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        assert (!(half_write[h] && (half_read_next_line[h] || half_read_stream[h])))
          else $error("mwi_window: half %0d written and read in one cycle", h);
        assert (!(half_read_next_line[h] && half_read_stream[h]))
          else $error("mwi_window: half %0d read twice in one cycle", h);
        assert (!(half_write[h] && pp_full[h]))
          else $error("mwi_window: half %0d written while full", h);
      end
      assert (!(fifo_write && fifo_count == 2'd2 && !fifo_pop))
        else $error("mwi_window: column FIFO overflow");
      assert (!(take_start && prefetch_wanted))
        else $error("mwi_window: line start with a column of the last line pending");
      assert (!(fifo_pop && start_select[4]))
        else $error("mwi_window: column FIFO popped at a line start");
    end
  end

endmodule
