Timing views of the compact derivative against sign-off run signoff-compact-3
=============================================================================

The views of the compact derivative (``mwi_slow.lib`` and ``mwi_fast.lib`` of
``build/flow_compact``, layout ``compact-5`` at commit 15e56f6) were compared
arc by arc with flat timing of the routed netlist under the parasitics and
constraints of run ``signoff-compact-3``, by ``make compare_views
OUTLINE=compact VIEWS_RUN=compact-5 VIEWS_SIGNOFF_RUN=signoff-compact-3
VIEWS_RECORD=compact``, with the method of the grades. The first session of
each corner reproduced the sign-off's worst slacks to 0.1 ps: setup
+0.3381 ns and hold +0.2332 ns at the slow corner, +2.2203 ns and +0.0754 ns
at the fast one.

The comparison fails. 6,150 of the 6,152 arcs agree within the tolerance of
5 ps (largest 3.0 ps), but one arc is over it at both corners: the hold
check of ``coord_tready`` for a falling input, against ``clk``, ending on
``u_outbuf.store_count[0]``.

.. list-table::
   :header-rows: 1

   * - corner
     - view (ns)
     - flat (ns)
     - difference
     - same arc, rising input
   * - slow
     - 0.9801
     - 0.9642
     - +16.0 ps
     - -1.2 ps
   * - fast
     - 0.4561
     - 0.4462
     - +9.9 ps
     - +0.0 ps

The view asks for more hold than the routed netlist needs, so a chip that is
timed with it is safe on this arc, by up to 16 ps too much. The flat timing
was taken at a clock slew of 0.122 ns and a data slew of 0.030 ns (slow). The
view's hold table for the falling input, read between its clock-slew index
points of 0.0966 and 0.174 ns and its data-slew points of 0.0186 and
0.0392 ns, gives 0.9801 ns by linear interpolation, which is what the view
states. The flat value lies 16 ps under that line, so the hold requirement of
this arc is not linear in the clock slew over that interval. We did not
find why only this arc bends, and the check stays failed; it is listed as
open in the README.

Not compared, as for the grades: the paths from ``rst_n`` and ``fab_rst_n``
that end on no register (bounded by ``set_max_delay``), the clocks' minimum
pulse width and period, and the shift mode and the typical corner, which
have no view.

.. include:: views-compact.inc
