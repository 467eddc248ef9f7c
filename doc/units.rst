MWI unit interfaces
===================

The units of the specification, section Units, connect as below. All signals
are on ``clk`` and reset by ``rst_n`` (through ``clk_rst_n``) unless stated.
A pulse is high for one cycle. Every unit that holds a clock gate takes
``scan_en``.

Configuration bus
-----------------

``mwi_config`` drives these registered values to every unit. They change only
while the block is idle (no frame in flight).

.. code-block:: systemverilog

   logic             cfg_active;          // a valid configuration is active
   logic [10:0]      cfg_width;           // W
   logic [10:0]      cfg_height;          // H
   logic [1:0]       cfg_scode;           // 0: S = 8, 1: S = 16, 2: S = 32
   logic [7:0]       cfg_gx;              // ceil(W / S) + 3
   logic [7:0]       cfg_gy;              // ceil(H / S) + 3
   logic [64*12-1:0] cfg_kernel;          // w[p][k] at bits [(4p+k)*12 +: 12]

Receiver to parser
------------------

.. code-block:: systemverilog

   // mwi_rx outputs, compute side
   logic         rx_valid;     // FIFO word available
   logic [127:0] rx_data;
   logic         rx_last;
   logic         rx_user;
   logic         rx_flush;     // compute side of the receiver held in reset (fabric reset seen)
   // mwi_parser output
   logic         rx_pop;       // take the word this cycle (only with rx_valid)

``rx_flush`` is a register on ``clk``. While it is high the parser is cleared
synchronously and ``rx_valid`` is low.

Parser to configuration
-----------------------

.. code-block:: systemverilog

   logic         cfg_hdr_we;      // pulse: header beat of a packet being loaded
   logic [127:0] cfg_hdr;         // its data
   logic         cfg_kern_we;     // pulse: kernel beat k
   logic [2:0]   cfg_kern_idx;    // k - 1 (0 .. 7)
   logic [127:0] cfg_kern_data;
   logic         cfg_commit;      // pulse: packet complete and valid (after the commit delay)
   logic         cfg_drop;        // pulse: any reset of the receiver, or an invalid packet: no configuration active

The parser starts loading a configuration packet only while ``frame_idle``
is high.

Parser to bank writer
---------------------

.. code-block:: systemverilog

   logic        pt_valid;       // one grid point of the current row
   logic [31:0] pt_data;        // {y, x}
   logic [7:0]  pt_col;         // its column, 0 .. Gx-1
   logic        pt_ready;       // bank writer takes it
   logic        row_commit;     // pulse: the row whose points were sent is complete (after the commit delay)
   logic        row_first;      // pulse with the first point of a row
   logic        abort_cfg;      // pulse: a configuration header arrived while the writer's frame is open
   logic        wr_frame_open;  // bank writer: a frame is pending or started and still misses rows

Bank writer and vertical pass
-----------------------------

``mwi_bank_ctl`` holds the five bank SRAMs. The vertical pass reads them
through it.

.. code-block:: systemverilog

   // mwi_bank_ctl to mwi_vertical
   logic        frame_run;     // a started frame is in the banks
   logic [7:0]  rows_avail;    // rows of that frame available to the vertical pass (real or repeated)
   logic [7:0]  last_row;      // last real row (Gy-1, or the last complete row of a completed frame)
   logic [5*32-1:0] bank_rdata;// capture registers of B0..B4, valid 2 cycles after the read request
   // mwi_vertical to mwi_bank_ctl
   logic        vrd_en;        // read request this cycle
   logic [7:0]  vrd_addr;      // column
   logic [4:0]  vrd_banks;     // banks read (the four of rows cy .. cy+3)
   logic [7:0]  vert_cy;       // row base of the vertical pass in progress, or the next one
   logic        vert_frame_done; // pulse: the last vertical pass of the frame has written its last column
   // events from mwi_bank_ctl to the error flags
   logic        ev_cfg_in_frame;   // bit 2
   logic        ev_reset_in_frame; // bit 3
   logic        ev_frame_discard;  // bit 6

Row r of a frame goes into bank r mod 5. The writer writes row r only when
r <= vert_cy + 4. When ``rx_flush`` rises or ``abort_cfg`` arrives while the
frame is started, the writer sets ``last_row`` to its last complete row and
``rows_avail`` to Gy. While the frame is only pending, it drops it.

