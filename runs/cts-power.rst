Clock tree for power (release 1.1)
==================================

Runs ``cts-1`` to ``cts-3`` rebuild the clock tree of the released layout
``route-6`` from its placement (the same ``2_place`` checkpoint), then route
and finish it. The baseline is the release run ``signoff-7`` (commit
cbd5c1c). The layout that is kept is ``cts-3`` (commit e9d63bb); its
placement figures come from ``cts-3p``, a placement-only sign-off run on the
same layout. Later commits change comments and documents only.

Cause
-----

In ``signoff-7`` the clock network took 21.6 mW of the 122.8 mW workload
power. We joined the sign-off's power per instance with the tree read from
the layout: 2,926 buffers gave 21.0 mW and the 153 gates 0.6 mW. 80% of that
power lies behind the gates, because the lane gates are enabled on 95% of
the cycles (``GCLK`` toggles 3.03e8 times a second against 3.2e8 for
``clk``). Three things made the gated subtrees expensive:

* Placement leaves each gate beside its enable logic, up to 770 um from the
  centroid of its registers (lane 0 ``u_gate_partial``: 761 um). Each
  subtree therefore started with a trunk of buf_16 cells of its own.
* The leaves were buf_4 (920), buf_8 (1,150) and buf_16 (138). A buf_4 takes
  19 fJ of internal energy on each edge, a buf_8 39 fJ and a buf_2 10 fJ,
  while eight clock pins (2.9 fF each) and 100 um of wire need no more than a
  buf_2 for 0.2 ns of slew at the slow corner.
* The levels above the leaves were buf_8 and buf_16, 718 cells for 7.7 mW.

The registers' own clock power hardly depends on the slew at their clock
pins: the typical Liberty of ``sg13g2_sdfrbpq_1`` gives 10.7 fJ per clock
edge at 0.1 ns of slew and 11.0 fJ at 0.33 ns.

Fix
---

``flow/cts.tcl`` now builds the tree in three steps, with the procedures in
``flow/clock_branches.tcl``:

* Each gate found by ``is_clock_gate`` moves towards the centroid of its
  registers, as far as keeps 1.8 ns of enable slack on ideal clocks: 140 of
  153 moved the whole way, 6 part of it, and 7 stayed. The store gates behind
  ``coord_tready`` had 1.81 ns where placement left them and moved little or
  not at all; moved the whole way, their gating checks fell to +0.24 ns after
  the tree.
* Under each gate its registers are cut into groups of eight at the median of
  the longer side, the leaf buffers again into groups of eight, up to one
  buffer beside the gate. Leaves are sized at 30 fF of load for each unit of
  drive, the levels above at 15 fF.
* The tree builder then builds from the clock ports alone (``-clk_nets``),
  with buf_4 and buf_8, and balances the gates' branches against the
  registers that no gate clocks.

The first whole run showed the trap of naming: ``cts-1`` gave the branch nets
their buffers' names, the power check's netlist reader stopped on the clash
and the timing check found the 2,348 branch nets without parasitics. With one
ratio of load for every level (``cts-2``) the power fell to 118.05 mW, but
setup fell to +0.183 ns, below the +0.31 ns that the release keeps. The lane
branches took 1.0 ns below their gates and drifted by up to 0.1 ns against
each other after routing, and after the repairs 159 endpoints lay under
0.45 ns (9 under 0.6 ns in ``signoff-7``). Quicker levels above the leaves
(half the ratio) brought setup back::

    cts-2  setup/func/slow_1p08V_125C pass 0.18337 ns (at least 0), u_window.beat_phase[7]$_DFF_PP0_/Q to g_lane[1].u_lane.weights_q[3]$_DFF_PN0_/D
    cts-3  setup/func/slow_1p08V_125C pass 0.38611 ns (at least 0), u_vertical.weights_q[13]$_DFF_PP0_/Q to u_vertical.g_tap[1].u_mul_y.partial_low_q[20]$_DFF_P_/D
    cts-3  slew/func/typ_1p20V_25C pass 116.24 ps (at most 150), u_window.g_fifo[1].column[14]$_DFF_PP0_/CLK; 0 of 16153 pins over
    cts-3  port_skew/func/slow_1p08V_125C/clk pass 0.17839 ns (at most 0.5), u_passthru.stage1_data[156]$_DFF_P_/CLK at 2.642, mean 2.464

The SRAMs keep their early branch; the tree stage's report of ``cts-3``
(``3_cts.rpt``) gives their clock 1.003 to 1.194 ns early (planned 1.000),
read-data setup +1.003 ns at worst and input hold +0.216 ns at worst.

