// Proof that kernel register 7 holds the same weights whether it loads on every kernel
// beat or on beat 8 alone, whenever no configuration packet is open. The width of Gx is the
// frame package's, of the released block or, with the define MWI_WIDE, of the 2048-wide
// derivative.
module config_kernel import mwi_frame_pkg::*; (
  input logic         rst_n_free,
  input logic         rx_valid_free,
  input logic [127:0] rx_data_free,
  input logic         rx_last_free,
  input logic         rx_user_free,
  input logic         rx_flush_free,
  input logic         frame_idle_free,
  input logic         wr_frame_open_free,
  input logic         pt_ready_free
);

  // CLOCK
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // INPUTS
  // Registered on clk, as the units that drive them are; reset low in the first cycle
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_last = 1'b0;
  logic         rx_user = 1'b0;
  logic         rx_flush = 1'b0;
  logic         frame_idle = 1'b0;
  logic         wr_frame_open = 1'b0;
  logic         pt_ready = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_free;
    rx_valid <= rx_valid_free;
    rx_data <= rx_data_free;
    rx_last <= rx_last_free;
    rx_user <= rx_user_free;
    rx_flush <= rx_flush_free;
    frame_idle <= frame_idle_free;
    wr_frame_open <= wr_frame_open_free;
    pt_ready <= pt_ready_free;
  end

  // UNITS
  logic         cfg_hdr_we;
  logic [127:0] cfg_hdr;
  logic         cfg_kern_we;
  logic [2:0]   cfg_kern_idx;
  logic [127:0] cfg_kern_data;
  logic         cfg_commit;
  logic         cfg_drop;
  logic [COLUMN_BITS-1:0] cfg_gx;
  logic [767:0] kernel [2];

  mwi_parser u_parser (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .rx_valid (rx_valid), .rx_data (rx_data), .rx_last (rx_last), .rx_user (rx_user),
    .rx_flush (rx_flush), .rx_pop (),
    .frame_idle (frame_idle), .cfg_gx (cfg_gx),
    .cfg_hdr_we (cfg_hdr_we), .cfg_hdr (cfg_hdr), .cfg_kern_we (cfg_kern_we),
    .cfg_kern_idx (cfg_kern_idx), .cfg_kern_data (cfg_kern_data),
    .cfg_commit (cfg_commit), .cfg_drop (cfg_drop),
    .pt_valid (), .pt_data (), .pt_col (), .pt_ready (pt_ready),
    .row_commit (), .row_first (), .abort_cfg (), .wr_frame_open (wr_frame_open),
    .ev_row_short (), .ev_row_long (), .ev_cfg_invalid (), .ev_beat_dropped ()
  );

  mwi_config u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_hdr_we (cfg_hdr_we), .cfg_hdr (cfg_hdr), .cfg_kern_we (cfg_kern_we),
    .cfg_kern_idx (cfg_kern_idx), .cfg_kern_data (cfg_kern_data),
    .cfg_commit (cfg_commit), .cfg_drop (cfg_drop),
    .cfg_active (), .cfg_width (), .cfg_height (), .cfg_scode (), .cfg_gx (cfg_gx), .cfg_gy (),
    .cfg_kernel (kernel[0])
  );

  mwi_config_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_hdr_we (cfg_hdr_we), .cfg_hdr (cfg_hdr), .cfg_kern_we (cfg_kern_we),
    .cfg_kern_idx (cfg_kern_idx), .cfg_kern_data (cfg_kern_data),
    .cfg_commit (cfg_commit), .cfg_drop (cfg_drop),
    .cfg_active (), .cfg_width (), .cfg_height (), .cfg_scode (), .cfg_gx (), .cfg_gy (),
    .cfg_kernel (kernel[1])
  );

  // OPEN PACKET
  // From a header taken by the configuration registers to the commit of a complete
  // packet. A frame uses the kernel only between a commit and the next header.
  logic packet_open = 1'b0;

  always_ff @(posedge clk) begin
    if (cfg_hdr_we) begin
      packet_open <= 1'b1;
    end else if (cfg_commit) begin
      packet_open <= 1'b0;
    end
  end

  // EQUAL START
  // The kernel registers have no reset; both copies start from the same value
  logic init = 1'b1;

  always @(posedge global_clock) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (kernel[0] == kernel[1]);
    end
  end

  // PROPERTY
  // Only register 7 (kernel bits 767:672) differs between the two units
  always_comb begin
    if (!packet_open) begin
      assert (kernel[0][767:672] == kernel[1][767:672]);
    end
  end

  // Helper invariants of the parser for the induction: a kernel beat is written only
  // inside an open packet, and a configuration commit in progress has its last beat
  // written. State codes of the parser: 2 KERNEL, 6 COMMIT.
  always_comb begin
    if (u_parser.state == 3'd2) begin
      assert (packet_open);
    end
    if (u_parser.state == 3'd6 && !u_parser.commit_is_row) begin
      assert (kernel[0][767:672] == kernel[1][767:672]);
    end
  end

endmodule
