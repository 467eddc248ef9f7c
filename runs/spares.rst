Spare cells in every layout (release 1.4)
=========================================

Release 1.4 puts spare-cell clusters into all three layouts, so that a late
logic fix can go into the chip in metal only (specification, Spare cells and
ECOs). At the same time the grades' layout stages read the cell Liberty that
sign-off reads, as the compact derivative's already did, since their base
layers change anyway. The netlists, constraints, pin orders, outlines and
SRAMs are those of release 1.3.

Runs
----

Every run is the whole flow from the floorplan to the finished layout, with
4 threads. The f1 runs had no spares; they measured the Liberty change alone.
The r14 runs are the release's settings, and ``r14-180k`` is the 180 MHz
grade with the kit's Liberty and the released hold margin, for comparison.
Sign-off figures come from ``signoff run ... --only slack,electrical`` on
each layout (both passed on every run); overflow counts the gcells over
capacity after the routing stage's repair of the global route.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - cell Liberty, hold margin
     - spares
     - sign-off setup, func slow (ns)
     - sign-off hold, func fast (ns)
     - design area (um2)
     - overflow (gcells)
   * - release 1.3
     - 160 MHz
     - 0.1.4, 0.05 ns
     - none
     - +0.494
     - +0.080
     - 2,222,715
     - 47
   * - f1-160
     - 160 MHz
     - 0.1.3, 0.07 ns
     - none
     - +0.269
     - +0.059
     - 2,208,615
     - 32
   * - r14-160
     - 160 MHz
     - 0.1.3, 0.07 ns
     - 135 clusters
     - +0.306
     - +0.069
     - 2,236,074
     - 28
   * - release 1.3
     - 180 MHz
     - 0.1.4, 0.05 ns
     - none
     - +0.263
     - +0.078
     - 2,232,375
     - 59
   * - f1-180
     - 180 MHz
     - 0.1.3, 0.07 ns
     - none
     - +0.120
     - +0.068
     - 2,222,896
     - 65
   * - r14-180
     - 180 MHz
     - 0.1.3, 0.07 ns
     - 135 clusters
     - +0.145
     - +0.059
     - 2,242,485
     - 61
   * - r14-180k
     - 180 MHz
     - 0.1.4, 0.05 ns
     - 135 clusters
     - +0.229
     - +0.090
     - 2,264,571
     - 76
   * - release 1.3
     - compact
     - 0.1.3, 0.07 ns
     - none
     - +0.338
     - +0.075
     - 2,211,332
     - 35
   * - r14-compact
     - compact
     - 0.1.3, 0.07 ns
     - 127 clusters
     - +0.223
     - +0.073
     - 2,235,343
     - 30

The r14 layouts are rebuilt bit for bit by ``make finish`` at commit
f437521 (routed DEF ``8c674ff28b55...``, ``7af3c6ac5e91...`` and
``2ed3a47f3c44...``).

The grades and the Liberty that sign-off reads
----------------------------------------------

With the kit's revision 0.1.4 the layout stages repaired paths that sign-off
passes: on release 1.1's outline the flow read the worst setup path 0.24 ns
below sign-off. With revision 0.1.3 (f1-160) the flow read it 0.04 ns above
sign-off, the repairs stopped earlier, and the layout came out 14,100 um2
smaller with 32 overflowing gcells instead of 47. Sign-off's setup slack fell
from +0.494 to +0.269 ns, since the flow no longer buys slack that sign-off
does not need.

The margins were set from the endpoint comparison of the flow's mode timing
with each sign-off slack run (``scripts/hold_correlation.py --check hold``
and ``--check setup``):

* Hold at the fast corner: where sign-off read under 0.3 ns, it read at
  worst 0.059 ns below the flow on f1-160 (margin 0.07 ns), 0.044 ns on
  r14-160 and 0.045 ns on r14-180. The released margin of 0.05 ns does not
  cover that, so the margin is 0.07 ns, as in the compact derivative.
* Setup at the slow corner: sign-off read on average 0.048 ns below the
  flow at the endpoints within 0.3 ns of its worst on r14-160 (0.038 ns on
  r14-180), and 0.16 ns (0.13 ns) below it for the worst 5% of all
  endpoints. The flow times the wires at the extraction's nominal
  capacitance, and sign-off at 1.12 times it. The margin of 0.15 ns covers
  the worst 5% and is kept.

At 180 MHz the same change gives less slack: sign-off read +0.145 ns on
r14-180 against +0.229 ns on r14-180k, which keeps the kit's Liberty, and
hold +0.059 against +0.090 ns. It also gives 22,086 um2 less cell area and
61 overflowing gcells against 76. Both layouts pass sign-off's slack and
electrical checks. We take the Liberty that sign-off reads for both grades:
the slack that the kit's Liberty leaves on top is bought with repair cells
that sign-off does not need, and the 180 MHz grade's overflow with the kit's
Liberty grows by 17 gcells over release 1.3's, all in the configuration
area. The lower slack is the price, and the tables below show it.