Results
-------

Buffers are counted from the finished layout, power from each run's
sign-off per instance (typical corner, workload). Leaves are the buffers
that drive clock pins; both counts include the seven SRAM branch buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``signoff-7``)
     - after (``cts-3``)
   * - workload power
     - 122.8 mW
     - 118.7 mW
   * - clock network (sign-off's clock group)
     - 21.6 mW
     - 18.1 mW
   * - registers, logic, SRAMs
     - 57.5, 29.4, 14.4 mW
     - 57.0, 29.2, 14.4 mW
   * - clock buffers
     - 2,926, 21.0 mW
     - 2,678, 17.5 mW
   * - leaves
     - 2,208: buf_4 920, buf_8 1,150, buf_16 138; 13.3 mW
     - 2,115: buf_1 1, buf_2 1,176, buf_4 902, buf_8 36; 10.5 mW
   * - buffers above the leaves
     - 718: buf_4 103, buf_8 361, buf_16 254; 7.7 mW
     - 563: buf_2 3, buf_4 140, buf_8 327, buf_16 93; 7.1 mW
   * - behind gates (``clk``): leaves, above them
     - 1,815 (11.7 mW), 545 (5.2 mW), up to 4 levels
     - 1,701 (9.0 mW), 290 (3.6 mW), up to 3 levels
   * - ungated tree (``clk``): leaves, above them
     - 71 (1.4 mW), 87 (2.4 mW), 12 levels
     - 120 (1.4 mW), 192 (3.4 mW), 14 levels
   * - insertion delay, sign-off (``clock_latency``), slow and fast
     - 2.128, 0.909 ns
     - 2.464, 0.997 ns
   * - insertion delay, tree stage estimate (``clk``, slow)
     - 1.938 to 2.069 ns
     - 2.277 to 2.438 ns
   * - skew at port registers (``port_skew``)
     - 0.143 ns
     - 0.179 ns
   * - clock skew (``clock_skew``)
     - 0.249 ns
     - 0.317 ns
   * - worst clock-pin slew, typical
     - 60.1 ps
     - 116.2 ps
   * - setup, func, slow corner
     - +0.479 ns
     - +0.386 ns
   * - hold, fast corner
     - +0.091 ns
     - +0.073 ns
   * - flow's own timing (func slow setup, fast hold)
     - +0.256, +0.075 ns
     - +0.251, +0.055 ns
   * - placed cells
     - 106,764
     - 107,111
   * - cell area
     - 1,904,118 um2
     - 1,876,628 um2

The gain is 3.5 mW in the clock network and 4.1 mW in all, short of the
6.1 mW that the release target of 116.7 mW asks.

Failed and unchecked
--------------------

* The placed cell count is 347 over release 1.0's, so ``cts-3`` does not meet
  that limit, while the cell area is 27,490 um2 below it. The tree itself
  has 248 cells fewer; the repairs after it added more: repair buffers 11,913
  against 11,182, hold buffers 6,769 against 6,538, scan-enable buffers
  1,677 against 2,110. The ungated tree has 158 buffers more, mostly delay
  stages that wait for the branches.
* Options of the tree builder alone did not save power: buf_2 in its list
  with a 0.18 ns slew aim gave 22.8 mW on the tree stage estimate (22.7 mW
  for the release tree), a cluster diameter of 60 um gave 5,154 leaves, and
  the tree builder over each gate's leaves gave 29 mW.
* Leaf groups limited to 200 um or 140 um of span took 749 and 1,638 more
  leaves for 19 and 46 mm less leaf wire, for at most 0.4 mW less on the
  tree stage estimate and 0.07 to 0.11 ns more spread of the arrivals. Regrouping by the nearest centre added 12 mm of leaf
  wire. Resizing leaves against the median arrival of their gate doubled the
  spread. Buffers in front of the ungated registers were not balanced by the
  tree builder (1.1 ns of skew), and its ``repair_clock_tree`` on the built
  tree gave 12 ns of insertion delay.
* Gates left where placement put them, with the branches of ``cts-3``, kept
  0.17 ns of setup on the flow's extraction against 0.25 ns with the moves,
  and 106,936 placed cells, still 172 over the limit. Its power was not
  measured.
* The tree stage estimates were made with the release's activity on the
  tree stage checkpoint, in a session of our own that is not part of the
  flow.
* Not run on ``cts-3``: equivalence, the scan flush, the netlist latency
  simulation, DRC, LVS, IR drop and the rest of the sign-off. The
  integration notes still give the clock arrivals of ``signoff-5``.
