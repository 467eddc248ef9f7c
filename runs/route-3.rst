Final layout: shift-mode hold and port buffers
==============================================

Runs ``route-2`` and ``route-3`` on the frozen outline (die 2676.48 x 1338.12
um), netlist of commit b76b959, 4 threads. Each ran the whole flow from
placement to the finished layout in about 10 minutes.

Shift-mode hold (route-2)
-------------------------

A layout repaired with the functional constraints alone, in which
``scan_en`` and ``test_mode`` are held at 0, leaves the scan paths without
hold repair. Timed in the shift mode it missed hold by -0.180 ns at the slow
corner (17 endpoints) and -0.144 ns at the fast corner (77), from ``scan_en``
into the scan-enable pins of compute registers. The flow now repairs with its
own constraints (``constraints/mwi_flow.sdc``): the functional ones with both
test controls free, with their setup timed over the shift rate. Every mode then
met setup and hold::

    mode   corner setup WNS   setup TNS  failing  hold WNS    hold TNS  failing
    func   slow      0.430       0.000        0     0.259       0.000        0
    func   fast      2.269       0.000        0     0.078       0.000        0
    shift  slow      1.867       0.000        0     0.259       0.000        0
    shift  fast      4.447       0.000        0     0.078       0.000        0

Taking the test controls out of the extra hold margin for port-fed registers
cut the tree stage's hold buffers from 7,863 to 5,178 and raised functional
setup from +0.117 to +0.430 ns.

Port buffers (route-3)
----------------------

The first whole sign-off run (on ``route-1``) failed one layout item::

    OPEN  electrical   18 of 19 items passed
        fail port_buffers: 5 ports meet logic with no buffer or pad between:
             bbox_ready, fab_rst_n, grid_tvalid, pt_in_valid, scan_out[0]

No stage of the flow buffered the ports; a port had a buffer only where a
repair had put one. The place stage now buffers every port after the scan
stitch, keeps the nets between ports and buffers from later repairs, and the
finish stage fails on a port without a buffer (``ports without a buffer: 0 of
770``; it failed with 8 on the older layout). The port buffers cost about
0.33 ns of functional setup at the slow corner::

    mode   corner setup WNS   setup TNS  failing  hold WNS    hold TNS  failing
    func   slow      0.096       0.000        0     0.290       0.000        0
    func   fast      1.978       0.000        0     0.083       0.000        0
    shift  slow      0.583       0.000        0     0.290       0.000        0
    shift  fast      3.904       0.000        0     0.083       0.000        0

Router violations 0, antenna violations 0, TopMetal2 check PASS, 65.7%
utilization at the finish (cells 1,913,169 um2 without fill, and the SRAMs).

Sign-off reads the same layout with more margin than the flow's own timing
(setup +0.389 ns functional at the slow corner, hold +0.101 ns at the fast
corner), since it extracts with its own rules; the whole-run figures are in
``signoff.rst``.
