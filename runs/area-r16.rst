Area of the released layouts with spare cells
=============================================

This record gives the cell area by unit and origin of the four released
layouts, which all carry spare cells (specification, section Spare cells and
ECOs). The layouts are r14-160 (routed DEF ``8c674ff28b55...``), r14-180
(``7af3c6ac5e91...``), r14-compact (``2ed3a47f3c44...``) and wide-4
(``22b87893bec6...``), the layouts that sign-off runs ``signoff-14``,
``signoff-180-6``, ``signoff-compact-7`` and ``signoff-wide-3`` passed.

What failed
-----------

``make area_breakdown AREA_RUN=r14-160 AREA_RECORD=area-r16-160
FLOW_THREADS=4`` stopped in ``scripts/area_breakdown.py`` before it wrote a
table (make exit code 2)::

   area_breakdown: instance spare_0_1_a21oi_1_0 (sg13g2_a21oi_1) matches no class of cells that the flow adds

The script of the previous commit stops in the same way on r14-180 and
r14-compact (``spare_0_1_a21oi_1_0``) and on wide-4
(``spare_0_2_a21oi_1_0``). It gives each routed cell that synthesis did not
make an origin by its master, its connections or its name, and a spare cell
matches none of these. The spare tie cells alone would have passed, since the
script takes every ``sg13g2_tiehi`` and ``sg13g2_tielo`` as a tie cell by its
master.

The change
----------

``scripts/area_breakdown.py`` now counts the spare cells as a part of their
own, apart from every unit and every other origin.

* A routed cell whose name begins with ``spare_`` is a spare cell. Its name
  must be ``spare_C_R_KIND_N``, its master ``sg13g2_KIND``, and each of its
  connected pins must be on its cluster's tie nets ``spare_C_R_low`` or
  ``spare_C_R_high``. A cell that fails one of these stops the script, and so
  does a spare name in the synthesized netlist. The cluster's two tie cells
  are spare cells, not tie cells.
* The origin table has a row ``spare cells``, and so has the unit table,
  where the spare cells used to fall into the flow cells outside the units.
  A new table gives the spare cells by kind (``spare cells`` in the TSV,
  rubric Spare cells by kind).
* The spare delay cells are not listed among the delay cells outside the hold
  cells, since hold repair did not make them.
* The finished DEF's components other than fillers must be the routed
  netlist's instances, name for name and master for master. A component that
  is not in the netlist, or an instance that is not in the DEF, stops the
  script.

Any other routed cell that matches no class still stops the script, as
before. All other rows and the TSV's columns are as before. The Makefile's
area_breakdown recipe now writes ``GRADE=180`` into the tables' header when
it is given, as the spare-cell table's recipe does. No other recipe line
changed; the target ran as it was on ``GRADE=180``, ``OUTLINE=compact`` and
``VARIANT=wide``.

Checks of the change
--------------------

The release 1.1 layout behind the record Area of release 1.1's layout is not
in the build area any more, so we could not run the new script on it. We
compared instead on each of the four layouts. The script of the previous
commit ran on a copy of the routed netlist without its spare instances (2,160
removed, 2,032 on r14-compact), and the new script ran on the full netlist.
Every unit row, every origin row, the delay cells, the fillers and each
master's Liberty-against-LEF row are the same to the last digit. The rows
that differ are the new spare-cell rows and the totals that hold the spare
cells. These are the standard-cell counts and areas, the utilization, the
total of the routed netlist and the routed netlist by the LEF's sizes, and
each differs by the spare cells' count and area exactly.

Two figures agree with records made another way. The spare cells' count and
area equal those of the spare-cell tables of the same layouts
(``scripts/spare_table.py``, which reads the DEF), and the standard-cell area
by the LEF's sizes equals the cell area of each layout's sign-off run
(1,846,932, 1,853,342, 1,846,201 and 1,882,885 um2).

We ran the new script on six bad inputs made from r14-160's netlist and DEF.
Each stopped with exit code 1 and wrote no table:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - ``spare_0_1_buf_2_0`` renamed ``spare_buf_2_0`` in netlist and DEF
     - ``instance spare_buf_2_0 (sg13g2_buf_2) starts as a spare but is not
       named spare_C_R_KIND_N``
   * - renamed ``spare_0_1_buf_2`` in netlist and DEF
     - ``spare spare_0_1_buf_2 is a sg13g2_buf_2, not a sg13g2_buf``
   * - renamed ``extra_0_1_buf_2_0`` in netlist and DEF
     - ``instance extra_0_1_buf_2_0 (sg13g2_buf_2) matches no class of cells
       that the flow adds``
   * - renamed ``extra_0_1_buf_2_0`` in the DEF only
     - ``DEF component extra_0_1_buf_2_0 (sg13g2_buf_2) is not in the routed
       netlist as a sg13g2_buf_2``
   * - master changed to ``sg13g2_buf_4`` in netlist and DEF
     - ``spare spare_0_1_buf_2_0 is a sg13g2_buf_4, not a sg13g2_buf_2``
   * - input moved to ``spare_0_2_low`` in the netlist
     - ``spare spare_0_1_buf_2_0 has pin A on net spare_0_2_low, not on its
       cluster's tie nets; a connected spare has no class``

Area by layout
--------------

