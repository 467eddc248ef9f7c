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

The worst shift-mode path: rst_n through the test bypass (release 1.4)
----------------------------------------------------------------------

In the shift mode the synchroniser's test bypass, the multiplexer ``_2281_``
(``sg13g2_mux2_2``), passes the raw ``rst_n`` to the compute domain's reset
tree, and the path ends on a register's recovery check. The crossings bound
it with ``set_max_delay 6.25 -ignore_clock_latency -from`` the raw resets,
so no clock arrival enters the check: the launch is the pin, and the
required time is 6.25 ns less the register's recovery time. The capture
registers' clocks, 2.463 ns (release 1.1) and 2.141 ns (compact-5) late at
the slow corner, do not count.

We timed both finished layouts at the slow corner in OpenROAD, with the
sign-off's Liberty, its SDC helper and ``constraints/mwi_shift.sdc``, in the
order of the sign-off's timing session, on the sign-off's parasitics. For
compact-5 (routed DEF ``7366bcf56ae3...``) these are its sign-off run's
SPEF, and the session read the worst shift setup slack at +0.380000 ns, the
sign-off's figure; the sign-off's own ``setup.rpt`` shows the same path. No
sign-off run of release 1.1's layout (routed DEF ``6d9b5035ec12...``, the
160 MHz grade's layout since) was at hand, so its SPEF is the layout's
nominal extraction with the slow corner's capacitance factor of 1.12, which
on compact-5 is byte for byte the sign-off's SPEF. That session read
+0.928971 ns, the figure of ``signoff-8``.

.. list-table:: The worst shift-mode setup path at the slow corner, ns
   :header-rows: 1

   * - part
     - release 1.1 (signoff-8)
     - compact-5 (signoff-compact-3)
     - change
   * - endpoint (RESET_B)
     - ``u_bbox.g_tile[14].box[53]`` at (2246, 954) um
     - ``u_bbox.g_tile[5].box[6]`` at (2110, 74) um
     -
   * - rst_n pin to the bypass multiplexer, straight-line distance along x and y
     - 1,038 um
     - 1,268 um
     - +230 um
   * - rst_n pin to the multiplexer's input
     - 0.605: 4 buffers, wire 0.045
     - 1.524: 13 buffers, wire 0.048
     - +0.919
   * - bypass multiplexer ``_2281_``
     - 0.171
     - 0.196
     - +0.025
   * - multiplexer's output to the first reset-tree buffer
     - 0.850: one delay cell
     - 1.723: 11 buffers over 1,275 um
     - +0.873
   * - reset tree to the register
     - 3.386: 5 tree and 14 repair buffers over 2,974 um
     - 2.133: 6 tree buffers and 1 repair buffer over 602 um
     - -1.253
   * - data arrival
     - 5.012
     - 5.576
     - +0.564
   * - recovery time
     - 0.309
     - 0.294
     - -0.015
   * - slack against 6.25 ns
     - +0.929
     - +0.380
     - -0.549

