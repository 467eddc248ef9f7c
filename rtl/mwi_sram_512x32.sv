// Single-port 512 x 32 SRAM wrapper with the read-data capture register at the pins.
module mwi_sram_512x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [8:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata
);

  logic          men;
  logic          read_q;
  logic          capture_clk;
  logic [31:0]   dout;

  // Memory enable is held low during shift
  assign men = en & ~scan_en;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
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

  // CAPTURE REGISTER
  // A_DOUT feeds this register with no logic between, so that it can sit at the pins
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