We ran ``make area_breakdown`` with ``FLOW_THREADS=4``, one layout at a time,
and wrote the records ``area-r16-160``, ``area-r16-180``,
``area-r16-compact`` and ``area-r16-wide``. The tables' headers give each
command. Each figure below comes from the record of the layout in its column.
Areas are the typical Liberty's, as in the tables, unless the row says LEF
sizes.

.. list-table::
   :header-rows: 1

   * - part
     - r14-160
     - r14-180
     - r14-compact
     - wide-4
   * - spare cells, count
     - 2,160
     - 2,160
     - 2,032
     - 2,160
   * - spare cells, um2
     - 29,883.17
     - 29,883.17
     - 28,112.31
     - 29,883.17
   * - spare cells, share of the cell area
     - 1.62%
     - 1.61%
     - 1.52%
     - 1.59%
   * - synthesized logic, as synthesized, um2
     - 1,405,448
     - 1,412,258
     - 1,405,928
     - 1,430,113
   * - scan: flip-flops grown into scan twins, um2
     - 234,508
     - 234,624
     - 234,508
     - 236,402
   * - repair resizing of synthesized cells, um2
     - 2,179
     - 2,493
     - 2,466
     - 1,589
   * - clock gates, um2
     - 5,182
     - 5,182
     - 5,182
     - 5,244
   * - clock tree buffers, um2
     - 40,064
     - 40,053
     - 39,547
     - 42,297
   * - reset tree, um2
     - 8,167
     - 10,186
     - 9,010
     - 9,067
   * - port buffers, um2
     - 9,012
     - 8,528
     - 8,767
     - 8,740
   * - scan-enable tree, um2
     - 11,808
     - 10,914
     - 11,910
     - 11,872
   * - repair buffers: fanout, slew and load, um2
     - 17,494
     - 17,665
     - 18,019
     - 21,971
   * - repair buffers: setup, um2
     - 70,921
     - 69,256
     - 69,850
     - 68,947
   * - weight-recoding repeaters, um2
     - 1,800
     - 1,422
     - 2,018
     - 1,553
   * - hold cells, um2
     - 3,656
     - 3,090
     - 4,042
     - 3,629
   * - clones, um2
     - 1,633
     - 2,903
     - 1,715
     - 5,812
   * - tie cells, um2
     - 6,285
     - 6,285
     - 6,285
     - 6,554
   * - antenna diodes, um2
     - 11
     - 11
     - 11
     - 0
   * - taps, um2
     - 0
     - 0
     - 0
     - 0
   * - all origins but the spare cells, um2
     - 1,818,167
     - 1,824,869
     - 1,819,257
     - 1,853,788
   * - standard cells, um2 (typical Liberty)
     - 1,848,050
     - 1,854,753
     - 1,847,370
     - 1,883,671
   * - standard cells, um2 (LEF sizes)
     - 1,846,932
     - 1,853,342
     - 1,846,201
     - 1,882,885
   * - SRAMs, um2
     - 7, 389,142
     - 7, 389,142
     - 7, 389,142
     - 9, 648,658
   * - flow cells outside the units, um2
     - 162,767
     - 160,960
     - 163,009
     - 167,863
   * - utilization of the core (LEF sizes)
     - 63.6%
     - 63.8%
     - 70.7%
     - 63.4%

Each cluster holds 16 cells of 221.36 um2, so 135 clusters give 29,883.17 um2
and r14-compact's 127 give 28,112.31 um2. The origins other than the spare
cells sum to the standard-cell area of the same layout without its spares.
The script's own check holds on each layout, so the origins and the SRAMs sum
to the routed netlist's total to 0.01 um2 (2,237,192.53, 2,243,894.81,
2,236,511.94 and 2,532,329.20 um2).

The global route of ``flow/area_congestion.tcl`` on a copy of each layout's
clock-tree checkpoint ended with 18 (r14-160), 69 (r14-180), 39
(r14-compact) and 18 (wide-4) gcell edges over the adjusted capacity, each
with free tracks. The pictures are below. The cell density counts the spare
cells with the other cells.

What was not checked
--------------------

* The layouts after an ECO were not run. A spare that an ECO connects has
  pins off its cluster's tie nets, so the script stops on it. Such a cell has
  no class yet.
* The new script did not run on an older layout without spare cells. The
  comparison above takes the previous script on netlists with the spares
  removed instead.
* The unit table still gives each synthesized cell without a unit's prefix to
  the top level, and each added cell without one to the flow cells outside
  the units. Only the origin table stops on a cell that it cannot class.
* The script does not check each cluster's mix. The placement-stage check
  does that, and the tables by kind show 135 cells of each of the 16 kinds
  (127 on r14-compact).
* We ran the global route and the pictures once per layout. We did not run
  them twice to see whether they repeat, and did not compare them with the
  pictures of earlier records.
* The bad inputs above were run by hand. No test in the project runs them.

Congestion pictures
-------------------

.. figure:: area-r16-160-congestion.png

   Routing usage and cell density of r14-160

.. figure:: area-r16-180-congestion.png

   Routing usage and cell density of r14-180

.. figure:: area-r16-compact-congestion.png

   Routing usage and cell density of r14-compact

.. figure:: area-r16-wide-congestion.png

   Routing usage and cell density of wide-4

Tables of r14-160
-----------------

.. include:: area-r16-160.inc

Tables of r14-180
-----------------

.. include:: area-r16-180.inc

Tables of r14-compact
---------------------

.. include:: area-r16-compact.inc

Tables of wide-4
----------------

.. include:: area-r16-wide.inc
