// Bounding boxes of 64 x 16 output tiles, box buffer and the bbox_* port.
module mwi_bbox import mwi_frame_pkg::*; #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [WIDTH_BITS-1:0] cfg_width,
  input  logic                res_valid,
  input  logic [LANES*32-1:0] res_data,
  input  logic [5:0]          res_flags,
  output logic [63:0]         bbox_data,
  output logic                bbox_valid,
  input  logic                bbox_ready,
  output logic [5:0]          box_free,
  output logic                idle
);

  // A box is {y_max, x_max, y_min, x_min}
  localparam int TILES = TILES_PER_ROW;
  localparam int BUFFER_DEPTH = 32;
  localparam int RING_DEPTH = BUFFER_DEPTH - 1;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // A signed compare and the choice it drives take a cycle each, so every merge
  // of two boxes is split into these two functions with a register between.

  // fields of a that lie outside b, one bit for each field
  function automatic logic [3:0] outside(input logic [63:0] a, input logic [63:0] b);
    return {$signed(a[63:48]) > $signed(b[63:48]),
            $signed(a[47:32]) > $signed(b[47:32]),
            $signed(a[31:16]) < $signed(b[31:16]),
            $signed(a[15:0]) < $signed(b[15:0])};
  endfunction

  // fields of a where take is set, else of b
  function automatic logic [63:0] choose(input logic [3:0] take, input logic [63:0] a, input logic [63:0] b);
    return {take[3] ? a[63:48] : b[63:48],
            take[2] ? a[47:32] : b[47:32],
            take[1] ? a[31:16] : b[31:16],
            take[0] ? a[15:0] : b[15:0]};
  endfunction

  // bit of the lane pair i < j in the compare vectors
  function automatic int pair(input int i, input int j);
    return i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // LANE REGISTER
  // The results of the lanes and the compare of every pair of lanes, for x and
  // for y. x_below[pair(i, j)] is set when lane j has a smaller x than lane i.
  logic                lane_valid;
  logic [LANES*32-1:0] lane_data;
  logic                lane_row_first;
  logic                lane_line_end;
  logic                lane_last_line;
  logic                lane_segment_end;
  logic [PAIRS-1:0]    x_below;
  logic [PAIRS-1:0]    y_below;
  logic                lane_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= res_valid;
    end
  end

  mwi_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (res_valid),
    .scan_en (scan_en),
    .gclk    (lane_gclk)
  );

  always_ff @(posedge lane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_row_first <= 1'b0;
      lane_line_end <= 1'b0;
      lane_last_line <= 1'b0;
      lane_segment_end <= 1'b0;
    end else begin
      // res_flags is {tile_row_first_beat, tlast, tuser[3:0]}
      lane_data <= res_data;
      lane_row_first <= res_flags[5];
      lane_line_end <= res_flags[4];
      lane_last_line <= res_flags[2];
      lane_segment_end <= res_flags[1];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_first
    for (genvar j = i + 1; j < LANES; j++) begin : g_second
      always_ff @(posedge lane_gclk or negedge rst_n) begin
        if (!rst_n) begin
          x_below[pair(i, j)] <= 1'b0;
          y_below[pair(i, j)] <= 1'b0;
        end else begin
          x_below[pair(i, j)] <= $signed(res_data[32*j +: 16]) < $signed(res_data[32*i +: 16]);
          y_below[pair(i, j)] <= $signed(res_data[32*j+16 +: 16]) < $signed(res_data[32*i+16 +: 16]);
        end
      end
    end
  end

  // BOX OF ONE BEAT
  // Each field is taken from the one lane that beats all others. Equal values
  // go to the lower lane for the minimum and to the higher lane for the
  // maximum, so exactly one lane is picked.
  logic [LANES-1:0] x_min_pick;
  logic [LANES-1:0] x_max_pick;
  logic [LANES-1:0] y_min_pick;
  logic [LANES-1:0] y_max_pick;
  logic [63:0]      beat_box;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      x_min_pick[i] = 1'b1;
      x_max_pick[i] = 1'b1;
      y_min_pick[i] = 1'b1;
      y_max_pick[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          x_min_pick[i] = x_min_pick[i] && x_below[pair(j, i)];
          x_max_pick[i] = x_max_pick[i] && !x_below[pair(j, i)];
          y_min_pick[i] = y_min_pick[i] && y_below[pair(j, i)];
          y_max_pick[i] = y_max_pick[i] && !y_below[pair(j, i)];
        end else if (j > i) begin
          x_min_pick[i] = x_min_pick[i] && !x_below[pair(i, j)];
          x_max_pick[i] = x_max_pick[i] && x_below[pair(i, j)];
          y_min_pick[i] = y_min_pick[i] && !y_below[pair(i, j)];
          y_max_pick[i] = y_max_pick[i] && y_below[pair(i, j)];
        end
      end
    end
  end

  always_comb begin
    beat_box = '0;
    for (int i = 0; i < LANES; i++) begin
      if (y_max_pick[i]) beat_box[63:48] |= lane_data[32*i+16 +: 16];
      if (x_max_pick[i]) beat_box[47:32] |= lane_data[32*i +: 16];
      if (y_min_pick[i]) beat_box[31:16] |= lane_data[32*i+16 +: 16];
      if (x_min_pick[i]) beat_box[15:0] |= lane_data[32*i +: 16];
    end
  end

  // LINE STATE
  logic line_start;
  logic first_line;
  logic lane_first_line;

  assign lane_first_line = lane_row_first || first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b1;
      first_line <= 1'b0;
    end else if (lane_valid) begin
      line_start <= lane_line_end;
      first_line <= lane_first_line && !lane_line_end;
    end
  end

  // WAITING BEAT REGISTER
  // The beat waits here for a cycle, in which its compare with the running box
  // is made.
  logic        waiting_valid;
  logic [63:0] waiting_box;
  logic        waiting_segment_end;
  logic        waiting_last_line;
  logic        waiting_line_end;
  logic        waiting_line_start;
  logic        waiting_first_line;
  logic        waiting_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= lane_valid;
    end
  end

  mwi_clock_gate u_waiting_gate (
    .clk     (clk),
    .enable  (lane_valid),
    .scan_en (scan_en),
    .gclk    (waiting_gclk)
  );

  always_ff @(posedge waiting_gclk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_box <= '0;
      waiting_segment_end <= 1'b0;
      waiting_last_line <= 1'b0;
      waiting_line_end <= 1'b0;
      waiting_line_start <= 1'b0;
      waiting_first_line <= 1'b0;
    end else begin
      waiting_box <= beat_box;
      waiting_segment_end <= lane_segment_end;
      waiting_last_line <= lane_last_line;
      waiting_line_end <= lane_line_end;
      waiting_line_start <= line_start;
      waiting_first_line <= lane_first_line;
    end
  end

  // BEAT REGISTER
  // beat_take marks the fields of the beat that lie outside the running box as
  // it stands after the current cycle. That box is the running box merged with
  // the beat now in this register, so the waiting beat is compared with both;
  // it is taken whole when it opens a segment.
  logic        beat_valid;
  logic [63:0] beat_box_q;
  logic [3:0]  beat_take;
  logic        beat_segment_end;
  logic        beat_last_line;
  logic        beat_line_end;
  logic        beat_line_start;
  logic        beat_first_line_q;
  logic        beat_gclk;
  logic        running_valid;
  logic        running_after;
  logic [63:0] running_box;
  logic [3:0]  outside_running;
  logic [3:0]  outside_beat;
  logic [3:0]  take_next;

  assign running_after = beat_valid ? !beat_segment_end : running_valid;
  assign outside_running = outside(waiting_box, running_box);
  assign outside_beat = outside(waiting_box, beat_box_q);

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      take_next[f] = !running_after
                  || ((outside_running[f] || (beat_valid && !running_valid))
                   && (outside_beat[f] || !beat_valid));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= waiting_valid;
    end
  end

  mwi_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (waiting_valid),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_box_q <= '0;
      beat_take <= '0;
      beat_segment_end <= 1'b0;
      beat_last_line <= 1'b0;
      beat_line_end <= 1'b0;
      beat_line_start <= 1'b0;
      beat_first_line_q <= 1'b0;
    end else begin
      beat_box_q <= waiting_box;
      beat_take <= take_next;
      beat_segment_end <= waiting_segment_end;
      beat_last_line <= waiting_last_line;
      beat_line_end <= waiting_line_end;
      beat_line_start <= waiting_line_start;
      beat_first_line_q <= waiting_first_line;
    end
  end

  // RUNNING BOX OF THE SEGMENT
  logic [63:0] running_next;
  logic        running_gclk;
  logic [TILE_INDEX_BITS-1:0] segment_index;

  assign running_next = choose(beat_take, beat_box_q, running_box);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
    end else if (beat_valid) begin
      running_valid <= !beat_segment_end;
    end
  end

  mwi_clock_gate u_running_gate (
    .clk     (clk),
    .enable  (beat_valid && !beat_segment_end),
    .scan_en (scan_en),
    .gclk    (running_gclk)
  );

  always_ff @(posedge running_gclk or negedge rst_n) begin
    if (!rst_n) begin
      running_box <= '0;
    end else begin
      running_box <= running_next;
    end
  end

  // SEGMENT REGISTER
  // The tile's entry is read here, three cycles ahead of its write. An entry is
  // written again at the earliest one line (16 beats or more) later, so the
  // read is never stale.
  logic        segment_valid;
  logic [63:0] segment_box;
  logic [63:0] segment_entry;
  logic [63:0] entry_read;
  logic [TILE_INDEX_BITS-1:0] segment_index_q;
  logic        segment_first_line;
  logic        segment_last_line;
  logic        segment_gclk;
  logic [63:0] tile_entry [TILES];

  always_comb begin
    entry_read = '0;
    for (int t = 0; t < TILES; t++) begin
      if (segment_index == TILE_INDEX_BITS'(t)) begin
        entry_read = tile_entry[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= beat_valid && beat_segment_end;
    end
  end

  mwi_clock_gate u_segment_gate (
    .clk     (clk),
    .enable  (beat_valid && beat_segment_end),
    .scan_en (scan_en),
    .gclk    (segment_gclk)
  );

  always_ff @(posedge segment_gclk or negedge rst_n) begin
    if (!rst_n) begin
      segment_box <= '0;
      segment_entry <= '0;
      segment_index <= '0;
      segment_index_q <= '0;
      segment_first_line <= 1'b0;
      segment_last_line <= 1'b0;
    end else begin
      segment_box <= running_next;
      segment_entry <= entry_read;
      segment_index <= beat_line_end ? TILE_INDEX_BITS'(0) : segment_index + TILE_INDEX_BITS'(1);
      segment_index_q <= segment_index;
      segment_first_line <= beat_first_line_q;
      segment_last_line <= beat_last_line;
    end
  end

  // COMPARE REGISTER
  // Fields of the tile's entry that lie outside the segment's box, with both
  // boxes. On the first line of a tile row the entry is the previous row's and
  // counts for nothing. The last segment of a line can be a single beat, so the
  // segment register may load again in the next cycle and the boxes are kept here.
  logic        compare_valid;
  logic [3:0]  entry_take;
  logic [63:0] compare_box;
  logic [63:0] compare_entry;
  logic [TILE_INDEX_BITS-1:0] compare_index;
  logic        compare_last_line;
  logic        compare_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= segment_valid;
    end
  end

  mwi_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (segment_valid),
    .scan_en (scan_en),
    .gclk    (compare_gclk)
  );

  always_ff @(posedge compare_gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_take <= '0;
      compare_box <= '0;
      compare_entry <= '0;
      compare_index <= '0;
      compare_last_line <= 1'b0;
    end else begin
      entry_take <= segment_first_line ? 4'd0 : outside(segment_entry, segment_box);
      compare_box <= segment_box;
      compare_entry <= segment_entry;
      compare_index <= segment_index_q;
      compare_last_line <= segment_last_line;
    end
  end

  // TILE REGISTER
  // The only source of the tile entries and of the box buffer.
  logic        tile_valid;
  logic [63:0] tile_box;
  logic [TILE_INDEX_BITS-1:0] tile_index;
  logic        tile_last_line;
  logic        tile_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= compare_valid;
    end
  end

  mwi_clock_gate u_tile_gate (
    .clk     (clk),
    .enable  (compare_valid),
    .scan_en (scan_en),
    .gclk    (tile_gclk)
  );

  always_ff @(posedge tile_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_box <= '0;
      tile_index <= '0;
      tile_last_line <= 1'b0;
    end else begin
      tile_box <= choose(entry_take, compare_entry, compare_box);
      tile_index <= compare_index;
      tile_last_line <= compare_last_line;
    end
  end

  // TILE ENTRIES
  // The first line of a tile row writes its entries over the previous row's,
  // so an entry needs no clearing after its box has gone to the buffer.
  logic entry_write;
  logic box_push;

  assign entry_write = tile_valid && !tile_last_line;
  assign box_push = tile_valid && tile_last_line;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        entry_gclk;
    logic [63:0] box;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write && tile_index == t),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk or negedge rst_n) begin
      if (!rst_n) begin
        box <= '0;
      end else begin
        box <= tile_box;
      end
    end

    assign tile_entry[t] = box;
  end

  // BOX BUFFER CONTROL
  // The buffer is the head register, which drives bbox_data, and a ring behind
  // it. Every box is pushed into the ring, so the push does not depend on
  // bbox_ready, and the head loads only from the ring. bbox_ready comes late in
  // the cycle, so the next ring count is worked out for a free and for a held
  // head, and the free head selects between them. The read pointer steps with
  // the head register's gated clock, so bbox_ready reaches only the gate's
  // enable and no increment.
  logic                  head_pop;
  logic                  head_free;
  logic                  ring_empty;
  logic                  head_load;
  logic [4:0]            ring_count;
  logic [4:0]            count_if_free;
  logic [4:0]            count_if_held;
  logic [4:0]            ring_write_pointer;
  logic [4:0]            ring_read_pointer;

  assign head_pop = bbox_valid && bbox_ready;
  assign head_free = !bbox_valid || bbox_ready;
  assign ring_empty = ring_count == 5'd0;
  assign head_load = head_free && !ring_empty;
  assign count_if_free = ring_empty ? 5'(box_push) : ring_count + 5'(box_push) - 5'd1;
  assign count_if_held = ring_count + 5'(box_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bbox_valid <= 1'b0;
    end else begin
      bbox_valid <= head_load || (bbox_valid && !head_pop);
    end
  end

  // RING
  logic [63:0] ring_box [RING_DEPTH];
  logic [63:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING_DEPTH; e++) begin
      if (ring_read_pointer == 5'(e)) begin
        ring_head |= ring_box[e];
      end
    end
  end

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring
    logic        ring_gclk;
    logic [63:0] box;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (box_push && ring_write_pointer == e),
      .scan_en (scan_en),
      .gclk    (ring_gclk)
    );

    always_ff @(posedge ring_gclk or negedge rst_n) begin
      if (!rst_n) begin
        box <= '0;
      end else begin
        box <= tile_box;
      end
    end

    assign ring_box[e] = box;
  end

  // HEAD REGISTER
  logic head_gclk;

  mwi_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bbox_data <= '0;
      ring_read_pointer <= '0;
    end else begin
      bbox_data <= ring_head;
      ring_read_pointer <= ring_read_pointer == 5'(RING_DEPTH - 1) ? 5'd0 : ring_read_pointer + 5'd1;
    end
  end

  // FREE ENTRIES
  // Boxes of a last line already begun are counted as taken from its first beat
  // on, since the window's room check for the next last line cannot see them.
  // A box stays reserved until the push writes it into the ring, so the
  // segment, compare and tile registers are covered. The reservation is made
  // from the beat register, 8 cycles after the issue cycle, and reaches the
  // window's room check 11 cycles after it; the next last line begins 16
  // beats or more later.
  logic [5:0] tile_count;
  logic [5:0] reserved;
  logic [5:0] occupied;
  logic       reserve_line;
  logic       row_open;
  logic       count_moved;
  logic       count_gclk;

  assign reserve_line = beat_valid && beat_last_line && beat_line_start;
  assign occupied = 6'(bbox_valid) + 6'(ring_count);

  // The tile count is a register to keep its adder off the reservation. The
  // configuration only changes while the unit is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= 6'(((WIDTH_BITS + 1)'(cfg_width) + (WIDTH_BITS + 1)'(63)) >> 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (beat_valid) begin
      row_open <= !(beat_last_line && beat_line_end);
    end
  end

  // BUFFER COUNTS
  // The ring count changes with a push or a head load, the write pointer with
  // a push, the reservation with a push or a reserved line, and the free count
  // in the cycle after any of these or a pop. The reset sets count_moved, so
  // that the gate also opens while the reset is held and a simulation that
  // starts in reset gives box_free its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_moved <= 1'b1;
    end else begin
      count_moved <= box_push || head_load || head_pop || reserve_line;
    end
  end

  mwi_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (box_push || head_load || reserve_line || count_moved),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
      ring_write_pointer <= '0;
      reserved <= '0;
      box_free <= 6'(BUFFER_DEPTH);
    end else begin
      ring_count <= head_free ? count_if_free : count_if_held;
      if (box_push) begin
        ring_write_pointer <= ring_write_pointer == 5'(RING_DEPTH - 1) ? 5'd0 : ring_write_pointer + 5'd1;
      end
      reserved <= reserved + (reserve_line ? tile_count : 6'd0) - 6'(box_push);
      box_free <= 6'(BUFFER_DEPTH) - occupied - reserved;
    end
  end

  // IDLE
  assign idle = !beat_valid
             && !running_valid
             && !lane_valid
             && !waiting_valid
             && !segment_valid
             && !compare_valid
             && !tile_valid
             && !row_open
             && !bbox_valid
             && ring_empty
             && reserved == 6'd0;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(box_push && ring_count == 5'(RING_DEPTH) && !head_load))
        else $error("mwi_bbox: box buffer overflow");
      assert (!(box_push && reserved == 6'd0))
        else $error("mwi_bbox: box pushed without a reserved entry");
      assert (7'(occupied) + 7'(reserved) <= 7'(BUFFER_DEPTH))
        else $error("mwi_bbox: more boxes held and reserved than the buffer holds");
    end
  end

endmodule
