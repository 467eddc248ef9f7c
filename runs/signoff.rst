Whole sign-off of the finished layout
=====================================

Two whole runs of ``signoff run signoff/mwi.toml``, both modes (func,
shift), at the slow, typical and fast corners, each on a copy of the finished
layout (``-D layout=...``). DRC runs the kit's main rules; the extra rules are
left out (``[decks] extra_rules = false``), as at a release of over 10,000
cells, since they run on one core for over an hour at this size.

signoff-1: run ``route-3``
--------------------------

28 checks passed. DRC failed with 74 markers of three well rules, all at the
east sides of the rightmost macro of each row (B2 at x = 1977.4 um and P1 at
x = 1520.4 um)::

    FAIL  drc          3 of 6 items passed, 1124 s
        fail rule/NBL.c: 10 of '5.3.NBL.c : Min. PWell width between nBuLay regions
             (different net) is 3.2 um' at (1977.40, 1249.97) in mwi ...
        fail rule/NBL.d: 32 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell
             (different net) is 2.2 um' at (1977.40, 1326.78) in mwi ...
        fail rule/NW.b1: 32 of '5.1.NW.b1 : Min. PWell width between NWell regions
             (different net) is 1.8 um' at (1520.44, 102.06) in mwi ...

The rows were cut 1 um from the macros' sides, and the cells and fillers
there brought their wells within the SRAMs' buried n-layer and n-wells. The
rows now stop 5 um from every macro side (commit e40866d), as they already did
at the pin edges.

signoff-2: run ``route-4``, SIGNOFF PASS
----------------------------------------

The same flow with the 5 um side halo, RTL of commit b76b959, layout scripts
of commit e40866d. Later commits change only the tool check of CI, the tools
notes and the backpressure run's test cases (a 660-pixel frame added), not the
design or the layout. The figures are recorded in ``signoff.csv``
(``--record``).

::

    PASS  lock design bench size coverage placement structure grid antenna macros
          equiv crossings parasitics electrical corners slack mutants gatesim power
          exceptions constrained clocks sdc rtl ir routing lvs drc goals
    SIGNOFF PASS mwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack per mode and corner (ns), with extracted parasitics, 5% derates and the
limits' uncertainties:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow 1.08 V 125 C
     - +0.294
     - +0.322
   * - func
     - typical 1.20 V 25 C
     - +1.446
     - +0.181
   * - func
     - fast 1.32 V -40 C
     - +2.014
     - +0.086
   * - shift
     - slow
     - +0.856
     - +0.322
   * - shift
     - typical
     - +2.951
     - +0.181
   * - shift
     - fast
     - +4.121
     - +0.086

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency, skew, slew at clock pins (typical)
     - 2.295 ns (slow), 0.193 ns, 66 ps
   * - skew of the port registers about the mean arrival
     - 0.105 ns
   * - electrical (slew, capacitance, fanout, port buffers)
     - 19 of 19 items passed
   * - power on the workload (typical corner)
     - 121.3 mW: internal 85.2, switching 36.1, clock 20.6, SRAMs 14.4,
       leakage 0.03
   * - static IR drop, worst rail
     - 0.195% (2.3 mV), fed at 182 VDD and 189 VSS points on the TopMetal1
       straps
   * - DRC (main rules), LVS, router violations
     - 0, pass, 0
   * - die, core, utilization
     - 2676.48 x 1338.12 um (aspect 2.0002), 3,515,581 um2 core, 65.4%
   * - cells
     - 86,149 synthesized; 108,083 placed (with tree, repair and port
       buffers); 1,908,415 um2 of cells without fill
   * - coverage, mutants
     - 99.9% of lines, 99.5% of branches; 28 of 30 and 18 of 20 in control
       logic

What the run left out or estimated, by its own notes: the kit's extra DRC
rules and the density rules; the SRAMs' insides (black boxes of the kit);
glitch power; scan paths in the crossing search and the scan outputs in the
equivalence checks (scan_en taken as 0); the pointer reset, listed as an
``other`` crossing with its reason and not verified; 2,148 of 49,984 compare
points of the RTL check, in the lane multipliers' partial products, which
rest on 20,000 random cycles instead of a proof; the RC corners, which are
the kit's nominal rules times 1.12 and 0.88.

signoff-3: the same layout at commit 1193af5
--------------------------------------------

The whole run again on the layout of ``route-4``, from commit 1193af5, which
adds the 660-pixel back-pressure frames to the bench and the hand-off target;
the figures are compared with ``signoff.csv``::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults

signoff-4: run ``route-5``, the first layout with register copies
-----------------------------------------------------------------

The weight registers with their reset (commit f25e958), the cloning rule
without its reset condition, and the pins from a draft of the written pin
order. Every check passed except the record, since the figures had moved
beyond 2% of ``signoff.csv``::

    fail setup_slack_ns      0.47884, recorded as 0.29357 (within 0.125)
    fail excepted_endpoints  15592, recorded as 15058 (within 0.02)
    SIGNOFF FAIL mwi (not signed off): failed: record

The equivalence check of the sign-off, which compares the routed netlist with
the synthesized one register by register, passed with the copies (27 in this
build of ``route-5``). The layout was not kept: the pin order changed once more
before it was committed, and ``route-6`` was built from a clean checkout.

signoff-5: run ``route-6``, ``make signoff`` from a clean checkout
-------------------------------------------------------------------

