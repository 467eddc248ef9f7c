Timing views of the 180 MHz grade against sign-off run signoff-180-1
====================================================================

The views of the 180 MHz grade (``mwi_slow.lib`` and ``mwi_fast.lib`` of
``build/flow_180``, layout ``grade-1`` as rebuilt at commit 1ef87b3) were
compared arc by arc with flat timing of the routed netlist under the
parasitics and constraints of run ``signoff-180-1``, by ``make compare_views
GRADE=180`` with the method of the 160 MHz grade (``views-route-6.rst``).
All 6,152 arcs, 3,076 a corner on 772 ports, agree within the tolerance of
5 ps; the largest difference is 4.4 ps (the earliest rising clock to output
of ``pt_out_data[190]`` at the slow corner).

The first session of each corner reproduced the sign-off's worst slacks to
0.1 ps: setup +0.2626 ns and hold +0.2393 ns at the slow corner, +1.5793 ns
and +0.0780 ns at the fast one.

Not compared, as for the 160 MHz grade: the paths from ``rst_n`` and
``fab_rst_n`` that end on no register (bounded by ``set_max_delay``), the
clocks' minimum pulse width and period, and the shift mode and the typical
corner, which have no view.

``make views_180`` also holds the grade's LEF to the 160 MHz grade's
(``scripts/lef_pins.py``): the outline of 2676.48 x 1338.12 um and all 774
pins agree in name, direction, use, layer and shape. Only the antenna
figures of the pins differ, since they follow each layout's own wiring. The
check fails on a copy of the grade's LEF with one pin moved by 0.4 um.

The release checkout of commit 504a130 repeated the comparison against its
release run ``signoff-180-2`` (``make compare_views GRADE=180``) with the
same figures, and that of the 160 MHz grade against ``signoff-10`` with
those of release 1.1: all 6,152 arcs within 3.8 ps. Their tables are
``views-rel12-180.inc`` and ``views-rel12-160.inc``.

.. include:: views-180.inc
