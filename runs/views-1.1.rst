Timing views of release 1.1 against sign-off run signoff-9
==========================================================

The views of release 1.1 (``mwi_slow.lib`` and ``mwi_fast.lib`` of the
release checkout, commit dfd75be) were compared arc by arc with flat timing
of the routed netlist under the parasitics and constraints of its release
run ``signoff-9``, as for release 1.0 (``views-route-6.rst`` gives the
method). Since release 1.1 the views are written from the cell Liberty that
sign-off reads (revision 0.1.3 of the flow platform), and the comparison
passes: all 6,152 arcs, 3,076 a corner on 772 ports, agree within the
tolerance of 5 ps, the largest difference being 3.8 ps (the earliest rising
clock to output of ``pt_out_data[172]`` at the slow corner).

The first session of each corner reproduced the sign-off's worst slacks to
0.1 ps: setup +0.4939 ns and hold +0.2102 ns at the slow corner, +2.2448 ns
and +0.0801 ns at the fast one.

Not compared, as before: the paths from ``rst_n`` and ``fab_rst_n`` that end
on no register (bounded by ``set_max_delay``), the clocks' minimum pulse
width and period, reset hold, ``scan_en`` and ``test_mode``, which have no
arcs on either side, and the shift mode and the typical corner, which have
no view.

The same comparison on the layout of run ``int-5``, against that run's
timing, gave the same figures.

.. include:: views-1.1.inc