Commit 10645e8, cloned into an empty folder; ``make signoff
SIGNOFF_ARGS=--record`` built the flow to GDS with its views (26 minutes in
all, 4 threads), ran the sign-off command and then the project's own checks::

    PASS  design bench size coverage placement structure grid antenna macros
          parasitics electrical corners slack crossings mutants gatesim power
          equiv clocks constrained exceptions sdc ir rtl routing lvs drc goals
    SIGNOFF PASS mwi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: sign-off command and 8 own checks run; failed: none

``lock`` was not applicable because the clean checkout had no locked limits
beside it, and ``record`` because the run wrote ``signoff.csv``; both are
compared in the release run ``signoff-6``. The goals include the frozen
outline's ``die_area_um2`` (3,581,451 um2, at most 3,581,460).

The own checks of the same run: floorplan check (95,039 checks, 0 failed:
utilization at freeze, pin sides, written pin order, keep-outs, chains),
TopMetal2 (no shape), layout checks (router 0, antenna 0, slack of both
modes at both corners), equivalence of the routed netlist with its 27 copies
merged (exit 0), four-state reset, scan flush of all 20 chains, netlist
latency (``netlist-checks.rst``) and the mutant proofs.

Slack per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.479
     - +0.301
   * - func
     - typical
     - +1.522
     - +0.170
   * - func
     - fast
     - +2.061
     - +0.091
   * - shift
     - slow
     - +0.799
     - +0.301
   * - shift
     - typical
     - +2.922
     - +0.170
   * - shift
     - fast
     - +4.102
     - +0.091

Other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (slow), skew, slew at clock pins
     - 2.128 ns, 0.249 ns, 60 ps
   * - skew of the port registers about the mean arrival
     - 0.143 ns
   * - power on the workload (typical corner)
     - 122.8 mW: internal 86.3, switching 36.5, clock 21.6, SRAMs 14.4,
       leakage 0.03
   * - static IR drop, worst rail
     - 0.251% (3.0 mV) on VDD, 0.167% on VSS
   * - DRC (main rules), LVS, router violations
     - 0, pass, 0
   * - cells
     - 85,382 synthesized; 106,764 placed; 1,904,118 um2 of cells
   * - utilization of the frozen core
     - 65.2%
   * - coverage, mutants
     - 99.9% of lines, 99.5% of branches; 29 of 30, 18 of 20 in control
       logic (survivors 14, 103 and 110, each with its argument and run in
       the design review)

Worst paths of run signoff-5
----------------------------

Functional mode, slow corner, setup, the five worst paths of ``clk`` from
the sign-off's ``timing/func/slow_1p08V_125C/setup.rpt`` (``fab_clk``'s worst
is +3.43 ns)::

    slack   start -> end
    0.4788  g_lane[0].u_lane.weights_q[26] -> g_lane[0].u_lane.g_tap[2].u_mul_x.partial_low_q[27]
    0.5268  g_lane[0].u_lane.weights_q[26] -> g_lane[0].u_lane.g_tap[2].u_mul_x.partial_low_q[29]
    0.5470  pt_in_data[127]                -> u_passthru.stage1_data[127]
    0.5752  g_lane[0].u_lane.weights_q[27] -> g_lane[0].u_lane.g_tap[2].u_mul_x.partial_low_q[21]
    0.5793  pt_in_data[161]                -> u_passthru.stage1_data[161]

The worst path, in part::

    2.2634 ^ g_lane[0].u_lane.weights_q[26]$_DFF_PN0_/CLK
    2.6424 ^ g_lane[0].u_lane.weights_q[26]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    3.2802 ^ g_lane[0].u_lane._3941_/X (sg13g2_and2_1)        fanout 8, 41 fF
    3.6625 ^ rebuffer14048/X (sg13g2_buf_1)
    3.9664 ^ rebuffer18763/X (sg13g2_buf_1)
    4.2574 ^ rebuffer14049/X (sg13g2_buf_1)
    4.4616 v g_lane[0].u_lane.g_tap[2].u_mul_x._1572_/Y (sg13g2_a221oi_1)
    ... 17 gates of the partial-product array
    7.3951 v g_lane[0].u_lane.g_tap[2].u_mul_x.partial_low_q[27]$_DFF_P_/D
    7.8739   data required time (clock 8.2809, uncertainty -0.19, CRPR +0.125, setup -0.342)

* Weight bits into the multipliers (paths 1, 2, 4). The weight register
  drives a recoding gate in the lane, shared by the x and the y multiplier,
  whose output (fanout 8) reaches the partial products through three
  ``buf_1`` repeaters, 0.98 ns of the path. The cloning rule does not select
  this bit, since its loads are the shared recoding gates and not cells of a
  multiplier. Next, for more margin: follow the rule through the recoding
  gates to the multipliers, so that the recoding is copied with the register,
  or size the repeaters up, which repair left at the smallest size.
* Pass-through input to stage 1 (paths 3, 5). 3.1 ns of input delay from the
  mean clock arrival, then the port buffer, which hold repair turned into a
  ``dlygate4sd3_1`` delay cell, drives 216 fF to stage 1 with a slew of
  1.36 ns (1.55 ns). Next: keep a strong buffer at the port and put the hold
  delay at the register, or move stage 1 nearer the west pins.

