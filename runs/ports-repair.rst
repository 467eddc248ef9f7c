Pass-through port buffers, repair cells and hold margins
========================================================

Layouts ``ports-1``, ``ports-2`` and ``ports-3``, built by ``make
layout_checks`` from the synthesized netlist of release 1.0 on the frozen
outline, 4 threads, and judged by ``signoff run signoff/mwi.toml --only
power,slack,electrical`` in the folders ``build/signoff/ports-1`` to
``ports-3``. The baseline is ``route-6`` with its release run ``signoff-7``
(commit cbd5c1c). Only the layout scripts changed; the RTL, constraints and
clock tree script did not.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
   * - ``ports-1``
     - 30fd39b
     - pass-through buffers, hold margins from the comparison below, setup
       recovery above 0.35 ns and recoding repeaters after the tree
   * - ``ports-2``
     - 19a7922
     - setup recovery above 0.3 ns
   * - ``ports-3``
     - f8e2e88
     - recoding repeaters also after the repair on global routes

The commits after f8e2e88 change comments and documents only; the flow at
commit 978ec91 rebuilt a routed netlist identical to that of ``ports-3``.

Pass-through inputs
-------------------

On ``route-6`` each ``pt_in_*`` port met the ``sg13g2_buf_1`` of
``buffer_ports``, and that buffer drove the whole 900 um from the west pins to
stage 1. Hold repair after the tree and on global routes then sized 143 of the
193 into delay cells (``dlygate4sd1_1`` to ``dlygate4sd3_1``), since it saw
their registers with 0.15 ns of hold uncertainty (see the hold margins
below). A delay cell drives that wire with up to 1.35 ns of slew at the slow
corner (flow timing on the routed layout)::

    pass-through stage-1 slew, slow corner: worst 1.346 ns at
      u_passthru.stage1_data[86]$_DFF_P_/D (input19546/X sg13g2_dlygate4sd1_1),
      170 of 194 pins at or over 0.5 ns

The place stage now puts a ``sg13g2_buf_4`` at each pass-through input pin,
marked so that no repair may change it, and a ``sg13g2_buf_1`` beside the
stage-1 register (in the stage's placement region), and it keeps the long net
between the two from repair. Hold delay can then go only on the short net at
the register: hold repair sized 2 of the 193 register-side buffers into delay
cells on ``ports-1`` and added buffers behind some others. A ``buf_8`` at the
pin (tried on a layout before ``ports-1``, without the register-side buffer)
gave 0.14 ns at the registers, for about 3.2 uW of internal power at each
input on the workload against 0.5 uW for a ``buf_1`` (estimated). The
``buf_4`` keeps the far end of the wire at 0.36 ns for less; a ``buf_2`` was
not tried.

``scripts/check_layout.py`` (``make layout_checks``) now reads the slew at
every stage-1 register input and at the far end of each port buffer's net,
which ``flow/mode_timing.tcl`` writes from the slow-corner session of the
functional mode (``5_finish.passthru_slew.rpt``), and fails where one pin
reaches 0.5 ns or where a data bit or the valid pin is missing. It failed on
``route-6`` as above (170 pins), on a copy of ``ports-1``'s report with one
pin set to 0.52 ns, and on a copy with one data bit taken out::

    check_layout: FAIL 1 pass-through stage-1 pins at or over 0.5 ns of slew,
      worst 0.520 ns at u_passthru.stage1_data[37]$_DFF_P_/D (hold29819/X sg13g2_buf_1)
    check_layout: FAIL .../5_finish.passthru_slew.rpt: 191 of 192 data bits and 1 of 1 valid pin read

On ``ports-3`` it passes, the worst pin being the far end of a long net::

    pass-through stage-1 slew, slow corner: worst 0.358 ns at
      pt_in_data_84__stage1_buffer/A (input19544/X sg13g2_buf_4), 0 of 387 pins at or over 0.5 ns

The pass-through keeps its two stages and port budgets; the input segment's
worst setup slack at sign-off rose from +0.547 ns to +1.465 ns (``ports-1``).

The power of stage 1 hardly moved (2.481 to 2.47 mW). The kit's Liberty
charges a D edge of 1.26 ns only about 10% more internal energy than one of
0.1 ns, and most of each stage-1 register's power is its clock pin and the
1,600 um net from its Q to stage 2. Most of the 2.0 mW of the input cells is
the switching of their 900 um of wire, which the buffer size does not change.

Cells by purpose
----------------

By instance name in the routed netlist (SRAMs included in the totals, which
are therefore 7 above sign-off's placed cells). Each group's origin, from the
logs of ``route-6``:

* ``rebuffer*``: timing-driven global placement keeps the buffers of its own
  repair passes (GPL-0107, +6.7% of cell area), so 10,636 stand at the end of
  placement; setup repair after the tree removed 2,322 and added 2,107.
* ``hold*``: hold repair, 4,612 after the tree, 1,924 on global routes, 45 on
  extracted wires.
* ``fanout*``, ``load_slew*``, ``max_cap*``: ``repair_design`` at placement
  (1,912 buffers) and on global routes (866, one in each net it repaired).
* ``input*``, ``output*``: ``buffer_ports`` at placement; hold repair later
  sized some of them.
* ``remap*``: setup repair's rebuilt cones (119 at placement, 345 after the
  tree).
* ``scan_enable_buffer*``: the scan stitch's tree (2,340 buffers in 4
  levels), trimmed by the repairs.
