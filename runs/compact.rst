Compact derivative: runs compact-1 to compact-5
================================================

The compact derivative is the 160 MHz grade's netlist, constraints and port
budgets in a die 10% smaller than release 1.1's: at most 3,223,300 um2 against
3,581,451 um2, with the workload's power held to release 1.1's goal of
116.7 mW. Both goals stand in the sign-off configuration ``mwi_compact``,
beside the locked limits of the 160 MHz grade. The area baseline
(``area-baseline.rst``) showed that the smaller die takes away free row space
(fillers held 1,246,836 um2 of release 1.1's rows), not cell area, so the runs
below judge routing and timing at about 70% utilization.

Every run is a whole flow from the 160 MHz grade's synthesized netlist
(``build/synth``, unchanged) with four threads, judged first at placement and
global route, then routed and read with the flow's timer on extracted wires.

Outline
-------

The core keeps the released outline's margins (20 sites and 2 rows) and its
2:1 shape: 332 rows of 5246 sites, 2518.08 x 1254.96 um, in a die of
2537.28 x 1270.08 um (3,222,549 um2, 89.98% of release 1.1's, aspect 1.998).
The SRAM rows, halos, capture strips and blockages are placed by the same
script. The north row now spans 78% of the core width (74% before), and the
standard-cell band between the rows is 1,017 um tall (1,085 um before). The
pass-through regions follow the die (stage 1 at x 786 to 906 um, stage 2 at
x 2277 to 2397 um, both at 40 to 60% of the height). The pins keep the
released pin order's edges, layers, pitches and order, 34.02 um further south
(``flow/pin_order_compact.txt``), so that they keep their places about the
middle of the height. The floorplan check holds the layout to that file and
the file to the released pin order, pin by pin in name, edge, layer and place.
The second comparison was seen to fail: with the released order's box bus
written from bit 63 down in a scratch copy, the check of compact-5's
placement failed 64 of its 89,869 checks, one for each box data pin, and
passed again on the committed file.

Runs
----

.. list-table:: Placement slack is the flow's timer after placement's repair; the global route's edges over their adjusted capacity are given before and after the repair on global routes, all with free tracks; routed slack is the flow's on extracted wires before its last repair; cell area by the LEF's sizes, routed
   :header-rows: 1

   * - run
     - change
     - placed setup, ns
     - global route, edges / tracks over
     - routed setup / hold, ns
     - cell area, um2
     - sign-off setup / hold, ns
   * - int-5 (release 1.1)
     - released outline
     - +0.190
     - 33 / 33, then 52 / 53
     - +0.305 / +0.023
     - 1,833,573
     - +0.494 / +0.080
   * - compact-1
     - compact outline, released settings
     - +0.190
     - 87 / 92, then 47 / 49
     - -0.054 / +0.047
     - 1,830,681
     - +0.335 / +0.080
   * - compact-2
     - cell Liberty that sign-off reads
     - +0.187
     - 40 / 42, then 37 / 41
     - +0.371 / +0.055
     - 1,821,795
     - +0.334 / +0.061
   * - compact-3
     - kernel table padded (not kept)
     - +0.191
     - 99 / 109, then 67 / 71
     - +0.369 / +0.039
     - 1,818,192
     - not run
   * - compact-4
     - kernel table in a region (not kept)
     - +0.188
     - 167 / 221, then 246 / 411
     - +0.390 / +0.055
     - 1,820,705
     - not run
   * - compact-5
     - hold margin 0.07 ns (kept)
     - +0.187
     - 41 / 43, then 36 / 40
     - +0.365 / +0.059
     - 1,822,189
     - +0.338 / +0.075

Every run routed with 0 router and 0 antenna violations. The sign-off figures
of compact-1, compact-2 and compact-5 come from ``signoff run
signoff/mwi_compact.toml --only slack,electrical`` on each layout; release
1.1's from run ``signoff-8``. compact-5 is the layout of the derivative. Its
placement is compact-2's, since the hold margin acts from the clock-tree stage
on.

compact-1: the released settings in the compact outline
--------------------------------------------------------

``make finish OUTLINE=compact FLOW_BUILD=build/flow_compact_1
SETTINGS_OVERRIDE="cell_liberty=kit"`` at commit 00f72fa, which gives the
settings of the released outline. The run was first made with these values
written in the outline's settings file, before compact-2 changed it.
The cells placed at 68.3% of the core (release 1.1: 61.5%), with the free
rows 64 to 66% used in each third of the width and 62 to 68% in each of the
32 bins. Placement's timing was the released layout's: worst setup +0.190 ns
after repair, and the worst placed paths by class (``speed-compact-1-placed.inc``,
the flow's timer) were the lane multiply stages at +0.142 ns. The global route
ended with 47 edges over their adjusted capacity, against 52 on release 1.1,
in the same places: the kernel table of the configuration unit (x 600 to
800 um), where the lanes' weight selects and the vertical pass meet it, and
the lane region near x 1,650 um.

On the routed wires the flow's timer read -0.054 ns (96 endpoints, lane 2's
first product stage worst) before its repair, which resized 207 cells to reach
+0.153 ns. Sign-off read +0.335 ns. The 0.18 ns between the two is the cell
Liberty revision that the flow reads (0.1.4) against sign-off's (0.1.3), as on
release 1.1's layouts, so the flow repaired paths that sign-off passes.

Fix for the next run: time the layout stages with the Liberty that sign-off
reads. On release 1.1's outline this freed 15,470 um2 and 18 of 52 crowded
edges (run lever-liberty, ``area-baseline.rst``).

compact-2: the cell Liberty that sign-off reads (kept)
-------------------------------------------------------

``flow/settings_compact.tcl`` sets ``cell_liberty signoff``. Placement spent
about as much as compact-1 (1,769,354 against 1,768,160 um2), and the routed
layout 8,885 um2 less, since the tree stage and the routing stage repair
fewer paths: hold
cells 2,199 um2 against 6,604 um2 on release 1.1, setup buffers 70,598 against
74,626 um2, clock tree 39,460 against 42,270 um2 (``area-compact-2.inc``). The
global route ended with 37 edges over capacity, and the flow's routed slack
(+0.371 ns) came within 0.037 ns of sign-off's (+0.334 ns), so the repair on
extracted wires changed nothing for setup. Hold at sign-off is +0.061 ns,
above the flow's margin of 0.05 ns. The worst placed classes
(``speed-compact-2-placed.inc``) are the lane multiply stages at +0.159 and
+0.172 ns and the SRAM read paths at +0.188 ns.

The congestion map (``area-compact-2-congestion.png``, ``make area_breakdown
OUTLINE=compact AREA_RUN=compact-2 AREA_RECORD=area-compact-2`` at commit
00f72fa, whose layout folder held compact-2) has one
region over 90% in both directions, x 600 to 700 um and y 600 to 700 um. Its
cells are the kernel table (``u_config.g_kernel``, 768 flip-flops and their
clock branches), the first level of the lanes' and the vertical pass's phase
multiplexers (1,920 AND-OR cells, each kernel bit drives five), the vertical
pass, and repair buffers; the pass-through bus crosses it west to east
towards stage 1. The two runs below each tried one cause.

.. figure:: area-compact-2-congestion.png

   Routing usage and cell density of compact-2 by region of about 100 um

compact-3: the kernel table padded (not kept)
---------------------------------------------

The 768 kernel flip-flops and the 1,920 cells that their outputs drive got one
site of placement padding on each side, so that the pin cluster would spread
(``compact-3.patch``, applied to commit 00f72fa). The global route got
worse: 67 edges over capacity, 25 of them at x 600 to 800 um and 15 more at
x 400 to 600 um. The padded cells spread, and the 768 kernel nets, with five
loads each, grew longer through the same band. Hold came out at +0.039 ns in
the flow's timer, below its margin.

compact-4: the kernel table in a region under the pass-through band (not kept)
------------------------------------------------------------------------------

The kernel table and its clock gates were held in a 320 x 240 um region at x
540 to 860 um, just south of the pass-through band (``compact-4.patch``,
applied to commit 00f72fa). The phase multiplexers, which the placer keeps
between the table and the lanes, were pulled apart, and the global route ended
with 246 edges over capacity (411 tracks). The timing-driven placer's own
place for the table is better than either change: it sits between its five
consumers, and the crowding there is the cost of five 768-input selects, which
the global route and the router carry with free tracks left.

Both patches are kept in runs/ so that the runs can be repeated; neither is
in the flow.

compact-5: a hold margin for the Liberty that sign-off reads (kept)
-------------------------------------------------------------------

The whole sign-off of compact-2 (runs below) passed, with hold at +0.061 ns.
Its endpoints' hold slack set against the flow's
(``scripts/hold_correlation.py --flow build/flow_compact --signoff
build/signoff/mwi_compact``) showed that the flow's margin no longer covered
the gap once the flow read the same Liberty as sign-off::

    mode   corner   ends  near    mean     sd      p1      p5   least near mean near least flow worst signoff worst
    func   fast    40538 20016  -0.016  0.017  -0.052  -0.044  -0.076    -0.004     -0.052     +0.055        +0.061
    shift  fast    49449 20016  -0.018  0.018  -0.061  -0.049  -0.080    -0.004     -0.052     +0.055        +0.061

With the kit's revision 0.1.4 the flow read fast-corner hold 0.012 ns worse
than sign-off on average, and at worst 0.021 to 0.040 ns better where sign-off
read under 0.3 ns, which the margin of 0.05 ns covered. With revision 0.1.3 it
reads 0.016 ns better on average and up to 0.052 ns better there, 2 ps past
the margin. compact-5 sets the outline's hold margin to 0.07 ns
(``make finish OUTLINE=compact FLOW_BUILD=build/flow_compact_5
SETTINGS_OVERRIDE="hold_margin=0.07"`` with the scripts of commit 15e56f6,
before that commit wrote the value into the outline's settings; ``make
finish OUTLINE=compact`` at 15e56f6 gives the same routed DEF,
``7366bcf56ae3...``). It cost 394 um2 of cells, and sign-off's
hold rose to +0.075 ns with setup at +0.338 ns. The global route ended with
36 edges over capacity; its usage map is ``area-compact-5-congestion.png``
and its cell area by origin ``area-compact-5.inc`` (``make area_breakdown
OUTLINE=compact AREA_RUN=compact-5 AREA_RECORD=area-compact-5``).

Sign-off runs
-------------

``make signoff OUTLINE=compact`` builds the layout folder to GDS with its
views, runs the sign-off command and then the 8 own checks:

* signoff-compact-1, on compact-2 (working tree of commit 00f72fa): every
  check passed but ``record``, which needs a row of ``runs/signoff.csv`` for
  the new configuration. All 8 own checks passed: floorplan (89,869 checks,
  with the written pin order and the released order), TopMetal2, layout and
  mode timing (stage-1 slew worst 0.326 ns), equivalence (exit 0 with the 23
  copies merged), four-state reset, scan flush of 20 chains (16,125
  flip-flops), netlist latency, mutant proofs.
* signoff-compact-2, on compact-2 with ``SIGNOFF_ARGS=--record`` (commit
  00f72fa): SIGNOFF PASS, 29 checks, and all 8 own checks passed; it wrote
  the configuration's rows of ``runs/signoff.csv``. Hold was +0.061 ns, and
  the comparison above led to compact-5. Its figures are in
  ``figures-signoff-compact-2.tsv``.
* signoff-compact-3, on compact-5 with ``SIGNOFF_ARGS=--record`` (commit
  15e56f6): the derivative's sign-off. SIGNOFF PASS, 29 checks,
  with the die-area goal (3,222,549 um2 against at most 3,223,300) and the
  power goal (114.07 mW against at most 116.7), and all 8 own checks passed.
  Its figures are in ``figures-signoff-compact-3.tsv``, its power by unit,
  kind and origin in ``power-signoff-compact-3.inc`` and its setup endpoints
  by class in ``speed-signoff-compact-3.inc``.

The hold comparison on compact-5 against signoff-compact-3, after the own
checks had written the flow's hold slack of the finished layout::

    mode   corner   ends  near    mean     sd      p1      p5   least near mean near least flow worst signoff worst
    func   fast    40538 20008  -0.016  0.017  -0.054  -0.045  -0.073    -0.004     -0.049     +0.069        +0.075
    shift  fast    49449 20009  -0.017  0.018  -0.064  -0.047  -0.088    -0.004     -0.049     +0.069        +0.075

Where sign-off read under 0.3 ns it read at worst 0.049 ns below the flow,
inside the margin of 0.07 ns by 0.021 ns. Run before the own checks, the same
script compared compact-2's flow slack with compact-5's sign-off and read up
to 0.9 ns apart in the shift mode; the flow's hold tables are written by the
layout checks, so the comparison is made after them.

The worst setup path of the design is a lane multiply stage in the
functional mode at +0.338 ns. In the shift mode the worst is ``rst_n``
through the reset synchroniser's test bypass to a recovery check, bounded by
the crossings' 6.25 ns, at +0.380 ns (release 1.1: +0.929 ns); on compact-2
the same path read +0.334 ns. The raw reset runs through a chain of
repeaters from its pin to the bypass before the reset tree.

Sign-off against release 1.1, generated by ``make outline_table``:

.. include:: compact-1.3.inc

What was not done
-----------------

* The derivative keeps the released outline's setup margins (0.15 ns on
  extracted wires, 0.3 ns for power recovery after the tree), since they cost
  no area (run lever-margin).
* No outline smaller than 90% was tried; the goal is met at 89.98%.
* The extra DRC rules and the density rules run in the configuration
  ``mwi_compact-decks``, recorded in ``signoff.rst``.
