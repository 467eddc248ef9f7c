MWI specification
=================

The ``mwi`` partition is a fixed-latency mesh-warp coordinate interpolator for
a surround-view SoC. It receives a coarse grid of source coordinates on an
AXI4-Stream from the fabric, interpolates it vertically and then horizontally
with a 4-tap kernel, and sends one source coordinate pair per output pixel to
the pixel fetch engine on its east side, four pairs per cycle. For every
64 x 16 output tile it also sends the bounding box of the source coordinates,
so that the fetch engine can prefetch DRAM. A 193-bit bus of a neighbouring
block crosses the partition through two pipeline stages.

The partition is implemented flat in IHP SG13G2 at 160 MHz at the slow corner
(1.08 V, 125 C), and in a second grade at 180 MHz from the same RTL. Port-level behaviour is specified in the interface document;
this document gives the structure, the number formats, the pipeline and the
physical plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``LANES``
     - 4
     - coordinate pairs per output beat and per cycle. The RTL also builds
       with 2. A beat must not straddle a grid cell, so ``LANES`` divides 8.
   * - ``CHAINS_FAB``, ``CHAINS_CLK``
     - 3, 17
     - scan chains on ``fab_clk`` and on ``clk``
   * - ``LATENCY``
     - 7
     - coordinate latency L in ``clk`` cycles

The frame limits, field and counter widths, memory depths and tiles per row
are set in one package, with a second set for the 2048-wide derivative
(section 2048-wide derivative).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - grid point coordinate (x or y)
     - signed 16 bit, 4 fraction bits (Q12.4)
   * - kernel weight
     - signed 12 bit, 10 fraction bits
   * - vertical result V (x or y)
     - signed 24 bit, 8 fraction bits
   * - output coordinate (x or y)
     - signed 16 bit, 4 fraction bits

A grid point word is 32 bits, ``{y[15:0], x[15:0]}``. A vertical result word
is 48 bits, ``{vy[23:0], vx[23:0]}``.

Geometry
--------

The frame is W x H output pixels, and the grid spacing S is 8, 16 or 32
pixels (``s`` = 3, 4 or 5 with S = 2^s). The grid has one node before the frame
and two after it in each direction:

* Gx = ceil(W / S) + 3 columns, Gy = ceil(H / S) + 3 rows.
* For output pixel (px, py): cx = px >> s, fx = ((px mod S) * 16) >> s,
  cy = py >> s, fy = ((py mod S) * 16) >> s.
* The taps of pixel px are the stored grid columns cx .. cx+3. Column cx+1 is
  the node at px = cx * S.
* At W = 1920 and S = 8, Gx = 243, so one grid row fits a 256-word bank.
  The 2048-wide derivative, with Gx up to 259, takes 512-word memories
  (section 2048-wide derivative).

Arithmetic
----------

With the kernel table w[phase][tap], phase 0..15 and tap 0..3, and G[r][c]
the grid point of row r and column c:

* Vertical pass of line py, column c, for x and for y alike:
  V[c] = (sum over k of w[fy][k] * G[cy+k][c] + 2^5) >> 6. The sum is formed
  at full precision (30 bits), the shift is arithmetic. The result cannot
  leave the signed 24-bit range (abs(G) <= 2^15, abs(w) <= 2^11, four taps
  and the shift give abs(V) <= 2^22), so no saturation logic is built.
* Horizontal pass of pixel px: P = (sum over k of w[fx][k] * V[cx+k] + 2^13)
  >> 14, then saturated to [-32768, 32767]. The sum is formed at full
  precision (38 bits).
* Bilinear filtering is a table with zero outer taps,
  w[f] = {0, 1024 - 64 f, 64 f, 0}. Zero taps are multiplied like any other.

The reference model implements exactly these formulas and is bit-exact to the
RTL.

Units
-----

Every unit below is one SystemVerilog module in one file. Wrappers (SRAM,
clock gate, synchroniser) hold the only kit cells or macros of the RTL.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``mwi``
     - both
     - top level: ports, instances, error flags
   * - ``mwi_rx``
     - both
     - grid input register, asynchronous FIFO (16 words of 130 bits), reset
       sequencing of the receiver path
   * - ``mwi_parser``
     - clk
     - packet parser: configuration packets, grid rows with padding and
       cutting, error events
   * - ``mwi_config``
     - clk
     - active frame and kernel registers
   * - ``mwi_bank_ctl``
     - clk
     - bank writer, row bookkeeping, bank rotation, frame completion
   * - ``mwi_vertical``
     - clk
     - vertical pass: 4 bank reads, 8 multipliers 16 x 12, write of the
       ping-pong half
   * - ``mwi_window``
     - clk
     - ping-pong reads, column window and next-line window, beat issue,
       back-pressure rule, flags
   * - ``mwi_lane``
     - clk
     - one lane: weight select, 8 multipliers 24 x 12, 4-tap sums, rounding
       and saturation
   * - ``mwi_mul``
     - clk
     - two-stage signed multiplier
   * - ``mwi_beat_delay``
     - clk
     - beat valid and flags delayed by the lane depth, stage valids for the
       lanes' clock gates
   * - ``mwi_outbuf``
     - clk
     - output buffer and ``coord_*`` port
   * - ``mwi_bbox``
     - clk
     - tile bounding boxes, box buffer and ``bbox_*`` port
   * - ``mwi_passthru``
     - clk
     - the two pass-through stages, on no reset
   * - ``mwi_sram_256x32``, ``mwi_sram_256x48``
     - clk
     - SRAM wrappers
   * - ``mwi_clock_gate``
     - any
     - clock gate wrapper (``sg13g2_slgcp_1``)
   * - ``mwi_reset_sync``
     - any
     - reset synchroniser (asynchronous assertion, 2-flop release,
       ``test_mode`` bypass)
   * - ``mwi_sync``
     - any
     - 2-flop synchroniser for level signals and Gray pointers

Data flow
---------

::

  grid_* -> [input register, FIFO write | fab_clk] -> FIFO 16 x 130 -> parser
         -> bank writer -> banks B0..B4 (256 x 32)
         -> vertical (8 multipliers, 1 column a cycle) -> ping-pong P0/P1 (256 x 48)
         -> window (4 columns + next-line window) -> lanes 0..3 -> output buffer -> coord_*
                                                                 \-> bbox -> bbox_*
  pt_in_* -> stage 1 -> stage 2 -> pt_out_*

Banks
~~~~~

Rows of a frame are written in order, row r into bank r mod 5, word c holding
column c. The vertical pass of a line with row base cy reads rows cy .. cy+3.
The writer may write row r only when r <= cy_v + 4, where cy_v is the row
base of the vertical pass in progress, or of the next one when none is in
progress. A row write therefore never targets a bank that the vertical pass
reads, and the two never meet on one SRAM. A grid beat of 4 points becomes 4
single-word writes in 4 cycles.

Frames do not overlap in the banks: the first row of a frame is written only
after the last vertical pass of the previous frame has ended, and every frame
starts at bank 0. The frame turn therefore costs 5 x Gx writes, one vertical
pass and the next-line window, about 1,500 cycles at W = 1920 and S = 8 from
the end of the frame's last vertical pass. Since the turn overlaps the output
of the last lines, at the ports it is at most 6 Gx + 115 cycles between a
frame's last beat and the next frame's first, with the grid stream keeping up
and ``coord_tready`` high. This is outside the throughput figure.

The vertical pass of line py may start when the rows cy .. cy+3 are complete
and a ping-pong half is free. When a frame has been ended early (see Errors),
the rows after its last complete row R are taken as complete, and every tap row
above R is read from row R.

Ping-pong
~~~~~~~~~

The vertical pass writes the halves P0 and P1 in turn, one line each, and the
lanes read them in the same order. Each half has a full flag: it is set when
the vertical pass has written the half's last column and cleared when the
window has read the half's last column for the line. The vertical pass writes
only an empty half, and the window reads only a full one, so a half is never
written and read in one cycle.

Window and issue
~~~~~~~~~~~~~~~~

A line has W / LANES beats. Beat b covers pixels px = LANES b .. LANES b +
LANES - 1, which lie in one grid cell, so all lanes share one window of four
columns cx .. cx+3, and each lane has its own phase fx. The window registers
hold these four columns. The next column (cx+4) is read from the ping-pong
half ahead of its use, so that a beat never waits for an SRAM read inside a
line. Columns 0 .. 4 of the next line are read into a second window once the
vertical pass has filled the next half, so a line turn costs no cycle.

The issue cycle of a beat is the cycle in which its four columns are read from
the window registers. This is the intermediate-row read from which the
coordinate latency is counted.

A beat is issued in a cycle when all of these hold:

* its columns are in the window,
* the output port was not stalled in the previous cycle (a stalled cycle has
  ``coord_tvalid`` high and ``coord_tready`` low; the stall is registered),
* for the first beat of the last line of a tile row, the box buffer has room
  for every box of that tile row.

Each stalled cycle therefore removes one issue slot, and the output buffer
never holds more than L + 1 beats.

Full rate holds when Gx + 8 + 5 <= W / LANES (the vertical pass, its pipeline
and the next-line reads fit within one line). At S = 8 this is W >= 128.
Narrower frames can run below the full rate, with a gap of at most
Gx + 13 - W / LANES cycles at a line turn.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The coordinate latency L is the number of ``clk`` cycles from a beat's issue
cycle to the first cycle in which it is on ``coord_tdata`` with
``coord_tvalid`` high, when no stalled cycle has occurred in the L cycles
before. L is the same for every kernel, spacing, line position and history.

.. list-table::
   :header-rows: 1

   * - cycle
     - register valid in this cycle
   * - 0
     - issue registers: the window's four columns, the phases, the beat flags
   * - 1
     - operand registers of each lane: weights selected by phase, columns
   * - 2
     - partial products (first multiply stage)
   * - 3
     - products (second multiply stage)
   * - 4
     - 4-tap sums
   * - 5
     - rounded and saturated results
   * - 6
     - output input register, at the east edge
   * - 7
     - output buffer head, which drives ``coord_*``: ``coord_tvalid`` high

L is therefore 7. The two cycles left below the bound of 10 are kept in
reserve. The RTL asserts that every issued beat is written into the output
buffer exactly 6 cycles after its issue cycle, and the testbench measures L on
every beat.

Bounding box
~~~~~~~~~~~~

The box unit follows the beats from the lane results. Within a line, the
64-pixel segments of consecutive tiles follow each other, so one running box
of the current segment is kept and merged into the tile's entry at the end of
the segment. On the last line of a tile row (py mod 16 = 15, or py = H - 1)
the merged box goes to the box buffer instead, and the entry is cleared. The
buffer holds 32 boxes, at least one tile row (30 tiles at W = 1920).

Pass-through
~~~~~~~~~~~~

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data``
of two ``clk`` cycles earlier, whenever ``clk`` runs. The stages have no reset.
The data registers load only with valid, so ``pt_out_data`` keeps the last
valid word while ``pt_out_valid`` is low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
   * - B0 .. B4
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - grid point of one column
   * - P0, P1
     - RM_IHPSG13_1P_256x48_c2_bm_bist (596.48 x 118.78 um)
     - vertical result of one column

Each SRAM is behind one wrapper. ``A_DLY`` is tied to 1, the BIST inputs are
tied off with ``A_BIST_EN`` = 0, and ``A_BM`` is all ones. ``A_MEN`` is low
when the SRAM is idle and while ``scan_en`` is high. Read data goes straight
from ``A_DOUT`` into a register placed at the pins, with no logic between.