* tie cells: ``repair_design`` at placement (868 added, 226 buffers behind
  them removed).
* ``clkbuf*``: the clock tree and ``repair_clock_nets``.

.. list-table::
   :header-rows: 1

   * - group
     - route-6
     - ports-3
   * - synthesized and cloned cells
     - 79,436
     - 79,611
   * - ``rebuffer*``
     - 11,182
     - 11,853
   * - ``hold*``
     - 6,538
     - 1,048
   * - ``clkbuf*``
     - 2,919
     - 2,950
   * - ``scan_enable_buffer*``
     - 2,110
     - 1,756
   * - ``fanout*``
     - 2,015
     - 2,055
   * - tie cells
     - 873
     - 873
   * - ``remap*``
     - 734
     - 470
   * - ``output*``, ``input*``
     - 420, 348
     - 420, 348
   * - pass-through register-side buffers
     - 0
     - 193
   * - ``load_slew*``, ``max_cap*``
     - 165, 23
     - 150, 23
   * - total
     - 106,771
     - 101,759

Nearly all of the 5,012 cells saved are hold buffers that served only the
wider hold margin. The ``rebuffer`` cells are another matter: by an estimate
of the workload power of ``ports-3`` (the pin activity of ``signoff-7`` on
the flow's extracted wires), 4,516 of the 11,853 sit on nets that do not
switch and 3,880 on nets that switch under a million times a second, together
0.03 mW, while 2,058 on nets that switch over 10 million times a second take
5.0 of their 5.2 mW. The 193 that drive stage 1's Q nets towards stage 2 take
1.1 mW of that, which is the switching of those nets.

Repair
------

Setup repair already sizes before it buffers: its first pass only sizes
(4,067 cells after the tree on ``route-6``, WNS +0.055 to +0.270 ns), and
buffering follows. These variants were tried on one placement and judged
after the tree by the estimated workload power, and none was kept:

* a setup repair limited to sizing ahead of the full one: 526 more cells
  after the tree, and 5.94 against 5.49 mW in the ``rebuffer`` cells;
* ``global_placement -keep_resize_below_overflow 0`` (no buffers kept from
  placement): 4,571 ``rebuffer`` cells instead of 11,536, but 2,721
  ``load_slew`` and 1,959 tie cells from the later repairs, and 3.7 mW more
  outside the clock tree;
* ``-keep_resize_below_overflow 0.2``: setup +0.345 against +0.416 ns after
  the tree, and 0.9 mW more outside the clock tree;
* ``set_opt_config -spend_slack 1``: setup +0.174 ns after the tree.

What was kept, after the tree: setup slack above 0.3 ns goes to smaller cells
(``repair_timing -recover_power 100 -setup_margin 0.3``; on ``ports-1``'s
placement 0.35 ns recovered nothing, and 0.3 ns saved 5,800 um2 and about
0.37 mW by the estimate), and every ``buf_1`` repeater on the 500 worst paths
from the weight registers becomes a ``buf_4``. The repair on global routes
adds fanout buffers after that (on ``ports-2`` two more ``buf_1`` on its worst
path), so the repeaters are sized there too (75 on ``ports-3``, after 113 at
the tree), which raised the flow's setup slack on ``ports-2``'s tree from
+0.275 to +0.347 ns for the same cell count and power; sign-off's worst
slack fell instead, on another path (below).

On ``route-6`` the worst setup path at sign-off (+0.479 ns) ran from
``g_lane[0].u_lane.weights_q[26]`` through the recoding gate ``_3941_``
(``and2_1``) and three ``buf_1`` repeaters of 0.98 ns into
``g_tap[2].u_mul_x.partial_low_q[27]``. The 300 worst paths from the weight
registers carried 81 ``buf_1`` repeaters on ``route-6``, 54 on ``ports-2``
and 28 on ``ports-3``. The worst recoding path of ``ports-3`` has +0.374 ns
in the flow's timing (``weights_q[14]`` of lane 3, ``inv_2``, ``inv_2``,
``buf_1``, ``buf_4``) and +0.552 ns at sign-off, against +0.479 ns on
``route-6`` and +0.456 ns on ``ports-2``.

