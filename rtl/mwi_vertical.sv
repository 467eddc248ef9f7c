// Vertical pass: 4-tap filter of four grid rows into one intermediate row of the ping-pong buffer.
module mwi_vertical import mwi_frame_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // configuration
  input  logic [HEIGHT_BITS-1:0] cfg_height,
  input  logic [1:0]        cfg_scode,
  input  logic [COLUMN_BITS-1:0] cfg_gx,
  input  logic [ROW_BITS-1:0] cfg_gy,
  input  logic [64*12-1:0]  cfg_kernel,
  // bank control
  input  logic              frame_run,
  input  logic [ROW_BITS-1:0] rows_avail,
  input  logic [ROW_BITS-1:0] last_row,
  input  logic [5*32-1:0]   bank_rdata,
  output logic              vrd_en,
  output logic [BANK_ADDR_BITS-1:0] vrd_addr,
  output logic [4:0]        vrd_banks,
  output logic [ROW_BITS-1:0] vert_cy,
  output logic              vert_frame_done,
  // ping-pong buffer
  output logic              pp_we,
  output logic              pp_half,
  output logic [BANK_ADDR_BITS-1:0] pp_addr,
  output logic [47:0]       pp_wdata,
  output logic              pp_line_done,
  input  logic [1:0]        pp_full,
  output logic              idle
);

  localparam int TAPS          = 4;
  localparam int BANKS         = 5;
  localparam int COORD_WIDTH   = 16;
  localparam int WEIGHT_WIDTH  = 12;
  localparam int PRODUCT_WIDTH = COORD_WIDTH + WEIGHT_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 2;
  localparam int SHIFT         = 6;
  // Sum bits below SHIFT-1 reach the result only through the carry, so the sum register starts there
  localparam int KEPT_WIDTH    = SUM_WIDTH - SHIFT + 1;
  localparam int RESULT_WIDTH  = 24;
  // Cycles from a column's read request to the sum register (request 0, SRAM 1, capture 2, taps 3,
  // partial products 4, products 5, sums 6); the write request follows in cycle 7
  localparam int DEPTH         = 6;

  typedef enum logic [1:0] {
    WAIT  = 2'd0,   // next line: wait for its rows and a free half
    READ  = 2'd1,   // read requests of columns 0 .. Gx-1
    DRAIN = 2'd2,   // pipeline empties up to the write of the last column
    REARM = 2'd3    // frame done: wait for frame_run to drop
  } state_t;

  state_t state;

  logic [HEIGHT_BITS-1:0] line;            // py of the next or current pass
  logic [ROW_BITS-1:0]    row_base;        // cy of the next or current pass
  logic                   cell_step;       // the next pass has row base one above the previous pass
  logic                   frame_last_pass; // the pass in progress is line H-1
  logic                   half;            // half that the next or current pass writes
  logic [COLUMN_BITS-1:0] write_col;
  logic [COLUMN_BITS-1:0] last_col;        // Gx-1
  logic                   line_last;       // line is H-1

  logic [4:0]   cell_mask;
  logic         cell_last_line;
  logic [3:0]   phase;
  logic [ROW_BITS:0] rows_needed;
  logic         rows_ready;
  logic         start;
  logic         last_request;
  logic         last_write;

  logic                          clk_flight;
  logic                          clk_pass;
  logic [TAPS*WEIGHT_WIDTH-1:0]  weights_q;
  logic [ROW_BITS-1:0]           tap_row [TAPS];
  logic [BANKS-1:0]              tap_bank [TAPS];
  logic [ROW_BITS-1:0]           tap_row_next [TAPS];
  logic [BANKS-1:0]              tap_bank_next [TAPS];

  logic [DEPTH:1]                valid_q;
  logic                          clk_taps;
  logic                          clk_partial;
  logic                          clk_product;
  logic                          clk_sum;
  logic                          clk_write;
  logic [31:0]                   tap_data [TAPS];
  logic [31:0]                   tap_data_q [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_x [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_y [TAPS];
  logic signed [SUM_WIDTH-1:0]   sum_x;
  logic signed [SUM_WIDTH-1:0]   sum_y;
  logic [KEPT_WIDTH-1:0]         sum_x_q;
  logic [KEPT_WIDTH-1:0]         sum_y_q;
  logic [RESULT_WIDTH-1:0]       rounded_x;
  logic [RESULT_WIDTH-1:0]       rounded_y;

  // LINE GEOMETRY
  // cell_mask has the low s bits of py set, with S = 2^s
  assign cell_mask      = cfg_scode == 2'd0 ? 5'b00111 : cfg_scode == 2'd1 ? 5'b01111 : 5'b11111;
  assign cell_last_line = (line[4:0] & cell_mask) == cell_mask;

  always_comb begin
    case (cfg_scode)
      2'd0:    phase = {line[2:0], 1'b0};
      2'd1:    phase = line[3:0];
      default: phase = line[4:1];
    endcase
  end

  // START CONDITION
  // Rows cy .. cy+3 are complete, or the frame has all its rows (real or repeated)
  assign rows_needed  = {1'b0, row_base} + (ROW_BITS + 1)'(4);
  assign rows_ready   = {1'b0, rows_avail} >= rows_needed || rows_avail == cfg_gy;
  assign start        = state == WAIT && frame_run && rows_ready && !pp_full[half];
  assign last_request = state == READ && vrd_addr == last_col;
  assign last_write   = valid_q[DEPTH] && write_col == last_col;

  // FRAME LIMITS
  // Registered copies keep the subtractions off the counter paths. The configuration changes only
  // while the block is idle, long before the next pass, so the cycle of delay does no harm.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_col  <= '0;
      line_last <= 1'b0;
    end else begin
      last_col  <= cfg_gx - COLUMN_BITS'(1);
      line_last <= line == cfg_height - HEIGHT_BITS'(1);
    end
  end

  // PASS CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= WAIT;
      vrd_en          <= 1'b0;
      vrd_addr        <= '0;
      frame_last_pass <= 1'b0;
      half            <= 1'b0;
      vert_frame_done <= 1'b0;
    end else begin
      vert_frame_done <= 1'b0;
      case (state)
        WAIT: begin
          if (start) begin
            state    <= READ;
            vrd_en   <= 1'b1;
            vrd_addr <= '0;
          end
        end
        READ: begin
          if (last_request) begin
            state           <= DRAIN;
            vrd_en          <= 1'b0;
            frame_last_pass <= line_last;
          end else begin
            vrd_addr <= vrd_addr + BANK_ADDR_BITS'(1);
          end
        end
        DRAIN: begin
          if (last_write) begin
            state           <= frame_last_pass ? REARM : WAIT;
            half            <= ~half;
            vert_frame_done <= frame_last_pass;
          end
        end
        REARM: begin
          if (!frame_run) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // LINE COUNTERS
  // They move to the next line right after the last read request, so vert_cy rises only when the
  // old row base is no longer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line      <= '0;
      row_base  <= '0;
      cell_step <= 1'b0;
    end else if (last_request) begin
      if (line_last) begin
        line      <= '0;
        row_base  <= '0;
        cell_step <= 1'b0;
      end else begin
        line      <= line + HEIGHT_BITS'(1);
        row_base  <= row_base + ROW_BITS'(cell_last_line);
        cell_step <= cell_last_line;
      end
    end
  end

  assign vert_cy = row_base;

  // TAP ROWS AND BANKS
  // Tap k reads row min(cy+k, last_row) from bank row mod 5. At the first line the rows are
  // min(k, last_row), below 5; at each new row base a tap row moves up by one until it reaches
  // last_row, and its bank moves with it, so no division is needed.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_row
    always_comb begin
      if (line == '0) begin
        tap_row_next[tap] = last_row > ROW_BITS'(tap) ? ROW_BITS'(tap) : last_row;
        tap_bank_next[tap] = BANKS'(1) << tap_row_next[tap][2:0];
      end else if (cell_step && tap_row[tap] < last_row) begin
        tap_row_next[tap] = tap_row[tap] + ROW_BITS'(1);
        tap_bank_next[tap] = {tap_bank[tap][BANKS-2:0], tap_bank[tap][BANKS-1]};
      end else begin
        tap_row_next[tap] = tap_row[tap];
        tap_bank_next[tap] = tap_bank[tap];
      end
    end
  end

  // PASS REGISTERS
  // Loaded once per line; passes do not overlap, so they hold for every column in flight
  mwi_clock_gate u_gate_pass (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (clk_pass)
  );

  // The weights take a reset so that copies made by the layout's cloning step start equal
  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      weights_q <= '0;
    end else begin
      weights_q <= cfg_kernel[phase*TAPS*WEIGHT_WIDTH +: TAPS*WEIGHT_WIDTH];
    end
  end

  always_ff @(posedge clk_pass) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_row[tap]  <= tap_row_next[tap];
      tap_bank[tap] <= tap_bank_next[tap];
    end
  end

  assign vrd_banks = vrd_en ? (tap_bank[0] | tap_bank[1] | tap_bank[2] | tap_bank[3]) : '0;

  // PIPELINE VALIDS
  // The valids and the write control load while a column is in flight or its write ends
  mwi_clock_gate u_gate_flight (
    .clk     (clk),
    .enable  (vrd_en || (|valid_q) || pp_we),
    .scan_en (scan_en),
    .gclk    (clk_flight)
  );

  always_ff @(posedge clk_flight or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], vrd_en};
    end
  end

  mwi_clock_gate u_gate_taps (
    .clk     (clk),
    .enable  (valid_q[2]),
    .scan_en (scan_en),
    .gclk    (clk_taps)
  );

  mwi_clock_gate u_gate_partial (
    .clk     (clk),
    .enable  (valid_q[3]),
    .scan_en (scan_en),
    .gclk    (clk_partial)
  );

  mwi_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (valid_q[4]),
    .scan_en (scan_en),
    .gclk    (clk_product)
  );

  mwi_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (valid_q[5]),
    .scan_en (scan_en),
    .gclk    (clk_sum)
  );

  mwi_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (valid_q[6]),
    .scan_en (scan_en),
    .gclk    (clk_write)
  );

  // CYCLE 3: TAP SELECT
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_select
    always_comb begin
      tap_data[tap] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        tap_data[tap] = tap_data[tap] | ({32{tap_bank[tap][bank]}} & bank_rdata[32*bank +: 32]);
      end
    end
  end

  always_ff @(posedge clk_taps) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_data_q[tap] <= tap_data[tap];
    end
  end

  // CYCLES 4 AND 5: MULTIPLIERS
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    mwi_mul #(
      .DATA_WIDTH   (COORD_WIDTH),
      .WEIGHT_WIDTH (WEIGHT_WIDTH)
    ) u_mul_x (
      .clk_partial (clk_partial),
      .clk_product (clk_product),
      .data        (tap_data_q[tap][15:0]),
      .weight      (weights_q[WEIGHT_WIDTH*tap +: WEIGHT_WIDTH]),
      .product     (product_x[tap])
    );

    mwi_mul #(
      .DATA_WIDTH   (COORD_WIDTH),
      .WEIGHT_WIDTH (WEIGHT_WIDTH)
    ) u_mul_y (
      .clk_partial (clk_partial),
      .clk_product (clk_product),
      .data        (tap_data_q[tap][31:16]),
      .weight      (weights_q[WEIGHT_WIDTH*tap +: WEIGHT_WIDTH]),
      .product     (product_y[tap])
    );
  end

  // CYCLE 6: 4-TAP SUMS
  assign sum_x = SUM_WIDTH'(product_x[0]) + SUM_WIDTH'(product_x[1]) + SUM_WIDTH'(product_x[2]) + SUM_WIDTH'(product_x[3]);
  assign sum_y = SUM_WIDTH'(product_y[0]) + SUM_WIDTH'(product_y[1]) + SUM_WIDTH'(product_y[2]) + SUM_WIDTH'(product_y[3]);

  always_ff @(posedge clk_sum) begin
    sum_x_q <= sum_x[SUM_WIDTH-1:SHIFT-1];
    sum_y_q <= sum_y[SUM_WIDTH-1:SHIFT-1];
  end

  // CYCLE 7: ROUND HALF UP AND WRITE
  // Adding 2^5 and shifting right by 6 is the same as adding sum bit 5 to sum bits 29..6; the result
  // stays inside 24 bits, so it is not saturated
  assign rounded_x = RESULT_WIDTH'(sum_x_q[KEPT_WIDTH-1:1]) + RESULT_WIDTH'(sum_x_q[0]);
  assign rounded_y = RESULT_WIDTH'(sum_y_q[KEPT_WIDTH-1:1]) + RESULT_WIDTH'(sum_y_q[0]);

  always_ff @(posedge clk_write) begin
    pp_wdata <= {rounded_y, rounded_x};
    pp_addr  <= write_col;
    pp_half  <= half;
  end

  always_ff @(posedge clk_flight or negedge rst_n) begin
    if (!rst_n) begin
      pp_we        <= 1'b0;
      pp_line_done <= 1'b0;
      write_col    <= '0;
    end else begin
      pp_we        <= valid_q[DEPTH];
      pp_line_done <= last_write;
      if (last_write) begin
        write_col <= '0;
      end else if (valid_q[DEPTH]) begin
        write_col <= write_col + COLUMN_BITS'(1);
      end
    end
  end

  // IDLE
  // Between the lines of a frame the pass holds the frame's position, so it is idle only before
  // line 0 and after the last pass
  assign idle = (state == REARM || (state == WAIT && line == '0)) && !(|valid_q) && !pp_we;

endmodule