Fast corner, hold, the five worst paths of ``clk``
(``timing/func/fast_1p32V_m40C/hold.rpt``)::

    slack   start -> end
    0.0906  g_lane[2].u_lane.cols_q[111]                    -> g_lane[3].u_lane.g_tap[3].u_mul_x.partial_low_q[25]/SCD
    0.0951  g_lane[2].u_lane.g_tap[3].u_mul_y.partial_high_q[17] -> g_lane[3].u_lane.res[22]/SCD
    0.1000  g_lane[3].u_lane.g_tap[3].u_mul_y.partial_low_q[16]  -> g_lane[3].u_lane.cols_q[179]/SCD
    0.1005  g_lane[3].u_lane.g_tap[3].u_mul_y.partial_low_q[15]  -> g_lane[3].u_lane.cols_q[176]/SCD
    0.1017  u_bbox.g_ring[24].box[23]                       -> u_passthru.pt_out_data[131]/SCD

All five are scan links, a flip-flop's Q into the scan input of the next
flip-flop of its chain, timed in the functional mode too; arrival about
0.99 ns against a required time of 0.88 to 0.92 ns (hold time of 0.09 ns and
50 ps of uncertainty). They are limited by the short wire and the absence of
logic between neighbours whose clocks differ by a branch of the tree. Next,
for more margin: a hold margin for the scan links in the repair after the
tree, or chain order that keeps links within one leaf of the tree.

signoff-6: release run at commit 0eb9216
----------------------------------------

A second clean checkout, of commit 0eb9216 (which changes only records and
documents after 10645e8), beside the locked limits; ``make signoff
SIGNOFF_ARGS=--release`` and then ``make handoff``. The flow rebuilt the same
layout: the routed DEF and netlist have the same sha256 as those of
``route-6`` (``cddfef702513...`` and ``6d551e831330...``); the GDS differs
only in the dates that streaming writes into it. The release bars, the
locked limits and the record were compared::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: sign-off command and 8 own checks run; failed: none
    pin_order: 772 signal pins of build/flow/5_finish.def equal to flow/pin_order.txt
    make handoff exit 0

The sign-off took 21 minutes and the whole ``make signoff`` 28, with 4
threads. Its figures equal those of ``signoff-5`` (all but the RTL simulation time).

Extra rules and density
-----------------------

``signoff/mwi_decks.toml`` is the same configuration with the kit's extra
DRC rules and its density rules on, run as ``signoff run
signoff/mwi_decks.toml --only drc`` with an ``--out`` of its own, since the
extra rules take over an hour on one core. Its pending rows carry its own
name, ``mwi-decks``, so that the whole run of ``mwi.toml`` does not see them.

.. list-table::
   :header-rows: 1

   * - layout
     - time
     - extra rules
     - main rules
     - density
   * - ``route-4``
     - 4,431 s
     - 0 markers
     - 0 markers
     - 11 rules fail
   * - ``route-6`` (commit 10645e8)
     - 4,105 s
     - 0 markers
     - 0 markers
     - 11 rules fail
   * - ``route-6``, release checkout of commit cbd5c1c
     - 3,830 s
     - 0 markers
     - 0 markers
     - the same 11 rules, all in ``signoff/pending``: verdict OPEN
   * - release 1.1, release checkout of commit dfd75be
     - 3,446 s
     - 0 markers
     - 0 markers
     - the same 11 rules, all in ``signoff/pending``: verdict OPEN

   * - the 180 MHz grade, run ``signoff-180-1``'s layout at commit 1ef87b3
       (``signoff/mwi_180_decks.toml``)
     - 3,444 s
     - 0 markers
     - 0 markers
     - the same 11 rules, verdict FAIL before their rows for
       ``mwi_180-decks`` were in ``signoff/pending``
   * - the 180 MHz grade, release checkout of commit 504a130
     - 3,310 s
     - 0 markers
     - 0 markers
     - the same 11 rules, all in ``signoff/pending``: drc open
       (``--only drc`` gives the verdict PARTIAL)

On the 180 MHz grade's GDS the deck reads Metal1 30.17%, Metal2 12.84%,
Metal3 16.08%, Metal4 13.78%, Metal5 10.77%, TopMetal1 7.83% and TopMetal2
0% (Activ 35.66% and GatPoly 22.06% in range). The grade's configuration
``mwi_180-decks`` is ``mwi_180.toml`` with the extra rules and density on;
its pending rows carry its name and these figures.

On release 1.1's GDS the density table of the deck reads Metal1 30.10%,
Metal2 12.95%, Metal3 16.10%, Metal4 13.75%, Metal5 10.67%, TopMetal1 7.83%
and TopMetal2 0% (Activ 35.56% and GatPoly 22.06% are in range); the
pending rows give these figures since release 1.1.

The density rules that fail, the same on every layout (``route-6``)::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2.j ... M5.j: 1 each, global Metal2 to Metal5 density under 35%
    fail rule/M2Fil.h ... M5Fil.h: 18 each, 800 x 800 um windows under 25% coverage
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

    Activ      Density % = 35.90%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.69%  [Min = 15.00%]
    Metal1     Density % = 30.66%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 12.93%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 16.37%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.83%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 10.46%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  7.83%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The block draws no fill, and TopMetal2 belongs to the chip, so these rules
cannot pass on the block alone. They stand in ``signoff/pending`` with their
figures, and the integration notes give the layers that the chip's fill must
bring into range. No extra-rule marker needed a fix.

signoff-7: release run at commit cbd5c1c
----------------------------------------

The same release run, ``make signoff SIGNOFF_ARGS=--release`` and ``make
handoff`` from a clean checkout beside the locked limits, at commit cbd5c1c,
which adds the density rows of the ``mwi-decks`` configuration to
``signoff/pending``; the extra-rule and density run of that configuration
ran on the same checkout's GDS. The layout is again ``route-6`` (routed DEF
sha256 ``cddfef702513...``)::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: sign-off command and 8 own checks run; failed: none
    make handoff exit 0

