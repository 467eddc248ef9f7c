2048-wide derivative: runs wide-place-1 to wide-4 and sign-off run signoff-wide-1
===================================================================================

The 2048-wide derivative ``mwi_wide`` is the 160 MHz grade with frames up to
2048 x 1536: its own RTL setting (define ``MWI_WIDE``), nine 512-word
macros instead of the seven 256-word ones, and an outline of its own
(specification, section 2048-wide derivative). ``make ... VARIANT=wide``
builds it from ``design_wide.json`` into ``build/synth_wide`` and
``build/flow_wide``, with the settings of ``flow/settings_wide.tcl``, and
signs it off with ``signoff/mwi_wide.toml``. Beside the locked limits that
configuration holds two goals: the die at most 4,061,770 um2 and the
workload power at most 122.5 mW at the typical corner.

Every run below starts from the derivative's synthesized netlist (86,691
cells, 16,243 flip-flops) and runs in a layout folder of its own, with 8
threads. All but wide-place-1 run to the finished layout and GDS. The runs
were made before commit 77192c1, which committed the settings of wide-4.
The settings that each run used are in its folder (``settings.tcl``), and
they differ from wide-4's only in the outline, the spare pitch and the SRAM
clock lead, as the table gives them. Slack in the table is the flow's own
timing: ideal clocks at placement, extracted wires after routing.
Sign-off slack is from ``signoff run signoff/mwi_wide.toml --only slack``
(with ``electrical`` on wide-3 and wide-4) on each finished layout. Cell
area is the standard cells without fill, by the LEF's sizes.

Runs
----

.. list-table:: Placement slack is the flow's timer after placement's repair, with ideal clocks; the global route's edges over their adjusted capacity are given after the routing stage's global route and after its repair, all with free tracks; routed slack is the mode timing of the finished layout (functional mode, setup at the slow corner, hold at the fast one)
   :header-rows: 1

   * - run (folder)
     - change
     - placed setup, ns
     - global route, edges / tracks over
     - routed setup / hold, ns
     - SRAM leads after routing, slow, ns
     - cell area, um2
     - sign-off setup / hold, ns
   * - wide-place-1 (``build/flow_wide_place1``)
     - estimated outline, 372 rows of 5882 sites; spare pitch 157 um
     - -0.987
     - not routed
     - not routed
     -
     - 1,825,960 (placed)
     - not run
   * - wide-lead16 (``build/flow_wide_lead16``)
     - frozen outline, 373 rows of 5898 sites; spare pitch 158 um; lead 1.6 ns
     - -0.989
     - 21 / 21, then 24 / 24
     - +0.349 / +0.072
     - 1.61 to 1.98
     - 1,887,114
     - +0.316 / +0.071
   * - wide-2 (``build/flow_wide_run2``)
     - lead 1.4 ns (placement of wide-lead16)
     - -0.989
     - 30 / 30, then 33 / 34
     - +0.160 / +0.069
     - 1.48 to 1.77
     - 1,894,584
     - +0.059 / +0.069
   * - wide-3 (``build/flow_wide_run3``)
     - spare pitch 155 um; lead 1.6 ns
     - -0.989
     - 23 / 24, then 25 / 26
     - +0.211 / +0.072
     - 1.40 to 1.82
     - 1,896,302
     - -0.00003 / +0.073 (fail)
   * - wide-4 (``build/flow_wide``)
     - lead 1.4 ns (placement of wide-3); the derivative's layout
     - -0.989
     - 18 / 19, then 20 / 21
     - +0.172 / +0.072
     - 1.41 to 1.62
     - 1,882,884
     - +0.136 / +0.065

Every routed run ended with 0 router and 0 antenna violations. The placed
setup slack is that of the SRAM read paths, about 300 read-data registers
at -0.99 ns, because the early SRAM clocks are built with the tree: with
ideal clocks the 512x32 read does not fit the period. Every routed run met
setup and hold in the flow's timing.

wide-place-1: the placed area of the RTL freeze
-----------------------------------------------

