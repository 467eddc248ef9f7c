Registers cloned from placed timing
===================================

The place stage measures, after the first timing-driven placement, every
register that the plan names for cloning: the lanes' operand weight
registers (``g_lane[*].u_lane.weights_q``), the phases at issue
(``u_window.beat_phase``) and the vertical pass's per-line weights
(``u_vertical.weights_q``), 256 flip-flops, and besides them every other
register whose loads reach two multipliers (none did). ``flow/clone.tcl``
follows each output net through buffers and inverters to its loads, groups
the loads by multiplier, and clones a register into one copy per multiplier
group when:

* at least two multipliers each take 8 or more of its loads (the kit's fanout
  limit), and
* its worst slack at the slow corner is under 0.625 ns (a tenth of the
  period), or its loads spread wider than one multiplier (259 um, the mean
  half-perimeter of the middle 80% of a multiplier's cells).

Each copy takes the original's D, clock, reset and scan-enable nets, goes to
the centroid of its group's loads, and joins the scan chains, which are
stitched after this step. Where some loads take the weight inverted, each
register gets its own inverter at their centroid.

The rule first carried a third condition, that a reset sets the register,
because copies of the unreset weight registers left the equivalence check
undecided (see the history below). The weight registers now take the compute
reset (commit f25e958), and the condition is gone.

Release 1.4: layouts r14-160, r14-180 and r14-compact
-----------------------------------------------------

The three layouts of release 1.4 (spares.rst) clone by the same rule; the
180 MHz grade's bound is a tenth of its period, 0.555 ns. Their placements
differ from release 1.3's, since the layout stages now read the Liberty that
sign-off reads and the spare cells take sites, so the set of cloned
registers differs too. Each register's row, with its copies and its slack
at each step, is in ``clones-r14-160.tsv``, ``clones-r14-180.tsv`` and
``clones-r14-compact.tsv``, and every other candidate with its reason in
``clone-candidates-r14-*.tsv``. Worst slack of the cloned registers with
their copies, setup, slow corner, in ns (mean in brackets):

.. list-table::
   :header-rows: 1

   * - when
     - r14-160, 22 cloned
     - r14-180, 39 cloned
     - r14-compact, 23 cloned
   * - before cloning (placed)
     - +0.542 (+0.730)
     - +0.129 (+0.270)
     - +0.328 (+0.692)
   * - after repair of the copies' nets (placed)
     - +0.398 (+0.749)
     - -0.350 (+0.477)
     - +0.571 (+0.778)
   * - at the end of placement
     - +0.372 (+0.657)
     - +0.136 (+0.464)
     - +0.411 (+0.609)
   * - routed, extracted wires
     - +0.428 (+0.635)
     - +0.320 (+0.557)
     - +0.432 (+0.626)

The copies are merged back for the equivalence check, which passed in the
own checks of runs ``signoff-12`` and of the release runs.

The 180 MHz grade: run ``signoff-180-1``
----------------------------------------

Commit 1ef87b3, ``make signoff GRADE=180``. The rule is the same; its slack
bound is a tenth of the grade's period, 0.555 ns. Every candidate with loads
in two or more multipliers (40 of 256) is under that bound on the grade's
placement, so all 40 are cloned, one copy each: the 32 lane weight bits and
8 vertical weight bits that have 8 or more loads in both the x and the y
multiplier. Every other candidate is listed with its reason in
``clone-candidates-180.tsv``::

    rule: loads in two or more multipliers with at least 8 each, worst slack
    under 0.555 ns (a tenth of 5.55 ns) or loads spread wider than a multiplier, 262 um
    candidates 256, cloned 40, copies added 40
        40 cloned
       128 no multiplier among the loads
        88 fewer than two multipliers with 8 loads

Worst and mean slack of the cloned registers with their copies, setup, slow
corner, in ns; each register's row, with its copy's name, is in
``clones-180.tsv``:

.. list-table::
   :header-rows: 1

   * - when
     - worst
     - mean
   * - before cloning (placed)
     - -0.069
     - +0.193
   * - after repair of the copies' nets (placed)
     - -0.422
     - +0.226
   * - at the end of placement
     - +0.029
     - +0.340
   * - routed, extracted wires
     - +0.189
     - +0.446

Right after the copies' nets are repaired, one register reads -0.422 ns,
before the placement's own timing repair, which brings every cloned register
to +0.029 ns or more. The copies are merged back for the equivalence check
as on release 1.1's layout (exit 0 in run ``signoff-180-1``'s own checks).

The compact derivative: layout ``compact-5``
--------------------------------------------