The read access of the 256x48 macro is up to 5.57 ns at the slow corner. The
SRAM clock pins are clocked early by a planned amount, set in the clock-tree
script and checked after the tree is built, since their address and data
inputs have about 5 ns to spare.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 6.25 ns (5.555 ns in the 180 MHz grade, section Speed grades)
     - everything but the fabric side of the receiver
   * - ``fab_clk``
     - 10.0 ns, asynchronous to ``clk``
     - grid input register, FIFO write side and word storage, write pointer,
       read-pointer synchroniser

In the shift mode both clocks run at 40 ns and ``test_mode`` is 1.

Clock tree
~~~~~~~~~~

Most of the clock power is spent behind the clock gates, since the lane gates
pass about 95% of the ``clk`` edges in the workload. The tree is therefore
built from the gates down, in three steps of the clock-tree stage.

* Each gate moves towards the centroid of the registers that it clocks.
  Once the tree is built, a gate's clock comes about 1.2 ns before that of
  its registers, which its enable path loses, so a gate moves only as far as
  keeps 1.8 ns of enable slack on ideal clocks. In release 1.1 (run
  ``signoff-8``), 153 of the 168 gates reached the centroid, 6 went part of
  the way and the others stayed beside their enable logic.
* Under each gate the registers are cut at the median of the longer side
  into groups of at most eight, as even as the count allows, the leaf
  buffers again into groups of eight, up to one buffer beside the gate. The fanout of eight is the limit
  of the kit's Liberty, which holds for clock nets too.
* The tree builder then builds the tree from the clock ports, with buf_4 and
  buf_8, and balances the gates' branches against the registers that no gate
  clocks.

Buffers are sized by the estimated load of their net. A leaf takes up to
25 fF for each unit of drive, so a buf_2 drives eight clock pins of 2.9 fF
and up to about 130 um of wire, and the slew at the registers stays near
0.2 ns at the slow corner, under the limit of 150 ps at the typical corner
after routing. At 30 fF a unit (run ``cts-3``, 116 ps at most) the
leaves of the lanes' weight registers, which also reach the copies at their
multipliers, gave 8 clock pins 165 ps on the gated RTL (run ``int-4``). The levels above the leaves take half
that load, so that the branches are quick and do not drift apart after
routing. The registers' clock power hardly grows with that slew (10.7 fJ per
edge at 0.1 ns, 11.0 fJ at 0.33 ns).

The SRAM clock pins leave the clock net before the tree is built and are
hung on it afterwards, 1.0 ns early, as described under Memories.

.. list-table::
   :header-rows: 1

   * - part of the tree
     - buffers, ``cts-3`` (release 1.0's RTL)
     - power, ``cts-3``
     - buffers, ``signoff-8`` (release 1.1)
     - power, ``signoff-8``
   * - leaves behind gates
     - 1,990 (buf_2 1,176, buf_4 791, buf_8 22, buf_1 1)
     - 9.0 mW
     - 2,011 (buf_2 835, buf_4 1,095, buf_8 80, buf_16 1)
     - 8.7 mW
   * - levels above them, up to three levels in all
     - 358
     - 3.6 mW
     - 365
     - 3.7 mW
   * - tree from the clock ports, 14 levels, with the SRAM branches
     - 330
     - 5.0 mW
     - 290
     - 4.2 mW
   * - clock gates
     - 153
     - 0.6 mW
     - 168
     - 0.7 mW

With this tree the clock network of release 1.1 takes 17.2 mW of the
115.7 mW on the workload (21.6 of 122.8 mW with the tree of release 1.0).
Insertion delay is 2.38 ns at the slow corner, the port registers stay
within 0.17 ns of the mean arrival, and setup keeps +0.494 ns (run
``signoff-8``; the derivation and the trials that failed are in the run
record of the tree).

Crossings are the Gray pointers through 2-flop synchronisers, the FIFO words
as qualified data, and the reset levels through synchronisers. Reset
behaviour, minimum reset lengths and their derivation are given in the
interface document.

Speed grades
------------

The block is built in two grades from the same RTL, testbench, outline,
SRAMs and pins. They differ only in the compute clock's period at the slow
corner, in the constraints that follow from it, and in a synthesis and
layout of their own.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - constraints
     - sign-off configuration
     - layout
   * - 160 MHz
     - 6.25 ns
     - ``mwi_func.sdc``, ``mwi_shift.sdc``
     - ``mwi``
     - ``build/flow``
   * - 180 MHz
     - 5.555 ns
     - ``mwi_180_func.sdc``, ``mwi_180_shift.sdc``
     - ``mwi_180``
     - ``build/flow_180``

The port budgets stay in ns, because the wires outside the block do not get
shorter with the clock. A pass-through stage therefore has 5.555 - 3.1 -
0.19 = 2.27 ns left at 180 MHz, against 2.96 ns at 160 MHz. The error flags
and the test ports keep half the period. The crossings are bounded by one
compute period, 5.555 ns in the 180 MHz grade, in both modes.

Stage budgets
~~~~~~~~~~~~~

A register-to-register path of ``clk`` must fit

  t(clock to Q) + t(logic and wire) + t(setup) <= T - t(uncertainty) + skew,

where skew is the capture clock's arrival less the launch clock's. Every
delay is taken with the 5% derate of the constraints (cell and net delays of
the data path and of the launch clock late, of the capture clock early), so
the clock paths that launch and capture do not share add 5% of their delay
to each side. With T = 5.555 ns and 0.19 ns of uncertainty, 5.365 ns remain
for the register and its logic. The lanes' flip-flops take about 0.40 to
0.56 ns from clock to Q with their loads, and 0.32 to 0.34 ns of setup
(0.48 to 0.54 ns for the weight registers, whose data passes the scan
multiplexer and whose reset pin loads the input). At zero skew that leaves
about 4.55 ns of logic and wire for a lane stage, against 5.24 ns at
6.25 ns.

The sign-off timing of release 1.1's layout at 5.555 ns (run ``baseline``)
and of the grade's first layout (run ``grade-1``) gives, for the worst path
of each lane stage (runs/speed-baseline.rst):

.. list-table::
   :header-rows: 1

   * - cycle and register
     - budget at zero skew
     - release 1.1 netlist, logic and wire
     - skew
     - grade netlist, logic and wire
     - skew
   * - 1 weight registers
     - 4.39
     - 4.18
     - -0.19
     - 3.98
     - -0.04
   * - 2 partial products
     - 4.61
     - 4.64
     - -0.17
     - 4.17
     - -0.21
   * - 3 products
     - 4.55
     - 4.31
     - -0.27
     - 3.94
     - -0.18
   * - 4 4-tap sums
     - 4.57
     - 4.57
     - +0.03
     - 4.00
     - -0.10
   * - 5 rounded and saturated
     - 4.51
     - 3.79
     - -0.10
     - 3.55
     - -0.20

The budget of each row is 5.365 ns less its own worst path's clock to Q and
setup in the baseline. With release 1.1's netlist, which synthesis and repair
built for 6.25 ns, the first multiply stage does not fit even at zero skew
(0.03 ns over), the 4-tap sum fits by 4 ps and the product stage only at zero
skew. Synthesized and laid out for 5.555 ns, every stage fits with 0.39 ns or
more to spare before skew, against its own clock to Q and setup, so no register stage moves and the RTL is the same
in both grades. The negative skew of 0.1 to 0.27 ns on the lane stages comes
mostly from the derates on the unshared part of the tree, since the stages
launch and capture behind different clock gates of the lane (see the speed
record for the trunk that was tried against it).

Test
----

Every flip-flop is a scan flip-flop. Chains hold flip-flops of one clock each,
at most about 1,000 flip-flops a chain, and are stitched by location. No chain
ends on the first stage of a synchroniser. ``test_mode`` bypasses the reset
synchronisers, so that shifting never pulses a domain reset. Every clock gate
is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

The RTL has the scan ports and ties ``scan_out`` low; the scan stitch takes
that constant off and connects each chain's last flip-flop to its
``scan_out``. The top-level bench runs on the finished netlist too, where
the chains drive ``scan_out``, so it does not read that port; the
scan-output bench (``tests/unit/scan_ports_tb.sv``, run by ``make test``)
holds every bit of the RTL's ``scan_out`` at 0 with both resets low, in the
functional mode with random inputs and reset pulses, and in the shift mode
with ``scan_en`` shifting and capturing. The sign-off configurations plant
an RTL that ties ``scan_out`` high as a fault, which that bench must catch.
The stitched chains are held by the scan flush of each finished layout.

Size
----

The planned size of the requirements was 109,000 cells. The first synthesis
with ``LANES`` = 4 measured about 86,000, so the planned size is corrected
to the measured count below (run ``synth-2`` in runs/, 86,149 cells and
16,126 flip-flops before scan, clock tree and repair), with 4 lanes and the
planned throughput. Nothing is padded. After the weight registers took
their reset (see RTL freeze), synthesis gives 85,382 cells (sign-off run
``signoff-5``) with the same 16,126 flip-flops. With the clock gates of
release 1.1 (see RTL freeze) it gives 84,386 cells and 16,102 flip-flops
(``make synth`` at commit 5cb9da8).

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - measured
   * - lanes (4)
     - 77,000
     - 53,287
   * - vertical
     - 12,000
     - 11,453
   * - receiver and configuration
     - 8,000
     - 5,515
   * - bank control
     - 4,000
     - 751
   * - bounding box
     - 4,000
     - 9,901
   * - output
     - 3,000
     - 2,132
   * - window
     - (in the lanes)
     - 2,205
   * - pass-through flops
     - 1,000
     - 388
   * - top level
     -
     - 517

The box unit holds 62 boxes of 64 bits (30 tile entries and a 32-entry
buffer), about 4,000 flip-flops, which the estimate did not allow for.

RTL freeze
----------

The RTL is frozen from commit 33885a3 on: the first full layout closed timing
in the functional mode at both corners and routed with no violation (run
``route-1``). A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Changes after the freeze:

* The weight registers of the lanes (``weights_q`` of each lane) and of the
  vertical pass (``weights_q``) take the compute-domain reset, value 0. The
  layout clones them per multiplier group, and copies of registers without a
  reset power up unlike their original, so that the equivalence check of the
  netlist with copies ended undecided (see the cloning record). The
  registers are loaded before any beat uses them, so no port changes. Every
  flip-flop of the kit has a reset pin, so the change costs no area.
* Release 1.1 puts register banks that the power run of release 1.0 (run
  ``signoff-7``, workload at the typical corner, 122.8 mW) found clocked in
  every cycle behind clock gates that open only when the bank can change.
  The 15 new gates bring the count to 168 (unit interfaces, section Clock
  gates). Each bank holds in every cycle the value that it held before, so no
  port changes, and the bench, the mutants and the equivalence of the routed
  netlist with the RTL pass. The figures of release 1.0 were:

  .. list-table::
     :header-rows: 1

     * - registers
       - flip-flops
       - power
       - clocked
       - most changing bit
     * - ``cols_q`` of the four lanes
       - 768
       - 5.28 mW
       - 94.7% of the cycles
       - 40.2%
     * - ``ring_read_select`` of the box unit
       - 31
       - 0.21 mW
       - 100%
       - 0%
     * - ``flags_q`` of the beat delay
       - 30
       - 0.22 mW
       - 100%
       - 11.8%
     * - ``read_select`` of the receiver
       - 16
       - 0.11 mW
       - 100%
       - 0.3%
     * - ``write_row``, ``write_bank``, ``rows_avail``, ``last_row`` of
         the bank control
       - 27
       - 0.17 mW
       - 100%
       - 0.1%
     * - ``ring_count``, ``ring_write_pointer``, ``reserved``,
         ``box_free``, ``segment_index`` of the box unit
       - 27
       - 0.17 mW
       - 100%
       - 5.9%
     * - ``store_count``, ``store_read_pointer`` of the output buffer
       - 6
       - 0.04 mW
       - 100%
       - 0%
     * - ``column``, ``point`` and the row registers of the parser
       - 14
       - 0.09 mW
       - 100%
       - 8.5%
     * - ``valid_q``, ``pp_we``, ``pp_line_done``, ``write_col`` of the
         vertical pass
       - 16
       - 0.11 mW
       - 100%
       - 48.5% (``write_col`` while a pass writes)

  The lanes copy ``beat_cols`` in the cycle after the window loads it, on a
  gate that a register of the window (``beat_cols_new``) opens. ``beat_cols``
  changes only at such a load, so the copy holds the columns of each beat in
  the cycle after its issue, across stalls, line and frame turns and resets.
  The box unit's read select became a 5-bit pointer on the head register's
  gate. The window's frame geometry and line registers (60 flip-flops,
  0.41 mW), the vertical pass's line counters and the error flags stay on the
  ungated clock: the window's idle proof (design review, section Surviving
  mutants) clocks every register in every step, and a gate on either of the
  other two made synthesis build the vertical multipliers about 25% larger.
  The parser state, ``packet_first``, ``cfg_kern_idx`` and ``commit_count``
  and the vertical pass's state are too small for a gate of their own.

  On the layout of the change with release 1.0's flow (run ``gate-1``) the
  workload takes 117.7 mW: registers 54.5, combinational 29.3, clock network
  19.5, SRAMs 14.4 mW. ``cols_q`` is clocked in 47.4% of the cycles
  (3.21 mW), and the other banks above in at most 53% (0.15 mW together).
  That layout had a setup slack of +0.207 ns, from the weight load of lane 1,
  whose operand gate now clocks only ``weights_q`` and its copies and so had
  a shallower branch, and 107,534 placed cells. Release 1.1's clock tree,
  reset tree and repair margins (Clock tree; Port buffers and repair) bring
  the gated RTL to +0.494 ns, 101,281 placed cells and 115.7 mW (run
  ``signoff-8``).