The 0.55 ns were lost on the trunk between the pin and the multiplexer,
which every register of the reset tree shares. It grew from 4 to 13
buffers, and each ``sg13g2_buf_8`` costs 0.105 to 0.125 ns, while the wire
between them costs 0.045 ns in all on release 1.1 and 0.048 ns on
compact-5. The multiplexer stands 230 um further from the pin: it and the
synchroniser's second stage are at x 773 and 760 um on release 1.1 and both
at x 1,110 um on compact-5. That distance cost a few picoseconds of wire;
the buffers cost the rest. At
placement the compact trunk held the port buffer and three ``buf_8``, as
release 1.1's held four. The clock-tree stage, whose repair after the
tree removed 2,251 buffers and inserted 2,097 over the design, added nine
(``load_slew25824`` to ``load_slew25994``). Four of these stand 3 to 9 um
from another trunk buffer, so the trunk now has a buffer every 130 to
170 um, and release 1.1's one every 240 to 370 um. Of the 32 cells on
compact-5's path, 15 first appear in the clock-tree stage's database; on
release 1.1's path none do. The flow's own timer reads the path at
+0.48 ns on the finished layout (+1.08 ns on release 1.1's, whose stages
read the kit's Liberty).

Behind the multiplexer the compact derivative gained 0.38 ns. On release
1.1, the buffer on the multiplexer's output (``load_slew22278``) was a
``buf_8`` until the routing stage's repair made it a delay cell
(``sg13g2_dlygate4sd3_1``, 0.850 ns), which every reset register pays. The
compact derivative's stages read the cell Liberty that sign-off reads and
left 21 delay cells in the layout (release 1.1: 262), none on this net. Its
worst register then lies at the south edge, 1,601 um from the multiplexer
(release 1.1's: 1,613 um), behind 11 repeaters and a chain of six reset-tree
buffers. The last five of these are buffers of the tree's lowest level
(``reset_buffer_0_*``) in series, each a ``buf_1`` or ``buf_2`` driving 7
or 8 pins (1.67 ns together). The tree's
depth is not the cause: after the multiplexer the compact path has 18
stages and release 1.1's 20.

Only the worst register lost. The median reset register reads +1.79 ns on
compact-5 and +1.40 ns on release 1.1, as the delay cell is gone. 48
registers are under +0.6 ns on compact-5 (none on release 1.1) and 360 are
under +1.0 ns (60).

The stages, as the timer reports them (x, y of the cell's pin in um; dist
is the distance along x and y from the previous pin, in um; times in ns)::

    release 1.1: rst_n to u_bbox.g_tile[14].box[53]$_DFF_PP0_/RESET_B
      cell instance                cell                      x, y (um)  dist   wire   cell arrival
      rst_n (pin)                                             0,   549                       0.000
      rebuffer7304                 sg13g2_buf_8              23,   554    26  0.016  0.133   0.148
      load_slew24345               sg13g2_buf_8             156,   682   259  0.008  0.146   0.303
      load_slew24334               sg13g2_buf_8             271,   807   237  0.011  0.146   0.460
      load_slew24439               sg13g2_buf_8             641,   811   371  0.010  0.135   0.605
      _2281_                       sg13g2_mux2_2            773,   815   133  0.005  0.166   0.776
      load_slew22278               sg13g2_dlygate4sd3_1     776,   815     1  0.000  0.850   1.626
      reset_buffer_2_1__1801_      sg13g2_buf_16            859,   815    79  0.005  0.257   1.888
      fanout22415                  sg13g2_buf_8             953,   712   203  0.017  0.153   2.058
      load_slew30886               sg13g2_buf_4             957,   493   220  0.011  0.186   2.255
      load_slew24392               sg13g2_buf_8             966,   331   173  0.004  0.148   2.407
      fanout22590                  sg13g2_buf_8            1244,   334   279  0.008  0.128   2.543
      reset_buffer_0_138__1801_    sg13g2_buf_8            1390,   342   151  0.003  0.122   2.668
      load_slew23030               sg13g2_buf_8            1542,   346   153  0.006  0.134   2.808
      fanout22604                  sg13g2_buf_8            1718,   486   313  0.011  0.145   2.964
      fanout22603                  sg13g2_buf_8            1845,   316   294  0.007  0.149   3.120
      load_slew22946               sg13g2_buf_8            1968,   558   362  0.015  0.144   3.279
      load_slew22947               sg13g2_buf_8            2195,   554   229  0.007  0.127   3.413
      fanout22418                  sg13g2_buf_8            2197,   739   187  0.004  0.121   3.538
      reset_buffer_2_6__1801_      sg13g2_buf_1            2219,   830   110  0.003  0.114   3.655
      fanout22507                  sg13g2_buf_2            2225,   830     5  0.000  0.149   3.804
      load_slew22914               sg13g2_buf_4            2234,   830    11  0.001  0.187   3.992
      load_slew24410               sg13g2_buf_2            2241,   833    12  0.001  0.186   4.179
      reset_buffer_1_53__1801_     sg13g2_buf_2            2243,   966   136  0.003  0.200   4.382
      fanout22644                  sg13g2_buf_1            2244,   966     3  0.001  0.241   4.624
      reset_buffer_0_421__1801_    sg13g2_buf_1            2238,   940    34  0.002  0.385   5.011
      RESET_B of endpoint          sg13g2_sdfrbpq_1        2246,   954    22  0.001          5.012
      bound 6.250, recovery 0.309, required 5.941, slack +0.929

    compact-5: rst_n to u_bbox.g_tile[5].box[6]$_DFF_PP0_/RESET_B
      cell instance                cell                      x, y (um)  dist   wire   cell arrival
      rst_n (pin)                                             0,   515                       0.000
      rst_n_port_buffer            sg13g2_buf_8              17,   520    21  0.016  0.125   0.140
      load_slew25824               sg13g2_buf_8             171,   546   177  0.005  0.111   0.256
      load_slew25976               sg13g2_buf_8             173,   543     4  0.000  0.108   0.365
      load_slew23407               sg13g2_buf_8             306,   546   134  0.004  0.105   0.474
      load_slew25826               sg13g2_buf_8             312,   546     3  0.000  0.111   0.586
      load_slew25992               sg13g2_buf_8             444,   543   133  0.003  0.119   0.708
      load_slew25827               sg13g2_buf_8             573,   543   126  0.004  0.108   0.820
      load_slew25979               sg13g2_buf_8             567,   543     9  0.001  0.112   0.933
      load_slew21764               sg13g2_buf_8             705,   546   138  0.003  0.107   1.043
      load_slew25830               sg13g2_buf_8             711,   546     3  0.000  0.111   1.154
      load_slew25994               sg13g2_buf_8             842,   505   169  0.004  0.119   1.277
      load_slew25831               sg13g2_buf_8             973,   543   166  0.005  0.120   1.402
      load_slew21766               sg13g2_buf_8            1104,   550   135  0.003  0.119   1.524
      _2281_                       sg13g2_mux2_2           1109,   674   127  0.003  0.193   1.720
      load_slew23477               sg13g2_buf_4            1113,   682     9  0.001  0.175   1.896
      load_slew25900               sg13g2_buf_1            1236,   682   125  0.002  0.118   2.016
      load_slew25985               sg13g2_buf_4            1234,   682     3  0.000  0.158   2.174
      load_slew23515               sg13g2_buf_2            1359,   679   130  0.003  0.175   2.352
      load_slew25907               sg13g2_buf_8            1482,   679   124  0.003  0.162   2.517
      fanout22084                  sg13g2_buf_1            1641,   584   250  0.007  0.160   2.684
      load_slew25916               sg13g2_buf_2            1712,   584    71  0.001  0.169   2.854
      fanout21971                  sg13g2_buf_1            1777,   584    67  0.001  0.138   2.993
      load_slew25924               sg13g2_buf_8            1780,   584     2  0.000  0.145   3.138
      load_slew22351               sg13g2_buf_8            2058,   580   279  0.008  0.132   3.278
      load_slew26005               sg13g2_buf_2            2085,   387   217  0.004  0.161   3.443
      reset_buffer_1_87__1801_     sg13g2_buf_2            2088,   281   109  0.002  0.215   3.660
      fanout22160                  sg13g2_buf_2            2022,   176   171  0.006  0.229   3.895
      reset_buffer_0_699__1801_    sg13g2_buf_2            2022,    44   133  0.003  0.240   4.138
      reset_buffer_0_825__1801_    sg13g2_buf_1            2082,    43    61  0.002  0.328   4.468
      reset_buffer_0_828__1801_    sg13g2_buf_1            2136,    43    54  0.004  0.354   4.826
      reset_buffer_0_732__1801_    sg13g2_buf_1            2137,    36     8  0.001  0.356   5.183
      reset_buffer_0_735__1801_    sg13g2_buf_1            2126,    43    19  0.003  0.387   5.573
      RESET_B of endpoint          sg13g2_sdfrbpq_1        2110,    74    48  0.003          5.576
      bound 6.250, recovery 0.294, required 5.956, slack +0.380

The nine trunk buffers that the clock-tree stage added account for about
1 ns at 0.11 ns each. Keeping that stage's repair off the raw reset's
trunk, or placing the synchroniser and its bypass nearer the pin, would act
there; we have tried neither.
