// Box unit bench: beats in raster order with the box room rule, random bbox_ready, boxes against a direct computation.
`timescale 1ns / 1ps

module bbox_tb;

  parameter int LANES = 4;

  localparam int LANE_DEPTH = 5;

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
  logic [10:0]         cfg_width;
  logic                res_valid;
  logic [LANES*32-1:0] res_data;
  logic [5:0]          res_flags;
  logic [63:0]         bbox_data;
  logic                bbox_valid;
  logic                bbox_ready;
  logic [5:0]          box_free;
  logic                idle;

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
    .idle       (idle)
  );

  // FRAME SETTINGS
  int width;
  int height;
  int frames;
  int issue_percent;
  int box_ready_percent;
  int tiles;

  // COORDINATES
  // A source position near the pixel, shifted by a random offset that puts
  // tiles on both sides of zero, with the extremes now and then.
  int offset_x;
  int offset_y;

  function automatic logic [15:0] coordinate_value(input int position, input int offset);
    int pick;
    pick = int'($urandom_range(9999));
    if (pick < 2) begin
      return 16'h8000;
    end else if (pick < 4) begin
      return 16'h7FFF;
    end else begin
      return 16'(position * 16 + offset + int'($urandom_range(600)) - 300);
    end
  endfunction

  // ISSUE MODEL
  // Beats in raster order; the first beat of the last line of a tile row waits
  // for box_free to cover the tile row, as the window does.
  logic                pipe_valid [LANE_DEPTH];
  logic [LANES*32-1:0] pipe_data [LANE_DEPTH];
  logic [5:0]          pipe_flags [LANE_DEPTH];
  logic                issue;
  logic [LANES*32-1:0] issue_data;
  logic [5:0]          issue_flags;
  int                  issue_px = 0;
  int                  issue_py = 0;
  int                  issue_frame = 0;
  int                  box_waits = 0;
  logic [63:0]         tile_box [32];
  logic [63:0]         box_queue [$];

  function automatic logic [63:0] merge(input logic [63:0] box, input logic [31:0] pair);
    logic [15:0] x;
    logic [15:0] y;
    x = pair[15:0];
    y = pair[31:16];
    if ($signed(x) < $signed(box[15:0])) box[15:0] = x;
    if ($signed(y) < $signed(box[31:16])) box[31:16] = y;
    if ($signed(x) > $signed(box[47:32])) box[47:32] = x;
    if ($signed(y) > $signed(box[63:48])) box[63:48] = y;
    return box;
  endfunction

  always @(posedge clk) begin
    logic line_end;
    logic last_line;
    logic tile_row_end;
    logic room_needed;
    if (!rst_n) begin
      for (int s = 0; s < LANE_DEPTH; s++) begin
        pipe_valid[s] <= 1'b0;
        pipe_data[s] <= '0;
        pipe_flags[s] <= '0;
      end
    end else begin
      line_end = issue_px + LANES == width;
      last_line = issue_py == height - 1;
      tile_row_end = issue_py % 16 == 15 || last_line;
      room_needed = issue_px == 0 && tile_row_end && int'(box_free) < tiles;
      if (room_needed && issue_frame < frames) begin
        box_waits++;
      end
      issue = issue_frame < frames && !room_needed && int'($urandom_range(99)) < issue_percent;
      for (int i = 0; i < LANES; i++) begin
        issue_data[32*i +: 32] = {coordinate_value(issue_py, offset_y), coordinate_value(issue_px + i, offset_x)};
      end
      issue_flags = {issue_px == 0 && issue_py % 16 == 0,
                     line_end,
                     line_end && last_line,
                     tile_row_end,
                     issue_px % 64 == 64 - LANES || line_end,
                     issue_px == 0 && issue_py == 0};
      if (issue) begin
        // reference boxes
        for (int i = 0; i < LANES; i++) begin
          if (issue_py % 16 == 0 && (issue_px + i) % 64 == 0) begin
            tile_box[(issue_px + i) / 64] = {16'h8000, 16'h8000, 16'h7FFF, 16'h7FFF};
          end
          tile_box[(issue_px + i) / 64] = merge(tile_box[(issue_px + i) / 64], issue_data[32*i +: 32]);
        end
        if (tile_row_end && issue_flags[1]) begin
          box_queue.push_back(tile_box[issue_px / 64]);
        end

        // position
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
  // A percentage of 0 gives bursts: ready low for 20 to 200 cycles, then high for 1 to 40.
  int ready_wait = 0;

  always @(negedge clk) begin
    if (box_ready_percent > 0) begin
      bbox_ready = int'($urandom_range(99)) < box_ready_percent;
    end else if (ready_wait > 0) begin
      ready_wait--;
    end else begin
      bbox_ready = !bbox_ready;
      ready_wait = bbox_ready ? 1 + int'($urandom_range(39)) : 20 + int'($urandom_range(180));
    end
  end

  // BOX CHECK
  int          boxes_accepted = 0;
  logic        previous_stalled = 1'b0;
  logic [63:0] previous_box;

  always @(posedge clk) begin
    logic [63:0] box;
    if (rst_n) begin
      if (int'(box_free) > 32) begin
        $display("FAIL: box_free %0d", box_free);
        errors++;
      end
      if (previous_stalled && (!bbox_valid || bbox_data !== previous_box)) begin
        $display("FAIL: box port changed while stalled at cycle %0d", cycle);
        errors++;
      end
      previous_stalled = bbox_valid && !bbox_ready;
      previous_box = bbox_data;
      if (bbox_valid && bbox_ready) begin
        if (box_queue.size() == 0) begin
          $display("FAIL: box %h not expected at cycle %0d", bbox_data, cycle);
          errors++;
        end else begin
          box = box_queue.pop_front();
          if (bbox_data !== box) begin
            $display("FAIL: box %0d is %h, expected %h", boxes_accepted, bbox_data, box);
            errors++;
          end
        end
        boxes_accepted++;
      end
    end
  end

  // RUNS
  task automatic run(input int w, input int h, input int frame_count, input int issue_rate, input int box_ready);
    longint start;
    int     expected;
    int     case_errors;
    case_errors = errors;
    cfg_width = 11'(w);
    width = w;
    height = h;
    tiles = (w + 63) / 64;
    issue_percent = issue_rate;
    box_ready_percent = box_ready;
    offset_x = -16 * int'($urandom_range(w));
    offset_y = -16 * int'($urandom_range(h));
    expected = frame_count * tiles * ((h + 15) / 16);
    boxes_accepted = 0;
    box_waits = 0;
    issue_px = 0;
    issue_py = 0;
    issue_frame = 0;
    frames = frame_count;
    start = cycle;
    while (boxes_accepted < expected && cycle - start < 400000) begin
      @(posedge clk);
    end
    box_ready_percent = 100;
    repeat (12) @(posedge clk);
    if (boxes_accepted != expected || box_queue.size() != 0) begin
      $display("FAIL: %0d boxes accepted of %0d", boxes_accepted, expected);
      errors++;
    end
    if (!idle) begin
      $display("FAIL: not idle after the frames");
      errors++;
    end
    $display("W %0d H %0d frames %0d lanes %0d issue %0d%% bbox_ready %0d%%: %0d boxes, %0d cycles of waiting for box room, %0d errors",
             w, h, frame_count, LANES, issue_rate, box_ready, boxes_accepted, box_waits, errors - case_errors);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    bbox_ready = 1'b0;
    cfg_width = 11'd64;
    frames = 0;
    box_ready_percent = 100;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    run(1920, 33, 1, 100, 100);
    run(1920, 32, 1, 100, 10);
    run(1916, 17, 2, 90, 0);
    run(68, 17, 2, 80, 50);
    run(260, 20, 2, 100, 5);
    run(64, 16, 3, 100, 0);
    run(1000, 47, 1, 70, 30);
    run(1920, 17, 3, 100, 0);

    if (errors == 0) begin
      $display("PASS bbox_tb lanes %0d seed %0d", LANES, seed);
    end else begin
      $display("FAIL bbox_tb lanes %0d seed %0d: %0d errors", LANES, seed, errors);
    end
    $finish;
  end

endmodule