The first layout used the outline estimated in the specification, 372 rows
of 5882 sites (die 2842.56 x 1421.28 um), and ran to placement. After
placement and repair it held 1,825,960 um2 of standard cells with scan
flip-flops, clock gates and 132 spare clusters (the pitch of 157 um gave
162 grid points), without fill, and the nine macros with 648,658 um2
(``2_place.rpt``)::

    utilization: 62.3% (cells 1825960 um2, SRAMs 648658 um2, core 3970096 um2)

Together that is 2,474,618 um2, which at 62% wants a core of 3,991,319 um2
or more. The derivative's outline was frozen at the next size of the 2:1
rule: 373 rows of 5898 sites, a core of 2831.04 x 1409.94 um
(3,991,597 um2) and a die of 2850.24 x 1425.06 um (4,061,763 um2, aspect
2.000). It stands in the derivative's settings with the freeze's placed
area, which the floorplan check holds the core to. wide-4 placed at 62.0%
of the frozen core by the same count.

wide-lead16: the frozen outline with the planned lead of 1.6 ns
---------------------------------------------------------------

The first layout in the frozen outline kept the read-timing plan of the
time: every SRAM's clock pin 1.6 ns early. The spare pitch was 158 um, the
least pitch of an 18 x 9 grid on the new core, and gave 132 clusters, with
a hole of 6 grid points in the kernel-table area: 99% of the sites within
186 um of a cluster and the farthest 250 um away (the layout's spare-cell
table). The leads came out at 1.61 to 1.98 ns after routing, 0.01 to 0.38 ns
above the plan. At sign-off every read-data register kept +0.48 ns or
more, every SRAM input +0.34 ns or more, and the worst path was a lane's
final sum, ``g_lane[3].u_lane.sum_x_q[23]``, at +0.316 ns.

wide-2: the lead planned at 1.4 ns
----------------------------------

The same placement with a lead of 1.4 ns, to give the SRAM inputs more of
the period. The leads came out at 1.48 to 1.77 ns. Sign-off kept +0.49 ns
on the reads and +0.42 ns on the inputs, so the reads close with the
smaller lead on this tree. The worst path, at +0.059 ns, was a first product
stage of lane 2 (``g_lane[2].u_lane.g_tap[0].u_mul_y.partial_low_q[29]``
from ``weights_q[4]``): the routing stage's first extraction read -0.107 ns
before its repair.

wide-3: the spare pitch of 155 um, with the lead of 1.6 ns
----------------------------------------------------------

The spare pitch went to the released 155 um, which gives 19 x 10 = 190 grid
points and 135 clusters and fills the kernel-table hole (99% of the sites
within 136 um of a cluster, the farthest 183 um away on wide-4, whose
placement is the same). The lead went back to 1.6 ns. The leads came out at
1.40 to 1.82 ns: the far bank B2 stops at the level that comes nearest, and
the others lie up to 0.22 ns above the plan. Sign-off failed by 26 fs on one
of 33,179 endpoints (``build/flow_wide_signoff_slack3.log``; the run's
folder was reused for wide-4)::

    FAIL  slack        38 of 39 items passed, 137 s
            fail setup/func/slow_1p08V_125C: -2.6e-05 ns (at least 0), u_window.stream_tag2_valid$_DFF_PP0_/Q
              to u_window.g_half[1].u_sram.u_macro_low/A_MEN; 1 of 33179 endpoints miss, by 2.6e-05 ns in all

The memory enable of P1's 512x32 is the input with the largest setup (0.50 ns
at the released point, 0.97 ns at the table's worst), it is shared with the
512x16 of the half over a net of about 450 um, and its macro had a lead of
1.81 ns.

wide-4: the lead of 1.4 ns with the pitch of 155 um (kept)
----------------------------------------------------------