Release 1.2 changes no RTL. Its 180 MHz grade builds from the RTL of release
1.1, since every lane stage fits its budget at 5.555 ns once synthesized for
that period (section Stage budgets).

The outline is frozen with it and never grows. It is set at 62% utilization
of the placed area of run ``place-2``: 1,788,588 um2 of standard cells after
placement and repair, with scan flip-flops and clock gates and without fill,
plus the seven SRAMs, 389,142 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2676.48 x 1338.12 um, 3,581,451 um2
   * - core
     - 2657.28 x 1323.00 um, 3,515,581 um2 (350 rows of 5536 sites)
   * - margin
     - 9.60 um east and west, 7.56 um north and south

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west. Before the freeze the
floorplan script sized it from the synthesized netlist at 62% utilization of
the core, counting:

.. list-table::
   :header-rows: 1

   * - part
     - how it is counted
   * - standard cells
     - area of the synthesized netlist
   * - scan
     - exact growth of every flip-flop to its scan twin
   * - clock tree
     - one ``sg13g2_buf_8`` for every 7 sinks (fanout limit 8)
   * - repair
     - 12% of the cell area
   * - SRAMs
     - 389,142 um2 (five 256x32 and two 256x48)

The SRAMs stand in two rows along the north and south edges of the core:
north B0 B1 P0 B2, south B3 B4 P1, so that P0 lies over P1. Their pins are all
on one long edge, which faces the core: the north row is unflipped and the
south row mirrored. The gaps between macros (40.32 um) are blocked for
placement, and rows stop 5 um short of each pin edge and of each macro side.
The side halo keeps cell and filler wells clear of the SRAMs' buried n-layer
and n-wells near their side edges, where a 1 um halo broke the kit's well
spacing rules (runs, signoff-1). Each SRAM wrapper's
read-data capture register and its clock gate are held in a 20 um strip along
the macro's pin edge, so that ``A_DOUT`` reaches its register with the
shortest wire.

The standard-cell band between the rows runs the whole width and holds no
macro, so the pass-through bus and the lane window cross only standard-cell
rows. The pass-through stages are held in two placement regions, stage 1 at
about a third of the width from the west pins and stage 2 about 210 um from
the east pins, so that the output segment, which also pays clock-to-output,
is the shortest. The receiver, parser and bank control lie at the west end
next to the grid pins and the bank row, the vertical pass between the bank
rows, the window at the west end of the ping-pong column, the lanes east of
it, and the output buffer and box unit at the east edge next to their pins.
The lanes are left to the timing-driven placer, which puts them in a 2 x 2
arrangement around the ping-pong column: fencing them into four full-width
strips left too little room for the other logic.

Pins are on Metal3. West edge: the grid stream with ``fab_clk`` and
``fab_rst_n`` (60 to 90% of the height), ``pt_in_*`` (43 to 57%), ``clk``,
``rst_n``, ``scan_en`` and ``test_mode`` (38 to 42%) and the scan ports (10 to
37%). East edge: ``coord_*`` (58 to 80%), ``pt_out_*`` (43 to 57%, in line
with ``pt_in_*``), ``bbox_*`` and ``err_flags`` (25 to 42%).

The exact order is written in ``flow/pin_order.txt``: one line per
interface with its edge, layer, first pin centre and pitch, and its ports in
order from the south end, every bus in bit order. The floorplan places every
signal pin from it, the floorplan check holds the placed layout to it, and
the hand-off carries it with the table of every pin's position read back from
the layout. Each bit of ``pt_out_data`` stands at the height of the same bit
of ``pt_in_data``.

Placed units
~~~~~~~~~~~~

The figures below come from the placement of release 1.1 (run
``signoff-8``, the placed DEF of its flow, before clock-tree synthesis),
drawn by unit with the ``unit_picture`` target. A cell belongs to the unit
that its instance name begins with. x is measured from the west edge of the
2676 um die. The centroid is the mean of the cell centres, and the range
holds the middle 80% of the unit's cells in x (10th to 90th percentile).

.. figure:: ../runs/placement-units.png

   Placement of release 1.1 (run ``signoff-8``) by unit

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centroid x, y (um)
     - 80% of cells in x (um)
   * - receiver, parser, configuration
     - 5,142
     - 309, 815
     - 72 to 619
   * - bank control
     - 1,170
     - 631, 836
     - 164 to 1642
   * - vertical pass
     - 10,055
     - 473, 415
     - 243 to 688
   * - window and issue
     - 2,344
     - 1181, 768
     - 697 to 1511
   * - lane 0
     - 12,559
     - 1137, 945
     - 875 to 1398
   * - lane 3
     - 12,551
     - 1109, 394
     - 827 to 1375
   * - lane 1
     - 12,509
     - 1756, 914
     - 1569 to 1993
   * - lane 2
     - 12,531
     - 1692, 354
     - 1499 to 1938
   * - box unit
     - 9,106
     - 2292, 565
     - 2088 to 2592
   * - output buffer, beat delay
     - 2,019
     - 2433, 1133
     - 2291 to 2628
   * - pass-through
     - 388
     - 1683, 670
     - 859 to 2511
   * - buffers and top level
     - 16,537
     - 1385, 677
     - 278 to 2491

The units follow the west-to-east order of the data flow. The receiver FIFO
lies at the west edge beside the grid pins, the vertical pass in the west
third between the bank rows, the lanes in the middle in the planned 2 x 2
(lanes 0 and 3 over the ping-pong column, lane 0 north, and lanes 1 and 2
east of it, lane 1 under B2), and the box unit and output buffer in the east
quarter. The pass-through stages sit in their regions beside the pins. The
buffers (9,623 from repair, 2,272 on ``scan_en``, 1,056 of the reset tree)
are spread over the whole core; the placed DEF has no clock tree yet. On
release 1.0's placement (``route-6``) lanes 3 and 2 were the northern ones;
the placer chooses the mirror freely, since the four lanes are alike.
Where the placement departs from the plan, the connections explain it (the
figures in this list are those of ``route-6``; release 1.1's placement shows
the same):

* The 768 kernel flip-flops of ``mwi_config`` lie at x 563 to 798, east of
  the receiver. Every lane selects its 48 weights from all 768 bits by its
  phase, and the placer puts each lane's weight select beside them, so that
  only the 48 selected bits travel east. These are the ring of lane colours
  beside the receiver.
* The vertical pass keeps to the south row (y 214 to 573, under B3 and B4),
  since the receiver FIFO (2,397 flip-flops, x 40 to 420) fills the north-west
  beside the grid pins. Its reads of B2 cross about 1000 um of the band.
* The window is split. 1,910 of its 2,342 cells lie east of x 1000 (x 1065 to
  1498), in the middle of the four lanes, which all take the beat columns,
  not at the west end of the ping-pong column. The other 434 (x 497 to 964)
  lie beside the configuration registers and the vertical pass's line and
  ping-pong control, which the issue rule reads.
* Bank control's wide range comes from the SRAM wrappers' capture registers,
  held in strips along each bank's pin edge.
* The box unit is the largest unit by area (347,091 um2, a fifth of the
  standard-cell area) and takes the east quarter from the south edge up to
  about y 1000, so the output buffer sits in the north-east corner, at and
  above the ``coord_*`` pins.

Compact outline
~~~~~~~~~~~~~~~

