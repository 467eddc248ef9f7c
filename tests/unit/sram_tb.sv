// Unit bench of the 512-word SRAM wrappers of the 2048-wide derivative: mwi_sram_512x32 and the
// 512 x 48 pair mwi_sram_512x48, both driven by one stimulus and checked against one memory model.
// It checks the read data at the capture register one cycle after the SRAM's edge, that rdata holds
// between reads, every one of the 512 words, the memory enable (low when idle and while scan_en is
// high, and no write while scan_en is high), and the tie-offs of the macros' pins.
module sram_tb;

  localparam int WORDS = 512;
  localparam int RANDOM_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [47:0] wdata = '0;
  logic [31:0] rdata_32;
  logic [47:0] rdata_48;

  logic [47:0] memory [WORDS];
  logic        read_pending = 1'b0;
  logic [47:0] read_word = '0;
  logic [47:0] expected = '0;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          scan_cycles = 0;
  int          scan_writes = 0;

  always #5 clk = ~clk;

  mwi_sram_512x32 u_sram_32 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (en),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[31:0]),
    .rdata   (rdata_32)
  );

  mwi_sram_512x48 u_sram_48 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (en),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_48)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("sram_tb: ERROR at %0t: %s", $time, message);
    end
  endtask

  // MODEL
  // An access at an edge with en high and scan_en low writes the model or reads it; the word read
  // reaches rdata at the next edge, and rdata holds until the next read.
  always @(posedge clk) begin
    if (rst_n) begin
      if (read_pending) begin
        expected <= read_word;
      end
      read_pending <= en && !scan_en && !we;
      if (en && !scan_en && we) begin
        memory[addr] <= wdata;
      end
      if (en && !scan_en && !we) begin
        read_word <= memory[addr];
      end
    end
  end

  // CHECKS
  // Pins and read data are compared in the middle of the low phase, after every edge has settled.
  always @(negedge clk) begin
    if (rst_n) begin
      if (rdata_32 !== expected[31:0]) begin
        fail($sformatf("512x32 rdata %h, expected %h", rdata_32, expected[31:0]));
      end
      if (rdata_48 !== expected) begin
        fail($sformatf("512x48 rdata %h, expected %h", rdata_48, expected));
      end
    end
    // memory enable of every macro: low when idle and while scan_en is high
    if (u_sram_32.u_macro.A_MEN !== (en && !scan_en)) begin
      fail($sformatf("512x32 A_MEN %b with en %b scan_en %b", u_sram_32.u_macro.A_MEN, en, scan_en));
    end
    if (u_sram_48.u_macro_low.A_MEN !== (en && !scan_en) || u_sram_48.u_macro_high.A_MEN !== (en && !scan_en)) begin
      fail($sformatf("512x48 A_MEN %b %b with en %b scan_en %b", u_sram_48.u_macro_low.A_MEN,
                     u_sram_48.u_macro_high.A_MEN, en, scan_en));
    end
    // both macros of the pair at one address, with the write and read enables of the wrapper
    if (u_sram_48.u_macro_low.A_ADDR !== addr || u_sram_48.u_macro_high.A_ADDR !== addr || u_sram_32.u_macro.A_ADDR !== addr) begin
      fail("a macro's address differs from the wrapper's");
    end
    if (u_sram_48.u_macro_low.A_WEN !== we || u_sram_48.u_macro_high.A_WEN !== we || u_sram_32.u_macro.A_WEN !== we
        || u_sram_48.u_macro_low.A_REN !== !we || u_sram_48.u_macro_high.A_REN !== !we || u_sram_32.u_macro.A_REN !== !we) begin
      fail("a macro's write or read enable differs from the wrapper's");
    end
    // tie-offs: A_DLY high, every bit written, BIST off
    if (u_sram_32.u_macro.A_DLY !== 1'b1 || u_sram_48.u_macro_low.A_DLY !== 1'b1 || u_sram_48.u_macro_high.A_DLY !== 1'b1) begin
      fail("A_DLY is not tied high");
    end
    if (u_sram_32.u_macro.A_BM !== '1 || u_sram_48.u_macro_low.A_BM !== '1 || u_sram_48.u_macro_high.A_BM !== '1) begin
      fail("A_BM is not tied to all ones");
    end
    if ({u_sram_32.u_macro.A_BIST_EN, u_sram_32.u_macro.A_BIST_MEN, u_sram_32.u_macro.A_BIST_WEN,
         u_sram_32.u_macro.A_BIST_REN, u_sram_32.u_macro.A_BIST_CLK} !== 5'd0
        || {u_sram_48.u_macro_low.A_BIST_EN, u_sram_48.u_macro_low.A_BIST_MEN, u_sram_48.u_macro_low.A_BIST_WEN,
            u_sram_48.u_macro_low.A_BIST_REN, u_sram_48.u_macro_low.A_BIST_CLK} !== 5'd0
        || {u_sram_48.u_macro_high.A_BIST_EN, u_sram_48.u_macro_high.A_BIST_MEN, u_sram_48.u_macro_high.A_BIST_WEN,
            u_sram_48.u_macro_high.A_BIST_REN, u_sram_48.u_macro_high.A_BIST_CLK} !== 5'd0) begin
      fail("a BIST control pin is not tied low");
    end
    if (u_sram_32.u_macro.A_BIST_ADDR !== '0 || u_sram_48.u_macro_low.A_BIST_ADDR !== '0 || u_sram_48.u_macro_high.A_BIST_ADDR !== '0
        || u_sram_32.u_macro.A_BIST_DIN !== '0 || u_sram_48.u_macro_low.A_BIST_DIN !== '0 || u_sram_48.u_macro_high.A_BIST_DIN !== '0
        || u_sram_32.u_macro.A_BIST_BM !== '0 || u_sram_48.u_macro_low.A_BIST_BM !== '0 || u_sram_48.u_macro_high.A_BIST_BM !== '0) begin
      fail("a BIST data, address or mask pin is not tied low");
    end
  end

  // STIMULUS
  // Inputs change a little after the rising edge.
  task automatic access(input logic access_en, input logic access_we, input logic [8:0] access_addr,
                        input logic [47:0] access_data, input logic access_scan);
    @(posedge clk);
    #1;
    en = access_en;
    we = access_we;
    addr = access_addr;
    wdata = access_data;
    scan_en = access_scan;
    if (access_en && !access_scan) begin
      if (access_we) begin
        writes++;
      end else begin
        reads++;
      end
    end
    if (access_scan) begin
      scan_cycles++;
      if (access_en && access_we) begin
        scan_writes++;
      end
    end
  endtask

  function automatic logic [47:0] pattern(input int word);
    return {16'(word * 40503), 9'(word), 7'h55, 16'(~word)};
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // every word, each with its own pattern, so that an address bit that is lost or crossed shows
    for (int word = 0; word < WORDS; word++) begin
      access(1'b1, 1'b1, 9'(word), pattern(word), 1'b0);
    end
    for (int word = 0; word < WORDS; word++) begin
      access(1'b1, 1'b0, 9'(word), $urandom, 1'b0);
    end
    // backwards, with idle cycles between
    for (int word = WORDS - 1; word >= 0; word--) begin
      access(1'b1, 1'b0, 9'(word), '0, 1'b0);
      repeat ($urandom_range(0, 2)) access(1'b0, 1'($urandom), 9'($urandom), {$urandom, $urandom}, 1'b0);
    end

    // random traffic with shift cycles, in which the enable and write are random
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      logic shift;
      shift = $urandom_range(0, 99) < 5;
      access($urandom_range(0, 99) < 70, 1'($urandom), 9'($urandom), {$urandom, $urandom}, shift);
    end

    // every word again, to find writes that a shift cycle let through
    for (int word = 0; word < WORDS; word++) begin
      access(1'b1, 1'b0, 9'(word), '0, 1'b0);
    end
    access(1'b0, 1'b0, '0, '0, 1'b0);
    repeat (3) @(posedge clk);

    if (reads < 2 * WORDS || writes < WORDS || scan_writes < 100) begin
      fail($sformatf("too little traffic: %0d reads, %0d writes, %0d writes in shift", reads, writes, scan_writes));
    end
    $display("sram_tb: %0d reads, %0d writes, %0d shift cycles with %0d writes held off", reads, writes,
             scan_cycles, scan_writes);
    if (errors == 0) begin
      $display("sram_tb: PASS");
    end else begin
      $display("sram_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