Sign-off's worst setup path of ``ports-3`` is another one, the load of the
weight registers from the window's phase (``u_window.beat_phase[7]`` to
``g_lane[1].u_lane.weights_q[42]``, +0.371 ns). That endpoint had +0.885 ns
on ``route-6``, +1.102 on ``ports-1`` and +0.567 on ``ports-2``, so it moves
with each placement and repair by more than the recoding paths gained; the
flow's timing read it within its worst of +0.347 ns on ``ports-3``.

Hold margins
------------

On ``route-6`` the tree and route stages repaired hold with 0.05 ns in hand,
and gave the SRAM clock pins and the clock pins of every register reached
from a data input 0.1 ns of hold uncertainty more. That set held 7,799
registers, not the few hundred port registers it was written for, because
``rst_n`` reaches 7,453 registers through the reset synchronisers' reset
arcs, and their scan paths then took most of the 6,538 hold buffers.

``flow/mode_timing.tcl`` now writes the hold slack of every endpoint
(``5_finish.hold.MODE.CORNER.tsv``), and ``scripts/hold_correlation.py``
sets it against the slack rows of sign-off's timing, endpoint by endpoint.
Sign-off's slack less the flow's, in ns (near: endpoints where sign-off reads
under 0.3 ns)::

    route-6 / signoff-7
    mode   corner   ends  near    mean     sd      p1      p5   least near mean near least flow worst signoff worst
    func   slow    40607     0  +0.087  0.064  +0.005  +0.011  -0.060    +0.000     +0.000     +0.274        +0.301
    func   fast    40607 19795  +0.012  0.014  -0.025  -0.007  -0.074    +0.011     -0.021     +0.075        +0.091
    shift  fast    49503 19795  +0.014  0.016  -0.029  -0.012  -0.074    +0.011     -0.021     +0.075        +0.091
    ports-1
    func   fast    40607 20613  +0.007  0.017  -0.032  -0.019  -0.061    +0.011     -0.040     +0.077        +0.080
    shift  fast    49503 20610  +0.015  0.018  -0.027  -0.013  -0.061    +0.011     -0.040     +0.077        +0.080

By kind of endpoint on ``route-6`` at the fast corner, sign-off read the 337
registers behind data inputs at worst 0.007 ns below the flow (mean +0.011),
the 194 stage-1 inputs at worst 0.007 ns below (mean +0.005), and the 333
SRAM inputs at worst 0.034 ns below (mean +0.013; at the slow corner, where
their 1.07 ns hold requirement lies, 0.105 ns or more above). The 0.07 ns
that the wider margin was written for does not appear. The estimate after the
tree, set against the routed slack of the same layout, read ends under
0.15 ns within 0.013 ns for 99% of them and 0.042 ns for all.

The margins are therefore 0.05 ns at every stage, with nothing wider: it
covers the worst near deficit of 0.021 ns on ``route-6`` and 0.040 ns on
``ports-1`` on the routed layout, and the routed repair mends what the
estimates miss. On ``ports-3`` the worst near deficit was 0.037 ns, and the
flow's worst hold slack equalled sign-off's (+0.073 ns)::

    ports-3
    func   fast    40607 20610  +0.005  0.019  -0.036  -0.027  -0.067    +0.010     -0.037     +0.073        +0.073
    shift  fast    49503 20612  +0.006  0.017  -0.035  -0.023  -0.067    +0.010     -0.037     +0.073        +0.073

Hold stays positive at sign-off in both modes at every corner (+0.080,
+0.070 and +0.073 ns at the fast corner on ``ports-1`` to ``ports-3``, and
+0.329 ns or more at the slow and typical corners).