The compact derivative lays the 160 MHz grade's netlist out in a die at most
90% of the frozen outline's, to the same constraints, port budgets and
limits (``OUTLINE=compact``, configuration ``mwi_compact``). Release 1.1's
free rows were 59.5% used and its fillers held 1,246,836 um2 (runs, area of
release 1.1's layout), so the outline gives back free row space and not cell
area. The floorplan script is the same for both outlines; the outline's
settings (``flow/settings_compact.tcl``) give its size, pin order, cell
Liberty and hold margin.

.. list-table::
   :header-rows: 1

   * - item
     - compact outline
     - frozen outline
   * - core
     - 332 rows x 5246 sites, 2518.08 x 1254.96 um, 3,160,090 um2
     - 350 rows x 5536 sites, 2657.28 x 1323.00 um, 3,515,581 um2
   * - die
     - 2537.28 x 1270.08 um, 3,222,549 um2 (89.98%), aspect 1.998
     - 2676.48 x 1338.12 um, 3,581,451 um2, aspect 2.000
   * - SRAM rows
     - north B0 B1 P0 B2 ending at x 1977 um (78% of the core width), south
       B3 B4 P1 ending at x 1519 um
     - the same rows (74% of the core width)
   * - band between the rows
     - 1,017 um tall
     - 1,085 um tall
   * - pass-through stage 1 and 2 regions
     - x 786 to 906 and 2277 to 2397 um, y 508 to 762 um
     - x 832 to 952 and 2416 to 2536 um, y 535 to 803 um
   * - TopMetal1 straps
     - 25 VDD and 25 VSS, 100 um pitch for each net
     - 26 VDD and 27 VSS, 100 um pitch for each net
   * - feed points (rails every 200 um for each net)
     - 175 VDD, 150 VSS, first VDD rail at y 35.04 um
     - 182 VDD, 189 VSS

Halos, gaps, capture strips, the strap widths and the SRAM grid are those of
the frozen outline, since the same script places them from the core's edges.
The pins keep the frozen outline's edges, layer, pitches and order, and every
line of the pin order starts 34.02 um (81 tracks) further south, half the
68.04 um by which the die is lower, so that each pin keeps its place about
the middle of the height. The west pins then lie between 134 and 1045 um, inside
the SRAM rows' keep-outs (131.34 and 1138.74 um), and the pass-through pins at
44 to 56% of the height. The written order is ``flow/pin_order_compact.txt``;
the floorplan check holds the layout to it and holds it to the frozen
outline's order, edge and layer for every pin.

.. list-table:: Pins of the compact outline, from the south end of each edge
   :header-rows: 1

   * - edge
     - interface
     - pitch
     - centres (um)
   * - west
     - scan
     - 3.36 um
     - 133.98 to 265.02
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 3.36 um
     - 511.98 to 522.06
   * - west
     - pass-through in
     - 0.84 um
     - 554.40 to 715.68
   * - west
     - grid stream
     - 1.68 um
     - 814.38 to 1034.46
   * - west
     - ``fab_rst_n``, ``fab_clk``
     - 3.36 um
     - 1041.18 to 1044.54
   * - east
     - ``err_flags``
     - 1.68 um
     - 369.18 to 379.26
   * - east
     - bounding box
     - 1.68 um
     - 385.98 to 495.18
   * - east
     - pass-through out
     - 0.84 um
     - 554.40 to 715.68
   * - east
     - coordinates
     - 1.68 um
     - 810.18 to 1035.30

The layout stages of this outline time the cells with the Liberty that
sign-off reads (revision 0.1.3), which on release 1.1's outline freed 15,470
um2 of repair and hold cells and a third of the crowded global-route edges,
and keep a hold margin of 0.07 ns (section Port buffers and repair).
Units are placed freely by the timing-driven placer, as in the frozen
outline, and land in the same arrangement. Holding the kernel table in a
region or padding its cells made the global route worse (runs, compact
derivative, runs compact-3 and compact-4).

.. figure:: ../runs/placement-units-compact.png

   Placement of the compact derivative by unit (run ``compact-2``, whose
   placement ``compact-5`` keeps)

Port buffers and repair
-----------------------

Every port that switches meets exactly one buffer, put in at placement after
the scan stitch, and the net between port and buffer is kept from the later
repairs; the finish stage fails on a port without one. The clock ports are
left to the tree.

Each pass-through input crosses about 900 um to stage 1, so it has two
buffers: a ``sg13g2_buf_4`` at the pin, which no repair may change, and a
``sg13g2_buf_1`` beside its stage-1 register, with the long net between them
kept from repair. Hold delay for the input budget's minimum of 0 ns can then
go only on the short net at the register, where hold repair sizes that
buffer or adds cells. The slew at every stage-1 register input and at the far
end of each long net must stay under 0.5 ns at the slow corner, which the
layout checks hold (0.358 ns on run ``ports-3``).

Timing repair runs with both corners loaded, setup at the slow corner and
hold at the fast one:

.. list-table::
   :header-rows: 1

   * - stage
     - repair
   * - placement
     - slew, capacitance and fanout, then setup on ideal clocks; timing-driven
       global placement keeps the buffers of its own repair passes
   * - after the tree
     - setup, then setup slack above 0.3 ns given to smaller cells, the
       ``buf_1`` repeaters on the 500 worst paths from the weight registers
       sized to ``buf_4``, then hold
   * - global routes
     - limits, setup, the recoding repeaters again, hold
   * - extracted wires
     - setup and hold, each round routed and extracted again

Setup repair sizes cells before it buffers. On the extracted wires it keeps
0.15 ns in hand: there the flow's timer read the worst lane path (column copy
to partial product) 0.22 ns below sign-off on ``int-2`` and ``route-6``, and
sign-off's floor for the release is +0.31 ns. Hold repair keeps 0.05 ns in hand
at every stage, and no endpoint gets a wider margin. The margin comes from the
flow's hold slack set against sign-off's endpoint by endpoint: where sign-off
read under 0.3 ns it read at worst 0.021 ns (``route-6``) and 0.040 ns
(``ports-1``) below the flow, and the estimate after the tree read the routed
slack of such endpoints within 0.013 ns for 99% of them. The record of runs
``ports-1`` to ``ports-3`` gives the figures.

The compact outline's layout stages read the cell Liberty that sign-off
reads, which moves the flow's hold slack closer to sign-off's and past it:
on layout ``compact-2`` sign-off read fast-corner hold at worst 0.052 ns below
the flow where it read under 0.3 ns, so that outline's hold margin is
0.07 ns. The setup margins are the frozen outline's.

Reset tree
~~~~~~~~~~

Synthesis leaves each domain reset as one net from the test bypass of its
synchroniser to every register, and repair buffers such a net in chains:
on run ``int-2`` the compute reset reached its 7,377 reset pins through up
to 31 buffers, and its recovery check at the SRAM capture registers had the
least setup slack of the block at sign-off (+0.288 ns). After the scan
stitch and the port buffers, the placement script takes out the buffers
that global placement left on each net that reaches 64 or more reset pins,
groups the pins by eight by median cuts, puts a ``sg13g2_buf_4`` at each
group's centroid, and groups those buffers again (``sg13g2_buf_8``) until at
most eight remain on the driver. The compute reset then has 1,056 buffers in
four levels, and design repair mends slew and wire length on the upper
levels. The recovery paths left the worst setup paths: on ``int-4`` the
flow read them at +0.72 ns against +0.37 ns before.

Power grid
----------

Signals route on Metal1 to Metal5. The grid is on Metal1, Metal5 and
TopMetal1, and TopMetal2 is left to the chip.

* Metal1 rails, 0.44 um, along every row.
* TopMetal1 straps, vertical, 4 um wide, VDD and VSS 5 um apart, 100 um pitch
  for each net, joined to the rails by via stacks. These straps are the
  block's supply pins.
* Over each SRAM a macro grid of Metal5 straps, 3 um wide at a 20 um pitch
  for each net, crosses the SRAM's Metal4 supply pins and joins the
  TopMetal1 straps.

Over the standard cells there are no Metal5 straps: they would run along the
Metal1 rails and carry no rail current, and they would take Metal5 tracks
from the pass-through and lane buses. The strap pitch was chosen from the
static drop measured on the placed design (typical corner, activity 0.2, one
feed every 200 um along each strap): 26 mV at a 150 um pitch, 22 mV at 120 um,
14.3 mV (1.2% of 1.2 V) at 100 um. The sign-off figure, with the feed points
stated in the integration notes, is recorded in runs/.

Spare cells and ECOs
--------------------

A late logic fix must go into the chip in metal only, with the base masks
unchanged. Every shipped layout therefore carries spare cells, and a scripted
ECO stage connects them on the routed database.

Mix
~~~

Each cluster holds one set of the cells below, chosen for the fixes that a
configuration rule, an enable or a state bit needs. There is no spare clock
gate. A new gated bank would need a branch of its own in the tree, which a
metal-only change cannot balance; a fix that needs an enable takes the
multiplexer on the flip-flop's D input instead.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any function, one level of logic
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - an added qualifier or term without an extra inverter
   * - ``sg13g2_inv_1``
     - 1
     - polarity
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - a repeater on a rerouted net; ``buf_4`` for nets of several hundred
       micrometres or many loads
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an enable, a clear or a drop condition
   * - ``sg13g2_mux2_1``
     - 1
     - a register's hold path, or a changed source
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compares and parity
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold of a new short path, since an ECO may add no cell
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a state bit, with the asynchronous reset that every register of the
       block has; the scan flip-flop of the rest of the design
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the cluster's tie-offs

