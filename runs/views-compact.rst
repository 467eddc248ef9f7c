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

The hold arc of coord_tready: its cause and its fix (release 1.4)
-----------------------------------------------------------------

The reading above, that the view's slew index points straddle a bend of the
hold table, does not hold. We measured flat timing of the routed netlist
with the sign-off's parasitics and constraints (the arc session's set-up of
``make compare_views``) at the view's own index points, where the view needs
no interpolation. At the slow corner, with the clock slew at the index point
0.0966 ns and the data slew at 0.0186 ns, flat timing gives 0.9575 ns and
the view's table 0.9739 ns, 16.4 ps above it; at the fast corner (0.0390 and
0.0186 ns) 0.4415 against 0.4516 ns, 10.1 ps above. These are the
differences of the operating point, 16.0 and 9.9 ps. The table itself is
linear in the clock slew to the fifth digit: each row adds the same amount
to every column, and the rising input's table, which agrees with flat timing
within 1.2 ps, has the same rows.

The view takes the arc from another endpoint than flat timing does. Flat
timing's largest hold requirement for the falling input is at
``u_outbuf.store_count[0]`` (0.9575 ns at the index point), and
``u_outbuf.store_empty`` follows at 0.9298 ns. In the session that writes the
view, ``store_empty`` needs 0.9743 ns and sets the arc. Its path runs from
``u_outbuf._0955_`` into ``u_outbuf._1851_``, an ``sg13g2_a22oi_1`` whose B1
takes the signal and whose A1 takes it through the inverter
``u_outbuf._0956_``. The place-and-route tool's timer, which writes the views
(``write_timing_model``), takes a gate's inputs that carry one signal as
switching together, and its delay calculation of that gate reports "Inputs
that switch together: delay -0.0423": the early delay from B1 falling to Y
rising is 0.1273 ns there and 0.1672 ns in the sign-off's timer, with an
output slew of 0.085 against 0.098 ns. The faster edge also raises the
register's hold time by 4.4 ps (-0.2581 against -0.2625 ns). The data
arrives 40.3 ps earlier, the requirement is 44.5 ps larger, and
``store_empty`` overtakes ``store_count[0]`` by 16.8 ps. The same happens at
the fast corner. The sign-off's timer times the inputs one by one, and so
does a chip's flat timing with the view. With the view, the chip would be
asked for up to 16 ps more hold on this input than the block needs.

The views now time such inputs one by one, as the sign-off does
(``flow/views.tcl``, which takes the tool's own command from
``tools/pnr_hooks_views.tcl``). With it, the session that writes the view
times ``u_outbuf._1851_`` at 0.1675 ns and ``store_empty`` at 0.9298 ns, as
flat timing does. New slew index points were not needed and not added: at
the index points themselves the old view was as far off as between them.

The change rewrites one table of each corner's view, the falling input's
hold table of ``coord_tready``; every other line of both views is
unchanged. On the compact derivative (layout compact-5, routed DEF
``7366bcf56ae3...``), against its sign-off run's parasitics and constraints
(the sessions reproduced the worst slacks of ``signoff-compact-3`` to
0.1 ps):

.. list-table:: Hold of coord_tready for a falling input against clk, ns; the difference is the view's value less flat timing's, in ps
   :header-rows: 1

   * - corner
     - view before
     - view after
     - flat
     - difference before
     - difference after
   * - slow
     - 0.9801
     - 0.9632
     - 0.9642
     - +16.0
     - -1.0
   * - fast
     - 0.4561
     - 0.4462
     - 0.4462
     - +9.9
     - +0.0

``make compare_views`` now passes for the compact derivative: all 6,152
arcs within 5 ps, the largest difference -3.0 ps (the earliest rising
``pt_out_data[172]`` at the slow corner, as before); the coordinates
interface's largest is now -1.9 ps (``coord_tvalid``).

The grades keep their views. For both, the views written with the change
are byte for byte those written without it from the same layout, so no arc
of theirs is set by a path through such a gate.

* 180 MHz grade (routed DEF ``aff1157baece...``), against the sign-off run
  of that layout (worst slacks as ``signoff-180-1``): PASS, 6,152 arcs,
  largest difference -4.4 ps (``pt_out_data[190]`` earliest rise, slow).
* 160 MHz grade (routed DEF ``6d9b5035ec12...``): the sign-off folder of the
  grade then in the build tree held release 1.0's layout (route-6, DEF
  ``cddfef702513...``); against it the comparison failed, as it must, with
  6,129 arcs over the tolerance and the four worst slacks apart. We rebuilt
  the sign-off's constraints and parasitics for the present layout: the
  sign-off's timing session repeated in OpenROAD with its SDC helper on the
  routed DEF, and the nominal extraction scaled by 1.12 and 0.88, which on
  compact-5 is byte for byte the sign-off's SPEF. Its worst slacks equal
  ``signoff-8``'s (+0.493908 and +0.210221 ns slow, +2.244843 and
  +0.080105 ns fast). Against it: PASS, 6,152 arcs, largest difference
  +4.3 ps (``bbox_data[26]`` latest rise, slow).

Commands, each on a copy of the layout folder (``cp -a``), with the views
written from the finished layout as it stands::

    make views OUTLINE=compact FLOW_BUILD=build/views_work/flow_compact LAYOUT_GIVEN=1
    make compare_views OUTLINE=compact VIEWS_LAYOUT=build/views_work/flow_compact \
      VIEWS_SIGNOFF=build/signoff/mwi_compact VIEWS_RECORD=views-work-compact
    make views GRADE=180 FLOW_BUILD=build/views_work/flow_180 LAYOUT_GIVEN=1
    make compare_views GRADE=180 VIEWS_LAYOUT=build/views_work/flow_180 \
      VIEWS_SIGNOFF=build/signoff/mwi_180 VIEWS_RECORD=views-work-180
    make views FLOW_BUILD=build/views_work/flow LAYOUT_GIVEN=1
    make compare_views VIEWS_LAYOUT=build/views_work/flow \
      VIEWS_SIGNOFF=build/views_work/signoff_160 VIEWS_RECORD=views-work-160

Each view took under a minute a corner, each comparison four and a half to
five minutes (4 threads).