Commit 15e56f6, ``make signoff OUTLINE=compact SIGNOFF_ARGS=--record`` (run
``signoff-compact-3``). The cloning is that of ``compact-2``, whose placement
``compact-5`` keeps. The rule and its bound of
0.625 ns are the 160 MHz grade's. On the compact placement 23 of the 256
candidates are cloned, one copy each, all of them lane weight bits (5 in lane
0, 5 in lane 1, 7 in lane 2, 6 in lane 3); every other candidate is listed
with its reason in ``clone-candidates-compact.tsv``::

    candidates 256, cloned 23, copies added 23
        23 cloned
       115 no multiplier among the loads
        17 slack and spread within bounds
       101 fewer than two multipliers with 8 loads

Worst and mean slack of the cloned registers with their copies, setup, slow
corner, in ns; each register's row, with its copy's name, is in
``clones-compact.tsv``:

.. list-table::
   :header-rows: 1

   * - when
     - worst
     - mean
   * - before cloning (placed)
     - +0.328
     - +0.692
   * - after repair of the copies' nets (placed)
     - +0.572
     - +0.786
   * - at the end of placement
     - +0.330
     - +0.603
   * - routed, extracted wires
     - +0.535
     - +0.730

The layout stages of this outline time the cells with the Liberty that
sign-off reads, so these slacks are not comparable one to one with release
1.1's below, which the kit's revision 0.1.4 timed. The copies are merged back
for the equivalence check (23 copies, exit 0 in run ``signoff-compact-3``'s
own checks).

Release 1.1: run ``signoff-8``
------------------------------

Commit dc4161f, built from a clean checkout by ``make signoff``. The rule
is unchanged; on the gated RTL and its placement 23 of the 256 candidates
are cloned, 23 copies added (21 lane weight bits and two vertical weight
bits), and every other candidate is listed with its reason in
``clone-candidates-1.1.tsv``::

    candidates 256, cloned 23, copies added 23
        23 cloned
       115 no multiplier among the loads
       101 fewer than two multipliers with 8 loads
        17 slack and spread within bounds

Worst and mean slack of the cloned registers with their copies, setup, slow
corner, in ns; each register's row, with its copies' names, is in
``clones-1.1.tsv``:

.. list-table::
   :header-rows: 1

   * - when
     - worst
     - mean
   * - before cloning (placed)
     - +0.480
     - +0.653
   * - after repair of the copies' nets (placed)
     - +0.347
     - +0.658
   * - at the end of placement
     - +0.293
     - +0.627
   * - routed, extracted wires
     - +0.399
     - +0.630