A cluster is 16 cells, 221.4 um2, with 3.10 nW of leakage at the typical
corner (the cells' Liberty).

Count and places
~~~~~~~~~~~~~~~~

Spare cells take about 1 to 2% of the placed cells, and every standard-cell
site should lie within about 100 um (straight line) of a cluster's centre,
so that a fix anywhere finds every kind within a short route. The two rules
cannot both hold in full. The rows of the frozen outline cover 3.08 mm2, and
even a perfect hexagonal cover of radius 100 um needs 119 clusters (1.9%).
A square grid with the excluded areas below needs about 165 (2.6%). We keep
the count near 2% and accept a larger distance for about 1% of the sites:
the clusters sit on a square grid over the core whose pitch is an outline
setting (``spare_pitch``, 155 um in the frozen outline and 150 um in the
compact one, with the arithmetic in each outline's settings). Each layout's
count, area, leakage and distances are in the runs (spare cells).

No cluster is put in an SRAM halo or a gap between SRAMs, a capture strip or
a pass-through stage region: those areas are kept for the cells that the
floorplan puts there. The kernel table of the configuration unit
(``u_config.g_kernel*``) gets fewer clusters. Its area is the one where the
global route of release 1.1 ran at 84 to 88% of the vertical tracks, with up
to 26% of the gcells full, because the lanes' and the vertical pass's phase
selects meet the table there (runs, area of release 1.1). Spare cells there
would take sites and pin access where the vertical tracks are tightest. The
box between the quartiles of the placed kernel registers, found after global
placement, gets no cluster; the rest of the table's area keeps the grid, so
that the lane and vertical-pass cells that share it keep spares nearby. The
central band, where the pass-through bus and the lane window cross at 90 to
91% of the horizontal tracks, keeps the full grid: a spare cell takes no
horizontal track until it is used, and the band's global-route overflow is
compared with release 1.3 for every layout.

Tie-off
~~~~~~~

Every input of a spare cell is tied through its cluster's named tie cells
(``spare_C_R_low`` and ``spare_C_R_high``), and outputs are left open. A
spare flip-flop has its D, scan input, scan enable and clock low and its
reset high, so it joins no scan chain (the chains are stitched before the
spares are put in), no clock tree and no reset tree. The spare gates, their
tie cells and tie nets are kept from repair. The spare flip-flops are not,
since the clock-tree builder stops on a kept flip-flop; on constant nets no
repair touches them.

An ECO connects a spare flip-flop's clock to a leaf net of the same clock
and clock gate as the patched netlist gives it, the nearest that drives
fewer than 8 clock pins (the cells' fanout limit). The leaf gains one clock
pin of about 2 fF and the wire to it. The reset follows the patched
netlist: a register with a reset joins a leaf of its domain's reset tree in
the same way, and one without keeps its reset on the tie-high net (8,693 of
the block's 16,125 registers have no reset). The flip-flop then joins a scan
chain in metal (Scan in metal only, below).

Many gated branches have every leaf at 8. The rule for a flip-flop behind
such a gate is:

* It joins the net that drives the full leaf's buffer, one level up, and so
  on up the branch's buffers to the first net with room. It is then clocked
  earlier than its neighbours by one buffer stage a level, 0.1 to 0.2 ns at
  the slow corner (0.38 ns in the run with two levels), and the timing
  repair step must show that its paths still meet setup and hold.
* It is never taken past the clock gate. If the gate's own output net is
  full, the stage stops and names the gate, since a flip-flop above the gate
  would lose its enable, and a metal-only change cannot add a gate.
* The reset net is followed up its buffers by the same rule.

The rule was run twice on the 160 MHz grade with the fanout bound lowered
(``ECO_LEAF_FANOUT``): at 2 the flip-flop's leaf counted as full and it
joined a net two buffer levels up, and at 1 every net counted as full and
the stage stopped at the clock port (runs, metal-only ECO).

A fix adds no port. A new error condition reports through an existing bit of
``err_flags``.

ECO procedure
~~~~~~~~~~~~~

No tool computes a functional patch. A fix goes through these steps, each a
make target:

#. The RTL change, with the model, the cases and this document changed to
   match, is kept as patches in ``eco/``. Make applies them to a copy of the
   sources, and the bench runs on the copy.
#. The copy is synthesized with the release's synthesis script. This
   netlist is what the ECO's sign-off compares the layout with.
#. The netlist patch: every net of both netlists gets a signature by random
   simulation from the registers and ports, which keep their names. The
   registers whose next state changed, and the new ones, are traced back
   through the new netlist until a net with the signature of a net of the
   layout is met. The gates passed are mapped onto the spare kinds. Gates of
   the layout whose loads all move to the patch stay in place with their
   output open.
#. The patch's gates are mapped by synthesis with only the spare kinds
   allowed, in the form in which the old next-state net enters the last
   gate before the register. Each gate takes a free spare of its kind
   within 300 um of the centre of the pins that it joins
   (``ECO_SPARE_DISTANCE``, written into the ECO folder's settings); a gate
   with no spare of its kind or realizations in reach stops the stage. A
   gate that drives a register's moved pin takes the spare that shortens
   the path from its latest input's driver through the spare to the
   register; the others take the nearest.
#. A new flip-flop's clock, reset and scan connections are made (Tie-off,
   above, and Scan in metal only, below).
#. The touched nets lose their old wires, and global and detailed routing
   run incrementally on Metal1 to Metal5. The router may also move wires of
   neighbouring nets, the clock tree's among them, on those layers, so the
   figure of nets routed again comes from the sign-off's comparison with the
   start, not from the patch.
#. The timing repair step (below) mends the endpoints that the patch left
   below the flow's margins, with spares only, and the stage fails if an
   endpoint misses at either corner after it.
#. The finish stage's outputs, the scan description, the GDS and the views
   are written to a new layout folder, which has its own sign-off
   configuration with a frozen table. ``make signoff_eco`` with the layout's
   switch (``GRADE=180``, ``OUTLINE=compact`` or ``VARIANT=wide``) runs all
   of it, and the ECO's layout checks time both modes at both corners.

The base layers, from the wells to the contacts, never change. TopVia1 and
TopMetal1, which carry only the supply grid, are held too, and TopMetal2
belongs to the chip. At most the nine masks Metal1 to Metal5 and Via1 to
Via4 change; each ECO's record counts them from a comparison of the two GDS
files.

Timing repair in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch adds gates and wire to paths of the old logic, and a metal-only
change can add, move or resize no cell. The repair step of the ECO stage
(``flow/eco_repair.tcl``) therefore works with free spares and wires only.
It runs on the routed patch, on extracted wires, at the slow corner for
setup and the fast corner for hold, with the flow's constraints and
margins (0.15 ns setup, 0.07 ns hold, from the outline's settings).

* An endpoint is a target when its slack is under its target and under its
  own slack in the base layout, less 1 ps. The hold target is the margin.
  The setup target is the margin and a reserve of 0.05 ns
  (``ECO_SETUP_RESERVE``), because the patch's paths carry wires to spares
  50 to 150 um away, on which sign-off's larger capacitance costs more than
  on the flow's average path: on the 180 MHz grade's rehearsal an endpoint
  at +0.169 ns after repair to the bare margin read -0.006 ns at sign-off.
  An endpoint that the base layout already had under its target is held to
  its base slack.
* For each of the five worst setup targets the step takes the worst path
  and lists the levers that apply to each stage, the slowest stage first.
  Each lever is made, the touched nets are routed globally, the design is
  timed on global-route estimates and the edit is taken back. A trial is
  judged by its gain against the same estimate without it, since
  global-route estimates read about 0.25 ns worse than extraction at this
  size. It is fair when the block's worst setup and hold slack, and the
  setup and hold slack over both corners of every pin on the nets that it
  changes, stay at or above their value without it or their targets. The
  fair trial that gains most is made again and kept.
* After the trials the kept edits' nets, and every net of a trial taken back
  whose wires the global router took, are routed in detail and extracted,
  and the next round starts from the new targets. At most three rounds run
  (``ECO_REPAIR_ROUNDS``).
* A net with more loads than the cells' fanout limit of 8 (their Liberty's
  ``default_max_fanout``, which sign-off's electrical check holds), tie nets
  aside, is a target too: a patch gate's input can join a net that already
  has 8 loads. In each round such a net gets a spare buffer near its driver,
  which takes the loads with the most setup slack, as few as bring the
  driver to the limit, each with at least the split floor below; the trial
  is judged as fair or not as above, and kept if fair.
* The stage fails if an endpoint has negative slack at either corner after
  the last round, if a net stays over the fanout limit, or if a net that had
  wires at the start has none, and it lists every target that stays under
  its target. The unused spares and the tie nets get back their dont_touch.

The levers, and when each applies:

.. list-table::
   :header-rows: 1

   * - lever
     - applies when
     - in the stage
   * - the spare chosen by the timing of the cone that it joins
     - a patch gate drives a register's moved pin, so its wires lie on a
       path of the old logic
     - at the choice of spares; in repair, a patch gate on the path moves to
       the free spare of its realizations that shortens the path's detour
       through it by 10 um or more
   * - the late input at the last gate
     - a register's next state changes; the patch then reads the old
       next-state net at its last gate, so the old logic gains one gate and
       its wire, and nothing more
     - at the netlist patch (``scripts/eco_patch.py``, the kept form)
   * - a spare buffer to split a load
     - a driver on the path has loads off the path whose slack is at least
       0.5 ns (the setup target and 0.3 ns for the buffer)
     - repair, a ``buf_4`` or ``buf_2`` within 160 um of the driver
       (``ECO_REPAIR_DISTANCE``; every site lies within 155 um of a cluster
       on the 155 um grid)
   * - a spare buffer to cut a long wire
     - the driver and the path's load stand 100 um or more apart
     - repair, a buffer within 30% of the length from the wire's middle; it
       drives the path's load and the loads nearer to it than to the driver
   * - a weak driver's load moved to a stronger spare of the same function
     - the path's driver is a ``buf_1`` or ``buf_2``; the spare mix holds no
       stronger gate of another function
     - repair, a ``buf_4`` (or ``buf_2`` for a ``buf_1``) within 160 um takes
       the input and every load; the weak one stays with its output open
   * - a spare delay cell for hold
     - a hold target whose setup slack is at least 1.1 ns (the setup target
       and 0.9 ns, since the cell takes 0.54 to 0.82 ns at the slow corner for
       1 to 39 fF of load)
     - repair, the ``dlygate4sd3_1`` within 160 um in front of the endpoint
   * - a critical net routed again on the upper signal layers
     - not used: the router already chooses layers with their resistance in
       view, and the patch's nets are short; an upper-layer rule for one net
       would need a second global route with other layer bounds, which the
       incremental router does not take
     - no

Scan in metal only
~~~~~~~~~~~~~~~~~~

A used spare flip-flop joins a scan chain in the same stage, so that the
fix costs no test coverage.

* The chain is that of the nearest scanned flip-flop on the same clock
  port. The spare goes right after it: its scan input takes the net that
  reached the next scan input (behind any repair buffers or inverter pairs
  on the way, which stay), and its output drives that next scan input, or
  the ``scan_out`` port where the chosen flip-flop was the last.
* Its scan enable joins the enable net of the chosen flip-flop, or of the
  next one, whichever drives fewer than 8 pins; a flip-flop whose neighbours
  have no room is passed for the next nearest.
* Its clock is the functional leaf from Tie-off, which is a leaf of the
  chain's clock, so the chain keeps one clock and needs no lockup latch.
  Shift hold through the new links is timed by the repair step, since the
  flow's constraints leave the scan enable free.
* The chain is one flip-flop longer. In the rehearsals the chains taken
  grew from 817 to 818 (160 MHz grade and compact derivative), 818 to 819
  (180 MHz grade) and 829 to 830 (2048-wide derivative, whose longest
  chain, and with it the shift count, grows by one). The tester's patterns
  must be generated again from the new netlist.
* The stage reports the chain, the place and the distance. The views write
  the scan description of every layout (``mwi_scan.def``, a DEF SCANCHAINS
  section in chain order, and ``scan_chains.tsv``), and the scan flush holds
  the lengths that it shifts to that description.

Limits
~~~~~~

The procedure stops rather than make a change that the layout cannot carry:

* A patch gate with no free spare of its kind, or of another kind that
  realizes it, within ``ECO_SPARE_DISTANCE`` stops the stage before any
  edit. It reports the gate, its kind, the nearest spare and its distance,
  and the bound. With the bound at 100 um on the 160 MHz grade the stage
  stopped with ``eco: the nearest free spare for eco_gate_12 (or2_1),
  spare_4_6_mux2_1_0, is 134.4 um from the logic it joins, over the bound
  of 100.0 um``. The bound may be raised for one ECO, with the timing that
  the repair step then reports.
* A new flip-flop whose clock branch is full up to its gate stops the stage
  (Tie-off).
* A repair lever that finds no free spare in reach is passed, and the stage
  reports it (``split of NET: no free spare buffer within 160.0 um of its
  driver``). When no lever gains, repair ends, and an endpoint still
  negative fails the stage with the list of misses. The region around a
  cluster holds one buffer of each drive and one delay cell, so a fix that
  needs more than about two buffers in one place exhausts it; the next
  clusters lie 155 um away.
* In each case the fix needs another form of the patch, or a full layout.

2048-wide derivative
--------------------

A derivative SoC dewarps its four cameras at 2048 x 1536 and needs the block
to take frames up to 2048 pixels wide. The released block stops at 1920,
the limit of its requirements, and its 256-word banks hold a grid row of Gx
points up to W = 2024 at S = 8 (Gx = 256). At W = 2048 and S = 8, Gx = 259.
The derivative (sign-off configuration ``mwi_wide``)
takes the kit's 512-word SRAMs and is laid out in an outline of its own. It
is selected by the define ``MWI_WIDE`` in its own design description
(``design_wide.json``), which sets one set of parameters in the package
``mwi_frame_pkg``: the frame limits, the widths of the width field and of the
column counters, the memory depth and address width, and the tiles per tile
row. Without the define the package gives the released values.

The derivative changes the frame limit, the memories and what follows from
them. These stay as in the 160 MHz grade:

* the function and the number formats, bit-exact to the model for bilinear
  and bicubic tables, and coordinates signed 16 bit with 4 fraction bits
  (+2047.9375 covers a 2048-pixel source);
* W a multiple of 4, 64 <= W, 16 <= H <= 1536, spacing 8, 16 or 32, and the
  kernel table of 16 phases x 4 taps;
* latency L = 7 for every kernel, and 4 coordinate pairs per cycle
  (``LANES`` = 4);
* the grid and coordinate streams, the box link, the pass-through and their
  port budgets;
* the clocks, modes, uncertainties and derates, full scan and clock gating;
* the maximum fanout of 16, the IR-drop limit of 3% per rail, the signal
  and grid layers, with TopMetal2 left to the chip;
* the pins, edges, layer and pin order.

A width over 2048 is refused exactly as a width over 1920 is refused by the
released block: the configuration packet is dropped whole and
``err_flags[4]`` is set (interface document, section Configuration packet).
The outline is a 2:1 rectangle, long side east-west, set at the derivative's
RTL freeze from its placed area at 62% utilization and never grown after.
The derivative's workload power goal is 122.5 mW at the typical corner, the
160 MHz grade's 116.7 mW with 5% for the larger memories and die.

Geometry of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Gx = ceil(W / S) + 3 grid columns and ceil(W / 64) tiles per tile row give:

.. list-table::
   :header-rows: 1

   * - W
     - Gx at S = 8
     - Gx at S = 16
     - Gx at S = 32
     - tiles per tile row
   * - 1920 (released limit)
     - 243
     - 123
     - 63
     - 30
   * - 1924
     - 244
     - 124
     - 64
     - 31
   * - 1984
     - 251
     - 127
     - 65
     - 31
   * - 1988
     - 252
     - 128
     - 66
     - 32
   * - 2024
     - 256
     - 130
     - 67
     - 32
   * - 2028
     - 257
     - 130
     - 67
     - 32
   * - 2048 (derivative's limit)
     - 259
     - 131
     - 67
     - 32
   * - 2052 (refused)
     - 260
     - 132
     - 68
     - 33

A grid row uses words 0 to Gx - 1 of a bank, and a vertical result row the
same words of a ping-pong half: at most 259 of the 512 words. A 256-word
bank would hold every width up to 2024. Only the widths 2028 to 2048 at
S = 8 need words 256 to 258, and the kit has no depth between 256 and 512.

Full rate needs Gx + 8 + 5 <= W / 4 (section Window and issue): at W = 2048
and S = 8 that is 272 <= 512. A 2048-wide line takes 512 cycles and a
2048 x 1536 frame 786,432 cycles, plus a frame turn of about 1,600 cycles
(5 x 259 writes, one vertical pass and the next-line window). Four cameras
at 2048 x 1536 and 30 frames/s and one 1920 x 1080 view at 60 frames/s need
125.5 million beats/s, 78% of the 160 MHz cycles.

Box buffer at 32 tiles
^^^^^^^^^^^^^^^^^^^^^^

The box unit keeps 32 tile entries (``TILES``, 30 in the released block) and
its buffer stays at 32 boxes, one tile row exactly at W = 1988 to 2048, as
the testbench's room model holds. The issue rule (section Window and issue)
lets the first beat of a tile row's last line go only when the buffer has
room for every box of that row, and the boxes of a last line are reserved
from its first beat until they are pushed. When H mod 16 = 1, the last line
H - 1 is the last line of a one-line tile row and follows right after line
H - 2, the last line of the row above. Its first beat then waits until the
32nd box of line H - 2 has left: that box is pushed 11 cycles after its
beat's issue cycle (beat, segment, compare and tile registers), leaves the
head register with ``bbox_ready`` high, and the registered free count and
room check see the space about 15 cycles after that issue cycle. So a frame
with 32 tiles (W = 1988 to 2048) and H mod 16 = 1 has one gap of about 15
cycles before its last line and is not a full-rate frame; its other lines
and every frame with H mod 16 not 1, 2048 x 1536 among them, run at full
rate. At 31 tiles whose last tile has n < 16 beats a line (W = 1924 to
1980), the two last boxes of the row above are still counted, so H mod 16 =
1 gives one gap of 16 - n cycles before the last line. 31 full tiles, and 30
or fewer, run at full rate (design review, W2).

Columns past the source
^^^^^^^^^^^^^^^^^^^^^^^

The grid has two columns after the frame. At W = 2048 the nodes of columns
Gx - 2 and Gx - 1 stand at px = 2048 and 2048 + S, so a near-identity grid
would give them x = 2048 and 2048 + S, past the largest coordinate,
+2047.9375. Such a value cannot be written. We state the rule for the chip's
grid generator: a node past the range is written as +2047.9375 (the
saturated value; a wrapped value would be far worse), and the coordinates of
the last grid cell of each line are then off by at most:

.. list-table::
   :header-rows: 1

   * - kernel
     - S = 8
     - S = 16
     - S = 32
   * - bicubic of the model (a = -0.5)
     - 0.5625 px
     - 1.125 px
     - 2.3125 px
   * - bilinear
     - 0.0625 px
     - 0.0625 px
     - 0.0625 px

We computed these with the model's own kernel tables and arithmetic
(``bicubic_kernel`` and ``bilinear_kernel`` of the reference model, the
vertical pass on identical rows and the horizontal pass with its rounding)
over every pixel of a 2048-wide line, once with the two nodes saturated and
once with the exact values in wider arithmetic. The worst pixel is at phase
10 of the last cell (px = 2045, 2042 and 2036 at S = 8, 16 and 32), where the
bicubic weights are (-45, 399, 745, -75)/1024. The error is then
(75 (16 S + 1) - 745) / 16384 px before the output rounding, about 0.07 S:
the outer tap's weight times the S + 1/16 px lost at the last node. The
error is confined to the last S pixels of a line. The bilinear table takes
only the node at 2048, one LSB short, so its error is at most 1/16 px. The
block computes from the nodes it is given exactly what the model computes,
so no check of the block sees it. The derivative's cases include one
2048-wide near-identity bicubic frame that records the figure (design
review, W3). Rows stay within range, since H <= 1536 puts the last row node
at 1536 + 2 S <= 1600.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro (LEF size)
     - word
   * - B0 .. B4
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um)
     - grid point of one column, ``{y, x}``
   * - P0, P1, bits 31:0 (``u_macro_low``)
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um)
     - ``{vy[7:0], vx[23:0]}`` of one column
   * - P0, P1, bits 47:32 (``u_macro_high``)
     - RM_IHPSG13_1P_512x16_c2_bm_bist (236.80 x 191.34 um)
     - ``vy[23:8]`` of one column

The kit has no 512 x 48 macro, so each ping-pong half is a 512x32 and a
512x16 side by side at one address. The areas, from the LEF sizes:

.. list-table::
   :header-rows: 1

   * - choice for one half
     - area
   * - 512x32 + 512x16, both 191.34 um tall (chosen)
     - 79,720 + 45,309 = 125,029 um2
   * - one 512x64, 16 bits unused
     - 784.48 x 191.34 = 150,102 um2
   * - two 256x48, one for each half of the address range
     - 2 x 596.48 x 118.78 = 141,700 um2

The pair is the smallest. Two 256x48 would also need either a multiplexer
between ``A_DOUT`` and the capture register, which the read timing does not
allow, or a second capture register of 48 bits and a multiplexer after it.
All nine macros are 512x32 or 512x16, 191.34 um tall, so they line up in the
two macro rows. In all: seven 512x32 and two 512x16, 5 x 79,720 + 2 x
125,029 = 648,658 um2, against 389,142 um2 of the released seven SRAMs.

Each wrapper keeps the released tie-offs and behaviour (section Memories):
``A_DLY`` tied to 1, BIST inputs tied off with ``A_BIST_EN`` = 0, ``A_BM``
all ones, ``A_MEN`` low when idle and while ``scan_en`` is high, and
``A_DOUT`` straight into a capture register placed at the pins. The half's
wrapper (``mwi_sram_512x48``) drives both macros from the same clock,
enables, write data bits and address, and captures the 48 bits in one
register behind one capture gate, so that the pair reads and writes as one
memory.

Read timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512-word macros read 1.0 to 1.26 ns later than the 256-word ones, and
their read access is longer than the clock period at the slow corner. The
kit's Liberty gives, for ``A_DOUT`` after ``A_CLK`` (rise and fall; the table
runs over the ``A_CLK`` slew, 0.008 to 0.595 ns, and the ``A_DOUT`` load,
0.8 to 64 fF):

.. list-table::
   :header-rows: 1

   * - macro and corner
     - lightest slew and load
     - middle (0.107 ns, 10 fF)
     - worst (0.595 ns, 64 fF)
   * - 512x32, slow
     - 6.38, 6.27 ns
     - 6.45, 6.33 ns
     - 6.69, 6.55 ns
   * - 512x16, slow
     - 6.25, 6.14 ns
     - 6.31, 6.20 ns
     - 6.56, 6.42 ns
   * - 512x32, fast
     - 2.34, 2.30 ns
     - 2.36, 2.33 ns
     - 2.46, 2.42 ns
   * - 512x16, fast
     - 2.29, 2.26 ns
     - 2.32, 2.28 ns
     - 2.42, 2.37 ns
   * - 256x32 and 256x48 (released), slow
     - 5.13 and 5.26 ns
     - 5.19 and 5.32 ns
     - 5.44 and 5.57 ns

The 512x32 reads 1.25 ns later than the 256x32 at every point of the table.
On the finished layouts of release 1.4 the 256-word reads are timed near the
middle of their tables, at 5.15 to 5.34 ns (from each SRAM's read slack and
lead), so at those points the 512x32 reads in 6.40 to 6.54 ns. The input
constraints of the 512-word macros are those of the 256-word ones, apart
from ``A_DIN``:

.. list-table:: Input constraints of the 512-word macros (at a clock slew of
   0.14 ns and a data slew of 0.2 ns, the larger of rise and fall; the
   table's largest value in brackets)
   :header-rows: 1

   * - pin
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``A_ADDR``
     - -0.54 (-0.07) ns
     - 0.79 (1.38) ns
     - -0.13 (0.11) ns
     - 0.29 (0.64) ns
   * - ``A_DIN``, 512x32
     - -0.60 (-0.22) ns
     - 0.77 (1.07) ns
     - -0.10 (0.06) ns
     - 0.22 (0.43) ns
   * - ``A_DIN``, 512x16
     - -0.43 (-0.05) ns
     - 0.60 (0.90) ns
     - -0.04 (0.12) ns
     - 0.16 (0.36) ns
   * - ``A_MEN``
     - 0.50 (0.97) ns
     - 0.32 (0.91) ns
     - 0.25 (0.51) ns
     - 0.12 (0.48) ns
   * - ``A_WEN``
     - 0.49 (0.97) ns
     - 0.32 (0.91) ns
     - 0.25 (0.50) ns
     - 0.12 (0.48) ns
   * - ``A_REN``
     - 0.18 (0.65) ns
     - 0.35 (0.94) ns
     - 0.13 (0.38) ns
     - 0.14 (0.49) ns

Read lead
^^^^^^^^^

The released lead of 1.0 ns was set in the clock-tree script from two
limits: the 256x48 read, 5.57 x 1.05 + 0.25 ns of capture setup + 0.19 ns of
uncertainty = 6.29 ns of the 6.25 ns period, and the SRAM inputs' hold of up
to 1.07 ns at the slow corner against about 0.4 ns of clock to output and
wire. The script taps the register tree one level further up until the
SRAM's clock pin arrives the planned amount before the mean clock of its
read-data registers, so the lead comes in steps of a tree level.

A read-data register (``sg13g2_sdfrbpq_1``, the scan flip-flop of the
design, timed with the cell Liberty that the layout stages and sign-off
read) has a setup of 0.31 to 0.33 ns on the released read paths, not the
0.25 ns that the script assumed. Sign-off applies the 5% derates of the
constraints to the SRAM's access and to the clock branches below the point
where the SRAM's branch leaves the tree (late on the SRAM's, early on the
register's), with the common part credited. The lead that the flow reports
(the late arrival at the registers less that at the SRAM pin, on the mean of
the registers) was 0.12 to 0.17 ns larger than the lead that the timed read
path sees, on all 21 SRAMs of release 1.4's three layouts (the read paths in
the clock-tree stage reports of the layouts of runs ``signoff-13``,
``signoff-180-5`` and ``signoff-compact-6``).

The lead is therefore planned on the table's worst read and on the measured
spread of the released tree:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - read at the table's worst, 6.69 ns x 1.05
     - 7.02 ns
   * - plus capture setup 0.33 ns and uncertainty 0.19 ns, less the period
     - timed lead of at least 1.29 ns
   * - plus the derates on the unshared branches, 0.17 ns at most
     - reported lead of at least 1.46 ns, on the SRAM with the shortest lead
   * - spread of the released tree: a planned 1.0 ns came out at 0.88 to
       1.42 ns after routing on the first layout (runs, first routed layout),
       and at 1.05 to 1.53 ns on release 1.4's layouts, which is 0.12 ns
       below to 0.53 ns above the plan
     - planned lead 1.46 + 0.12 = 1.58 ns, set at 1.6 ns in the first plan
       and at 1.4 ns after the first layouts (Inputs at the longest lead)
   * - expected leads of the finished layout
     - 1.48 to 2.13 ns

At the shortest lead the read keeps 1.48 - 0.17 - 1.29 = +0.02 ns with every
worst case at once (table corner, derate loss, spread), and +0.17 to +0.32 ns
at the released layouts' points (6.40 to 6.54 ns, which need a timed lead of
0.99 to 1.14 ns). The tree of release 1.4 is about 2.4 ns deep and its SRAM
branches leave it about 1 ns below the root, so the tap of a 1.6 ns lead
lies one or two levels higher.
A lead of about 1.35 ns, which follows from 0.25 ns of setup and no derate
on the clock branches, would leave the shortest lead short by about 0.2 ns
(design review, W1). A lead closes the read, so the read path keeps the
released structure: ``A_DOUT`` straight into the capture register, one
cycle after the SRAM's clock edge.

Inputs at the longest lead
^^^^^^^^^^^^^^^^^^^^^^^^^^

The same derates make the lead about 0.07 ns longer for the paths into the
SRAM's inputs, which are launched on the register tree and captured at the
early SRAM clock. At the longest lead, 2.13 + 0.07 = 2.2 ns, the slow corner
leaves for clock to output, logic and wire of each input path 6.25 - 0.19 -
2.2 - setup:

.. list-table::
   :header-rows: 1

   * - input
     - at the released point
     - at the table's worst setup
     - released lead of 1.0 ns, at the released point
   * - ``A_ADDR``
     - 4.40 ns
     - 3.93 ns
     - 5.53 ns
   * - ``A_DIN``
     - 4.46 ns
     - 4.08 ns
     - 5.59 ns
   * - ``A_MEN``, ``A_WEN``
     - 3.36 ns
     - 2.89 ns
     - 4.49 ns
   * - ``A_REN``
     - 3.68 ns
     - 3.21 ns
     - 4.81 ns

The released input paths do not fit that. The worst setup path of the 180
MHz grade (run ``signoff-180-5``, +0.145 ns) runs from
``u_bank_ctl.write_valid`` to ``A_ADDR`` of bank 2 in 4.56 ns: a clock to
output of 0.67 ns into 145 fF, the bank decode, and a ``buf_1`` driving 217 fF
across the band with a slew of 1.37 ns. At 6.25 ns and a lead of 2.13 ns that
path misses by about 0.3 ns (+0.145 + 0.695 - 1.07 x (2.13 - 1.05)), and B2
lies 97 um further east in the derivative. Moved to the longest lead and to
6.25 ns in the same way, the worst input path of each bank in the flow's
timing of release 1.4's three layouts keeps -0.16 to +0.49 ns, and that of
each half +0.32 ns or more, before the gap between the flow's timing and
sign-off (0.16 ns for the worst 5% of endpoints, 0.40 ns on the path above).
A lead bounded for the far bank alone does not close either: the read needs
1.46 ns and the released path to B2 allows about 1.9 ns, a window narrower
than the 0.65 ns spread of the tree.

These estimates led the first plan to give each of the seven memories its
own registers for the inputs that are shared today (a write flag, the write
address, a read flag and the read address, 140 flip-flops in all), with the
lead planned at 1.6 ns. The review of the plan (design review, WP3) found
that the window has no registers to copy, since a half's enable and address
are formed in the cycle of the read. The derivative's first layouts were
therefore built with the released input structure and timed at sign-off
(``--only slack``, slow and fast corners) before any copy was written:

.. list-table:: SRAM clock lead and SRAM timing at sign-off, slow corner
   :header-rows: 1

   * - layout
     - planned lead
     - leads after routing
     - worst read-data setup
     - worst SRAM input setup
     - sign-off slack
   * - ``wide-lead16``
     - 1.6 ns
     - 1.61 to 1.98 ns
     - +0.48 ns
     - +0.34 ns
     - pass
   * - ``wide-3``
     - 1.6 ns
     - 1.40 to 1.82 ns
     - +0.25 ns
     - -0.00003 ns, ``A_MEN`` of P1's 512x32 at a lead of 1.81 ns
     - fail
   * - ``wide-2``
     - 1.4 ns
     - 1.48 to 1.77 ns
     - +0.49 ns
     - +0.42 ns
     - pass
   * - ``wide-4``
     - 1.4 ns
     - 1.41 to 1.62 ns
     - +0.26 ns
     - +0.54 ns
     - pass

On these layouts the released input paths, repaired by the flow at the
derivative's period, fit the longest leads that the tree gave, except on
``wide-3``, where a lead planned at 1.6 ns came out 0.2 ns above the plan at
a half and its memory enable, the input with the largest setup, missed. The
derivative therefore keeps the released input structure, builds no copy
registers, and plans the lead at 1.4 ns. The tree taps the register tree
level by level until the SRAM's clock arrives that early, so the leads come
out 0 to 0.35 ns above the plan, except on the far bank B2 (design review,
WP1), which stops at the level that comes nearest: 1.19 ns after the tree
on estimated wires, with a read estimate of -0.17 ns there, and 1.41 ns
after routing, where its read keeps +0.26 ns at sign-off. At the shortest
routed lead the read keeps the margin only because the routed reads lie
near the middle of the table: at the table's worst read the timed lead of
1.41 - 0.14 ns would leave about -0.02 ns. On ``wide-4`` the read-data
setup, the SRAM input setup and hold are, for each macro, in the
derivative's record (run ``wide-4``). Release 1.7's layout ``r17-wide``,
placed again for the parser's new flip-flop, routed B2's lead at 1.18 ns,
and its read keeps +0.088 ns at sign-off (run ``signoff-wide-5``), the
derivative's worst setup; the same move to the table's worst read as on
``wide-4`` (0.28 ns) would leave about -0.19 ns.

Hold
^^^^

At the fast corner the lead is 0.39 to 0.42 of the slow corner's in release
1.4's layouts, so the longest lead is about 0.85 ns there, 0.90 ns as hold
times it. The read-data register holds when the fastest read, the 512x16's
2.26 ns x 0.95 = 2.15 ns, comes after the lead, the register's hold and the
uncertainty: 2.15 - 0.90 - 0.10 - 0.05 = +1.10 ns, with 0.10 ns the largest
hold of ``sg13g2_sdfrbpq_1`` in its fast table. The read registers hold for
a fast-corner lead up to 2.0 ns.

The SRAM inputs gain hold with the longer lead, and hold repair mends what
is left, with the outline's hold margin of 0.07 ns. On layout ``wide-4`` the
fast-corner leads are 0.59 to 0.70 ns, every SRAM input holds by +0.44 ns or
more at sign-off, and every read-data register by +1.52 ns or more.

Checks
^^^^^^

The derivative's settings give the clock-tree script the planned lead of
1.4 ns. After the tree, and again on the finished layout, the flow's SRAM
report gives for each of the nine macros its lead, the setup slack of every
read-data register, and the setup and hold slack of every SRAM input, at
both corners. The shortest lead is checked against the reads and the longest
against the inputs, and sign-off times every read-data register and every
SRAM input in both modes at both corners (design review, W1).

Bank and ping-pong addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word address is 9 bits (``BANK_ADDR_BITS``, 8 in the released block).
Row r of a frame is written into bank r mod 5 and column c into word c, for
c = 0 .. Gx - 1, as in section Banks. The vertical pass reads word c of its
four banks and writes the vertical result of column c into word c of the
half that it fills, and the window reads word c of the full half. Address
bit 8 is set only for columns 256 to 258, at W >= 2028 and S = 8. The two
macros of a half share ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN``, so a
word of the half is always written and read in both in the same cycle. The
clock pin of each macro has its own early branch after the tree (section
Read timing of the derivative), but both come from the same clock net.

Units of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The package ``mwi_frame_pkg`` holds the parameters that differ, and no other
file tests the define but to choose the SRAM wrappers. The derivative
builds no register that the released block lacks (section Read timing of the
derivative, Inputs at the longest lead):

.. list-table::
   :header-rows: 1

   * - parameter
     - released
     - derivative
   * - ``FRAME_WIDTH_MAX``
     - 1920
     - 2048
   * - ``WIDTH_BITS`` (width field, pixel column counters)
     - 11
     - 12
   * - ``BANK_WORDS``, ``BANK_ADDR_BITS`` (and ``COLUMN_BITS``, Gx and the
       grid column counters)
     - 256, 8
     - 512, 9
   * - ``TILES_PER_ROW``
     - 30
     - 32
   * - ``FRAME_HEIGHT_MAX``, ``HEIGHT_BITS``, ``ROW_BITS``
     - 1536, 11, 8
     - the same

By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - change in the derivative
   * - ``mwi_parser``
     - a header is valid up to W = 2048; the column counter and ``pt_col``
       are 9 bits. Padding, cutting at Gx and the error events are as
       released
   * - ``mwi_config``
     - ``cfg_width`` 12 bits, ``cfg_gx`` 9 bits (Gx up to 259); the height,
       Gy and the kernel table are unchanged
   * - ``mwi_bank_ctl``
     - write address 9 bits; five ``mwi_sram_512x32`` wrappers
   * - ``mwi_vertical``
     - read and write column counters and ``vrd_addr``, ``pp_addr`` 9 bits.
       Rows, weights, the eight multipliers and the pipeline are unchanged
   * - ``mwi_window``
     - ping-pong read address 9 bits, pixel column counters 12 bits; two
       ``mwi_sram_512x48`` wrappers. Issue rule, windows and flags are
       unchanged
   * - ``mwi_bbox``
     - 32 tile entries (``TILES`` = ``TILES_PER_ROW``), ``cfg_width`` 12 bits;
       the box buffer stays at 32 boxes and the tile index at 5 bits
   * - ``mwi_sram_512x32``, ``mwi_sram_512x48``
     - new wrappers with the released wrappers' tie-offs, ``A_MEN`` rule,
       capture register and capture gate
   * - ``mwi_lane``, ``mwi_mul``, ``mwi_beat_delay``, ``mwi_outbuf``
     - none: the coordinate formats, L = 7 and the beat path are unchanged
   * - ``mwi_rx``, ``mwi_passthru``, ``mwi_sync``, ``mwi_reset_sync``,
       ``mwi_clock_gate``
     - none
   * - ``mwi``
     - the widths of the configuration and bank buses

Size and outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We estimate the derivative's placed area by unit from the areas of release
1.1's placement by unit (section Placed units, run ``signoff-8``), adding what
the derivative builds. The box unit holds 62 boxes of 64 bits in 345,298 um2,
about 5,570 um2 a box with its share of the merge and read logic, so two more
tile entries add about 11,100 um2. A flip-flop of the kind the design uses
(``sg13g2_sdfrbpq_1``) is 63.5 um2.

.. list-table::
   :header-rows: 1

   * - part
     - released (um2)
     - derivative, estimate (um2)
     - what changes
   * - lanes (4)
     - 721,995
     - 721,995
     -
   * - vertical pass
     - 150,044
     - 155,000
     - 9-bit columns
   * - receiver, parser, configuration
     - 232,655
     - 233,500
     - 9-bit column counter, 12-bit width field
   * - window and issue
     - 66,184
     - 69,000
     - 9-bit address, 12-bit pixel counters
   * - bank control
     - 22,885
     - 27,000
     - 9-bit address
   * - box unit
     - 345,298
     - 356,400
     - two tile entries
   * - output buffer, beat delay
     - 87,848
     - 87,848
     -
   * - pass-through
     - 24,574
     - 24,574
     -
   * - buffers and top level
     - 122,408
     - 122,408
     -
   * - standard cells
     - 1,773,891
     - about 1,797,700 (+23,800)
     -
   * - SRAMs
     - 389,142
     - 648,658
     - seven 512x32, two 512x16

Synthesis should give about 84,800 cells against the released 84,386 (section
Size). The released outline was sized from run ``place-2``, 1,788,588 um2 of
standard cells after placement and repair. With about 23,800 um2 more and
648,658 um2 of SRAMs, 62% utilization needs a core of (1,812,400 + 648,658) /
0.62 = 3,969,500 um2. The first outline of the derivative is therefore 372
rows of 5882 sites: a core of 2823.36 x 1406.16 um (3,970,096 um2) and a die
of 2842.56 x 1421.28 um (4,040,074 um2, aspect 2.000), with the released
margins of 9.60 um east and west and 7.56 um north and south. The placement of
release 1.4's 160 MHz layout (run ``signoff-13``) has 1,795,726 um2 of
standard cells; on that base the core needs 3,981,000 um2, one row more (373
rows of 5898 sites). The outline is set at the derivative's RTL freeze from
its placed area at 62% by the floorplan script's own count, as the released
outline was, and stands in the derivative's settings from then on. The
estimates above were made before the derivative's first layouts, and those of
the vertical pass, the window and the bank control include 140 input copy
registers (about 8,900 um2) that the derivative does not build (section Read
timing of the derivative).

The derivative's RTL was frozen with its first layout in the estimated
outline (run ``wide-place-1``), which placed 1,825,960 um2 of standard cells
after placement and repair, with scan flip-flops, clock gates and 132 spare
clusters of a first pitch of 157 um (2,112 cells, 29,225 um2) and without fill, and 648,658 um2 of SRAMs: 2,474,618
um2, which at 62% needs a core of 3,991,319 um2 or more. The derivative's
outline is therefore 373 rows of 5898 sites: a core of 2831.04 x 1409.94 um
(3,991,597 um2; 5897 sites would give 3,990,920 um2) and a die of 2850.24 x
1425.06 um (4,061,763 um2, aspect 2.000). It never grows: the derivative's
configuration holds the die to at most 4,061,770 um2, and the floorplan check
holds the core to the placed area of the freeze.

First floorplan
~~~~~~~~~~~~~~~

The derivative keeps the arrangement of the frozen outline (section
Floorplan), since it follows the data flow and every layout of the block has
closed in it. The macros stand in two rows along the north and south edges of
the core, pins facing the standard-cell band: north B0 B1 P0 B2, south B3 B4
P1. Each ping-pong half is its two macros side by side, the 512x32 (bits 31:0,
``u_macro_low``) to the west and the 512x16 (bits 47:32, ``u_macro_high``) to
the east, so that P0 lies over P1 and the ping-pong column stands where the
vertical pass meets the window and the lanes. B0, B1, B3 and B4 lie at the
west end beside the receiver and the vertical pass. B2 stays east of P0, as in
the frozen outline, and moves 97.28 um further east with the wider half (about
1,400 um east of the vertical pass's centroid). Its inputs have the longest
paths; on layout ``wide-4`` they keep +0.54 ns at sign-off at a lead of
1.41 ns.

::

  N | B0 | B1 | P0 low | P0 high | B2 |                          out buffer |
    |  receiver, FIFO      window          lane 0       lane 1              |
  W |== pt_in ======[stage 1]=========================[stage 2]== pt_out ===| E
    |  vertical pass                       lane 3       lane 2    box unit  |
  S | B3 | B4 | P1 low | P1 high |                                          |

The script places every macro from the core's edges and the macros' own LEF
sizes, so it computes the same positions for any core. With w32 = 416.64 um,
w16 = 236.80 um, h = 191.34 um, the gap g = 84 sites = 40.32 um, and the core
from (xl, yl) to (xu, yu):

.. list-table:: Macro positions (lower-left corner; estimated core of 372 rows
   of 5882 sites, xl = 9.60, yl = 7.56, xu = 2832.96, yu = 1413.72 um)
   :header-rows: 1

   * - macro
     - x
     - y, orientation
     - estimated x, y (um)
   * - B0 (512x32)
     - xl
     - yu - h, R0
     - 9.60, 1222.38
   * - B1 (512x32)
     - xl + w32 + g
     - yu - h, R0
     - 466.56, 1222.38
   * - P0 low (512x32)
     - xl + 2 (w32 + g)
     - yu - h, R0
     - 923.52, 1222.38
   * - P0 high (512x16)
     - xl + 3 w32 + 3 g
     - yu - h, R0
     - 1380.48, 1222.38
   * - B2 (512x32)
     - xl + 3 w32 + w16 + 4 g
     - yu - h, R0
     - 1657.60, 1222.38
   * - B3 (512x32)
     - xl
     - yl, MX
     - 9.60, 7.56
   * - B4 (512x32)
     - xl + w32 + g
     - yl, MX
     - 466.56, 7.56
   * - P1 low (512x32)
     - xl + 2 (w32 + g)
     - yl, MX
     - 923.52, 7.56
   * - P1 high (512x16)
     - xl + 3 w32 + 3 g
     - yl, MX
     - 1380.48, 7.56

This is the released row procedure with the half's two macros in the list in
place of one: each macro starts one gap east of the one before. The north row
is 4 w32 + w16 + 4 g = 2,064.64 um long (73% of the estimated core width,
74% in the frozen outline) and the south row 3 w32 + w16 + 3 g = 1,607.68 um
(57%). The east quarter of the core, which holds the box unit and the output
buffer, and the east edge's pins face no macro. The band between the rows is
yu - yl - 2 h = 1,023.48 um tall (1,085.44 um in the frozen outline), and
1,013.48 um of it holds rows.

Rows, halos and gaps are those of the frozen outline. Rows stop 5 um short of
each pin edge and of each macro side (the wells near the SRAMs' sides, see
Floorplan). A hard placement blockage fills each of the seven gaps (four in
the north row, three in the south, counting the gap inside each half) from
the core edge to the end of the pin halo, h + 5 um = 196.34 um deep. Gaps
and halos take about 74,000 um2 of rows beside the 648,658 um2 of the
macros.

Each SRAM wrapper has one read-data capture strip, 20 um deep, just past the
pin halo (y from yu - h - 25 to yu - h - 5 in the north row, yl + h + 5 to yl
+ h + 25 in the south), which holds the wrapper's ``rdata`` and ``read_q``
registers and its ``u_capture_gate``. A bank's strip spans its
macro (416.64 um). A half's strip spans both of its macros and the gap between
them, from the low macro's west side to the high macro's east side (693.76
um): the gap's blockage ends at the pin halo, so the strip is continuous, and
``rdata[31:0]`` lies along the low macro's pins and ``rdata[47:32]`` along the
high one's. The script finds a wrapper's macros as the block instances whose
names end in ``u_macro``, ``u_macro_low`` or ``u_macro_high`` under the
wrapper's instance. Each of the nine macros gets its own early clock branch in
the clock-tree stage, measured against the mean clock arrival of the capture
registers that its own ``A_DOUT`` feeds, and the floorplan check holds every
capture register within 30 um of its own macro's pin edge.

The pass-through stage regions are computed from the die as in the frozen
outline: stage 1 at a third of the die width (x 887.52 to 1007.52 um at the
estimated die), stage 2 from 260 to 140 um short of the east edge (x 2582.56
to 2702.56 um), both in the middle fifth of the die height (y 568.51 to 852.77
um), clear of the macro rows and their strips. The input segment grows with
the die from about 890 to about 950 um. The slew at the stage-1 inputs, 0.358
ns on the frozen outline against the limit of 0.5 ns (section Port buffers and
repair), grows at most with the square of the length, to about 0.41 ns.

Pins keep the 160 MHz grade's edges, layer, pitches and order. Every line of
its pin order moves north by half the difference of the die heights, rounded
to the 0.42 um track, so that each pin keeps its place about the middle of
the height: (1421.28 - 1338.12) / 2 = 41.58 um, 99 tracks, at the estimated
die. The west pins then lie from 209.58 to 1120.14 um, between the keep-outs
of the bank rows at yl + h + 5 = 203.90 um and the die height less 203.90 um
(1217.38 um). The rule keeps the scan pins clear of B3 for any core of 370
rows or more; on a lower die the scan line starts one pitch north of the
south keep-out and the other lines keep the rule. The derivative's pin order
is written in its own file, and the floorplan check holds it to the 160 MHz
order, edge and layer for every pin. In the frozen outline (373 rows, die
height 1425.06 um) the lines move north by 104 tracks, 43.68 um, and the west
pins lie from 211.68 to 1122.24 um, between the keep-outs at 203.90 and
1221.16 um; the north macro row stands at y = 1226.16 um.

.. list-table:: Pins at the estimated die, from the south end of each edge
   :header-rows: 1

   * - edge
     - interface
     - pitch
     - centres (um)
   * - west
     - scan
     - 3.36 um
     - 209.58 to 340.62
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 3.36 um
     - 587.58 to 597.66
   * - west
     - pass-through in
     - 0.84 um
     - 630.00 to 791.28
   * - west
     - grid stream
     - 1.68 um
     - 889.98 to 1110.06
   * - west
     - ``fab_rst_n``, ``fab_clk``
     - 3.36 um
     - 1116.78 to 1120.14
   * - east
     - ``err_flags``
     - 1.68 um
     - 444.78 to 454.86
   * - east
     - bounding box
     - 1.68 um
     - 461.58 to 570.78
   * - east
     - pass-through out
     - 0.84 um
     - 630.00 to 791.28
   * - east
     - coordinates
     - 1.68 um
     - 885.78 to 1110.90

The power grid is the frozen outline's, drawn by the same script (section
Power grid). TopMetal1 straps 4 um wide, VDD and VSS 5 um apart, 100 um
pitch for each net, cross the whole core height, 28 of each net on the
estimated core. Over each macro the Metal5 macro grid (3 um straps at 20 um
for each net) crosses the Metal4 supply pins over the macro's whole 191.34 um
height, 9 or 10 straps of each net against 5 or 6 over the 118.78 um macros,
and joins the TopMetal1 straps that cross the macro. At a 100 um pitch for
each net every macro, down to the 236.8 um of the 512x16, lies under at least
two straps of each net. The feed points are written from the final DEF as for
the released layouts: the chip's assumed TopMetal2 rails, one every 100 um
alternating VDD and VSS, are centred on the straps' height. On the estimated
core (straps from y 7.56 to 1413.72 um) that is 15 rails, the first VDD rail
at y = 10.64 um, 8 of VDD and 7 of VSS, so 224 feed points on VDD and 196 on
VSS. Each macro row lies under one rail of each net (VDD at 10.64 and VSS at
110.64 um over the south row, VSS at 1310.64 and VDD at 1410.64 um over the
north row). The block draws nothing on TopMetal2. The strap pitch, and so the
local drop through the Metal1 rails and via stacks, is unchanged; with the
5% more power of the derivative's goal we expect a static drop near the
1.3 mV that sign-off measured on release 1.4's 160 MHz layout (run
``signoff-13``), scaled by the power, about 1.4 mV, against the limit of 36 mV;
the strap-pitch study's 14.3 mV (section Power grid), at an activity of 0.2,
stays the grid's design margin (design review, WP5). The sign-off of the
frozen outline measures it.
