Timing views of release 1.4
===========================

``make compare_views`` set every port arc of each layout's timing views
against flat timing of its routed netlist, with the parasitics and
constraints of a sign-off run of that layout, at both corners. The views are
written with a gate's inputs that carry one signal timed one by one
(views of the compact derivative, release 1.4 section). All three passed:
every one of the 6,152 arcs within the tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off run
     - arcs over 5 ps
     - largest difference
   * - r14-160
     - signoff-12
     - 0 of 6,152
     - 3.9 ps
   * - r14-180
     - signoff-180-4
     - 0 of 6,152
     - 4.8 ps
   * - r14-compact
     - signoff-compact-5
     - 0 of 6,152
     - 3.9 ps

The 180 MHz grade's views came closest to the tolerance, on a scan output
(``scan_out[19]``, earliest fall, 4.8 ps early). The release runs rebuilt the same layouts bit for
bit, so these views are those of the release.

.. include:: views-r14-160.inc

.. include:: views-r14-180.inc

.. include:: views-r14-compact.inc
