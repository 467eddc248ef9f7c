// Bounding boxes of 64 x 16 output tiles, box buffer and the bbox_* port.
module mwi_bbox #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [10:0]         cfg_width,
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
  localparam int TILES = 30;
  localparam int BUFFER_DEPTH = 32;
  localparam int RING_DEPTH = BUFFER_DEPTH - 1;

  function automatic logic [15:0] smaller(input logic [15:0] a, input logic [15:0] b);
    return $signed(a) < $signed(b) ? a : b;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return $signed(a) > $signed(b) ? a : b;
  endfunction

  function automatic logic [63:0] merge(input logic [63:0] a, input logic [63:0] b);
    return {larger(a[63:48], b[63:48]),
            larger(a[47:32], b[47:32]),
            smaller(a[31:16], b[31:16]),
            smaller(a[15:0], b[15:0])};
  endfunction

  // BOX OF ONE BEAT
  logic [63:0] lane_box [LANES];
  logic [63:0] beat_box;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_box[i] = {res_data[32*i+16 +: 16],
                          res_data[32*i +: 16],
                          res_data[32*i+16 +: 16],
                          res_data[32*i +: 16]};
  end

  always_comb begin
    beat_box = lane_box[0];
    for (int i = 1; i < LANES; i++) begin
      beat_box = merge(beat_box, lane_box[i]);
    end
  end

  // LINE STATE
  // res_flags is {tile_row_first_beat, tlast, tuser[3:0]}
  logic line_start;
  logic first_line;
  logic beat_first_line;

  assign beat_first_line = res_flags[5] || first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b1;
      first_line <= 1'b0;
    end else if (res_valid) begin
      line_start <= res_flags[4];
      first_line <= beat_first_line && !res_flags[4];
    end
  end

  // BEAT REGISTER
  logic        beat_valid;
  logic [63:0] beat_box_q;
  logic        beat_segment_end;
  logic        beat_last_line;
  logic        beat_line_end;
  logic        beat_line_start;
  logic        beat_first_line_q;
  logic        beat_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= res_valid;
    end
  end

  mwi_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (res_valid),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_box_q <= '0;
      beat_segment_end <= 1'b0;
      beat_last_line <= 1'b0;
      beat_line_end <= 1'b0;
      beat_line_start <= 1'b0;
      beat_first_line_q <= 1'b0;
    end else begin
      beat_box_q <= beat_box;
      beat_segment_end <= res_flags[1];
      beat_last_line <= res_flags[2];
      beat_line_end <= res_flags[4];
      beat_line_start <= line_start;
      beat_first_line_q <= beat_first_line;
    end
  end

  // RUNNING BOX OF THE SEGMENT
  logic        running_valid;
  logic [63:0] running_box;
  logic [63:0] running_next;
  logic        running_gclk;
  logic [4:0]  segment_index;

  assign running_next = running_valid ? merge(running_box, beat_box_q) : beat_box_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      segment_index <= '0;
    end else if (beat_valid) begin
      running_valid <= !beat_segment_end;
      if (beat_segment_end) begin
        segment_index <= beat_line_end ? 5'd0 : segment_index + 5'd1;
      end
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
  // The tile's entry is read here, a cycle ahead of the merge. An entry is
  // written again at the earliest one line later, so the read is never stale.
  logic        segment_valid;
  logic [63:0] segment_box;
  logic [63:0] segment_entry;
  logic [63:0] entry_read;
  logic [4:0]  segment_index_q;
  logic        segment_first_line;
  logic        segment_last_line;
  logic        segment_gclk;
  logic [63:0] tile_entry [TILES];

  always_comb begin
    entry_read = '0;
    for (int t = 0; t < TILES; t++) begin
      if (segment_index == 5'(t)) begin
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
      segment_index_q <= '0;
      segment_first_line <= 1'b0;
      segment_last_line <= 1'b0;
    end else begin
      segment_box <= running_next;
      segment_entry <= entry_read;
      segment_index_q <= segment_index;
      segment_first_line <= beat_first_line_q;
      segment_last_line <= beat_last_line;
    end
  end

  // TILE ENTRIES
  // The first line of a tile row writes its entries over the previous row's,
  // so an entry needs no clearing after its box has gone to the buffer.
  logic [63:0] tile_box;
  logic        entry_write;
  logic        box_push;

  assign tile_box = segment_first_line ? segment_box : merge(segment_entry, segment_box);
  assign entry_write = segment_valid && !segment_last_line;
  assign box_push = segment_valid && segment_last_line;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        tile_gclk;
    logic [63:0] box;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write && segment_index_q == t),
      .scan_en (scan_en),
      .gclk    (tile_gclk)
    );

    always_ff @(posedge tile_gclk or negedge rst_n) begin
      if (!rst_n) begin
        box <= '0;
      end else begin
        box <= tile_box;
      end
    end

    assign tile_entry[t] = box;
  end

  // BOX BUFFER CONTROL
  // The buffer is the head register, which drives bbox_data, and a ring behind it.
  logic       head_pop;
  logic       head_free;
  logic       ring_empty;
  logic       head_from_ring;
  logic       head_from_push;
  logic       head_load;
  logic       ring_write;
  logic [4:0] ring_count;
  logic [4:0] ring_write_pointer;
  logic [4:0] ring_read_pointer;

  assign head_pop = bbox_valid && bbox_ready;
  assign head_free = !bbox_valid || bbox_ready;
  assign ring_empty = ring_count == 5'd0;
  assign head_from_ring = head_free && !ring_empty;
  assign head_from_push = head_free && ring_empty && box_push;
  assign head_load = head_from_ring || head_from_push;
  assign ring_write = box_push && !head_from_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
      ring_write_pointer <= '0;
      ring_read_pointer <= '0;
      bbox_valid <= 1'b0;
    end else begin
      ring_count <= ring_count + 5'(ring_write) - 5'(head_from_ring);
      if (ring_write) begin
        ring_write_pointer <= ring_write_pointer == 5'(RING_DEPTH - 1) ? 5'd0 : ring_write_pointer + 5'd1;
      end
      if (head_from_ring) begin
        ring_read_pointer <= ring_read_pointer == 5'(RING_DEPTH - 1) ? 5'd0 : ring_read_pointer + 5'd1;
      end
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
        ring_head = ring_box[e];
      end
    end
  end

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring
    logic        ring_gclk;
    logic [63:0] box;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_write && ring_write_pointer == e),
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
    end else begin
      bbox_data <= ring_empty ? tile_box : ring_head;
    end
  end

  // FREE ENTRIES
  // Boxes of a last line already begun are counted as taken from its first beat
  // on, since the window's room check for the next last line cannot see them.
  logic [5:0] tile_count;
  logic [5:0] reserved;
  logic [5:0] occupied;
  logic       reserve_line;
  logic       row_open;

  assign tile_count = 6'((12'(cfg_width) + 12'd63) >> 6);
  assign reserve_line = beat_valid && beat_last_line && beat_line_start;
  assign occupied = 6'(bbox_valid) + 6'(ring_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      box_free <= 6'(BUFFER_DEPTH);
      row_open <= 1'b0;
    end else begin
      reserved <= reserved + (reserve_line ? tile_count : 6'd0) - 6'(box_push);
      box_free <= 6'(BUFFER_DEPTH) - occupied - reserved;
      if (beat_valid) begin
        row_open <= !(beat_last_line && beat_line_end);
      end
    end
  end

  // IDLE
  assign idle = !beat_valid
             && !running_valid
             && !segment_valid
             && !row_open
             && !bbox_valid
             && ring_empty
             && reserved == 6'd0;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ring_write && ring_count == 5'(RING_DEPTH) && !head_from_ring))
        else $error("mwi_bbox: box buffer overflow");
      assert (!(box_push && reserved == 6'd0))
        else $error("mwi_bbox: box pushed without a reserved entry");
      assert (7'(occupied) + 7'(reserved) <= 7'(BUFFER_DEPTH))
        else $error("mwi_bbox: more boxes held and reserved than the buffer holds");
    end
  end

endmodule
