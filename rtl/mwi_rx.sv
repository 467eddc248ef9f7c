// Grid stream receiver: input register, asynchronous FIFO and reset sequencing of both sides.
module mwi_rx (
  input  logic         fab_clk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_rst_n,
  input  logic         clk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [127:0] grid_tdata,
  input  logic         grid_tvalid,
  output logic         grid_tready,
  input  logic         grid_tlast,
  input  logic         grid_tuser,

  output logic         rx_valid,
  output logic [127:0] rx_data,
  output logic         rx_last,
  output logic         rx_user,
  output logic         rx_flush,
  input  logic         rx_pop
);

  localparam int DEPTH = 16;
  localparam int WORD = 130;

  logic                    pointer_rst_n;
  logic                    fab_side_rst_n;
  logic                    fab_open;
  logic                    compute_held;
  logic [4:0]              read_gray_fab;
  logic [4:0]              write_gray;
  logic [4:0]              write_bin;
  logic [4:0]              write_gray_next;
  logic                    full;
  logic                    full_next;
  logic                    take;
  logic                    write;
  logic                    in_valid;
  logic                    in_valid_next;
  logic                    in_clk;
  logic [WORD-1:0]         in_word;
  logic [WORD-1:0]         storage [DEPTH];
  logic                    fab_live;
  logic [4:0]              write_gray_clk;
  logic [4:0]              read_gray;
  logic [4:0]              read_bin;
  logic [4:0]              read_gray_next;
  logic                    caught_up;
  logic                    step;
  logic                    head_load;
  logic [4:0]              read_bin_after;
  logic                    select_clk;
  logic [DEPTH-1:0]        read_select;
  logic [WORD-1:0]         read_word;
  logic                    head_valid;
  logic                    head_clk;
  logic [WORD-1:0]         head;

  // RESET ORDERING
  // Neither pointer is cleared by a reset of one domain. Both pointers are
  // Gray registers that only ever step by one code, so a reset that lands next
  // to a clock edge and disturbs the step enable can leave a pointer only at
  // its old or its next value, and the other side always sees them in order.
  // A reset discards the words instead: the read side steps its pointer up to
  // the synchronised write pointer while rx_flush is high. rx_flush is set at
  // once by clk_rst_n and three clk edges after fab_rst_n, and it falls only
  // when the fabric side is out of reset and the read pointer has caught up.
  // The fabric side writes nothing while it sees rx_flush high, so the words
  // it takes afterwards are never discarded. Under rst_n alone the fabric side
  // runs on for up to three fab_clk edges; the words it writes then are
  // caught up as well, because rx_flush stays high for the whole rst_n pulse.
  // Words that the parser reads before rx_flush rises are in order; their
  // commit is held three cycles and cancelled by rx_flush in the parser.
  // The pointers are cleared only while both resets are low (power-up).
  assign pointer_rst_n = rst_n | fab_rst_n;

  // FABRIC SIDE
  mwi_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_side_rst_n)
  );

  // Fabric side out of reset, as a register for the compute side to see
  always_ff @(posedge fab_clk or negedge fab_side_rst_n) begin
    if (!fab_side_rst_n) begin
      fab_open <= 1'b0;
    end else begin
      fab_open <= 1'b1;
    end
  end

  // Compute side held (rst_n or a flush in progress), seen on fab_clk
  mwi_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_held_sync (
    .clk   (fab_clk),
    .rst_n (fab_side_rst_n),
    .d     (rx_flush),
    .q     (compute_held)
  );

  mwi_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_pointer_sync (
    .clk   (fab_clk),
    .rst_n (pointer_rst_n),
    .d     (read_gray),
    .q     (read_gray_fab)
  );

  // Write pointer
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_bin[i] = ^(write_gray >> i);
    end
  end

  assign write_gray_next = (write_bin + 5'd1) ^ ((write_bin + 5'd1) >> 1);

  assign full = write_gray == {~read_gray_fab[4:3], read_gray_fab[2:0]};

  assign take = grid_tvalid & grid_tready;

  assign write = in_valid & ~full;

  always_ff @(posedge fab_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= write_gray_next;
    end
  end

  // Input register and ready
  // Ready is registered, so it looks one edge ahead: the word that a transfer
  // at the next edge brings must find the input register empty or leaving.
  assign in_valid_next = ~compute_held & (take | (in_valid & ~write));

  assign full_next = (write ? write_gray_next : write_gray) == {~read_gray_fab[4:3], read_gray_fab[2:0]};

  always_ff @(posedge fab_clk or negedge fab_side_rst_n) begin
    if (!fab_side_rst_n) begin
      in_valid    <= 1'b0;
      grid_tready <= 1'b0;
    end else begin
      in_valid    <= in_valid_next;
      grid_tready <= ~compute_held & (~in_valid_next | ~full_next);
    end
  end

  mwi_clock_gate u_in_gate (
    .clk     (fab_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= {grid_tuser, grid_tlast, grid_tdata};
  end

  // Word storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_word
    logic            word_clk;
    logic [WORD-1:0] word;

    mwi_clock_gate u_word_gate (
      .clk     (fab_clk),
      .enable  (write & (write_bin[3:0] == slot)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_word;
    end

    assign storage[slot] = word;
  end

  // COMPUTE SIDE
  mwi_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fab_live_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (fab_open),
    .q     (fab_live)
  );

  mwi_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  // Read pointer
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_bin[i] = ^(read_gray >> i);
    end
  end

  assign read_gray_next = (read_bin + 5'd1) ^ ((read_bin + 5'd1) >> 1);

  assign caught_up = read_gray == write_gray_clk;

  // The head register takes the next word when it is empty or being taken
  assign head_load = ~rx_flush & ~caught_up & (~head_valid | rx_pop);

  // Discard one word a cycle while flushing
  assign step = head_load | (rx_flush & ~caught_up);

  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_gray <= '0;
    end else if (step) begin
      read_gray <= read_gray_next;
    end
  end

  // One-hot copy of the read slot for the word select. It is formed anew
  // from the Gray pointer at every step and in every cycle of a flush. A
  // step that a reset disturbs can only come from clk_rst_n, which sets
  // rx_flush at once, so the two cannot stay apart.
  assign read_bin_after = step ? read_bin + 5'd1 : read_bin;

  mwi_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (step | rx_flush),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_select <= DEPTH'(1);
    end else begin
      read_select <= DEPTH'(1) << read_bin_after[3:0];
    end
  end

  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_word = read_word | ({WORD{read_select[slot]}} & storage[slot]);
    end
  end

  // Flush
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rx_flush <= 1'b1;
    end else begin
      rx_flush <= ~fab_live | (rx_flush & ~caught_up);
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      head_valid <= 1'b0;
    end else if (rx_flush) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (rx_pop) begin
      head_valid <= 1'b0;
    end
  end

  mwi_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= read_word;
  end

  assign rx_valid = head_valid & ~rx_flush;

  assign rx_data = head[127:0];

  assign rx_last = head[128];

  assign rx_user = head[129];

endmodule