Vertical pass and window
------------------------

``mwi_window`` holds the two ping-pong SRAMs and their full flags.

.. code-block:: systemverilog

   // mwi_vertical to mwi_window
   logic        pp_we;         // write request
   logic        pp_half;       // half written
   logic [7:0]  pp_addr;       // column
   logic [47:0] pp_wdata;      // {vy, vx}
   logic        pp_line_done;  // pulse with the write of the half's last column
   // mwi_window to mwi_vertical
   logic [1:0]  pp_full;       // full flags of P0, P1

The vertical pass writes halves 0, 1, 0, ... from the first line after reset
on, and the window reads them in the same order. A half is written only while
its full flag is low.

Window to lanes, beat flags
---------------------------

.. code-block:: systemverilog

   logic                beat_valid;   // issue cycle of a beat (cycle 0)
   logic [4*48-1:0]     beat_cols;    // tap k column at [48k +: 48]
   logic [LANES*4-1:0]  beat_phase;   // phase fx of lane i at [4i +: 4]
   logic [5:0]          beat_flags;   // {tile_row_first_beat, tlast, tuser[3:0]}

The window's issue registers drive these signals. ``beat_valid`` is the issue
register's valid gated by ``out_stall``: the beat waits in the issue registers
for one cycle after each stalled port cycle, which removes exactly the next
slot. ``tile_row_first_beat`` marks beat 0 of a line with py mod 16 = 0, where
the box unit starts new tile entries. ``mwi_beat_delay``
delays ``beat_valid`` and ``beat_flags`` by the lane depth (5), so that they
arrive with the lane results (cycle 5).

Lanes to output and box units
-----------------------------

.. code-block:: systemverilog

   logic                res_valid;    // cycle 5
   logic [LANES*32-1:0] res_data;     // {y, x} of lane i at [32i +: 32]
   logic [5:0]          res_flags;
   // mwi_outbuf to mwi_window
   logic                out_stall;    // register: coord_tvalid & !coord_tready in the previous cycle
   // mwi_bbox to mwi_window
   logic [5:0]          box_free;     // entries of the box buffer neither holding nor reserved for a box

Idle signals
------------

Each of ``mwi_bank_ctl``, ``mwi_vertical``, ``mwi_window``,
``mwi_beat_delay``, ``mwi_outbuf`` and ``mwi_bbox`` drives ``idle``: nothing
of a frame is held or in flight there. ``frame_idle`` is their AND, a
register in ``mwi``.

Clock gates
-----------

