Clock gating of the registers that hold: run ``gate-1``
======================================================

The baseline (``power-baseline.rst``, run ``signoff-7``) showed two kinds of
register that are clocked far more often than they change:

* the lanes' copy of the four-column window, ``cols_q`` (768 flip-flops,
  5.28 mW), clocked with the lane pipeline in 94.7% of the workload's cycles
  while no bit of it changes in more than 40.2%;
* 339 flip-flops on the ungated clock (2.8 mW), most of which change in
  under 1% of the cycles.

Change
------

Commits 637579d and 5cb9da8 (RTL, after the freeze; the reason stands in the
specification's RTL freeze section). The window registers each load of
``beat_cols`` as ``cols_new``, and each lane copies ``beat_cols`` behind a
gate of its own that opens on that flag, in the cycle after the load.
``beat_cols`` changes only at such a load, so the copy holds each beat's
columns in the cycle after its issue, through stalls, line and frame turns
and resets. The other groups take a gate, or join an existing gate, where
their enable already existed in the logic. 15 gates were added (168 in all).
Registers that reset to a value other than zero stay on the ungated clock,
or behind a gate that is open during reset, since the bench starts in reset
without a reset edge.

Left ungated: the window's geometry and line registers (0.41 mW), whose
mutant proof clocks every register in every step and did not finish with two
clocks; the vertical pass's line counters and the error flags, whose gating
made synthesis build the vertical multipliers about 25% larger (about
+17,000 um2); groups of fewer than four flip-flops.

Result
------

Layout ``gate-1``: the gated RTL (76049e7) through the flow of release 1.0,
power, slack, clocks and electrical by the sign-off command.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - mW, signoff-7
     - clocked, signoff-7
     - mW, gate-1
     - clocked, gate-1
   * - lanes' ``cols_q``
     - 768
     - 5.28
     - 0.947
     - 3.21
     - 0.474
   * - box ring read select (now a 5-bit pointer on the head gate)
     - 31 (5)
     - 0.207
     - 1.000
     - 0.0002
     - 0.004
   * - beat-delay flags, one gate a stage
     - 30
     - 0.217
     - 1.000
     - 0.054
     - 0.200
   * - receiver read select
     - 16
     - 0.105
     - 1.000
     - 0.003
     - 0.024
   * - bank control row counters
     - 27
     - 0.170
     - 1.000
     - 0.0004
     - 0.001
   * - box counts and segment index
     - 27
     - 0.174
     - 1.000
     - 0.006
     - 0.017 to 0.059
   * - output buffer count and read pointer
     - 6
     - 0.041
     - 1.000
     - 0.002
     - 0.000
   * - parser column, point and row flags
     - 14
     - 0.092
     - 1.000
     - 0.012
     - 0.087
   * - vertical valid, write enable, line done, write column
     - 16
     - 0.106
     - 1.000
     - 0.067
     - 0.533

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7 (route-6)
     - gate-1
   * - workload power (mW)
     - 122.84
     - 117.69
   * - registers (mW)
     - 57.46
     - 54.52
   * - clock network (mW)
     - 21.59
     - 19.46
   * - combinational (mW)
     - 29.40
     - 29.33
   * - setup, func, slow (ns)
     - +0.479
     - +0.207
   * - hold, fast (ns)
     - +0.091
     - +0.088
   * - synthesized cells
     - 85,382
     - 84,386
   * - placed cells
     - 106,764
     - 107,534

Part of the clock network's drop is the tree builder's variation between
placements: an earlier variant of the same RTL read 21.33 mW there. The
setup slack fell below the release's floor of +0.31 ns. The worst path runs
from the window's ``beat_phase`` to lane 1's ``weights_q``: each lane's
operand gate now clocks only the weights and their copies, not the 192
column flip-flops as well, so its branch is shallower and the capturing clock
arrives at 2.11 ns against 2.26 ns on ``route-6``. The clock tree of release
1.1 (``cts-power.rst``) builds these branches anew.

Checks run on the gated RTL and its routed netlist: the bench (35 runs),
sign-off's lock, design, bench, coverage and mutants (29 of 30, 18 of 20; the
survivors are the same three as release 1.0's under new numbers in the draw,
14, 106 and 111), the equivalence of the routed netlist (the equivalence
checker's exit 0, 23 copies merged; the checker is named in tools/), the four-state reset, the scan flush of 20 chains (16,125
flip-flops), the netlist latency (L = 7, four runs) and the mutant proofs.
The unit benches of the lane and the window's read side were extended; the
new check of the column copy was seen failing on a window whose flag was
broken on purpose.

The tables of this run by the power breakdown, against ``signoff-7``:

.. include:: power-gate-1.inc
