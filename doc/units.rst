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
