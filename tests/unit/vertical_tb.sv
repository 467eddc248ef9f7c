// Unit bench of the vertical pass with five bank SRAMs, a row writer and a ping-pong model.
module vertical_tb;

  localparam int FRAMES_RANDOM = 12;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // CONFIGURATION
  logic [10:0]       cfg_height = '0;
  logic [10:0]       cfg_width = '0;
  logic [1:0]        cfg_scode = '0;
  logic [7:0]        cfg_gx = '0;
  logic [7:0]        cfg_gy = '0;
  logic [64*12-1:0]  cfg_kernel = '0;

  // BANK SIDE
  logic              frame_run = 1'b0;
  logic [7:0]        rows_avail = '0;
  logic [7:0]        last_row = '0;
  logic [5*32-1:0]   bank_rdata;
  logic              vrd_en;
  logic [7:0]        vrd_addr;
  logic [4:0]        vrd_banks;
  logic [7:0]        vert_cy;
  logic              vert_frame_done;

  // PING-PONG SIDE
  logic              pp_we;
  logic              pp_half;
  logic [7:0]        pp_addr;
  logic [47:0]       pp_wdata;
  logic              pp_line_done;
  logic [1:0]        pp_full = '0;
  logic              vert_idle;

  // WRITER
  logic              write_en = 1'b0;
  logic [2:0]        write_bank = '0;
  logic [7:0]        write_col = '0;
  logic [31:0]       write_data = '0;
  logic [4:0]        bank_en;
  logic [4:0]        bank_we;

  logic [31:0] grid [256][256];

  typedef struct {
    int cy;
    int phase;
    int rows [4];
  } line_t;

  line_t lines [$];

  int cycle = 0;
  int errors = 0;
  int idle_cycles = 0;
  int writes_checked = 0;
  int lines_checked = 0;
  int frames_done = 0;
  int cut_frames = 0;
  int row_waits = 0;
  int full_waits = 0;

  // bench state of the frame being read
  int read_col = 0;
  int read_line = 0;
  int write_line = 0;
  int write_addr = 0;
  logic expected_half = 1'b0;
  logic frame_open = 1'b0;
  int full_timer [2];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  mwi_vertical u_vertical (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_height      (cfg_height),
    .cfg_scode       (cfg_scode),
    .cfg_gx          (cfg_gx),
    .cfg_gy          (cfg_gy),
    .cfg_kernel      (cfg_kernel),
    .frame_run       (frame_run),
    .rows_avail      (rows_avail),
    .last_row        (last_row),
    .bank_rdata      (bank_rdata),
    .vrd_en          (vrd_en),
    .vrd_addr        (vrd_addr),
    .vrd_banks       (vrd_banks),
    .vert_cy         (vert_cy),
    .vert_frame_done (vert_frame_done),
    .pp_we           (pp_we),
    .pp_half         (pp_half),
    .pp_addr         (pp_addr),
    .pp_wdata        (pp_wdata),
    .pp_line_done    (pp_line_done),
    .pp_full         (pp_full),
    .idle            (vert_idle)
  );

  // BANKS
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    assign bank_we[bank] = write_en && write_bank == 3'(bank);
    assign bank_en[bank] = bank_we[bank] || (vrd_en && vrd_banks[bank]);

    mwi_sram_256x32 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .en      (bank_en[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_we[bank] ? write_col : vrd_addr),
      .wdata   (write_data),
      .rdata   (bank_rdata[32*bank +: 32])
    );
  end

  // REFERENCE
  function automatic int shift_of();
    return int'(cfg_scode) + 3;
  endfunction

  function automatic logic signed [11:0] weight_of(input int phase, input int tap);
    return cfg_kernel[(4*phase+tap)*12 +: 12];
  endfunction

  // V = (sum_k w[fy][k] * G[row_k][c] + 2^5) >>> 6, for x (axis 0) and y (axis 1)
  function automatic logic [23:0] reference(input line_t line, input int col, input int axis);
    longint sum;
    logic signed [15:0] point;
    sum = 0;
    for (int tap = 0; tap < 4; tap++) begin
      point = grid[line.rows[tap]][col][16*axis +: 16];
      sum += longint'(weight_of(line.phase, tap)) * longint'(point);
    end
    return 24'((sum + 32) >>> 6);
  endfunction

  function automatic logic [4:0] bank_mask(input line_t line);
    logic [4:0] mask;
    mask = '0;
    for (int tap = 0; tap < 4; tap++) begin
      mask[line.rows[tap] % 5] = 1'b1;
    end
    return mask;
  endfunction

  // STIMULUS HELPERS
  function automatic logic [15:0] pick_point();
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic load_kernel(input int mode);
    for (int phase = 0; phase < 16; phase++) begin
      for (int tap = 0; tap < 4; tap++) begin
        case (mode)
          0: cfg_kernel[(4*phase+tap)*12 +: 12] = tap == 1 ? 12'(1024 - 64 * phase) : tap == 2 ? 12'(64 * phase) : 12'd0;
          1: cfg_kernel[(4*phase+tap)*12 +: 12] = $urandom_range(0, 1) != 0 ? 12'h800 : 12'h7ff;
          2: cfg_kernel[(4*phase+tap)*12 +: 12] = 12'h800;
          default: cfg_kernel[(4*phase+tap)*12 +: 12] = 12'($urandom);
        endcase
      end
    end
  endtask

  // CHECKS OF EACH CYCLE
  task automatic check_cycle();
    line_t line;
    int py;
    int cy;

    // read requests
    if (vrd_en) begin
      if (read_col == 0) begin
        py = read_line;
        cy = py >> shift_of();
        line.cy = cy;
        line.phase = ((py % (1 << shift_of())) * 16) >> shift_of();
        for (int tap = 0; tap < 4; tap++) begin
          line.rows[tap] = cy + tap < int'(last_row) ? cy + tap : int'(last_row);
        end
        lines.push_back(line);
        if (py == 0) begin
          frame_open = 1'b1;
        end
        if (!frame_run) begin
          errors++;
          $display("vertical_tb: read at cycle %0d without frame_run", cycle);
        end
        for (int tap = 0; tap < 4; tap++) begin
          if (line.rows[tap] >= int'(rows_avail) && rows_avail != cfg_gy) begin
            errors++;
            $display("vertical_tb: line %0d reads row %0d at cycle %0d with %0d rows available", py, line.rows[tap], cycle, rows_avail);
          end
        end
      end
      line = lines[lines.size() - 1];
      if (int'(vrd_addr) != read_col || vrd_banks != bank_mask(line) || int'(vert_cy) != line.cy) begin
        errors++;
        if (errors <= 20) begin
          $display("vertical_tb: read at cycle %0d: column %0d expected %0d, banks %b expected %b, vert_cy %0d expected %0d",
                   cycle, vrd_addr, read_col, vrd_banks, bank_mask(line), vert_cy, line.cy);
        end
      end
      read_col++;
      if (read_col == int'(cfg_gx)) begin
        read_col = 0;
        read_line = read_line + 1 == int'(cfg_height) ? 0 : read_line + 1;
      end
    end

    // collisions of a row write with a read
    if (|(bank_we & vrd_banks)) begin
      errors++;
      $display("vertical_tb: row write and vertical read meet on banks %b at cycle %0d", bank_we & vrd_banks, cycle);
    end

    // ping-pong writes
    if (pp_we) begin
      if (lines.size() == 0) begin
        errors++;
        $display("vertical_tb: write at cycle %0d with no line read", cycle);
      end else begin
        line = lines[0];
        writes_checked++;
        if (pp_half != expected_half || pp_full[pp_half] || int'(pp_addr) != write_addr
            || pp_wdata != {reference(line, write_addr, 1), reference(line, write_addr, 0)}
            || pp_line_done != (write_addr == int'(cfg_gx) - 1)
            || vert_frame_done != (pp_line_done && write_line == int'(cfg_height) - 1)) begin
          errors++;
          if (errors <= 20) begin
            $display("vertical_tb: write at cycle %0d line %0d: half %0b expected %0b, full %b, column %0d expected %0d, data %h expected %h, done %0b frame done %0b",
                     cycle, write_line, pp_half, expected_half, pp_full, pp_addr, write_addr, pp_wdata,
                     {reference(line, write_addr, 1), reference(line, write_addr, 0)}, pp_line_done, vert_frame_done);
          end
        end
        write_addr++;
        if (write_addr == int'(cfg_gx)) begin
          write_addr = 0;
          void'(lines.pop_front());
          lines_checked++;
          expected_half = ~expected_half;
          write_line = write_line + 1 == int'(cfg_height) ? 0 : write_line + 1;
        end
      end
    end else if (pp_line_done || vert_frame_done) begin
      errors++;
      $display("vertical_tb: line or frame done without a write at cycle %0d", cycle);
    end

    // idle
    if (frame_open == vert_idle) begin
      errors++;
      if (errors <= 20) begin
        $display("vertical_tb: idle %0b at cycle %0d, frame open %0b", vert_idle, cycle, frame_open);
      end
    end
    if (vert_frame_done) begin
      frame_open = 1'b0;
      frames_done++;
    end
  endtask

  // PING-PONG MODEL
  // A half is full from its last column until the window has read it, a random time later
  task automatic update_full();
    for (int half = 0; half < 2; half++) begin
      if (pp_full[half]) begin
        if (full_timer[half] == 0) begin
          pp_full[half] = 1'b0;
        end else begin
          full_timer[half]--;
        end
      end
    end
    if (pp_line_done) begin
      pp_full[pp_half] = 1'b1;
      full_timer[pp_half] = $urandom_range(0, 3 * int'(cfg_gx) + 20);
    end
  endtask

  // ONE FRAME
  // The writer fills rows in order, row r into bank r mod 5, only while r <= vert_cy + 4.
  // A frame with cut_row >= 0 ends after that row: last_row drops to it and rows_avail goes to Gy.
  task automatic run_frame(input int width, input int height, input int scode, input int kernel_mode,
                           input int cut_row, input int stall_percent);
    int size;
    int rows;
    int row;
    int col;
    int done_before;
    int waited;
    logic row_pending;

    cfg_width = 11'(width);
    cfg_height = 11'(height);
    cfg_scode = 2'(scode);
    size = 1 << (scode + 3);
    cfg_gx = 8'((width + size - 1) / size + 3);
    cfg_gy = 8'((height + size - 1) / size + 3);
    load_kernel(kernel_mode);
    rows = cut_row >= 0 && cut_row < int'(cfg_gy) - 1 ? cut_row + 1 : int'(cfg_gy);
    if (rows != int'(cfg_gy)) begin
      cut_frames++;
    end
    for (int r = 0; r < int'(cfg_gy); r++) begin
      for (int c = 0; c < int'(cfg_gx); c++) begin
        grid[r][c] = {pick_point(), pick_point()};
      end
    end

    last_row = cfg_gy - 8'd1;
    rows_avail = '0;
    row = 0;
    col = 0;
    row_pending = 1'b0;
    done_before = frames_done;
    waited = 0;

    while (frames_done == done_before) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        errors++;
        $display("vertical_tb: frame %0d x %0d, S code %0d timed out at cycle %0d", width, height, scode, cycle);
        return;
      end
      check_cycle();
      update_full();
      if (state_waits_rows()) begin
        row_waits++;
      end
      if (state_waits_full()) begin
        full_waits++;
      end

      // row complete one cycle after its last word
      if (row_pending) begin
        rows_avail = 8'(row);
        frame_run = 1'b1;
        row_pending = 1'b0;
        if (row == rows && rows != int'(cfg_gy)) begin
          last_row = 8'(rows - 1);
          rows_avail = cfg_gy;
        end
      end
      if (vert_frame_done) begin
        frame_run = 1'b0;
      end

      // next word
      write_en = 1'b0;
      if (row < rows && row <= int'(vert_cy) + 4 && $urandom_range(0, 99) >= stall_percent) begin
        write_en = 1'b1;
        write_bank = 3'(row % 5);
        write_col = 8'(col);
        write_data = grid[row][col];
        col++;
        if (col == int'(cfg_gx)) begin
          col = 0;
          row++;
          row_pending = 1'b1;
        end
      end
    end

    // drain: the vertical must stay idle until the next frame starts
    write_en = 1'b0;
    repeat ($urandom_range(2, 30)) begin
      @(negedge clk);
      check_cycle();
      update_full();
      if (vrd_en || pp_we) begin
        errors++;
        $display("vertical_tb: activity at cycle %0d after the frame", cycle);
      end
    end
  endtask

  function automatic logic state_waits_rows();
    return frame_run && !vrd_en && !pp_we && rows_avail != cfg_gy && !vert_idle;
  endfunction

  function automatic logic state_waits_full();
    return frame_run && pp_full[expected_half] && !vrd_en;
  endfunction

  initial begin
    int scode;
    int size;
    int width;
    int height;
    full_timer[0] = 0;
    full_timer[1] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // DIRECTED FRAMES
    run_frame(64, 16, 0, 0, -1, 0);
    run_frame(100, 40, 1, 3, -1, 50);
    run_frame(200, 70, 2, 3, -1, 20);
    run_frame(256, 64, 0, 1, -1, 0);
    run_frame(128, 80, 0, 2, 5, 30);
    run_frame(128, 48, 1, 3, 1, 0);
    run_frame(64, 40, 0, 3, 0, 0);
    run_frame(1920, 16, 0, 3, -1, 0);
    run_frame(68, 17, 2, 3, -1, 90);

    // RANDOM FRAMES
    for (int frame = 0; frame < FRAMES_RANDOM; frame++) begin
      scode = $urandom_range(0, 2);
      size = 1 << (scode + 3);
      width = 4 * $urandom_range(16, 100);
      height = $urandom_range(16, 120);
      run_frame(width, height, scode, $urandom_range(0, 5), $urandom_range(0, 3) == 0 ? $urandom_range(0, 8) : -1,
                $urandom_range(0, 3) * 30);
    end

    $display("vertical_tb: %0d frames (%0d cut), %0d lines, %0d writes checked, %0d cycles waiting for rows, %0d for a half",
             frames_done, cut_frames, lines_checked, writes_checked, row_waits, full_waits);
    if (cut_frames < 3 || row_waits == 0 || full_waits == 0) begin
      errors++;
      $display("vertical_tb: a required case was not reached");
    end
    if (errors == 0 && frames_done == 9 + FRAMES_RANDOM && lines.size() == 0) begin
      $display("vertical_tb: PASS");
    end else begin
      $display("vertical_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
