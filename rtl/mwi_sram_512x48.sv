// Single-port 512 x 48 SRAM wrapper with the read-data capture register at the pins. The 48 bits
// are held by a 512 x 32 macro (bits 31:0) and a 512 x 16 macro (bits 47:32) side by side, which
// share the clock, enables and address, so that the pair reads and writes as one memory.
module mwi_sram_512x48 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [8:0]    addr,
  input  logic [47:0]   wdata,
  output logic [47:0]   rdata
);

  logic          men;
  logic          read_q;
  logic          capture_clk;
  logic [47:0]   dout;

  // Memory enable is held low during shift
  assign men = en & ~scan_en;

  // Bits 31:0
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro_low (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata[31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[31:0]),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // Bits 47:32
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro_high (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata[47:32]),
    .A_DLY       (1'b1),
    .A_DOUT      (dout[47:32]),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}})
  );

  // CAPTURE REGISTER
  // A_DOUT of both macros feeds this register with no logic between, so that it can sit at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= men & ~we;
    end
  end

  mwi_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
