Timing views of release 1.7
===========================

``make compare_views`` set every port arc of each release 1.7 layout's
timing views against flat timing of its routed netlist, with the parasitics
and constraints of that layout's release sign-off run, at both corners, from
the release build (``VIEWS_LAYOUT`` and ``VIEWS_SIGNOFF`` in the release
checkout's build folder). All four passed: every one of the 6,152 arcs
within the tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off run
     - arcs over 5 ps
     - largest difference
   * - r17-160
     - signoff-17
     - 0 of 6,152
     - 3.9 ps (``pt_out_data[65]``, earliest rise, slow corner)
   * - r17-180
     - signoff-180-8
     - 0 of 6,152
     - 3.7 ps (``pt_out_data[60]``, earliest rise, slow corner)
   * - r17-compact
     - signoff-compact-9
     - 0 of 6,152
     - 3.5 ps (``pt_out_data[188]``, earliest rise, slow corner)
   * - r17-wide
     - signoff-wide-5
     - 0 of 6,152
     - 3.7 ps (``pt_out_data[104]``, earliest rise, slow corner)

.. include:: views-r17-160.inc

.. include:: views-r17-180.inc

.. include:: views-r17-compact.inc

.. include:: views-r17-wide.inc
