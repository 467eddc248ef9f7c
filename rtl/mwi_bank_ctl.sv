// Grid-row banks: bank writer, vertical read port, row bookkeeping and frame completion.
module mwi_bank_ctl import mwi_frame_pkg::*; (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [ROW_BITS-1:0] cfg_gy,

  input  logic          pt_valid,
  input  logic [31:0]   pt_data,
  input  logic [COLUMN_BITS-1:0] pt_col,
  output logic          pt_ready,
  input  logic          row_commit,
  input  logic          row_first,
  input  logic          abort_cfg,
  input  logic          rx_flush,
  output logic          wr_frame_open,

  output logic          frame_run,
  output logic [ROW_BITS-1:0] rows_avail,
  output logic [ROW_BITS-1:0] last_row,
  output logic [5*32-1:0] bank_rdata,
  input  logic          vrd_en,
  input  logic [BANK_ADDR_BITS-1:0] vrd_addr,
  input  logic [4:0]    vrd_banks,
  input  logic [ROW_BITS-1:0] vert_cy,
  input  logic          vert_frame_done,

  output logic          ev_cfg_in_frame,
  output logic          ev_reset_in_frame,
  output logic          ev_frame_discard,
  output logic          idle
);

  logic        pending;
  logic        started;
  logic [ROW_BITS-1:0] write_row;
  logic [2:0]  write_bank;
  logic        row_allowed;
  logic        allowed;
  logic        accept;
  logic        frame_end;
  logic        first_commit;
  logic        last_commit;
  logic        write_valid;
  logic [2:0]  write_bank_q;
  logic [BANK_ADDR_BITS-1:0] write_addr;
  logic [31:0] write_data;
  logic        write_clk;
  logic        row_clk;

  // ROW ORDER
  // Row r goes to bank r mod 5 only while r <= vert_cy + 4, so it never lands
  // in one of the four banks that the vertical pass reads. Row 0 of a frame
  // waits until the previous frame's last vertical pass has ended.
  assign row_allowed = started ? ({1'b0, write_row} <= {1'b0, vert_cy} + (ROW_BITS + 1)'(4)) : ~frame_run;

  // The permission is registered, so it is one cycle old. Every change that
  // withdraws it (a row commit, the end of a frame) is followed by two or more
  // cycles in which the parser offers no point, and vert_cy only grows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed <= 1'b0;
    end else begin
      allowed <= row_allowed;
    end
  end

  assign pt_ready = allowed & ~rx_flush;

  assign accept = pt_valid & pt_ready;

  assign wr_frame_open = pending | started;

  assign frame_end = (abort_cfg | rx_flush) & wr_frame_open;

  assign last_commit = row_commit & started & (write_row + ROW_BITS'(1) == cfg_gy);

  // FRAME STATE
  assign first_commit = row_commit & ~started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      started <= 1'b0;
    end else if (frame_end) begin
      pending <= 1'b0;
      started <= 1'b0;
    end else if (first_commit) begin
      pending <= 1'b0;
      started <= 1'b1;
    end else if (last_commit) begin
      started <= 1'b0;
    end else if (pt_valid & row_first & ~started) begin
      // The frame is pending from the first point that its row 0 offers
      pending <= 1'b1;
    end
  end

  // ROW COUNTERS
  // They change only at a row commit, at the end of a frame and when its last pass is done
  mwi_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (frame_end | row_commit | vert_frame_done),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row  <= '0;
      write_bank <= '0;
    end else if (frame_end) begin
      write_row  <= '0;
      write_bank <= '0;
    end else if (first_commit) begin
      write_row  <= ROW_BITS'(1);
      write_bank <= 3'd1;
    end else if (last_commit) begin
      write_row  <= '0;
      write_bank <= '0;
    end else if (row_commit) begin
      write_row  <= write_row + ROW_BITS'(1);
      write_bank <= (write_bank == 3'd4) ? 3'd0 : write_bank + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run <= 1'b0;
    end else if (first_commit & ~frame_end) begin
      frame_run <= 1'b1;
    end else if (vert_frame_done) begin
      frame_run <= 1'b0;
    end
  end

  // Rows for the vertical pass; a frame ended early repeats its last complete row
  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_avail <= '0;
      last_row   <= '0;
    end else if (frame_end & started) begin
      rows_avail <= cfg_gy;
      last_row   <= write_row - ROW_BITS'(1);
    end else if (first_commit & ~frame_end) begin
      rows_avail <= ROW_BITS'(1);
      last_row   <= cfg_gy - ROW_BITS'(1);
    end else if (row_commit & ~frame_end) begin
      rows_avail <= write_row + ROW_BITS'(1);
    end else if (vert_frame_done) begin
      rows_avail <= '0;
    end
  end

  // EVENTS
  assign ev_cfg_in_frame = abort_cfg & started;

  assign ev_reset_in_frame = rx_flush & started;

  assign ev_frame_discard = (abort_cfg | rx_flush) & pending;

  assign idle = ~pending & ~started & ~frame_run & ~write_valid;

  // WRITE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  mwi_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank_q <= '0;
    end else begin
      write_bank_q <= write_bank;
    end
  end

  always_ff @(posedge write_clk) begin
    write_addr <= pt_col;
    write_data <= pt_data;
  end

  // BANKS
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid & (write_bank_q == bank);

    assign read_here = vrd_en & vrd_banks[bank];

`ifdef MWI_WIDE
    mwi_sram_512x32 u_sram (
`else
    mwi_sram_256x32 u_sram (
`endif
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .en      (write_here | read_here),
      .we      (write_here),
      .addr    (write_here ? write_addr : vrd_addr),
      .wdata   (write_data),
      .rdata   (bank_rdata[32*bank +: 32])
    );

    // A row write and a vertical read never meet on one bank
    assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here))
      else $error("bank %0d written and read in one cycle", bank);
  end

endmodule