wide-3's placement with wide-2's lead. The leads came out at 1.41 to
1.62 ns, B2 the shortest, and after the tree, on estimated wires, at 1.19 to
1.63 ns, where B2's read estimate was -0.17 ns. After routing every read
kept +0.26 ns or more at sign-off (B2) and every SRAM input +0.54 ns or more
(B2's ``A_ADDR[3]``). The worst path is again a lane's final sum at
+0.136 ns, and hold is +0.065 ns at the fast corner. The global route ended
with 20 edges over their adjusted capacity, the fewest of the runs. wide-4's
settings are those of ``flow/settings_wide.tcl``, and ``build/flow_wide``
holds it: its routed DEF is ``22b87893bec6...`` and its netlist
``edf89d19a58c...``.

The derivative therefore keeps the released input structure of the SRAMs,
and the read-timing plan stands at 1.4 ns (specification, Read timing of the
derivative). Each macro's lead and slacks on wide-4 and on release 1.4's
160 MHz layout are in the table below.

Sign-off run signoff-wide-1
---------------------------

``make signoff VARIANT=wide`` at commit 77192c1 found every stage of
``build/flow_wide`` current, so it signed off wide-4's DEF, and ran the
sign-off command and the 8 own checks. Every check of the command passed but
``record``, which needs a row of ``runs/signoff.csv`` for the new
configuration, as on the compact derivative's first sign-off::

    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mwi_wide: run once with --record, and commit it
    SIGNOFF FAIL mwi_wide (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The goals passed with the macro area (648,658 um2, locked), the die
(4,061,763 um2 against at most 4,061,770) and the power (121.11 mW against at
most 122.5). All 8 own checks passed: the floorplan check (175,721 checks,
with the derivative's pin order against the 160 MHz grade's), no TopMetal2,
the layout and mode timing (stage-1 slew worst 0.368 ns against 0.5 ns),
equivalence of the routed netlist with its 80 register copies merged,
four-state reset, the scan flush of 20 chains (2,232 ``fab_clk`` and 14,091
``clk`` flip-flops), coordinate latency on the routed netlist (4 runs) and
the mutant proofs. In this run the latency check and the mutant proofs still
read the released cases and the 256-word wrappers: the scripts took the
derivative's cases and wrappers only from commit 377a0af on, and
signoff-wide-2 ran them so. Its figures are in ``wide-figures.tsv``, its
power by unit, kind and origin in ``power-signoff-wide-1.inc``.

Sign-off run signoff-wide-2
---------------------------

``make signoff VARIANT=wide SIGNOFF_ARGS=--record`` at commit 790dd44 (with
the synthesis and layout pinned to 8 threads, commit cf8e8a7) built the
synthesis and the layout stages again, since the pinning changed their
inputs, and came back to wide-4's netlist and DEF (22b87893bec6). The
sign-off command gave SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels and faults not applicable, and the record written to
``runs/signoff.csv``), with the figures of signoff-wide-1, and all 8 own
checks passed: the coordinate latency of the routed netlist on the
derivative's cases (``tests/cases_wide``, 4 runs), the proofs of mutants
106 and 111 on the derivative's RTL with the 512x48 wrapper, and the
capture mutant 15 on the 512x32 wrapper over the derivative's 11 runs.

The derivative against the 160 MHz grade
----------------------------------------

The table sets signoff-wide-1 on wide-4 against signoff-13, the release run
of release 1.4's 160 MHz layout r14-160. The per-SRAM slacks and the power
by unit of r14-160 come from signoff-12, the record run on the same DEF
(``8c674ff28b55...``), which gave the same figures. The SRAM leads are the
flow's SRAM reports (``make sram_timing``) after the tree and on the
finished layout. ``make wide_records`` writes the records from both builds
(``wide-figures.tsv``, ``wide-units.tsv``, ``wide-srams.tsv``,
``wide-layouts.tsv``, ``wide-spares.tsv``), and ``make wide_table``
writes the table from those records and the committed figures of
signoff-13 alone:

.. include:: wide-table.inc

The derivative has 35,952 um2 more standard-cell area than r14-160 (LEF
sizes). The vertical pass and the box unit account for 25,204 um2 of it
(typical Liberty areas): synthesis gives the vertical pass 1,908 more cells
(12,443 against 10,535, with 4 more flip-flops) and the box unit 128 more
flip-flops for its two more tile entries. The flow's register copies (80
against 22) and its fanout and slew repair add 8,742 um2. The vertical
pass's growth is a different mapping of its multipliers (section Cells of
the vertical pass, below). The specification estimated
about 5,000 um2 for it, input copy registers included, which the derivative
does not build. The SRAMs take 5.50 mW more, and the clock tree 0.92 mW. The
static drop is 2.50 mV, about twice release 1.4's and above the plan's
expectation of about 1.4 mV, with the grid unchanged and 224 and 196 feed
points, against a limit of 36 mV (section Static IR drop against the 160 MHz
grade, below).
The spare cells of wide-4 are in ``wide-spares.inc``.

