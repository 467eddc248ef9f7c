// Mesh-warp coordinate interpolator partition: grid receiver, vertical pass, lane array, outputs and pass-through.
module mwi import mwi_frame_pkg::*; #(
  parameter int LANES = 4,
  parameter int LATENCY = 7,
  parameter int CHAINS = 20
) (
  input  logic                clk,
  input  logic                fab_clk,
  input  logic                rst_n,
  input  logic                fab_rst_n,

  // GRID STREAM
  input  logic [127:0]        grid_tdata,
  input  logic                grid_tvalid,
  output logic                grid_tready,
  input  logic                grid_tlast,
  input  logic [0:0]          grid_tuser,

  // COORDINATES
  output logic [127:0]        coord_tdata,
  output logic                coord_tvalid,
  input  logic                coord_tready,
  output logic                coord_tlast,
  output logic [3:0]          coord_tuser,

  // BOUNDING BOXES
  output logic [63:0]         bbox_data,
  output logic                bbox_valid,
  input  logic                bbox_ready,

  // PASS-THROUGH
  input  logic [191:0]        pt_in_data,
  input  logic                pt_in_valid,
  output logic [191:0]        pt_out_data,
  output logic                pt_out_valid,

  // STATUS
  output logic [6:0]          err_flags,

  // TEST
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

  logic clk_rst_n;

  // receiver to parser
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_last;
  logic         rx_user;
  logic         rx_flush;
  logic         rx_pop;

  // parser to configuration
  logic         cfg_hdr_we;
  logic [127:0] cfg_hdr;
  logic         cfg_kern_we;
  logic [2:0]   cfg_kern_idx;
  logic [127:0] cfg_kern_data;
  logic         cfg_commit;
  logic         cfg_drop;

  // configuration bus
  logic             cfg_active;
  logic [WIDTH_BITS-1:0]  cfg_width;
  logic [HEIGHT_BITS-1:0] cfg_height;
  logic [1:0]       cfg_scode;
  logic [COLUMN_BITS-1:0] cfg_gx;
  logic [ROW_BITS-1:0]    cfg_gy;
  logic [64*12-1:0] cfg_kernel;

  // parser to bank writer
  logic         pt_valid;
  logic [31:0]  pt_data;
  logic [COLUMN_BITS-1:0] pt_col;
  logic         pt_ready;
  logic         row_commit;
  logic         row_first;
  logic         abort_cfg;
  logic         wr_frame_open;

  // bank writer and vertical pass
  logic          frame_run;
  logic [ROW_BITS-1:0] rows_avail;
  logic [ROW_BITS-1:0] last_row;
  logic [5*32-1:0] bank_rdata;
  logic          vrd_en;
  logic [BANK_ADDR_BITS-1:0] vrd_addr;
  logic [4:0]    vrd_banks;
  logic [ROW_BITS-1:0] vert_cy;
  logic          vert_frame_done;

  // vertical pass and window
  logic         pp_we;
  logic         pp_half;
  logic [BANK_ADDR_BITS-1:0] pp_addr;
  logic [47:0]  pp_wdata;
  logic         pp_line_done;
  logic [1:0]   pp_full;

  // window to lanes
  logic                beat_valid;
  logic [4*48-1:0]     beat_cols;
  logic                beat_cols_new;
  logic [LANES*4-1:0]  beat_phase;
  logic [5:0]          beat_flags;
  logic [4:0]          valid_stage;

  // lanes to output and box units
  logic                res_valid;
  logic [LANES*32-1:0] res_data;
  logic [5:0]          res_flags;
  logic                out_stall;
  logic [5:0]          box_free;
  logic [LANES*32-1:0] out_tdata;

  // error events
  logic ev_row_short;
  logic ev_row_long;
  logic ev_cfg_invalid;
  logic ev_beat_dropped;
  logic ev_cfg_in_frame;
  logic ev_reset_in_frame;
  logic ev_frame_discard;

  // idle of each unit
  logic bank_idle;
  logic vertical_idle;
  logic window_idle;
  logic delay_idle;
  logic outbuf_idle;
  logic bbox_idle;
  logic frame_idle;

  // COMPUTE-DOMAIN RESET
  mwi_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  // RECEIVER
  mwi_rx u_rx (
    .fab_clk     (fab_clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_rst_n   (fab_rst_n),
    .clk_rst_n   (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tready (grid_tready),
    .grid_tlast  (grid_tlast),
    .grid_tuser  (grid_tuser[0]),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_user     (rx_user),
    .rx_flush    (rx_flush),
    .rx_pop      (rx_pop)
  );

  mwi_parser u_parser (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_user         (rx_user),
    .rx_flush        (rx_flush),
    .rx_pop          (rx_pop),
    .frame_idle      (frame_idle),
    .cfg_gx          (cfg_gx),
    .cfg_hdr_we      (cfg_hdr_we),
    .cfg_hdr         (cfg_hdr),
    .cfg_kern_we     (cfg_kern_we),
    .cfg_kern_idx    (cfg_kern_idx),
    .cfg_kern_data   (cfg_kern_data),
    .cfg_commit      (cfg_commit),
    .cfg_drop        (cfg_drop),
    .pt_valid        (pt_valid),
    .pt_data         (pt_data),
    .pt_col          (pt_col),
    .pt_ready        (pt_ready),
    .row_commit      (row_commit),
    .row_first       (row_first),
    .abort_cfg       (abort_cfg),
    .wr_frame_open   (wr_frame_open),
    .ev_row_short    (ev_row_short),
    .ev_row_long     (ev_row_long),
    .ev_cfg_invalid  (ev_cfg_invalid),
    .ev_beat_dropped (ev_beat_dropped)
  );

  mwi_config u_config (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .cfg_hdr_we    (cfg_hdr_we),
    .cfg_hdr       (cfg_hdr),
    .cfg_kern_we   (cfg_kern_we),
    .cfg_kern_idx  (cfg_kern_idx),
    .cfg_kern_data (cfg_kern_data),
    .cfg_commit    (cfg_commit),
    .cfg_drop      (cfg_drop),
    .cfg_active    (cfg_active),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_scode     (cfg_scode),
    .cfg_gx        (cfg_gx),
    .cfg_gy        (cfg_gy),
    .cfg_kernel    (cfg_kernel)
  );

  // BANKS AND VERTICAL PASS
  mwi_bank_ctl u_bank_ctl (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .cfg_gy            (cfg_gy),
    .pt_valid          (pt_valid),
    .pt_data           (pt_data),
    .pt_col            (pt_col),
    .pt_ready          (pt_ready),
    .row_commit        (row_commit),
    .row_first         (row_first),
    .abort_cfg         (abort_cfg),
    .rx_flush          (rx_flush),
    .wr_frame_open     (wr_frame_open),
    .frame_run         (frame_run),
    .rows_avail        (rows_avail),
    .last_row          (last_row),
    .bank_rdata        (bank_rdata),
    .vrd_en            (vrd_en),
    .vrd_addr          (vrd_addr),
    .vrd_banks         (vrd_banks),
    .vert_cy           (vert_cy),
    .vert_frame_done   (vert_frame_done),
    .ev_cfg_in_frame   (ev_cfg_in_frame),
    .ev_reset_in_frame (ev_reset_in_frame),
    .ev_frame_discard  (ev_frame_discard),
    .idle              (bank_idle)
  );

  mwi_vertical u_vertical (
    .clk             (clk),
    .rst_n           (clk_rst_n),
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
    .idle            (vertical_idle)
  );

  // WINDOW AND ISSUE
  mwi_window #(
    .LANES (LANES)
  ) u_window (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_scode     (cfg_scode),
    .cfg_gx        (cfg_gx),
    .pp_we         (pp_we),
    .pp_half       (pp_half),
    .pp_addr       (pp_addr),
    .pp_wdata      (pp_wdata),
    .pp_line_done  (pp_line_done),
    .pp_full       (pp_full),
    .out_stall     (out_stall),
    .box_free      (box_free),
    .beat_valid    (beat_valid),
    .beat_cols     (beat_cols),
    .beat_cols_new (beat_cols_new),
    .beat_phase    (beat_phase),
    .beat_flags    (beat_flags),
    .idle          (window_idle)
  );

  // LANE ARRAY
  mwi_beat_delay u_beat_delay (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_flags  (beat_flags),
    .valid_stage (valid_stage),
    .res_valid   (res_valid),
    .res_flags   (res_flags),
    .idle        (delay_idle)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mwi_lane u_lane (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .scan_en     (scan_en),
      .valid_stage (valid_stage),
      .beat_cols   (beat_cols),
      .cols_new    (beat_cols_new),
      .beat_phase  (beat_phase[4*lane +: 4]),
      .cfg_kernel  (cfg_kernel),
      .res         (res_data[32*lane +: 32])
    );
  end

  // OUTPUTS
  mwi_outbuf #(
    .LANES   (LANES),
    .LATENCY (LATENCY)
  ) u_outbuf (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_flags    (res_flags),
    .coord_tdata  (out_tdata),
    .coord_tvalid (coord_tvalid),
    .coord_tready (coord_tready),
    .coord_tlast  (coord_tlast),
    .coord_tuser  (coord_tuser),
    .out_stall    (out_stall),
    .idle         (outbuf_idle)
  );

  assign coord_tdata = 128'(out_tdata);

  mwi_bbox #(
    .LANES (LANES)
  ) u_bbox (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .cfg_width  (cfg_width),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flags  (res_flags),
    .bbox_data  (bbox_data),
    .bbox_valid (bbox_valid),
    .bbox_ready (bbox_ready),
    .box_free   (box_free),
    .idle       (bbox_idle)
  );

  // PASS-THROUGH
  mwi_passthru u_passthru (
    .clk          (clk),
    .scan_en      (scan_en),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // IDLE AND ERROR FLAGS
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      frame_idle <= 1'b0;
      err_flags  <= '0;
    end else begin
      frame_idle <= bank_idle & vertical_idle & window_idle & delay_idle & outbuf_idle & bbox_idle;
      err_flags  <= err_flags | {ev_frame_discard, ev_beat_dropped, ev_cfg_invalid, ev_reset_in_frame,
                                 ev_cfg_in_frame, ev_row_long, ev_row_short};
    end
  end

  // Scan chains are stitched after placement; until then the outputs are tied low
  assign scan_out = '0;

  // LATENCY
  // A beat issued in cycle 0 leaves the lanes in cycle 5 and enters the output buffer in cycle 6
  assert property (@(posedge clk) disable iff (!clk_rst_n) res_valid == $past(beat_valid, LATENCY - 2))
    else $error("lane results out of step with issue by other than %0d cycles", LATENCY - 2);

endmodule
