MWI integration notes
=====================

These notes are for the chip team that places ``mwi`` in the SoC. Port
behaviour is specified in the interface document; this page gives the views
that we hand over, the timing at the block's ports, and what the neighbours
and the chip floorplan must provide or may rely on.

Hand-off views
--------------

``make handoff`` writes the views of the finished layout into one folder,
``handoff`` under the flow's build folder, with a ``SHA256SUMS`` file.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``mwi.gds``
     - routed layout, with the kit's cell and SRAM layouts merged
   * - ``mwi.def``
     - routed layout
   * - ``mwi.lef``
     - abstract: every layer that the block routes on is closed over it, so
       the chip routes over the block only on TopMetal2
   * - ``mwi_slow.lib``, ``mwi_fast.lib``
     - timing views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners
   * - ``mwi.v``
     - netlist, without filler cells
   * - ``mwi_slow.spef``, ``mwi_fast.spef``
     - parasitics of each corner
   * - ``mwi_func.sdc``, ``mwi_shift.sdc`` (160 MHz grade and compact
       derivative) or
       ``mwi_180_func.sdc``, ``mwi_180_shift.sdc`` (180 MHz grade), with
       ``mwi_functional.sdc``, ``mwi_scan_shift.sdc`` and
       ``mwi_crossings.sdc``
     - constraints of the functional and the scan shift mode: each grade's
       two files set the compute period and read the modes' common
       constraints, which read the crossings' file
   * - ``mwi_pin_order.txt``
     - the written pin order (``flow/pin_order.txt``): for each interface
       its edge, layer, first pin centre and pitch, and its ports in order
       from the south end, every bus in bit order
   * - ``mwi_pins.txt``
     - every signal pin with its edge, order along the edge, centre and
       layer, read back from the layout; ``make handoff`` fails if it
       differs from the written order

The views are written as follows:

* The layout is extracted once with the kit's rules (one nominal model), by
  OpenROAD from the DEF, as sign-off extracts it. Each corner's SPEF scales
  the capacitance by 1.12 (slow) or 0.88 (fast), with the resistance
  unchanged, which are the sign-off's RC corners.
* Each timing view is written in a session that loads that corner's
  libraries alone. With both corners loaded, the fast view would take the
  slow corner's clock to output, which hides hold misses at the top.
* The views read the functional constraints without the port drivers
  (``constraints/mwi_views.sdc``, or ``mwi_180_views.sdc``). A driving cell
  on the clock port would be counted into every arc. These files read the
  same common functional constraints as the modes' files, with the drivers
  switched off.
* The views are of the functional mode (``scan_en`` and ``test_mode`` at 0).
  The shift mode has no view. The scan ports still carry the arcs of their
  functional paths.
* In the views, setup and hold arcs include the block's 5% early and late
  derates. Clock to output and the clock tree paths are nominal: at the slow
  corner the latest rising ``bbox_valid`` of release 1.1 is 4.255 ns in the view and
  4.468 ns with the 5% derate, and flat timing with the block's derates
  gives 4.468 ns on the same cell Liberty (section Interface timing). The
  chip's own 5% cell derate, applied to the block's cell as to any other,
  therefore reproduces the block's timing.
* Path exceptions with ``-to`` or ``-through`` are left out of the views.
  They are the crossings' bounds to the synchronisers, which touch no port
  path. The raw resets keep their bound and have no hold arc.
* The mode constraints count each port budget from the mean clock arrival at
  the block's registers. They find the register nearest that mean with the
  SDC helper of the sign-off command (``at_mean_arrival``), so flat timing of
  ``mwi.v`` with its SPEF must source that helper too.

Interface timing
----------------

.. include:: interface_timing.inc

