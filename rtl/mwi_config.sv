// Active frame and kernel registers, loaded from configuration packets.
module mwi_config import mwi_frame_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cfg_hdr_we,
  input  logic [127:0]     cfg_hdr,
  input  logic             cfg_kern_we,
  input  logic [2:0]       cfg_kern_idx,
  input  logic [127:0]     cfg_kern_data,
  input  logic             cfg_commit,
  input  logic             cfg_drop,

  output logic             cfg_active,
  output logic [WIDTH_BITS-1:0]  cfg_width,
  output logic [HEIGHT_BITS-1:0] cfg_height,
  output logic [1:0]       cfg_scode,
  output logic [COLUMN_BITS-1:0] cfg_gx,
  output logic [ROW_BITS-1:0]    cfg_gy,
  output logic [64*12-1:0] cfg_kernel
);

  logic       header_clk;
  logic       grid_clk;
  logic [COLUMN_BITS-1:0] columns;
  logic [ROW_BITS-1:0]    rows;

  // FRAME REGISTERS
  mwi_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (cfg_hdr_we),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width  <= '0;
      cfg_height <= '0;
      cfg_scode  <= '0;
    end else begin
      cfg_width  <= cfg_hdr[WIDTH_BITS-1:0];
      cfg_height <= cfg_hdr[16 +: HEIGHT_BITS];
      cfg_scode  <= cfg_hdr[33:32];
    end
  end

  // Grid size, ceil(size / S) + 3
  always_comb begin
    case (cfg_scode)
      2'd0: begin
        columns = COLUMN_BITS'(cfg_width[WIDTH_BITS-1:3]) + COLUMN_BITS'(|cfg_width[2:0]) + COLUMN_BITS'(3);
        rows    = ROW_BITS'(cfg_height[HEIGHT_BITS-1:3]) + ROW_BITS'(|cfg_height[2:0]) + ROW_BITS'(3);
      end
      2'd1: begin
        columns = COLUMN_BITS'(cfg_width[WIDTH_BITS-1:4]) + COLUMN_BITS'(|cfg_width[3:0]) + COLUMN_BITS'(3);
        rows    = ROW_BITS'(cfg_height[HEIGHT_BITS-1:4]) + ROW_BITS'(|cfg_height[3:0]) + ROW_BITS'(3);
      end
      default: begin
        columns = COLUMN_BITS'(cfg_width[WIDTH_BITS-1:5]) + COLUMN_BITS'(|cfg_width[4:0]) + COLUMN_BITS'(3);
        rows    = ROW_BITS'(cfg_height[HEIGHT_BITS-1:5]) + ROW_BITS'(|cfg_height[4:0]) + ROW_BITS'(3);
      end
    endcase
  end

  mwi_clock_gate u_grid_gate (
    .clk     (clk),
    .enable  (cfg_commit),
    .scan_en (scan_en),
    .gclk    (grid_clk)
  );

  always_ff @(posedge grid_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gx <= '0;
      cfg_gy <= '0;
    end else begin
      cfg_gx <= columns;
      cfg_gy <= rows;
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_active <= 1'b0;
    end else if (cfg_drop) begin
      cfg_active <= 1'b0;
    end else if (cfg_commit) begin
      cfg_active <= 1'b1;
    end
  end

  // KERNEL REGISTERS
  // Beat k carries the eight weights at kernel bits [96(k-1) +: 96], 12 bits
  // of each 16-bit field.
  for (genvar beat = 0; beat < 8; beat++) begin : g_kernel
    logic        kernel_clk;
    logic [95:0] weights;

    mwi_clock_gate u_kernel_gate (
      .clk     (clk),
      .enable  (cfg_kern_we & (cfg_kern_idx == beat)),
      .scan_en (scan_en),
      .gclk    (kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
      for (int field = 0; field < 8; field++) begin
        weights[12*field +: 12] <= cfg_kern_data[16*field +: 12];
      end
    end

    assign cfg_kernel[96*beat +: 96] = weights;
  end

endmodule