Spare cells
-----------

The spare-cell stage (``flow/spares.tcl``) runs in the placement stage after
global placement, the scan stitch, the port buffers and the reset tree. Its
log gives the count and the grid points it skipped:

.. list-table::
   :header-rows: 1

   * - layout
     - pitch
     - grid points
     - skipped: SRAM halo, kernel table, pass-through stage
     - clusters
     - cells
   * - r14-160, r14-180
     - 155 um
     - 162
     - 23, 2, 2
     - 135
     - 2,160
   * - r14-compact
     - 150 um
     - 153
     - 23, 1, 2
     - 127
     - 2,032

On every layout the spares are the same from the placed to the finished
database: name, master, place, status and every pin's net (a dump of both
compared). The first trial left the cells movable, and the first legal
placement moved 1,660 of 2,000 spares by up to 15.3 um towards the areas
that get none; the stage now fixes each cluster on legal sites of two rows.
A first cut excluded the box of all 768 kernel registers (349 x 518 um),
which left sites 315 um from a cluster (review finding P2); the box between
their quartiles is 174 x 230 um on r14-160.

.. figure:: spares-r14-160.png

   Layout r14-160 with its spare-cell clusters

.. include:: spares-r14-160.inc

.. figure:: spares-r14-180.png

   Layout r14-180 with its spare-cell clusters

.. include:: spares-r14-180.inc

.. figure:: spares-r14-compact.png

   Layout r14-compact with its spare-cell clusters

.. include:: spares-r14-compact.inc

Release 1.3 against release 1.4
-------------------------------

Each table is written by ``make spares_table`` from the figures of a
sign-off run of each release's layout, the routing stage's congestion
report of each (release 1.3's from a build of commit 77e9752), and the
layout's spare-cell table. The release 1.4 runs are the release runs from a
clean checkout of commit 982fb8b, which rebuilt the r14 layouts bit for bit.
The central band is the rows of the pass-through stage regions, split at
x 900 um, east of the configuration area; finding F2 is its part east of
the configuration area, where the pass-through bus and the lane window
cross.

* 160 MHz grade: the global route's overflow fell from 47 to 28 gcells, and
  in the band east of the configuration area from 13 to 4.
* 180 MHz grade: 59 against 61 gcells in all; the band fell from 57 to 54,
  and its eastern part stayed at 2.
* Compact derivative: 35 against 30 gcells; the band fell from 27 to 24. Its
  eastern part holds 9 gcells over capacity against 7, with the same 9
  tracks over.

160 MHz grade (``make spares_table SPARES_TABLE_NEW=signoff-13
SPARES_TABLE_BASE_LAYOUT=...``):

.. include:: release-1.4-mwi.inc

180 MHz grade (``make spares_table GRADE=180
SPARES_TABLE_BASE=signoff-180-1 SPARES_TABLE_NEW=signoff-180-5
SPARES_TABLE_SPARES=spares-r14-180 SPARES_TABLE_BASE_LAYOUT=...``):

.. include:: release-1.4-mwi_180.inc

Compact derivative (``make spares_table OUTLINE=compact
SPARES_TABLE_BASE=signoff-compact-3 SPARES_TABLE_NEW=signoff-compact-6
SPARES_TABLE_SPARES=spares-r14-compact SPARES_TABLE_BASE_LAYOUT=...``):

.. include:: release-1.4-mwi_compact.inc

Layouts
-------

Drawn from each finished DEF by ``QT_QPA_PLATFORM=offscreen
FLOW_BUILD=build/flow FLOW_PICTURE_STAGE=5_finish
FLOW_PICTURE_RESOLUTION=2.67 FLOW_PICTURE_OUT=runs/layout-r14-160.png
openroad -exit flow/picture.tcl`` (``build/flow_180`` and
``build/flow_compact`` for the others): cells, SRAMs, pins and the Metal5
and TopMetal1 grid.

.. figure:: layout-r14-160.png

   Layout r14-160

.. figure:: layout-r14-180.png

   Layout r14-180

.. figure:: layout-r14-compact.png

   Layout r14-compact

What was not met
----------------

* The distance rule: the kernel-table area and the ends of the grid leave
  1% of the sites beyond 120 um (107 um in the compact outline), the
  farthest at 173 um (149 um). A grid that met 100 um would need about 2.6%
  of spares (specification, Spare cells and ECOs).
* A spare flip-flop behind a fully loaded clock gate joins the gate's output
  net one level up (review finding P1); that case was not run.