``make compare_views`` compares every port arc of both views with flat
timing of the routed netlist. The flat timing reads the sign-off's SPEF of
each corner, the constraints of the functional mode as the sign-off read
them, and the cell Liberty that the sign-off reads. Its worst setup and hold
slacks must equal the sign-off's. Each arc counts from the clock port, and
the view's table is read at the slews that the required ``sg13g2_buf_4``
driver gives at the ports and at the sign-off's output loads. Clock to
output and the clock tree paths of the views are multiplied by the 5%
derates first. The tolerance is 5 ps on every arc, a tenth of the 50 ps hold
uncertainty.

The views of release 1.7 pass: against the sign-off run of each layout all
6,152 arcs agree within 3.9 ps (160 MHz grade), 3.7 ps (180 MHz grade),
3.5 ps (compact derivative) and 3.7 ps (2048-wide derivative) at both
corners (runs, timing views of release 1.7). They time a gate's inputs that carry one signal one by one, as the
sign-off does. They are written from the cell Liberty that sign-off reads,
revision 0.1.3 of the flow platform. Release 1.0's views, written from the
kit's revision 0.1.4, whose pin capacitances are ranges, were pessimistic
by up to 114 ps on every arc but three (runs, timing views of route-6). A
chip timed with revision 0.1.4 would see the block slower than these views
give, by about as much, and needs views written from that revision (the
views script names the cell Liberty it reads).

The views' SPEF is the sign-off's: on ``route-6`` both corners' files equal
the sign-off's in every line but the date. The fast view's clock to output
is the fast corner's: on ``route-6``, 1.767 ns on the latest rising
``bbox_valid`` with the derate, against 4.468 ns at the slow corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - mean arrival at the registers, slow
     - mean arrival, fast
   * - ``clk``
     - 6.25 ns
     - 0.19 ns
     - 2.374 ns
     - 0.969 ns
   * - ``fab_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 0.30 ns
     - 1.153 ns
     - 0.478 ns

The mean arrivals are those of sign-off run ``signoff-17`` on release 1.7's layout, with the
``sg13g2_buf_4`` port driver of the constraints (up to 0.1 ns of the figure).
The hold uncertainty is 0.05 ns on both.

* The port budgets count from the mean clock arrival at the block's
  registers. The chip's tree must clock the registers that talk to the block
  at that arrival, which the views' clock tree paths (table above) bound.
  The least insertion of ``clk`` is the clock of an SRAM, which the block's
  tree takes early on purpose. The skew of the flip-flops' clocks is
  0.316 ns, and the port registers lie within 0.178 ns of the mean arrival
  (sign-off run ``signoff-17``).
* Both clocks run without a stop in the functional mode, at any rate up to
  the functional ones. The rates and windows of the interface document are
  given at the functional clocks.
* In the scan shift mode both clocks run at 40 ns (25 MHz).

The 180 MHz grade
-----------------

The block comes in two grades with the same ports, pins, outline, function
and latency: the compute clock at 6.25 ns (160 MHz) or at 5.555 ns
(180 MHz) at the slow corner. The grades' LEF abstracts have the same
outline and the same 774 pins in name, direction, layer and shape, so either
grade drops into the same place of the chip floorplan; only the pins'
antenna figures differ. ``make views_180`` writes the faster grade's views
into ``build/flow_180/handoff`` and checks its pins against the 160 MHz
grade's. The port budgets are the same in ns in both grades; the error flags
and test ports keep half the period.

.. list-table::
   :header-rows: 1

   * - clock, 180 MHz grade
     - period
     - setup uncertainty
     - mean arrival at the registers, slow
     - mean arrival, fast
   * - ``clk``
     - 5.555 ns
     - 0.19 ns
     - 2.275 ns
     - 0.919 ns
   * - ``fab_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 0.30 ns
     - 1.138 ns
     - 0.470 ns

The mean arrivals are those of sign-off run ``signoff-180-8`` (release
1.7). The port registers lie within 0.156 ns of the mean arrival. The
interface timing of the 180 MHz grade's views:

.. include:: interface_timing_180.inc