The copies are merged back for the equivalence check as on ``route-6``
(exit 0 in run ``signoff-8``'s own checks).

Layout of release 1.0: run ``route-6``
--------------------------------------

Commit 10645e8, built from a clean checkout by ``make signoff``. 27 registers
are cloned, 27 copies added; every other candidate is listed with its reason
in ``clone-candidates.tsv``::

    candidates 256, cloned 27, copies added 27
        27 cloned
       120 no multiplier among the loads
        96 fewer than two multipliers with 8 loads
        13 slack and spread within bounds

The 27 are 25 lane weight bits and two vertical weight bits. Only the low
and the high bit of each tap's weight (bits 0, 11, 12, 23, 24, 35, 36 and 47)
have 8 or more loads in both the x and the y multiplier; of these 32 lane
bits and 8 vertical bits, the other 13 stayed within the slack and spread
bounds. The phase
registers of the window feed the weight select, not a multiplier, so none is
cloned.

Worst slack of each cloned register together with its copies, setup, slow
corner, in ns: before cloning and after repair of the copies' nets (placed,
estimated wires), at the end of placement, and on the routed layout with
extracted wires (the flow's functional-mode timing, ``flow/mode_timing.tcl``).
The full table, with the copies' names, is ``clones-route-6.tsv``.

.. list-table::
   :header-rows: 1

   * - register
     - copies
     - loads per copy
     - before
     - after repair
     - end of placement
     - routed
   * - ``g_lane[0].u_lane.weights_q[0]``
     - 1
     - 27, 24
     - +0.565
     - +0.635
     - +0.573
     - +0.574
   * - ``g_lane[0].u_lane.weights_q[11]``
     - 1
     - 49, 46
     - +0.634
     - +0.648
     - +0.701
     - +0.619
   * - ``g_lane[0].u_lane.weights_q[12]``
     - 1
     - 28, 25
     - +0.774
     - +0.707
     - +0.492
     - +0.596
   * - ``g_lane[0].u_lane.weights_q[23]``
     - 1
     - 42, 45
     - +0.528
     - +0.789
     - +0.534
     - +0.617
   * - ``g_lane[0].u_lane.weights_q[24]``
     - 1
     - 26, 26
     - +0.737
     - +0.455
     - +0.585
     - +0.630
   * - ``g_lane[0].u_lane.weights_q[47]``
     - 1
     - 46, 41
     - +0.699
     - +0.675
     - +0.506
     - +0.764
   * - ``g_lane[1].u_lane.weights_q[0]``
     - 1
     - 24, 27
     - +0.729
     - +0.791
     - +0.689
     - +0.690
   * - ``g_lane[1].u_lane.weights_q[11]``
     - 1
     - 49, 46
     - +0.557
     - +0.190
     - +0.592
     - +0.671
   * - ``g_lane[1].u_lane.weights_q[12]``
     - 1
     - 28, 25
     - +0.908
     - +0.763
     - +0.604
     - +0.936
   * - ``g_lane[1].u_lane.weights_q[24]``
     - 1
     - 26, 26
     - +0.691
     - +0.693
     - +0.562
     - +0.716
   * - ``g_lane[1].u_lane.weights_q[35]``
     - 1
     - 47, 45
     - +0.490
     - +0.727
     - +0.508
     - +0.659
   * - ``g_lane[1].u_lane.weights_q[36]``
     - 1
     - 30, 24
     - +0.824
     - +0.541
     - +0.525
     - +0.609
   * - ``g_lane[1].u_lane.weights_q[47]``
     - 1
     - 46, 41
     - +0.616
     - +0.832
     - +0.681
     - +0.752
   * - ``g_lane[2].u_lane.weights_q[0]``
     - 1
     - 27, 24
     - +0.806
     - +0.807
     - +0.555
     - +0.525
   * - ``g_lane[2].u_lane.weights_q[11]``
     - 1
     - 49, 46
     - +0.490
     - +0.607
     - +0.503
     - +0.746
   * - ``g_lane[2].u_lane.weights_q[12]``
     - 1
     - 28, 25
     - +0.782
     - +0.566
     - +0.516
     - +0.519
   * - ``g_lane[2].u_lane.weights_q[24]``
     - 1
     - 26, 26
     - +0.643
     - +0.761
     - +0.731
     - +0.761
   * - ``g_lane[2].u_lane.weights_q[35]``
     - 1
     - 47, 45
     - +0.528
     - +0.860
     - +0.666
     - +0.688
   * - ``g_lane[2].u_lane.weights_q[36]``
     - 1
     - 30, 24
     - +0.671
     - +0.549
     - +0.569
     - +0.589
   * - ``g_lane[2].u_lane.weights_q[47]``
     - 1
     - 46, 41
     - +0.577
     - +0.746
     - +0.874
     - +0.656
   * - ``g_lane[3].u_lane.weights_q[0]``
     - 1
     - 27, 24
     - +0.859
     - +0.647
     - +0.450
     - +0.638
   * - ``g_lane[3].u_lane.weights_q[12]``
     - 1
     - 28, 25
     - +0.656
     - +0.617
     - +0.493
     - +0.530
   * - ``g_lane[3].u_lane.weights_q[24]``
     - 1
     - 26, 26
     - +0.475
     - +0.355
     - +0.464
     - +0.709
   * - ``g_lane[3].u_lane.weights_q[35]``
     - 1
     - 47, 45
     - +0.580
     - +0.579
     - +0.458
     - +0.630
   * - ``g_lane[3].u_lane.weights_q[36]``
     - 1
     - 30, 24
     - +0.824
     - +0.514
     - +0.484
     - +0.535
   * - ``u_vertical.weights_q[12]``
     - 1
     - 19, 18
     - +0.799
     - +0.807
     - +1.046
     - +0.890
   * - ``u_vertical.weights_q[36]``
     - 1
     - 16, 18
     - +0.923
     - +0.794
     - +0.739
     - +0.842

Cost and effect (run ``route-6`` against ``route-6-noclone``, the same commit
built with ``FLOW_CLONING=0``, which measures the same candidates and clones
nothing):

.. list-table::
   :header-rows: 1

   * - figure
     - with cloning
     - without
   * - copies and their inverters
     - 27 flip-flops, 26 inverters, 1,880 um2
     - none
   * - standard cells after finishing, without fill
     - 106,764 cells, 1,906,742 um2
     - 106,883 cells, 1,905,591 um2
   * - placed WNS, slow corner
     - +0.188 ns
     - +0.188 ns
   * - routed WNS, functional mode, slow corner (flow)
     - +0.256 ns
     - +0.294 ns
   * - routed hold WNS, fast corner (flow)
     - +0.075 ns
     - +0.071 ns
   * - sign-off setup slack, functional, slow corner
     - +0.479 ns (``signoff-5``)
     - not run

Summary of the 27 cloned registers (worst and mean of the table, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - worst
     - mean
   * - placed, before cloning
     - +0.475
     - +0.680
   * - placed, after repair of the copies' nets
     - +0.190
     - +0.654
   * - end of placement
     - +0.450
     - +0.596
   * - routed, extracted
     - +0.519
     - +0.670

Cloning costs 0.06% of the cell area: the copies' 1,880 um2 less the repair
buffers of the shared nets that it removed. The cloned registers were within
the period before cloning (worst +0.475 ns), and most were selected by the
spread of their loads, not by slack. Their mean slack falls during placement
(0.680 to 0.596 ns): each copy stands at its loads' centroid, away from the
weight select that drives its D pin, so the path into the copy grows by about
what the path out of it loses. On the routed layout their worst is +0.519 ns.

The block's worst path is, in both runs, a weight register into a
multiplier's partial-product register: with cloning from an uncloned bit
(``g_lane[0].u_lane.weights_q[26]`` into ``g_tap[2].u_mul_x``), without it in
lane 3. By the flow's timing the routed WNS is 0.038 ns lower with cloning,
which follows from the placement that the copies perturb, not from a cloned
register; the sign-off reads +0.479 ns on the layout with copies (the
sign-off was not run on the layout without). The next step for more margin
on these paths would be to clone or duplicate the remaining weight bits per
multiplier half, or to move the weight select's last stage next to each
multiplier; neither is needed at the present margin.

Equivalence of the routed netlist with copies
---------------------------------------------

The routed netlist of the first cloned layout (the first build of run
``route-5``, with 30 copies, made while the pin order was still a draft) was
checked against the RTL with the job that proves the netlist without
copies, then with the changes that its diagnosis named. Every direct run
ended undecided (exit 2), with the copies reported as registers without a
partner:

.. list-table::
   :header-rows: 1

   * - job
     - threads, budget
     - result
   * - mode ``replace``, no reset named (the job used before cloning)
     - 4, 900 s
     - exit 2, no relation between the registers; asks to name the reset
   * - mode ``replace``, reset ``rst_n = 0``, ``fab_rst_n = 0`` for 16 cycles
     - 4, 900 s
     - exit 2, search budget used up at 684 s
   * - mode ``reset``, the same reset
     - 8, 1,800 s
     - exit 2, budget used up at 1,464 s
   * - mode ``reset``, ``unset_registers: chosen_after_reset``
     - 6, 1,800 s
     - exit 2, budget used up at 1,230 s
   * - mode ``settled`` (registers may be copied), no reset
     - 6, 1,800 s
     - exit 2, no relation found
   * - modes ``replace`` and ``reset`` with the reset, with the synthesis
       hints extended by a line that maps each copy to its original's RTL
       register
     - 6 each, 1,800 s
     - exit 2, budget used up at 1,285 and 1,276 s

The second way splits the proof in two. ``scripts/merge_clones.py`` takes
each copy (``NAME_copy_GROUP``) and its original, and requires the same kind
of flip-flop with D, clock, reset and scan-enable pins driven from the same
source through buffers and an even number of inverters. Such a pair starts
equal at reset and loads the same value at every edge, so joining the copy's
output net to the original's and removing the copy gives an equivalent
netlist. The equivalence checker (named in tools/) then proves that merged netlist equal to the RTL with the
unchanged job: exit 0 in about two minutes on that netlist (30 copies merged),
in CI on a clean clone of commit 10645e8, and in ``make signoff`` on
``route-6`` (27 copies merged). A copy whose data pin was moved to another
net in a copy of the netlist made the merge fail, as it must. The sign-off's
own equivalence check, which compares the routed netlist with the
synthesized one register by register, passes with the copies in both
``signoff-4`` and ``signoff-5``.

History: the trial without resets
---------------------------------

Before the freeze, with the weight registers unreset, a trial cloned the 56
registers that met the first two conditions (netlist of 10:36, outline before
the freeze). Every register with its slack before cloning, after repair of
the copies' nets, and at the end of placement is in ``clones-trial.tsv``.
Summary (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - set
     - worst before
     - worst after repair
     - worst at the end of placement
     - mean at the end
   * - 56 cloned registers
     - -0.641
     - +0.324
     - +0.479
     - +0.757
   * - the same registers, run without cloning
     -
     -
     - +0.328
     -

Copies of those unreset registers power up unlike their originals, and the
equivalence check of the placed netlist ended undecided (exit 2); giving only
the copies the block reset in a netlist trial was still undecided after
1,312 s. The reset condition was then added to the rule, and run ``place-3``
cloned nothing. That left the plan's cloning out of the layout, which the
reset of the weight registers and the merged equivalence proof above have
ended.