26 minutes for ``make signoff``. The figures equal those of ``signoff-5``
(all but the RTL simulation time). This is the run of release 1.0.

signoff-8: release 1.1's layout, ``make signoff`` from a clean checkout
-----------------------------------------------------------------------

Commit dc4161f, cloned into an empty folder; ``make signoff
SIGNOFF_ARGS=--record`` built the flow to GDS with its views, ran the
sign-off command with the power goal of release 1.1 (at most 116.7 mW) and
then the project's own checks, in 21.5 minutes (4 threads)::

    PASS  lock design bench size coverage placement structure grid antenna
          macros parasitics electrical corners crossings slack mutants
          gatesim equiv power exceptions clocks constrained sdc ir rtl
          routing lvs drc goals
    figures: bench_pairs_per_kcycle=4000 ... power_mw=115.74 period_ns=6.25
             setup_slack_ns=0.49391 hold_slack_ns=0.080105 ...
    SIGNOFF PASS mwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: sign-off command and 8 own checks run; failed: none

The layout is that of run ``int-5`` (``integration-1.1.rst``), rebuilt bit
for bit: routed netlist sha256 ``13f6b9024b3c...``, DEF ``6d9b5035ec12...``.
``record`` was not applicable because the run wrote ``signoff.csv``.

The own checks: floorplan check, TopMetal2 (no shape), layout checks (router
0, antenna 0, slack of both modes at both corners, pass-through stage-1 slew
at most 0.347 ns at the slow corner over 387 pins, none at 0.5 ns or more),
equivalence of the routed netlist with its copies merged (exit 0), four-state
reset, scan flush of all 20 chains, netlist latency (L = 7, four runs) and
the mutant proofs (106 and 111, with their controls).

Slack per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.494
     - +0.210
   * - func
     - typical
     - +1.890
     - +0.144
   * - func
     - fast
     - +2.245
     - +0.080
   * - shift
     - slow
     - +0.929
     - +0.210
   * - shift
     - typical
     - +2.981
     - +0.144
   * - shift
     - fast
     - +4.108
     - +0.080