Its views agree with flat timing of the grade's routed netlist under the
sign-off's parasitics and constraints within 3.7 ps on all 6,152 arcs (runs,
timing views of release 1.7).

The compact derivative
----------------------

The compact derivative is the 160 MHz grade's netlist in a smaller outline:
the same ports, function, latency, constraints and port budgets, in a die
of 2537.28 x 1270.08 um (3,222,549 um2) instead of 2676.48 x 1338.12 um. It
does not drop into the 160 MHz grade's place in a chip floorplan, since its
edges and pin positions differ. ``make handoff OUTLINE=compact`` writes its
views into ``build/flow_compact/handoff``.

* Pins are on the same edges and layer, in the same order and at the same
  pitches as in the grades. Every pin lies 34.02 um further south than in
  the grades, measured from the die's south edge, so that the pins keep
  their places about the middle of the lower die. The written pin order is
  ``mwi_pin_order.txt`` in the hand-off (from
  ``flow/pin_order_compact.txt``), and ``mwi_pins.txt`` lists every pin's
  edge, order, layer and position as read back from the layout.
* The supply straps are TopMetal1, 4 um wide, 100 um apart for each net, 25
  for VDD and 25 for VSS. The static IR drop was signed off with the chip's
  assumed TopMetal2 rails every 100 um, VDD and VSS alternating, the first
  VDD rail at y = 35.04 um, which gives 175 feed points on VDD and 150 on
  VSS: the block drops 1.5 mV (0.124% of 1.2 V) at the workload's 114 mW
  (run ``signoff-compact-9``, release 1.7).
* The TopMetal2, metal fill and density notes of the grades hold for the
  derivative too.

.. list-table::
   :header-rows: 1

   * - clock, compact derivative
     - period
     - setup uncertainty
     - mean arrival at the registers, slow
     - mean arrival, fast
   * - ``clk``
     - 6.25 ns
     - 0.19 ns
     - 2.095 ns
     - 0.865 ns
   * - ``fab_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 0.30 ns
     - 1.153 ns
     - 0.477 ns

The mean arrivals are those of sign-off run ``signoff-compact-9`` (release
1.7), 0.28 ns earlier at the slow corner than the 160 MHz grade's, since the
tree is shorter. The port registers lie within 0.153 ns of the mean arrival.
The interface timing of the derivative's views:

.. include:: interface_timing_compact.inc

Its views agree with flat timing of the derivative's routed netlist under the
sign-off's parasitics and constraints within 3.5 ps on all 6,152 arcs (runs,
timing views of release 1.7). Release 1.3's views read the hold of
``coord_tready`` for a falling input 16.0 ps above flat timing; the views
now time a gate's inputs that carry one signal one by one, as the sign-off
does (runs, timing views of the compact derivative).

The 2048-wide derivative
------------------------

The 2048-wide derivative ``mwi_wide`` takes frames up to 2048 x 1536. It has
the 160 MHz grade's ports, function, latency L = 7, throughput, clocks,
modes, constraints and port budgets, nine 512-word SRAMs instead of seven
256-word ones, and an outline of its own: a die of 2850.24 x 1425.06 um
(4,061,763 um2) instead of 2676.48 x 1338.12 um. It does not drop into the
160 MHz grade's place in a chip floorplan. ``make handoff VARIANT=wide``
writes its views into ``build/flow_wide/handoff``, with the files of the
table above and the 160 MHz grade's constraint files.

* Frames: 64 <= W <= 2048 with W a multiple of 4, 16 <= H <= 1536 and S in
  {8, 16, 32}. A width over 2048 is dropped with ``err_flags[4]``, as a
  width over 1920 is by the grades. Every other frame rule is the grades'.
* Pins are on the same edges and layer, in the same order and at the same
  pitches as in the grades. Every pin lies 43.68 um (104 tracks) further
  north than in the grades, measured from the die's south edge, so that the
  pins keep their places about the middle of the taller die. The west pins
  lie from 211.68 to 1122.24 um, between the SRAM rows. The written pin order
  is ``mwi_pin_order.txt`` in the hand-off (from ``flow/pin_order_wide.txt``),
  and the floorplan check holds it to the 160 MHz grade's order, edge and
  layer for every pin. The LEF abstract has the grades' 774 pins.
