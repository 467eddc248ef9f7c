Integration of release 1.1: runs ``int-1`` to ``int-5``
=======================================================

The three changes of release 1.1 were made apart, each on release 1.0's
layout or RTL: the clock gating of the registers that hold (``gating.rst``,
run ``gate-1``), the port buffers, hold margin and repair (``ports-repair.rst``,
``ports-3``) and the clock tree built from the gates (``cts-power.rst``,
``cts-3``). These runs put them together. Each went through the whole flow to
GDS and through sign-off's power, slack, electrical and clocks checks on the
finished layout.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - power mW
     - clock mW
     - setup ns
     - hold ns
     - clock-pin slew ps
     - verdict of the four checks
   * - signoff-7 (1.0)
     - release 1.0, ``route-6``
     - 122.84
     - 21.59
     - +0.479
     - +0.091
     - 60.1
     - pass
   * - int-1
     - gated RTL with the port and repair changes, 1.0's tree (541e1b5)
     - 119.20
     - 20.50
     - +0.456
     - +0.076
     - 63.7
     - pass
   * - int-2
     - and the new tree (307c1cb)
     - 115.00
     - 16.31
     - +0.288
     - +0.063
     - 115.4
     - pass, setup under the floor of +0.31
   * - int-3
     - int-2 with 0.1 ns of setup margin after the tree
     - not run
     -
     - (flow +0.085)
     -
     -
     - stopped
   * - int-4
     - reset tree, 0.15 ns setup margin on extracted wires
     - 114.69
     - 16.64
     - +0.452
     - +0.069
     - 165.4
     - clocks fail
   * - int-5
     - leaves at 25 fF a unit of drive (967c761)
     - 115.74
     - 17.23
     - +0.494
     - +0.080
     - 113.6
     - pass

int-1: the port changes and the gating together
------------------------------------------------

The gated RTL gave 117.69 mW on 1.0's flow (``gate-1``); with the port
buffers, the hold margin of 0.05 ns and the power recovery after the tree it
gave 119.20 mW. Without the clock network the two differ by 0.3 mW; the rest
is the stock tree builder, which on every new placement gave between 20.9 and
23.1 mW (``ports-repair.rst``). The gain of the port and repair changes is
cells and area, not power.

int-2: the new tree, and a recovery path under the floor
--------------------------------------------------------

With the tree built from the gates the clock network fell to 16.31 mW and the
workload to 115.00 mW, under the goal of 116.7 mW. Sign-off's worst setup
slack fell to +0.288 ns, on the compute reset's recovery check::

    Startpoint: u_clk_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_bank_ctl.g_bank[3].u_sram.rdata[0]$_DFF_PP0_
              (recovery check against rising-edge clock clk)
      2.5211 ^ u_clk_reset_sync.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
      2.8844 ^ u_clk_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      3.0795 ^ _2281_/X (sg13g2_mux2_2)
      3.2123 ^ rebuffer15081/X (sg13g2_buf_8)
      ...      (28 more buffers)
      7.9267 ^ u_bank_ctl.g_bank[3].u_sram.rdata[0]$_DFF_PP0_/RESET_B
      0.2882   slack (MET)

The compute reset reached its 7,377 reset pins through up to 31 buffers,
which global placement's and design repair's passes had strung as chains
(1,387 buffers in all). The flow's own timer read this path at +0.37 ns,
above sign-off, so repair did not take it. The worst register path, from a
lane's column copy to a partial product, read +0.310 ns at sign-off and
+0.086 ns on the flow's extraction.

Fix: the reset tree of the placement stage (the specification, section Port
buffers and repair), which takes out the placement's buffers on each net with
64 or more reset pins and builds a tree of buf_4 and buf_8 by median cuts,
1,056 buffers in four levels for the compute reset.

int-3: setup margin after the tree
----------------------------------

0.1 ns of setup margin for the repair after the tree left the routed lane
path where it was (flow +0.085 ns), since that stage already estimated it at
+0.379 ns; the path loses its slack in routing. The margin was taken out and
the sign-off run stopped.

int-4: margin on the extracted wires, and the clock-pin slew
------------------------------------------------------------

With the reset tree the recovery paths left the worst paths (flow +0.72 ns
against +0.37 ns), and with 0.15 ns of setup margin for the repair on
extracted wires sign-off read setup +0.452 ns. The clocks check failed::

    slew/func/typ_1p20V_25C  fail  165.44 ps (at most 150),
        g_lane[3].u_lane.weights_q[34]$_DFF_PN0_/CLK; 8 of 16125 pins over

The pin hangs on a ``sg13g2_buf_2`` leaf of lane 3's operand gate with eight
loads. The lanes' weight registers and their copies stand at the
multipliers, so these leaves carry more wire after routing than their
estimate at the tree stage, where a leaf took up to 30 fF for each unit of
drive. Fix: 25 fF a unit (buf_2 up to 50 fF), for leaves and, at half, for
the levels above them. The leaves went from 1,234 buf_2 and 750 buf_4 to 835
buf_2 and 1,095 buf_4.

int-5: the layout of release 1.1
--------------------------------

All four checks passed: 115.74 mW, setup +0.494 ns (func, slow corner),
hold +0.080 ns (fast corner), clock-pin slew at most 113.6 ps at the typical
corner, port registers within 0.174 ns of the mean arrival. The flow read
setup +0.306 ns and hold +0.052 ns. The netlist has 101,281 placed cells,
1,834,734 um2 by the typical Liberty's areas. The same commit's clean checkout
rebuilt this layout for the release run (``signoff.rst``).

The views of this layout, written from the cell Liberty that sign-off reads,
matched sign-off's flat timing within 3.8 ps on all 6,152 port arcs at both
corners (``make compare_views`` on int-5, tolerance 5 ps).