Every gate is an ``mwi_clock_gate`` (``sg13g2_slgcp_1``, test enable
``scan_en``) in front of the register bank that it clocks, 168 in all.
Pipeline registers open with the valid of the data that they load. Counters,
selects and copies open only in the cycles in which their value can change,
so that they hold in every cycle what they would hold if they loaded in every
cycle. A register whose reset value is not zero sits only behind a gate that
opens while the reset is held, because an RTL simulation that starts in reset
sees no reset edge. The gates marked 1.1 were added after the RTL freeze
(specification, section RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - unit
     - gate (count)
     - opens with
     - registers
   * - ``mwi_rx``
     - ``u_in_gate`` (``fab_clk``)
     - a grid transfer
     - grid input register
   * -
     - ``g_word[*].u_word_gate`` (16, ``fab_clk``)
     - a FIFO write into the slot
     - FIFO words
   * -
     - ``u_head_gate``
     - a head load
     - head register
   * -
     - ``u_select_gate`` (1.1)
     - a read step, or ``rx_flush``
     - ``read_select``
   * - ``mwi_parser``
     - ``u_beat_gate``
     - a beat load
     - row beat
   * -
     - ``u_row_gate`` (1.1)
     - ``rx_flush``, a row start, a point taken or a beat load
     - ``column``, ``last_column``, ``point``, ``padding``,
       ``beat_full``, ``beat_last``
   * - ``mwi_config``
     - ``u_header_gate``
     - ``cfg_hdr_we``
     - ``cfg_width``, ``cfg_height``, ``cfg_scode``
   * -
     - ``u_grid_gate``
     - ``cfg_commit``
     - ``cfg_gx``, ``cfg_gy``
   * -
     - ``g_kernel[*].u_kernel_gate`` (8)
     - kernel beat k
     - kernel registers
   * - ``mwi_bank_ctl``
     - ``u_write_gate``
     - a point accepted
     - write stage (bank, address, data)
   * -
     - ``u_row_gate`` (1.1)
     - the end of a frame, ``row_commit`` or ``vert_frame_done``
     - ``write_row``, ``write_bank``, ``rows_avail``, ``last_row``
   * - ``mwi_sram_256x32``, ``mwi_sram_256x48``
     - ``u_capture_gate`` (5 and 2)
     - a read in the cycle before
     - read data register
   * - ``mwi_vertical``
     - ``u_gate_pass``
     - the start of a pass
     - ``weights_q``, tap rows and banks
   * -
     - ``u_gate_taps``, ``u_gate_partial``, ``u_gate_product``,
       ``u_gate_sum``, ``u_gate_write``
     - ``valid_q[2]`` to ``valid_q[6]``
     - tap, partial product, product, sum and write registers
   * -
     - ``u_gate_flight`` (1.1)
     - ``vrd_en``, any bit of ``valid_q``, or ``pp_we``
     - ``valid_q``, ``pp_we``, ``pp_line_done``, ``write_col``
   * - ``mwi_window``
     - ``g_next[*].u_gate`` (5)
     - a next-line read landing in the column
     - next-line window
   * -
     - ``g_fifo[*].u_gate`` (2)
     - a stream read landing in the entry
     - column FIFO
   * -
     - ``u_pf_gate``
     - a prefetch load
     - prefetch column
   * -
     - ``u_columns_gate``
     - a take at a line start or a crossing
     - ``beat_cols``
   * -
     - ``u_beat_gate``
     - a take
     - ``beat_phase``, ``beat_flags``
   * - ``mwi_lane`` (each of 4)
     - ``u_gate_operand``
     - ``valid_stage[0]``
     - ``weights_q``
   * -
     - ``u_gate_columns`` (1.1)
     - ``beat_cols_new``, the window's register of a ``beat_cols`` load
     - ``cols_q``
   * -
     - ``u_gate_partial``, ``u_gate_product``, ``u_gate_sum``,
       ``u_gate_result``
     - ``valid_stage[1]`` to ``valid_stage[4]``
     - partial products, products, sums, result
   * - ``mwi_beat_delay``
     - ``g_flags[*].u_gate`` (5, 1.1)
     - a flag set in the stage or in the stage before it
     - the flags of the stage
   * - ``mwi_outbuf``
     - ``u_input_gate``
     - ``res_valid``
     - input register
   * -
     - ``g_store[*].u_gate`` (7)
     - a store write into the entry
     - store beats
   * -
     - ``u_head_gate``
     - a head load
     - head register
   * -
     - ``u_control_gate`` (1.1)
     - a store write or a read from the store
     - ``store_count``, ``store_read_pointer``
   * - ``mwi_bbox``
     - ``u_lane_gate``, ``u_waiting_gate``, ``u_beat_gate``,
       ``u_compare_gate``, ``u_tile_gate``
     - the valid of the stage before
     - lane, waiting beat, beat, compare and tile registers
   * -
     - ``u_running_gate``
     - a beat that does not end its segment
     - running box
   * -
     - ``u_segment_gate``
     - a beat that ends its segment
     - segment register and, from 1.1, ``segment_index``
   * -
     - ``g_tile[*].u_gate`` (30), ``g_ring[*].u_gate`` (31)
     - a write into the entry
     - tile entries, ring entries
   * -
     - ``u_head_gate``
     - a head load
     - ``bbox_data`` and, from 1.1, ``ring_read_pointer``
   * -
     - ``u_count_gate`` (1.1)
     - a push, a head load, a reserved line, or ``count_moved`` (any of
       these or a pop in the cycle before, and the reset)
     - ``ring_count``, ``ring_write_pointer``, ``reserved``, ``box_free``
   * - ``mwi_passthru``
     - ``u_gate_stage1``, ``u_gate_stage2``
     - ``pt_in_valid``, the stage-1 valid
     - the two data stages