* The supply straps are TopMetal1, 4 um wide, 100 um apart for each net, 28
  for VDD and 28 for VSS. The static IR drop was signed off with the chip's
  assumed TopMetal2 rails every 100 um, VDD and VSS alternating, the first
  VDD rail at y = 12.53 um, which gives 224 feed points on VDD and 196 on
  VSS: the block drops 2.0 mV (0.169% of 1.2 V) at the workload's 120 mW
  (run ``signoff-wide-5``).
* The TopMetal2 and metal fill notes of the grades hold for the derivative
  too. Its density has not been measured.

Memories and their clock lead
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid-row banks B0 to B4 are ``RM_IHPSG13_1P_512x32_c2_bm_bist``. Each
ping-pong half P0 and P1 is a 512x32 (bits 31:0) and a
``RM_IHPSG13_1P_512x16_c2_bm_bist`` (bits 47:32) side by side at one
address. The nine macros take 648,658 um2 in two rows along the north and
south edges (north B0 B1 P0 B2, south B3 B4 P1).

The 512-word macros read in 6.27 to 6.69 ns at the slow corner, longer than
the 6.25 ns period, so each macro's clock pin is clocked early against its
read-data registers: 1.4 ns is planned in the clock-tree stage, against the
grades' 1.0 ns. The least insertion of ``clk`` in the views (0.422 ns at the
slow corner) is therefore an SRAM's clock pin. After routing the leads are
(layout ``r17-wide``, the flow's SRAM reports, ``make sram_timing
VARIANT=wide``, with the worst read-data setup slack of each macro at
sign-off, run ``signoff-wide-5``, ``scripts/sram_slacks.py``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - macro
     - lead, slow
     - lead, fast
     - read-data setup, slow
   * - B0, B1
     - 512x32
     - 1.675, 1.697 ns
     - 0.722, 0.728 ns
     - +0.585, +0.608 ns
   * - B2
     - 512x32
     - 1.184 ns
     - 0.509 ns
     - +0.088 ns
   * - B3, B4
     - 512x32
     - 1.663, 1.635 ns
     - 0.715, 0.704 ns
     - +0.567, +0.542 ns
   * - P0, bits 31:0 and 47:32
     - 512x32, 512x16
     - 1.475, 1.448 ns
     - 0.632, 0.618 ns
     - +0.395, +0.486 ns
   * - P1, bits 31:0 and 47:32
     - 512x32, 512x16
     - 1.441, 1.568 ns
     - 0.617, 0.659 ns
     - +0.347, +0.570 ns

B2's read is the derivative's worst setup path. Every SRAM input keeps
+0.555 ns of setup or more at the slow corner and +0.383 ns of hold or more
at the fast corner, and every read-data register +1.47 ns of hold (run
``signoff-wide-5``; ``runs/wide-srams-signoff-wide-5.tsv``).

The kit gives no minimum cycle time for the 512-word macros: their data
sheet calls them one-cycle memories, and their Liberty has no minimum period
on ``A_CLK``, only a pulse width of 0.4 ns. The vertical pass reads four
banks and writes a half in every cycle of a pass, so the derivative assumes
that a macro completes an access in one 6.25 ns period at the slow corner
although its read is longer. No timing check can show an access cut short. This
assumption is open (design review, WP2). A transistor-level simulation of the
kit's netlists (``tests/sram_cycle``) returned the right word at the capture
point in three consecutive reads at 6.25 ns at the slow corner, and also at
4.5 ns, where the next clock edge comes before the data settles. It did so
for the 512x16 without wire parasitics, and for the 512x32 with its array
cut to the addressed rows, without and with an estimate of the bit-line and
word-line wiring (access 5.06 ns in both). The kit has no extracted netlist
of the macros, so the wiring outside the array, coupling and mismatch were
not simulated.

Power, clocks and scan
^^^^^^^^^^^^^^^^^^^^^^

The derivative's workload power goal is 122.5 mW at the typical corner, the
160 MHz grade's 116.7 mW with 5% for the larger memories and die. Run
``signoff-wide-5`` measured 120.45 mW, of which the nine SRAMs take
19.89 mW (the 160 MHz grade's seven: 14.39 mW, run ``signoff-17``).

.. list-table::
   :header-rows: 1

   * - clock, 2048-wide derivative
     - period
     - setup uncertainty
     - mean arrival at the registers, slow
     - mean arrival, fast
   * - ``clk``
     - 6.25 ns
     - 0.19 ns
     - 2.177 ns
     - 0.912 ns
   * - ``fab_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 0.30 ns
     - 1.147 ns
     - 0.475 ns

The mean arrivals are those of run ``signoff-wide-5``, 0.20 ns earlier at
the slow corner than the 160 MHz grade's. The port registers lie within
0.140 ns of the mean arrival. The scan chains are those of the grades in
number and clock: ``scan_in[0..2]`` carry 744 ``fab_clk`` flip-flops each,
``scan_in[3..19]`` 828 or 829 ``clk`` flip-flops each (14,092, with the 80
register copies of the cloning step), so 829 shift cycles load every chain.
The interface timing of the derivative's views:

.. include:: interface_timing_wide.inc

Its views agree with flat timing of the derivative's routed netlist under the
sign-off's parasitics and constraints within 3.7 ps on all 6,152 arcs at
both corners (``make compare_views VARIANT=wide`` on layout ``r17-wide``;
runs, timing views of release 1.7).

Full rate at 32 tiles
^^^^^^^^^^^^^^^^^^^^^

Frames from 1988 to 2048 pixels wide have 32 tiles a tile row, and the box
buffer holds 32 boxes, one tile row exactly. Such a frame runs at full rate
when H mod 16 is not 1, 2048 x 1536 among them. When H mod 16 = 1, the last
line is a one-line tile row that follows right after the last line of the
row above, and its first beat waits until the 32nd box of that row has left:
one gap of about 15 cycles before the last line (specification, section Box
buffer at 32 tiles; design review, W2). The frame still leaves with all its
lines, flags and boxes. Frames from 1924 to 1980 pixels wide have 31 tiles,
the last of n = (W - 1920) / 4 beats a line, and with H mod 16 = 1 their last
line waits 16 - n cycles for the two last boxes of the row above. W = 1984
and 30 tiles or fewer run without a gap. A source that needs every line at
full rate keeps H mod 16 from 1 at these widths, or allows that gap.

Columns past a 2048-wide source
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid has two columns after the frame. At W = 2048 their nodes stand at
px = 2048 and 2048 + S, past the largest coordinate, +2047.9375. The chip's
grid generator must write such a node as +2047.9375, the saturated value,
never a wrapped one. The coordinates of the last grid cell of each line, its
last S pixels, are then off by at most (specification, section Columns past
the source; design review, W3):

.. list-table::
   :header-rows: 1

   * - kernel
     - S = 8
     - S = 16
     - S = 32
   * - bicubic of the reference model (a = -0.5), a grid that maps x to itself
     - 0.5625 px
     - 1.125 px
     - 2.3125 px
   * - bilinear, the same grid
     - 0.0625 px
     - 0.0625 px
     - 0.0625 px

The block computes from the nodes it is given what the model computes, so
no check of the block sees the error. It grows with how far past the range
the nodes would lie: with the grid's x shifted by up to half a pixel the
model gives up to 0.5625, 1.1875 and 2.375 px for bicubic and 0.5 px for
bilinear (the derivative's cases, section Saturation past the right edge).
Rows stay within range, since H <= 1536.

Power-up and resets
-------------------

* Assert ``rst_n`` and ``fab_rst_n`` together at power-up. The receiver's
  FIFO pointers are cleared only while both are low.
* Hold them low with both clocks running for at least the longer of the
  interface document's minimum lengths: ``rst_n`` 16 ``clk`` and 6
  ``fab_clk`` cycles, ``fab_rst_n`` 6 ``fab_clk`` and 8 ``clk`` cycles (100 ns
  and 60 ns at the functional clocks).
* After the later release, ``grid_tready`` rises within about 20 ``clk``
  cycles. The grid source must then send a configuration packet before any
  grid row; until one is accepted, grid beats are dropped and
  ``err_flags[5]`` is set.
* Either reset may later be asserted alone, with the outcome given in the
  interface document.
* ``test_mode`` must be 0 in functional operation. It bypasses the reset
  synchronisers for scan.

Neighbours
----------

* The pass-through bus is delayed by exactly two ``clk`` cycles through two
  flop stages that have no reset. Resets of ``mwi`` do not disturb the ISP to
  display path, but ``clk`` must run. After power-up ``pt_out_valid`` is
  unknown until ``pt_in_valid`` has been driven for two cycles.
* Each ``pt_in_*`` pin meets one ``sg13g2_buf_4`` input (3.7 fF in the kit's
  typical Liberty), from run ``ports-1`` on; on ``route-6`` it met a
  ``buf_1`` or a delay cell (1.5 to 2.3 fF).
* The fetch engine must not wait for a bounding box before it takes
  coordinates. Boxes leave in raster order of the 64 x 16 tiles, each once
  its tile's last line has been issued, about 15 lines after the tile's first
  coordinates.
  Up to 32 boxes wait while ``bbox_ready`` is low. Issue of a tile row's
  last line waits until the buffer has room for all its boxes, so none is
  dropped.
* The fetch engine may hold ``coord_tready`` low until it sees
  ``coord_tvalid``. Coordinates keep the fixed latency L = 7 from the
  intermediate-row read for every beat that follows 7 cycles without a
  stalled cycle, which is what its fixed-depth tag delay line needs.
* The intermediate-row read of a beat is the cycle in which its four columns
  are read from the window registers. At S = 32 one column serves 8 beats;
  the latency is counted from each beat's own read of the window, not from
  the SRAM read of the column.

Frame limits
------------

The block accepts 64 <= W <= 1920 with W a multiple of 4, 16 <= H <= 1536
and S in {8, 16, 32}. The lower limits and the multiple of 4 are rules of this
block that the requirements do not state; they are open with the customer.
Frames with Gx + 13 > W / 4 (at S = 8, narrower than 128 pixels) can run below
the full rate, with a gap of at most Gx + 13 - W / 4 cycles at a line turn.

Scan
----

Every flip-flop but the unused spare ones is on a chain of its own clock's
flip-flops, stitched by location after placement. Chains start and end near
the west edge. ``scan_in[0..2]`` to ``scan_out[0..2]`` carry the
``fab_clk`` flip-flops and ``scan_in[3..19]`` to ``scan_out[3..19]`` the
``clk`` ones. The order of every chain is in the layout's scan description
(``mwi_scan.def``, a DEF SCANCHAINS section, in the hand-off folder).

.. list-table:: Flip-flops a chain, from the scan descriptions of the released layouts and of their ECO layouts
   :header-rows: 1

   * - layout
     - ``fab_clk`` chains
     - ``clk`` chains
     - scanned flip-flops
   * - 160 MHz grade
     - 3 of 744
     - 14 of 817, 3 of 818
     - 16,124
   * - 180 MHz grade
     - 3 of 744
     - 14 of 818, 3 of 819
     - 16,141
   * - compact derivative
     - 3 of 744
     - 13 of 817, 4 of 818
     - 16,125
   * - 2048-wide derivative
     - 3 of 744
     - 2 of 828, 15 of 829
     - 16,323
   * - each ECO layout
     - as its base
     - one chain one longer, with the used spare flip-flop
     - one more

* Shift with ``test_mode`` = 1 and ``scan_en`` = 1, both clocks at 40 ns.
  The longest chain sets the shift count: 818, 819, 818 and 829 cycles on
  the four layouts, and 830 on the derivative's ECO layout. No chain holds
  two clocks, so no lockup latch is needed.
* ``test_mode`` = 1 bypasses the reset synchronisers, so that shifting never
  pulses a domain reset. Every clock gate takes ``scan_en`` as its test
  enable.
* The counts include the register copies of the cloning step on the ``clk``
  chains. The scan flush shifts every chain of the routed netlist and holds
  its length to the scan description. The unused spare flip-flops (135 on
  the 160 MHz grade) are on no chain.

Physical
--------

* The outline is 2676.48 x 1338.12 um and is frozen.
* The block holds no decoupling cells. Its free sites hold filler cells only.
* Signal pins are on Metal3, placed from the written pin order. West edge:
  grid stream, pass-through inputs, clocks, resets and test ports. East
  edge: coordinates, boxes, pass-through outputs and ``err_flags``. Each
  pass-through output pin stands at the height of the same input bit.
* The block's supply pins VDD and VSS are TopMetal1 straps: vertical, 4 um
  wide, 100 um apart for each net, VDD and VSS 5 um apart. TopMetal2 is left
  to the chip, and the block holds no TopMetal2 shape (checked on the GDS).
* The static IR drop is signed off with the block fed where the chip's
  TopMetal2 rails would cross the straps. The assumed chip grid has
  horizontal TopMetal2 rails every 100 um, VDD and VSS alternating, so each
  net every 200 um, centred on the straps' height (182 feed points on VDD,
  189 on VSS, in the sign-off configuration). With that grid the block drops
  3.4 mV (0.28% of 1.2 V) at the workload's 115 mW in run ``signoff-17``, at
  a pass-through input buffer of the west edge, so nearly all of the 3%
  limit is left to the chip's own grid. A sparser chip
  grid must be checked again.
* Wide TopMetal2 lines need 5 um between them where one is wider than 5 um
  and they run side by side for over 50 um (the kit's rule TM2.bR). A chip
  grid of rails 10 to 20 um wide at a 100 um pitch keeps that easily; the
  chip's straps over the block must be drawn to it too.
* The block's GDS holds no metal fill, and the chip's fill must bring the
  metal layers over the block into range. The kit's density rules on the
  GDS of each release 1.4 layout (Whole sign-off of the finished layout,
  section Extra rules and density on release 1.4's layouts) give:

  .. list-table::
     :header-rows: 1

     * - layer
       - 160 MHz
       - 180 MHz
       - compact
       - the kit's range
     * - Activ
       - 35.60%
       - 35.65%
       - 36.41%
       - 35 to 55% (met)
     * - GatPoly
       - 21.98%
       - 21.98%
       - 20.50%
       - at least 15% (met)
     * - Metal1
       - 30.19%
       - 30.23%
       - 32.21%
       - 35 to 60%
     * - Metal2
       - 12.93%
       - 12.85%
       - 13.97%
       - 35 to 60%
     * - Metal3
       - 16.03%
       - 15.92%
       - 17.55%
       - 35 to 60%
     * - Metal4
       - 13.67%
       - 13.62%
       - 14.66%
       - 35 to 60%
     * - Metal5
       - 10.70%
       - 10.74%
       - 11.80%
       - 35 to 60%
     * - TopMetal1
       - 7.83%
       - 7.83%
       - 7.79%
       - 25 to 70%
     * - TopMetal2
       - 0%
       - 0%
       - 0%
       - 25 to 70%

  Metal2 to Metal5 also miss the 25% coverage of every 800 x 800 um window
  (rule Fil.h, 18 windows each). The chip's fill must therefore cover
  Metal1 to Metal5, TopMetal1 and TopMetal2 over the block; Activ and
  GatPoly are in range without it. Fill inside the block's outline must be
  drawn from the block's GDS, so that it keeps the kit's spacing to the
  block's wires.

Spare cells and metal-only ECOs
-------------------------------

Every layout of release 1.4 holds spare cells, so that a late logic fix in
the block needs new masks for Metal1 to Metal5 and Via1 to Via4 only. The
clusters stand on a square grid over the standard-cell rows, none in the
SRAM halos, the capture strips, the pass-through stage regions or the middle
of the configuration unit's kernel table. Each cluster has the 16 cells
below; the tables and pictures of each layout are in the runs (spare cells).

.. list-table::
   :header-rows: 1

   * - cells of a cluster
     - use in a fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``, ``sg13g2_inv_1``
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - terms, enables and compares
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - repeaters and hold delay
   * - ``sg13g2_sdfrbpq_1``
     - a state bit
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the cluster's tie-offs

.. list-table::
   :header-rows: 1

   * - layout
     - grid pitch
     - clusters
     - spare cells
     - share of the placed cells
     - distance from a site to a cluster: 99% within / farthest
   * - 160 MHz grade
     - 155 um
     - 135
     - 2,160
     - 2.1%
     - 120 / 173 um
   * - 180 MHz grade
     - 155 um
     - 135
     - 2,160
     - 2.1%
     - 120 / 173 um
   * - compact derivative
     - 150 um
     - 127
     - 2,032
     - 2.0%
     - 107 / 149 um

Spare instances are named ``spare_C_R_KIND_N`` after their grid column and
row; their inputs sit on the cluster's tie nets ``spare_C_R_low`` and
``spare_C_R_high``, and their outputs are open. They hold no state that
matters: a spare flip-flop has its clock tied low and its reset high, and
is on no scan chain. The views show no spare.

Metal-only ECO procedure
------------------------

A late logic fix is made by the block's team as a script on the released
database of whichever layout the chip carries (specification, Spare cells and
ECOs). A chip team that takes such a fix can expect these steps, all run by
one command from a checkout of the release commit:

#. The fix is written as patches in ``eco/``: the RTL, the model and its
   cases, the bench's list of runs and the documents. The released sources
   stay as they are, so the released layout rebuilds bit for bit.
#. ``make signoff_eco`` with the layout's switch (none for the 160 MHz
   grade, ``GRADE=180``, ``OUTLINE=compact`` or ``VARIANT=wide``) rebuilds
   the released layout if the build folder lacks it, applies the patches to
   a copy of the sources, runs the bench on the copy, synthesizes it, and
   finds the netlist patch by comparing the two netlists by function.
#. The ECO stage connects free spare cells for the patch, puts a new
   flip-flop on a clock leaf and reset net of its domain and into the
   nearest scan chain, routes only the touched nets again, and repairs any
   path that the patch left under the flow's margins with spare buffers,
   spare delay cells or another choice of spares. It stops with a message,
   before or after the edit, where no spare lies in reach, a clock branch is
   full up to its gate, or an endpoint still misses.
#. The new layout is signed off against the released one with the layout's
   ECO configuration, whose frozen table holds every base layer, the pins,
   pin order, outline, placement, TopMetal1 and TopVia1, with the same
   limits and goals as the released layout, and the project's own checks:
   the proof of the ECO netlist against the new synthesis, both modes at
   both corners, the mask comparison, the four-state reset check, the scan
   flush with the new flip-flop in its chain, the fix's own case on the
   netlist, and the latency.

The chip then gets a new GDS, DEF, netlist, SPEF at both corners, timing
views and scan description, with the same LEF and pins. Only Metal1 to
Metal5 and Via1 to Via4 change. The scan chain that took the new flip-flop
is one longer, so the test patterns must be generated again from the new
netlist and scan description.

The procedure was rehearsed on all four layouts with release 1.4's change
(W a multiple of 16); the records are in the runs (metal-only ECO).