Other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (slow), skew, slew at clock pins
     - 2.380 ns, 0.347 ns, 114 ps
   * - skew of the port registers about the mean arrival
     - 0.174 ns
   * - power on the workload (typical corner)
     - 115.7 mW: internal 79.8, switching 35.9, clock 17.2, SRAMs 14.4,
       leakage 0.02
   * - static IR drop, worst rail
     - 0.142% (1.7 mV)
   * - DRC (main rules), LVS, router violations
     - 0, pass, 0
   * - cells
     - 84,386 synthesized; 101,281 placed; 1,833,573 um2 of cells
   * - utilization of the frozen core
     - 63.2%
   * - coverage, mutants
     - 99.9% of lines, 99.0% of branches; 29 of 30, 18 of 20 in control
       logic (survivors 14, 106 and 111, release 1.0's 14, 103 and 110 under
       the numbers of the gated RTL's draw)

The hold slack of every endpoint, the flow's against sign-off's
(``scripts/hold_correlation.py`` on this run): at the fast corner, where
sign-off read under 0.3 ns (19,841 endpoints in the functional mode), it
read on average 0.012 ns above the flow and at worst 0.030 ns below it,
inside the flow's hold margin of 0.05 ns.

signoff-9: release run of release 1.1 at commit dfd75be
-------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` and ``make handoff`` in the clean
checkout of ``signoff-8``, moved to commit dfd75be, which adds the recorded
figures and shares the recoding-repeater step of two stages in one
procedure. The stages whose scripts changed ran again and gave the same
routed netlist and DEF (sha256 ``13f6b9024b3c...``, ``6d9b5035ec12...``), so
the GDS and the views stood::

    PASS  lock         3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: sign-off command and 8 own checks run; failed: none
    release exit 0

18.5 minutes for ``make signoff``. The lock holds the limits and the
testbench (``tb/mwi_tb.sv``, the clock gate's model and every file of
``tests/cases/``), all unchanged. The figures equal those of ``signoff-8``.
This is the run of release 1.1.

signoff-180-1: the 180 MHz grade, ``make signoff GRADE=180``
-------------------------------------------------------------

Commit 1ef87b3; ``make signoff GRADE=180 SIGNOFF_ARGS=--record`` built the
grade's layout (run ``grade-1``, runs/speed-180.rst) to GDS with its views,
ran ``signoff run signoff/mwi_180.toml`` with the grade's power goal (at
most 138.2 mW) and then the project's own checks on the grade's layout, in
19 minutes (4 threads)::

    PASS  lock design bench size placement structure coverage grid antenna
          macros parasitics electrical slack corners crossings mutants
          gatesim equiv power exceptions clocks constrained sdc ir rtl
          routing lvs drc goals
    figures: bench_pairs_per_kcycle=4000 ... power_mw=129.49 period_ns=5.555
             setup_slack_ns=0.26258 hold_slack_ns=0.078039 ... max_delays_ns=5.555
    SIGNOFF PASS mwi_180: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: sign-off command and 8 own checks run; failed: none

The bench of the grade's configuration runs the compute clock at 5.555 ns,
so that the workload's activity, and the power, are at 180 MHz. ``record``
was not applicable because the run wrote the grade's rows of
``signoff.csv``. An earlier whole run on the same layout (before the rows
were written) failed only ``record``; its own checks were not counted,
because the layout folder was rebuilt with the scripts of run ``grade-2``
while they ran.

The own checks on the grade's layout: floorplan check (95,017 checks, pin
positions as written), TopMetal2 (no shape), layout checks (router 0,
antenna 0, slack of both modes at both corners, pass-through stage-1 slew at
most 0.362 ns at the slow corner over 387 pins), equivalence of the routed
netlist with its 40 copies merged (exit 0), four-state reset, scan flush of
all 20 chains (16,142 scan flip-flops), netlist latency (L = 7, four runs)
and the mutant proofs.

Slack per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.263
     - +0.239
   * - func
     - typical
     - +1.254
     - +0.143
   * - func
     - fast
     - +1.579
     - +0.078
   * - shift
     - slow
     - +1.058
     - +0.239
   * - shift
     - typical
     - +2.820
     - +0.143
   * - shift
     - fast
     - +3.808
     - +0.078

Other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (slow), skew, slew at clock pins
     - 2.330 ns, 0.280 ns, 120 ps
   * - skew of the port registers about the mean arrival
     - 0.155 ns
   * - power on the workload (typical corner, 180 MHz)
     - 129.5 mW: internal 89.3, switching 40.1, clock 18.8, SRAMs 16.2,
       leakage 0.02
   * - static IR drop, worst rail
     - 0.237% (2.8 mV)
   * - DRC (main rules), LVS, router violations
     - 0, pass, 0
   * - cells
     - 85,480 synthesized; 101,616 placed; 1,843,233 um2 of cells
   * - utilization of the frozen core
     - 63.5%
   * - coverage, mutants
     - 99.9% of lines, 99.2% of branches; 29 of 30, 18 of 20 in control
       logic (survivors 14, 106 and 111, as in the 160 MHz grade)

The hold slack of every endpoint, the flow's against sign-off's
(``scripts/hold_correlation.py`` on this run): at the fast corner, where
sign-off read under 0.3 ns (19,689 endpoints in the functional mode), it
read on average 0.012 ns above the flow and at worst 0.027 ns below it,
inside the flow's hold margin of 0.05 ns, which the grade keeps::

    mode   corner   ends  near    mean     sd      p1      p5   least near mean near least flow worst signoff worst
    func   slow    40589    74  +0.076  0.051  +0.006  +0.013  -0.078    +0.049     +0.026     +0.194        +0.239
    func   fast    40589 19689  +0.014  0.014  -0.021  -0.006  -0.069    +0.012     -0.027     +0.052        +0.078
    shift  slow    49500    74  +0.110  0.079  +0.007  +0.014  -0.078    +0.049     +0.026     +0.194        +0.239
    shift  fast    49500 19684  +0.019  0.020  -0.020  -0.007  -0.069    +0.012     -0.027     +0.052        +0.078

On that earlier run's own checks, on the rebuilt folder, the same comparison
read up to 0.28 ns apart on scan-data pins of the lanes: the flow's hold
report came from the other layout, which is what showed the rebuild.

signoff-10 and signoff-180-2: release runs of release 1.2 at commit 504a130
---------------------------------------------------------------------------

Commit 504a130 was cloned into an empty folder beside the locked limits, with
``build/`` empty. In it ran, one after the other, ``make signoff
SIGNOFF_ARGS=--release`` (160 MHz grade, run ``signoff-10``), ``make
handoff``, ``make signoff GRADE=180 SIGNOFF_ARGS=--release`` (180 MHz grade,
run ``signoff-180-2``) and ``make views_180``::

    signoff-10      PASS  lock  3 of 3    PASS  goals  7 of 7    PASS  record  18 of 18
                    SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
                    make signoff: sign-off command and 8 own checks run; failed: none
                    19.9 minutes
    signoff-180-2   PASS  lock  3 of 3    PASS  goals  7 of 7    PASS  record  18 of 18
                    SIGNOFF PASS mwi_180: 30 passed; not applicable: frozen, rebuilt, levels, faults
                    make signoff: sign-off command and 8 own checks run; failed: none
                    20.1 minutes
    make handoff exit 0; make views_180 exit 0, with
    lef_pins: PASS, 774 pins and the 2676.48 x 1338.12 outline of build/flow_180/mwi.lef equal those of build/flow/mwi.lef

The lock holds both grades' limits and the testbench (``tb/mwi_tb.sv``, the
clock gate's model and every file of ``tests/cases/``), all unchanged. The
160 MHz grade's layout is release 1.1's, bit for bit (routed DEF sha256
``6d9b5035ec12...``, netlist ``13f6b9024b3c...``); its timing views and LEF
equal release 1.1's, and its SPEF differs only in the date line. Its figures
equal those of ``signoff-8``. The 180 MHz grade's layout is that of
``signoff-180-1`` (routed DEF sha256 ``aff1157baece...``, netlist
``6b4c4532ae31...``), and its figures equal that run's. These are the runs
of release 1.2.

signoff-compact-1 to signoff-compact-3: the compact derivative, ``make signoff OUTLINE=compact``
------------------------------------------------------------------------------------------------

The compact derivative's configuration ``signoff/mwi_compact.toml`` reads the
160 MHz grade's locked limits and constraints and adds its own goals: the
die at most 3,223,300 um2 and the workload's power at most 116.7 mW.

* signoff-compact-1, layout ``compact-2`` on the working tree of commit
  00f72fa: 28 checks passed and ``record`` failed, since ``runs/signoff.csv``
  had no row for the configuration yet. All 8 own checks passed.
* signoff-compact-2, the same layout with ``SIGNOFF_ARGS=--record``:
  SIGNOFF PASS, 29 checks, 8 own checks passed; hold +0.061 ns. The hold
  comparison that followed set the outline's hold margin to 0.07 ns (runs,
  compact derivative).
* signoff-compact-3, layout ``compact-5`` at commit 15e56f6 with
  ``SIGNOFF_ARGS=--record``, in 19 minutes (4 threads)::

    PASS  lock design bench size placement structure coverage grid antenna
          macros parasitics electrical slack corners crossings mutants
          gatesim equiv power exceptions clocks constrained sdc ir rtl
          routing lvs drc goals
    figures: ... die_area_um2=3.2225e+06 ... cell_area_um2=1.8222e+06 ...
             power_mw=114.07 period_ns=6.25 setup_slack_ns=0.33813 hold_slack_ns=0.075432 ...
    SIGNOFF PASS mwi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: sign-off command and 8 own checks run; failed: none

The goals check holds the locked limits' goals (throughput, aspect, SRAM
area, the frozen outline's die area) and the derivative's own two. The own
checks on ``compact-5``: floorplan check (89,869 checks: the written pin
positions of ``flow/pin_order_compact.txt`` and the released order, edge and
layer of every pin), TopMetal2 (no shape), layout checks (router 0, antenna 0,
slack of both modes at both corners, pass-through stage-1 slew at most
0.324 ns over 387 pins), equivalence with the 23 copies merged (exit 0),
four-state reset, scan flush of all 20 chains (16,125 scan flip-flops),
netlist latency (L = 7, four runs) and the mutant proofs.

Slack per mode and corner of signoff-compact-3 (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.338
     - +0.233
   * - func
     - typical
     - +1.749
     - +0.139
   * - func
     - fast
     - +2.220
     - +0.075
   * - shift
     - slow
     - +0.380
     - +0.233
   * - shift
     - typical
     - +2.629
     - +0.139
   * - shift
     - fast
     - +3.888
     - +0.075

Other figures of signoff-compact-3:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency (slow), skew, slew at clock pins
     - 2.048 ns, 0.286 ns, 109 ps
   * - skew of the port registers about the mean arrival
     - 0.154 ns
   * - power on the workload (typical corner)
     - 114.07 mW: internal 78.6, switching 35.4, clock 16.4, SRAMs 14.4,
       leakage 0.02
   * - static IR drop, worst rail
     - 0.106% (1.3 mV)
   * - DRC (main rules), LVS, router violations
     - 0, pass, 0
   * - cells
     - 84,386 synthesized; 100,172 placed; 1,822,189 um2 of cells
   * - die, core, utilization
     - 3,222,549 um2, 3,160,090 um2, 70.0%
   * - coverage, mutants
     - 99.9% of lines, 99.0% of branches; 29 of 30, 18 of 20 in control
       logic (survivors 14, 106 and 111, as in the grades)

The compact derivative's extra rules and density: ``signoff run
signoff/mwi_compact_decks.toml --only drc`` on the GDS of ``compact-5``
(3,408 s, one core) ran the kit's 862 rules with the extra rules and
density. The extra rules left no marker; the 11 density rules failed, as on
the grades, since the block holds no fill:

.. list-table::
   :header-rows: 1

   * - layer
     - density over the block
     - the kit's range
   * - Activ
     - 36.3%
     - 35 to 55% (met)
   * - GatPoly
     - 20.7%
     - at least 15% (met)
   * - Metal1
     - 32.0%
     - 35 to 60%
   * - Metal2
     - 14.0%
     - 35 to 60%
   * - Metal3
     - 17.5%
     - 35 to 60%
   * - Metal4
     - 14.6%
     - 35 to 60%
   * - Metal5
     - 11.8%
     - 35 to 60%
   * - TopMetal1
     - 7.8%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 25 to 70%

Metal2 to Metal5 also miss the 25% coverage of 18 windows of 800 x 800 um
each (rule Fil.h). The run ended in SIGNOFF FAIL, since the rows were not yet
written; the 11 rules then went into ``signoff/pending`` under
``mwi_compact-decks``. The densities are a little higher than the grades',
since the same wires lie in a smaller die. Run again with the rows, on the
same GDS (3,380 s), ``drc`` was OPEN: 3 of 14 items passed and each of the 11
that failed is on the pending list.

signoff-11, signoff-180-3 and signoff-compact-4: release runs of release 1.3 at commit 77e9752
-----------------------------------------------------------------------------------------------

Commit 77e9752 was cloned into an empty folder beside the locked limits, with
``build/`` empty. In it ran, one after the other, ``make signoff
SIGNOFF_ARGS=--release`` (160 MHz grade, run ``signoff-11``), ``make
handoff``, ``make signoff GRADE=180 SIGNOFF_ARGS=--release`` (180 MHz grade,
run ``signoff-180-3``), ``make views_180``, ``make signoff OUTLINE=compact
SIGNOFF_ARGS=--release`` (compact derivative, run ``signoff-compact-4``) and
``make handoff OUTLINE=compact``::

    signoff-11          PASS  lock  3 of 3    PASS  goals  7 of 7    PASS  record  18 of 18
                        SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        22.1 minutes
    signoff-180-3       PASS  lock  3 of 3    PASS  goals  7 of 7    PASS  record  18 of 18
                        SIGNOFF PASS mwi_180: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        22.4 minutes
    signoff-compact-4   PASS  lock  2 of 2    PASS  goals  8 of 8    PASS  record  18 of 18
                        SIGNOFF PASS mwi_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        21.4 minutes
    make handoff exit 0; make views_180 exit 0, with
    lef_pins: PASS, 774 pins and the 2676.48 x 1338.12 outline of build/flow_180/mwi.lef equal those of build/flow/mwi.lef
    make handoff OUTLINE=compact exit 0

The grades' layouts are release 1.2's, bit for bit (160 MHz: routed DEF
sha256 ``6d9b5035ec12...``, netlist ``13f6b9024b3c...``; 180 MHz:
``aff1157baece...``, ``6b4c4532ae31...``), and their figures equal those of
``signoff-8`` and ``signoff-180-1``. The compact derivative's layout is that
of ``signoff-compact-3`` (routed DEF ``7366bcf56ae3...``, netlist
``a35b7fca8df0...``), and its figures equal that run's. The views were not
compared with the release runs again; ``views-compact.rst`` compares the
same layout's views with ``signoff-compact-3``. These are the runs of
release 1.3.

signoff-12, signoff-180-4, signoff-compact-5 and signoff-eco-1: release 1.4's layouts with spare cells
-------------------------------------------------------------------------------------------------------

The three layouts of release 1.4 (runs ``r14-160``, ``r14-180`` and
``r14-compact``, spares.rst) and the rehearsed ECO on the first (``eco-1``,
eco.rst):

* ``signoff-12``: ``make signoff SIGNOFF_ARGS=--record`` at commit f437521
  with the working tree's records, on r14-160. SIGNOFF PASS, 29 checks;
  all 8 own checks passed. Power 114.32 mW (goal at most 116.7), setup
  +0.306 ns func and +0.771 ns shift, hold +0.069 ns fast and +0.250 ns
  slow, 102,327 placed cells, 1,846,932 um2, IR drop 0.109%.
* ``signoff-180-4`` and ``signoff-compact-5``: ``signoff run
  signoff/mwi_180.toml`` and ``signoff/mwi_compact.toml`` with ``--record
  --only bench,size,placement,structure,routing,parasitics,power,slack,
  exceptions,constrained,goals``, which renews the recorded figures of
  those checks. Each passed its 11 checks, the goals among them: 127.95 mW
  (goal at most 138.2) and 114.04 mW (at most 116.7), setup +0.145 and
  +0.223 ns, hold +0.059 and +0.073 ns, and the derivative's die
  3,222,549 um2 (at most 3,223,300). The whole sign-off of both layouts is
  in their release runs.
* ``signoff-eco-1``: ``make signoff_eco SIGNOFF_ARGS=--record`` at commit
  eadbd51. SIGNOFF PASS, 30 checks, with ``frozen`` (7 of 7: base layers,
  pins, pin order, outline, placement, TopMetal1, TopVia1, 0 changes each;
  55 nets routed again), ``equiv`` against the resynthesized patched
  netlist and ``rtl`` against the patched RTL; all 7 own checks that apply
  passed. Power 114.33 mW, setup +0.306 ns, hold +0.069 ns.

signoff-13, signoff-180-5, signoff-compact-6 and signoff-eco-2: release runs of release 1.4 at commit 982fb8b
-------------------------------------------------------------------------------------------------------------

Commit 982fb8b was cloned into an empty folder beside the locked limits, with
``build/`` empty. In it ran, one after the other, ``make signoff
SIGNOFF_ARGS=--release`` (160 MHz grade, run ``signoff-13``), ``make signoff
GRADE=180 SIGNOFF_ARGS=--release`` (``signoff-180-5``), ``make signoff
OUTLINE=compact SIGNOFF_ARGS=--release`` (``signoff-compact-6``) and ``make
signoff_eco SIGNOFF_ARGS=--release`` (the ECO rehearsal on the 160 MHz
layout just built, ``signoff-eco-2``); then ``make handoff``, ``make
views_180`` and ``make handoff OUTLINE=compact``::

    signoff-13          PASS  lock  3 of 3    PASS  goals  7 of 7    PASS  record  18 of 18
                        SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        19.9 minutes with synthesis and layout
    signoff-180-5       PASS  lock  3 of 3    PASS  goals  7 of 7    PASS  record  18 of 18
                        SIGNOFF PASS mwi_180: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        20.0 minutes
    signoff-compact-6   PASS  lock  2 of 2    PASS  goals  8 of 8    PASS  record  18 of 18
                        SIGNOFF PASS mwi_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        19.7 minutes
    signoff-eco-2       PASS  lock  2 of 2    PASS  frozen  7 of 7    PASS  goals  7 of 7    PASS  record  18 of 18
                        SIGNOFF PASS mwi_eco: 31 passed; not applicable: rebuilt, levels, faults
                        make signoff_eco: sign-off command and 7 own checks run; failed: none
                        19.9 minutes with the patched synthesis, the patch, the ECO stage and its views
    make handoff exit 0; make views_180 exit 0, with
    lef_pins: PASS, 774 pins and the 2676.48 x 1338.12 outline of build/flow_180/mwi.lef equal those of build/flow/mwi.lef
    make handoff OUTLINE=compact exit 0

Each layout is the one of the record runs, bit for bit (routed DEF sha256
``8c674ff28b55...``, ``7af3c6ac5e91...`` and ``2ed3a47f3c44...``; the ECO
layout ``e444e9c92fe2...``), and each run's figures equal those that it
shares with ``signoff-12``, ``signoff-180-4``, ``signoff-compact-5`` and
``signoff-eco-1``. These are the runs of release 1.4.

signoff-14, signoff-180-6, signoff-compact-7, signoff-wide-3 and signoff-eco-3: release runs of release 1.5 at commit b333247
------------------------------------------------------------------------------------------------------------------------------

Commit b333247 was cloned into an empty folder beside the locked limits, with
``build/`` empty. In it ran, one after the other, ``make signoff
SIGNOFF_ARGS=--release`` (160 MHz grade, run ``signoff-14``), ``make signoff
GRADE=180 SIGNOFF_ARGS=--release`` (``signoff-180-6``), ``make signoff
OUTLINE=compact SIGNOFF_ARGS=--release`` (``signoff-compact-7``), ``make
signoff VARIANT=wide SIGNOFF_ARGS=--release`` (the 2048-wide derivative,
``signoff-wide-3``) and ``make signoff_eco SIGNOFF_ARGS=--release``
(``signoff-eco-3``); then ``make handoff``, ``make views_180``, ``make
handoff OUTLINE=compact`` and ``make handoff VARIANT=wide``::

    signoff-14          SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        21.0 minutes with synthesis and layout
    signoff-180-6       SIGNOFF PASS mwi_180: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        21.0 minutes
    signoff-compact-7   SIGNOFF PASS mwi_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        21.1 minutes
    signoff-wide-3      SIGNOFF PASS mwi_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        make signoff: sign-off command and 8 own checks run; failed: none
                        22.9 minutes
    signoff-eco-3       SIGNOFF PASS mwi_eco: 31 passed; not applicable: rebuilt, levels, faults
                        make signoff_eco: sign-off command and 7 own checks run; failed: none
                        20.9 minutes
    make handoff exit 0; make views_180 exit 0, with
    lef_pins: PASS, 774 pins and the 2676.48 x 1338.12 outline of build/flow_180/mwi.lef equal those of build/flow/mwi.lef
    make handoff OUTLINE=compact exit 0; make handoff VARIANT=wide exit 0

The released layouts are release 1.4's bit for bit (routed DEF sha256
``8c674ff28b55...``, ``7af3c6ac5e91...`` and ``2ed3a47f3c44...``; the ECO
layout ``e444e9c92fe2...``), and the derivative's is that of its layout
``wide-4`` (``22b87893bec6...``). Each run's figures equal those of
``signoff-13``, ``signoff-180-5``, ``signoff-compact-6``, ``signoff-wide-1``
and ``signoff-eco-2``, the RTL simulation time aside
(``figures-signoff-14.tsv`` and the others of this release, written by
``scripts/release_table.py extract``).

Extra rules and density on the derivative's layout
--------------------------------------------------

``signoff run signoff/mwi_wide_decks.toml --only drc -D
layout=build/flow_wide_decks`` on a copy of layout wide-4's DEF and GDS
(the DEF of the release run ``signoff-wide-3``), 3,829 s, before the
derivative's pending rows were written::

    FAIL  drc          3 of 15 items passed, 3829 s
          gds/wires, gds/cells, deck: pass
          rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: fail, 1 global marker each
          rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: fail, 21 windows each
          drc_violations 92

The extra rules found no marker. The density table of the run: Activ
34.96% (35 to 55%), GatPoly 22.17% (at least 15%), Metal1 29.83%, Metal2
13.84%, Metal3 16.95%, Metal4 14.96%, Metal5 11.45% (35 to 60% each),
TopMetal1 7.78% and TopMetal2 0% (25 to 70%). Besides the 11 density rules
of the released layouts, the Activ density falls 0.04 points under its
minimum: the SRAMs take 16.0% of the die, against 10.9% in the released
outline. The 12 rules stand in ``signoff/pending`` for ``mwi_wide-decks``.
With them, the same command on the GDS of the release run ``signoff-wide-3``
(``-D layout=`` the release checkout's ``build/flow_wide``), 3,733 s, gave::

    OPEN  drc          3 of 15 items passed, 3733 s
    SIGNOFF PARTIAL mwi_wide-decks (not signed off): 0 passed; open: drc

with the same 12 rules failing, each on the pending list.

Extra rules and density on release 1.4's layouts
-------------------------------------------------

``signoff run signoff/mwi_decks.toml --only drc`` on r14-160's GDS
(``build/flow``, the release's layout), 3,379 s on one core::

    OPEN  drc          3 of 14 items passed, 3379 s
          deck pass ran 862 KLayout rules, density
          rule/M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c, M2Fil.h to M5Fil.h: fail, each on the pending list

The 180 MHz grade's and the compact derivative's layouts were run the same
way in the clean checkout of the release commit 982fb8b, on the GDS of the
release runs ``signoff-180-5`` and ``signoff-compact-6``, side by side on
one core each: ``signoff run signoff/mwi_180_decks.toml --only drc``
(3,343 s) and ``signoff run signoff/mwi_compact_decks.toml --only drc``
(3,198 s). The report of each gives, in short::

    OPEN  drc          3 of 14 items passed
          gds/wires, gds/cells: pass
          deck: pass, ran 862 KLayout rules, density
          rule/M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c, M2Fil.h to M5Fil.h: fail, each on the pending list
          drc_violations 79 (7 global density markers, 18 windows for each Fil.h rule)

On all three layouts the extra rules found no marker, and the same 11
density rules fail. The densities, from the density table of each run:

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
     - 35 to 55%
   * - GatPoly
     - 21.98%
     - 21.98%
     - 20.50%
     - at least 15%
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

The pending rows of the three configurations give these release 1.4
figures as their reasons.