Before and after
----------------

Sign-off figures; the flow's own figures are those of ``5_finish.modes.rpt``.
Power is the workload at the typical corner, by sign-off's instance table.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (signoff-7)
     - ports-1
     - ports-2
     - ports-3
   * - stage-1 slew, worst, slow corner (flow)
     - 1.346 ns, 170 of 194 over 0.5 ns
     - 0.181 ns at the registers, 0.348 ns at the far ends
     - 0.352 ns at a far end
     - 0.358 ns at a far end
   * - buf_1 repeaters on the 300 worst recoding paths (flow)
     - 81
     - 41
     - 54
     - 28
   * - worst recoding path, setup (flow / sign-off)
     - +0.256 / +0.479 ns, three buf_1
     - +0.289 / +0.528 ns, one buf_1
     - +0.275 / +0.456 ns, three buf_1
     - +0.374 / +0.552 ns, one buf_1
   * - placed cells (sign-off's count)
     - 106,764
     - 101,761
     - 101,752
     - 101,752
   * - cell area without fill
     - 1,904,118 um2
     - 1,863,322 um2
     - 1,858,105 um2
     - 1,858,650 um2
   * - hold margin, tree and route stages
     - 0.05 ns, 0.15 ns at 7,799 registers and the SRAMs
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns
   * - pass-through input cells, power
     - 1.999 mW (193 cells)
     - 2.166 mW
     - 2.186 mW
     - 2.178 mW
   * - register-side buffers, power
     - none
     - 0.151 mW
     - 0.148 mW
     - 0.148 mW
   * - stage-1 flip-flops, power
     - 2.481 mW
     - 2.468 mW
     - 2.470 mW
     - 2.468 mW
   * - hold cells, power
     - 0.276 mW
     - 0.258 mW
     - 0.199 mW
     - 0.199 mW
   * - clock network, power
     - 21.587 mW
     - 22.899 mW
     - 22.916 mW
     - 22.900 mW
   * - total power
     - 122.84 mW
     - 124.58 mW
     - 124.17 mW
     - 124.19 mW
   * - setup, func, slow corner
     - +0.479 ns
     - +0.528 ns
     - +0.456 ns
     - +0.371 ns (weight load path)
   * - hold, fast corner, func and shift
     - +0.091 ns
     - +0.080 ns
     - +0.070 ns
     - +0.073 ns
   * - electrical, slack
     - pass
     - pass
     - pass
     - pass

What failed or went unchecked
-----------------------------

* Power did not come down. Without the clock network, the workload power of
  ``ports-3`` is that of ``route-6`` (101.29 against 101.25 mW); the clock
  network rose by 1.31 mW. The tree is rebuilt on every new placement by the
  stage before the repair, which this work did not change, and over the
  placements tried here the estimate put the tree between 20.9 and 23.1 mW.
  The release target of 116.7 mW is not reached by these changes.
* The slew fix saves no power of its own (see the pass-through section);
  the review's 2.0 and 2.5 mW are mostly wire switching and clock pins. The
  ``buf_4`` at each input takes 1.60 uW of internal power on the workload,
  against 1.21 uW for the delay cells and ``buf_1`` of ``route-6``, and the
  register-side buffers 0.15 mW together.
* Sizing the recoding repeaters on global routes gained the recoding paths
  0.1 ns at sign-off, but the worst setup slack fell from +0.456 ns
  (``ports-2``) to +0.371 ns on the weight load path, 0.06 ns above the
  floor of 0.31 ns; a clock tree rebuilt on a later placement must be judged
  again against that floor.
* The variants of global placement and setup repair listed above were judged
  by an estimate after the tree on one placement each, not at sign-off.
* Sign-off ran power, slack and electrical on the three layouts, and clocks
  on ``ports-3`` alone (``build/signoff/ports-3-clocks``: 16 of 16 items,
  skew 0.202 ns, port registers within 0.107 ns of the mean arrival, clock
  slew 67 ps). On ``ports-3`` the project's own checks also passed:
  equivalence of the routed netlist with the RTL (``make equiv``, 27 copies
  merged, EQUIVALENT), scan flush through all 20 chains, the four-state reset
  check and the netlist latency runs (4 passed, 0 failed) on the routed
  netlist, and the floorplan check (95,039 checks, 0 failed). Placement,
  routing, antenna, IR drop, DRC and LVS of sign-off were not run on these
  layouts, nor were the timing views rewritten.