Pictures
--------

All of layout wide-4. The routed layout is drawn by ``flow/picture.tcl`` from
the finished DEF at 2.85 um a pixel (``make wide_pictures``, which also
copies the flow's other pictures).

.. figure:: wide-floorplan.png

   Floorplan of wide-4 (``1_floorplan.png``): the nine macros, the
   blockages between them, the capture strips, the pass-through stage
   regions, the pins and the TopMetal1 straps

.. figure:: wide-placement-units.png

   Placement of wide-4 by unit (``2_place.units.png``)

.. figure:: wide-layout.png

   Routed layout wide-4 (``5_finish.def``)

.. figure:: wide-congestion.png

   Routing usage and cell density of wide-4 by region: a global route on a
   copy of its clock-tree checkpoint, with the routing stage's overflow
   (``congestion/congestion.png``)

.. figure:: spares-wide-4.png

   Spare-cell clusters of wide-4

Static IR drop against the 160 MHz grade
----------------------------------------

The release runs give the derivative a worst static drop of 2.50 mV on VDD
(0.209%) and 1.75 mV on VSS, against 1.31 mV and 1.19 mV on the 160 MHz
grade, for 121.1 mW against 114.3 mW (``signoff-wide-3`` on wide-4's DEF
``22b87893bec6...``, ``signoff-14`` on the 160 MHz DEF ``8c674ff28b55...``).
The mean drop is the same on both, 0.27 mV on each net. We read both runs'
drop maps (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``), their cell power
(``power/instances.tsv``), the final DEFs and the feed points of
``signoff/power_sources.toml`` and ``signoff/power_sources_wide.toml`` with
``scripts/ir_compare.py``, run by hand on the release build folder. The
script stops if the worst point of a map differs from its log's figure, and
we saw it stop on a copy of the map with one voltage changed. The window in
the table is a square of 100 um about the worst point, cut at the core edge.

.. list-table:: Worst static drop of each net; signoff-14 (160 MHz) and signoff-wide-3 (derivative)
   :header-rows: 1

   * - figure
     - 160 MHz, VDD
     - derivative, VDD
     - 160 MHz, VSS
     - derivative, VSS
   * - worst drop, mV
     - 1.313
     - 2.504
     - 1.194
     - 1.745
   * - worst cell
     - ``input19146`` (``pt_in_data[24]``)
     - ``input18772`` (``pt_in_data[130]``)
     - a lane 3 cell
     - ``input18900`` (``pt_in_data[73]``)
   * - location, um
     - 11.5, 608.1
     - 11.5, 744.2
     - 1301.3, 408.2
     - 11.4, 695.1
   * - nearest strap of the net, distance, um
     - x = 68.6, 57.1
     - x = 68.6, 57.1
     - x = 1259.6, 41.7
     - x = 59.6, 48.2
   * - nearest feed point, distance (along the strap), um
     - 58.1 (11.0)
     - 89.1 (68.4)
     - 98.4 (89.2)
     - 51.2 (17.4)
   * - drop where the worst rail meets the strap, mV
     - 0.517
     - 0.680
     - 1.091
     - 0.677
   * - largest step between two cells on the worst rail, mV
     - 0.770
     - 1.677
     - 0.514
     - 0.833
   * - worst drop on any other rail, mV
     - 1.283
     - 1.573
     - 1.191
     - 1.391
   * - power density in the window, mW/mm2
     - 189.2
     - 246.7
     - 64.1
     - 280.7
   * - input buffers in the window, count, mW
     - 88, 0.98
     - 111, 1.28
     - 0
     - 115, 1.34
   * - Metal5 straps in the window
     - 0
     - 0
     - 0
     - 0
   * - nearest SRAM, um
     - 482 (B3)
     - 482 (B0)
     - 282 (P1)
     - 496 (B3)

The grid is drawn alike on both layouts. The TopMetal1 straps are 4 um wide
at 100 um for each net, the first VDD strap at x = 68.6 um and the first VSS
strap at x = 59.6 um, so 26 and 27 straps on the 160 MHz core and 28 of each
net on the derivative's. The feed points lie on the same 100 um x 200 um
grid for each net, 182 and 189 on the 160 MHz layout and 224 and 196 on the
derivative. The mean power density of the core is lower on the derivative
(30.3 against 32.5 mW/mm2). The worst VDD rail of the derivative is whole in
the DEF from the core edge to the east end, with its full via stack at the
strap, and the grid check of both runs finds no shape cut off. Metal5
straps lie only over the SRAMs, as the grid intends, and every worst point
is 280 um or more from a macro. The macro rows therefore block no strap or
rail near the worst points.

Both worst VDD points, and the derivative's worst VSS point, lie at the
west edge in the column of the 193 pass-through input buffers
(``sg13g2_buf_4``, about 11 uW each, for the wire to stage 1). That column
lies west of the first strap pair, so its rails are fed from the east end
only. In the VDD windows these buffers draw over 99% of the power, and 92%
in the derivative's VSS window, at 6 to 9 times the core's mean density. Two causes make the derivative's figure larger:

* The strap part of the drop grows from 0.52 to 0.68 mV. The pass-through
  pins of the 160 MHz grade (y from 588.4 to 749.7 um) hold the VDD rail at
  y = 619.06 um, so the worst cell is 11 um from a feed point along its
  strap. The derivative's pins (632.1 to 793.4 um) lie between the VDD
  rails at 612.53 and 812.53 um, so the strap carries the column's current
  over up to 100 um. Both follow from the outline, since the pins are
  centred on the die height and the feed rails on the straps' height.
* Most of the drop on the worst rail is one step between two neighbouring
  cells, 0.77 mV from x = 52.8 to 55.6 um on the 160 MHz layout and 1.68 mV
  from x = 50.9 to 60.0 um on the derivative. The cells west of the step
  draw 70 and 89 uA (16 cells of each rail, 8 and 9 of them input buffers,
  by their sign-off power at 1.2 V). Over those lengths the Metal1 rail
  (0.44 um at 0.135 ohm/sq) has 0.9 and 2.8 ohm, which gives 0.06 and
  0.25 mV. The solver's network gives 11 and 19 ohm there. We did not find
  what in that network causes it, and the worst figure of both layouts
  rests on one such rail. Away from the worst rail the derivative's worst
  is 1.57 mV, against 1.28 mV on the 160 MHz grade.

The cause is therefore not a fault of the grid. The derivative's figure
follows from where its outline puts the pass-through pins against the feed
rails, and from the local step on one rail, which both layouts show. We
made no change to the grid. The derivative's 2.50 mV is 7% of the limit of
36 mV.

Not checked: the cause of the step in the solver's network; the current
file (``ir/*.current.csv``), which we used only for the check above; a
sign-off drop run with the feed rails moved by half a pitch, which would
show the share of the rail phase directly; and dynamic drop.

Cells of the vertical pass
--------------------------

Synthesis of release 1.5 at commit b333247 (``build/synth/mwi.v`` and
``build/synth_wide/mwi.v`` of the release build folder, flat netlists) gives
the vertical pass 10,535 and 12,443 cells, 970 and 974 of them flip-flops.
We counted the instances under ``u_vertical`` in both netlists, the
registers by name stem and the other cells by kind and by sub-instance, and
read ``cells_by_module.txt`` (whose areas the table gives) and
``estimate.txt`` of both folders. The counting script was run by hand and is
not part of the repository.

Only four registers differ, each by one bit: ``write_col``, ``last_col``,
``vrd_addr`` and ``pp_addr`` have 9 bits against 8. These are the
``COLUMN_BITS`` and ``BANK_ADDR_BITS`` of ``mwi_frame_pkg``, both
``$clog2(BANK_WORDS)``, with ``BANK_WORDS`` = 512 under ``MWI_WIDE``. Every
other register is the same: ``line`` keeps 11 bits (``HEIGHT_BITS``),
``row_base`` and ``tap_row`` keep 8 (``ROW_BITS``), and the vertical pass
uses no ``WIDTH_BITS`` field. Each multiplier keeps its 16-bit data and
12-bit weight (``COORD_WIDTH`` and ``WEIGHT_WIDTH`` are local parameters
of ``mwi_vertical``), with the same 72 registers.

.. list-table:: Cells of u_vertical at synthesis, release 1.5 (commit b333247)
   :header-rows: 1

   * - part
     - 160 MHz
     - derivative
     - difference
   * - flip-flops, counted in the parts below
     - 970
     - 974
     - +4 (four 9-bit counters and addresses)
   * - eight multipliers (``g_tap[*].u_mul_x``, ``u_mul_y``), cells
     - 7,136
     - 9,324
     - +2,188
   * - eight multipliers, area, um2
     - 91,842
     - 109,554
     - +17,712
   * - rest of the pass (``mwi_vertical`` itself), cells
     - 3,391
     - 3,110
     - -281
   * - rest of the pass, area, um2
     - 47,899
     - 45,891
     - -2,008
   * - seven clock gates with their enable logic (``u_gate_*``)
     - 8
     - 9
     - +1
   * - all
     - 10,535
     - 12,443
     - +1,908

In the multipliers ``sg13g2_nand2_1`` goes from 722 to 1,978 (+1,256),
``sg13g2_a21oi_1`` from 647 to 1,117, ``sg13g2_nor2_1`` from 909 to 1,354
and ``sg13g2_xnor2_1`` from 670 to 1,064, while ``sg13g2_a22oi_1`` falls from
691 to 189 and ``sg13g2_a221oi_1`` from 209 to 7. The 160 MHz netlist builds
its partial products mostly of AND-OR cells, as a recoded (Booth)
multiplier does, and the derivative's mostly of two-input NANDs, one for
each bit pair (16 x 12 = 192 for each multiplier), with more adder cells. The rest of the pass loses 128
``sg13g2_inv_1`` and most of its buffers. The RTL and the registers of the
multipliers are the same, so this difference is a mapping choice of
synthesis and not the width. In ``estimate.txt`` the worst paths of the
160 MHz build include the vertical pass's multiplier paths (slack +0.009 to
+0.028 ns). In the derivative's the worst are the 512x32 reads (-0.021 ns),
and no vertical path is among the 24 listed. We take this as the likely reason for the
other choice, but have not shown it.

The width accounts for the 4 flip-flops and the carry and compare logic of
one more bit on four counters, which we estimate at a few tens of cells. The
specification's estimate of about 5,000 um2 more for the vertical pass
(section Size and outline of the derivative) included input copy registers
that the derivative does not build. The growth is therefore plausible for
the mapping, and not for the width change alone.

Not checked: a synthesis of the derivative's vertical pass with the mapping
of the 160 MHz build, or with the read paths cut, which would show the
choice's cause and its timing. The cells of the width change cannot be
told apart by name in the flat netlist, so their count above is an
estimate.

What was not done
-----------------

* ``make area_breakdown`` stopped on every layout with spare cells
  (``instance spare_0_2_a21oi_1_0 (sg13g2_a21oi_1) matches no class of
  cells that the flow adds``, on wide-4 and on r14-160 alike), so this
  record has no cell area by origin as the compact derivative's has. The
  table's area by unit is counted from the routed netlist by instance name
  instead. The script now counts the spare cells as their own part, and
  wide-4's area by origin is in the area record of release 1.6
  (``area-r16-wide``).
* The kit's SRAM data sheet and Liberty give no cycle time for the
  512-word macros, whose read is longer than the period (design review,
  WP2). No run here shows that a macro completes an access in 6.25 ns at
  the slow corner; the item is open.
* The extra DRC and density rules of ``mwi_wide-decks`` were not run for
  this record.
* signoff-wide-1 failed the ``record`` check, which signoff-wide-2 wrote.
