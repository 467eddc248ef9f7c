// Output buffer of coordinate beats and the coord_* port.
module mwi_outbuf #(
  parameter int LANES = 4,
  parameter int LATENCY = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  res_valid,
  input  logic [LANES*32-1:0]   res_data,
  input  logic [5:0]            res_flags,
  output logic [LANES*32-1:0]   coord_tdata,
  output logic                  coord_tvalid,
  input  logic                  coord_tready,
  output logic                  coord_tlast,
  output logic [3:0]            coord_tuser,
  output logic                  out_stall,
  output logic                  idle
);

  // A beat is {tlast, tuser[3:0], data}
  localparam int BEAT_BITS = LANES * 32 + 5;

  // The head register and the store together hold L + 1 beats, the most that
  // the issue rule can put in flight behind a stalled port.
  localparam int STORE_DEPTH = LATENCY;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  // INPUT REGISTER
  logic                 input_valid;
  logic [BEAT_BITS-1:0] input_beat;
  logic                 input_gclk;

  mwi_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (res_valid),
    .scan_en (scan_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= res_valid;
    end
  end

  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      input_beat <= '0;
    end else begin
      input_beat <= {res_flags[4], res_flags[3:0], res_data};
    end
  end

  // HEAD AND STORE CONTROL
  // coord_tready comes late in the cycle, so the next store count and empty
  // flag are worked out for a free and for a held head, and the free head
  // selects between them. store_empty is a register of its own because it
  // selects every bit of the head register, and the write pointer is one-hot
  // to keep an increment off the path from coord_tready.
  logic                    head_pop;
  logic                    head_free;
  logic                    store_empty;
  logic                    head_from_store;
  logic                    head_from_input;
  logic                    head_load;
  logic                    store_write;
  logic [COUNT_BITS-1:0]   store_count;
  logic [COUNT_BITS-1:0]   count_if_free;
  logic [COUNT_BITS-1:0]   count_if_held;
  logic [STORE_DEPTH-1:0]  store_write_select;
  logic [POINTER_BITS-1:0] store_read_pointer;

  assign head_pop = coord_tvalid && coord_tready;
  assign head_free = !coord_tvalid || coord_tready;
  assign head_from_store = head_free && !store_empty;
  assign head_from_input = head_free && store_empty && input_valid;
  assign head_load = head_from_store || head_from_input;
  assign store_write = input_valid && !head_from_input;
  assign count_if_free = store_empty ? '0 : store_count + COUNT_BITS'(input_valid) - 1'b1;
  assign count_if_held = store_count + COUNT_BITS'(input_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_empty <= 1'b1;
      store_write_select <= STORE_DEPTH'(1);
      coord_tvalid <= 1'b0;
      out_stall <= 1'b0;
    end else begin
      store_empty <= head_free ? count_if_free == '0 : count_if_held == '0;
      if (store_write) begin
        store_write_select <= {store_write_select[STORE_DEPTH-2:0], store_write_select[STORE_DEPTH-1]};
      end
      coord_tvalid <= head_load || (coord_tvalid && !head_pop);
      out_stall <= coord_tvalid && !coord_tready;
    end
  end

  // The store count and read pointer change only with a write into the store
  // or a read from it
  logic control_gclk;

  mwi_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (store_write || head_from_store),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
      store_read_pointer <= '0;
    end else begin
      store_count <= head_free ? count_if_free : count_if_held;
      if (head_from_store) begin
        store_read_pointer <= store_read_pointer == POINTER_BITS'(STORE_DEPTH - 1)
                            ? '0
                            : store_read_pointer + 1'b1;
      end
    end
  end

  // STORE
  logic [BEAT_BITS-1:0] store_beat [STORE_DEPTH];
  logic [BEAT_BITS-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      if (store_read_pointer == POINTER_BITS'(e)) begin
        store_head = store_beat[e];
      end
    end
  end

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
    logic                 store_gclk;
    logic [BEAT_BITS-1:0] beat;

    mwi_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_write && store_write_select[e]),
      .scan_en (scan_en),
      .gclk    (store_gclk)
    );

    always_ff @(posedge store_gclk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= input_beat;
      end
    end

    assign store_beat[e] = beat;
  end

  // HEAD REGISTER
  // The source select depends on the store count only, so coord_tready drives
  // control bits and clock gate enables but no data multiplexer.
  logic                 head_gclk;
  logic [BEAT_BITS-1:0] head_beat;

  mwi_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_beat <= '0;
    end else begin
      head_beat <= store_empty ? input_beat : store_head;
    end
  end

  assign coord_tdata = head_beat[LANES*32-1:0];
  assign coord_tuser = head_beat[LANES*32 +: 4];
  assign coord_tlast = head_beat[BEAT_BITS-1];

  assign idle = !input_valid && !coord_tvalid && store_empty;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_write && store_count == COUNT_BITS'(STORE_DEPTH) && !head_from_store))
        else $error("mwi_outbuf: buffer overflow, more than %0d beats held", STORE_DEPTH + 1);
      assert (store_empty == (store_count == '0))
        else $error("mwi_outbuf: empty flag differs from the store count");
    end
  end

endmodule
