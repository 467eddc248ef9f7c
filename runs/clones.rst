Registers cloned from placed timing
===================================

The place stage measures, after the first timing-driven placement, every
register that the plan names for cloning: the lanes' operand weight
registers (``g_lane[*].u_lane.weights_q``), the phases at issue
(``u_window.beat_phase``) and the vertical pass's per-line weights
(``u_vertical.weights_q``), 256 flip-flops. ``flow/clone.tcl`` follows each
output net through buffers and inverters to its loads, groups the loads by
multiplier, and clones a register into one copy per multiplier group when:

* at least two multipliers each take 8 or more of its loads (the kit's fanout
  limit), and
* its worst slack at the slow corner is under 0.625 ns, or its loads spread
  wider than one multiplier (about 263 um), and
* a reset sets it.

Each copy takes the original's D, clock, reset and scan pins, goes to the
centroid of its group's loads and joins the scan chains.

Adopted flow: no register cloned
--------------------------------

In run ``place-3`` (frozen outline) no register met the rule, so no register
is cloned in the layout (``clone-candidates.tsv``). 48 registers would have
qualified by loads and slack but have no reset: the weight registers load
only with a valid beat and the RTL gives them no reset. A copy of such a
register powers up different from its original until the next load, and the
equivalence check of the placed netlist against synthesis then ended
undecided (exit 2, no answer), which is not a pass. Giving copies the block
reset in a netlist trial was still undecided after 1,312 s. The reset
condition was therefore added to the rule.

Trial: the unreset registers cloned
-----------------------------------

A trial before the freeze cloned the 56 registers that met the first two
conditions (netlist of 10:36, outline before the freeze). Every register with
its slack before cloning, after repair of the copies' nets, and at the end of
placement is in ``clones-trial.tsv``. Summary (slow corner, ns):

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

The trial raised the mean slack of these registers by 0.173 ns (6 of 56 got
worse) and left the block's worst slack at +0.193 to +0.194 ns, since the
limiting path is elsewhere, for about 0.2% more cell area. The routed layout
meets the functional timing without clones, so the gain does not justify an
unprovable netlist. This is an open departure from the plan, which asks for
the weight registers to be cloned per multiplier group.
