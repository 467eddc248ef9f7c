Area of release 1.1's layout
============================

This is the area baseline for a compact derivative of the 160 MHz grade in
an outline 10% smaller. Every figure below the levers comes from release
1.1's layout int-5 as release 1.2's commit rebuilds it bit for bit (routed
DEF ``6d9b5035ec12...``), the layout that sign-off run ``signoff-8`` passed.
We read its synthesized netlist, its routed netlist (fillers removed), its
finished DEF and its clock-tree checkpoint.

``scripts/area_breakdown.py`` gives every routed cell exactly one origin and
writes the tables at the end of this record (``area-baseline.inc``) and
their figures (``area-baseline.tsv``). ``flow/area_congestion.tcl`` and
``scripts/congestion_map.py`` give the routing usage and cell density by
region and the picture. ``make area_breakdown AREA_RUN=int-5`` runs all
three.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 2676.48 x 1338.12 um, 3,581,451 um2
   * - core
     - 2657.28 x 1323.00 um, 3,515,581 um2
   * - rows
     - 3,080,408 um2
   * - SRAMs (five 256x32, two 256x48)
     - 389,142 um2
   * - standard cells, 101,281
     - 1,833,573 um2 by the LEF's sizes, 1,834,734 um2 by the typical Liberty
   * - utilization of the core
     - 63.2% (LEF sizes, as ``signoff-8`` reports), 63.3% (Liberty)
   * - fillers, 133,203, apart from the cell area
     - 1,246,836 um2, 40.5% of the rows

The cell areas of the typical Liberty equal the LEF's sizes except for two
masters. ``sg13g2_sdfrbpq_2`` is 72.576 um2 in the Liberty and 65.318 um2 in
the LEF (223 cells, +1,618 um2), and ``sg13g2_a22oi_1`` 10.849 against
10.886 um2 (12,088 cells, -457 um2). The tables by unit and origin use the
Liberty's areas. Sign-off's cell area of 1,833,573 um2 is the LEF's.

Where the area goes
-------------------

The synthesized netlist holds 84,386 cells of 1,449,712 um2. The flow ends
with 1,834,734 um2, 26.6% more. By origin:

* Scan, 234,508 um2 (12.8% of the cell area). Each of the 16,102
  synthesized flip-flops grows into its scan twin. Full scan is a
  requirement, so this is fixed.
* Repair buffers, 93,949 um2 (5.1%): 11,022 cells of setup repair
  (74,626 um2, nearly all of them named ``rebuffer``) and 2,445 of fanout,
  slew and load repair (19,323 um2). On the other side the flow removed 5,013
  synthesized cells of 40,042 um2, of which 4,797 buffers and inverters
  (37,803 um2).
* Clock network, 47,452 um2 (2.6%): 2,667 tree buffers (42,270 um2) and
  168 clock gates (5,182 um2).
* Test and reset buffering, 31,703 um2: scan-enable tree 12,842 um2, port
  buffers 10,014 um2 and reset tree 8,847 um2.
* Hold, 9,614 um2 (0.5%): 838 hold cells (6,604 um2) and the 192
  pass-through stage-1 buffers that hold repair made into
  ``sg13g2_dlygate4sd3_1`` (3,010 um2, counted with the port buffers).
* Tie cells, 6,285 um2: 866 cells, one for each tied SRAM input bit.
* Repair resizing of synthesized cells, +5,216 um2 net over 1,882 cells.
* Weight-recoding repeaters 2,801 um2, clones 1,711 um2, antenna diodes
  16 um2 (3 cells).
* Taps, none. The kit's standard-cell LEF has no cell of class WELLTAP
  (77 CORE, 1 ANTENNACELL, 6 SPACER), and no cell of its LEF or Liberty is
  named as a tap. The script checks both and counts 0.

By unit, the lanes grew 7.5% each (168,628 to about 181,000 um2), the
bounding box 21.7%, the receiver 23.2% and the window 24.6%. The cells that
the flow adds without a unit's name (clock and reset trees, repair, hold,
ports, scan enable) take 177,179 um2, 9.7% of the cell area.

How the origins are found
~~~~~~~~~~~~~~~~~~~~~~~~~

* A cell whose name is in the synthesized netlist keeps the area of its
  synthesized master as synthesized logic (or clock gate). A flip-flop adds
  the growth to its scan twin as scan. Any other change of master adds the
  difference as repair resizing.
* A cell that the flow adds goes by kind (tie, antenna diode), then by
  connection (clock tree and scan-enable tree, as the power breakdown finds
  them), then by the name that its step gives it, with the patterns that
  ``scripts/power_breakdown.py`` uses, which the script imports.
* Weight-recoding repeaters are the ``sg13g2_buf_4`` cells named
  ``rebuffer``, ``fanout`` or ``load_slew`` whose input cone reaches a
  weight register. That finds 193. The logs count 161 sized (112 after the
  clock tree, 49 on the global routes), so about 32 of the 193 are buffers
  that repair sized itself. The netlist cannot tell them apart.
* A cell that matches no class stops the script, and so does a sum of the
  origins that differs from the routed netlist's total. On this layout both
  are 2,223,876.57 um2 with the SRAMs.
* The check fails as it should. We renamed one ``rebuffer`` cell in a copy
  of the routed netlist (``build/area/bad_name.v``). The script stopped with
  exit code 1 and wrote no table:
  ``area_breakdown: instance mystery_cell_1 (sg13g2_inv_8) matches no class
  of cells that the flow adds``.

Density and congestion by region
--------------------------------

The routing stage's global route ends with overflow, as its log shows::

   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.
   ...
   [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 53 tracks; all have free tracks.

The first line is the route before repair on the global routes, and the
second is the route after that repair. Its congestion report lists 47
gcells (13 horizontal, 34 vertical) with 53 tracks over in total. We could
not match its 47 gcells to the log's 52 edges.

The place-and-route tool cannot store a routed design's usage map, so we
routed a copy of the clock-tree checkpoint again (``build/area/3_cts.odb``)
with ``flow/area_congestion.tcl``. It times the copy as the routing stage
does and uses the same layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15). The global router gave the routing stage's first result
exactly::

   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.

The script then reads the capacity and usage of every 7.2 um gcell on each
layer. The router counts as used every track that a wire, a blockage or a
layer adjustment takes. So the map shows how full each region is and not
the wires alone: the adjustment holds back about 65% of Metal2's tracks before any wire. The map is the
route before the routing stage's repair on global routes, which added 958
buffers and 653 hold buffers. The overflow marks in the picture are the
routing stage's final 47 gcells. ``scripts/congestion_map.py`` groups the
gcells and the cells (by their centre) into 26 x 13 regions of the core,
102.2 x 101.8 um each. Metal1 is left out, since it carries pins and rails.

.. image:: area-baseline-congestion.png
   :width: 100%

* On average, horizontal usage is 59.3% and vertical usage 70.5% over the
  304 regions that are at least half rows. Under the SRAMs vertical usage
  is 100%, because the macros block Metal1 to Metal4.
* Horizontal usage peaks at 90 to 91% in the band from y = 618 to 720 um,
  x = 1134 to 1543 um. This is the middle of the core, where the
  pass-through bus and the lane window run east-west. The cell density
  there is only 59 to 68%.
* The overflow lies in three places. The largest group is at x = 623 to
  827 um, y = 516 to 923 um, where vertical usage is 84 to 88% and up to
  26% of the gcells are full. This is the configuration unit's area, where lane nets
  and the clock branches of the kernel registers cross it.
  The other two are at the west edge of the ping-pong column (x = 1440 to
  1543 um, mostly ``u_passthru.stage1_data`` and window nets) and at
  x = 1645 to 1747 um.
* Density does not cause the overflow. The densest regions (85% at
  x = 2156 to 2258 um, y = 415 to 516 um, and 80% at the west edge) have
  no overflow. The overflowing regions are 53 to 71% dense, close to the
  58.6% mean. Placement's own 8 x 4 map ranges from 30 to 65%.

.. list-table:: Crowded regions: usage counts used and held-back tracks against all tracks; "full" is the share of gcells with no track left
   :header-rows: 1

   * - x um
     - y um
     - density
     - horizontal usage
     - horizontal full
     - vertical usage
     - vertical full
     - overflow gcells, routing stage
     - overflow gcells, our route
   * - 1134-1236
     - 618-720
     - 63%
     - 91%
     - 10%
     - 68%
     - 3%
     - 0
     - 0
   * - 1338-1440
     - 618-720
     - 66%
     - 91%
     - 8%
     - 77%
     - 1%
     - 0
     - 0
   * - 1440-1543
     - 618-720
     - 68%
     - 90%
     - 15%
     - 81%
     - 6%
     - 5
     - 0
   * - 1645-1747
     - 618-720
     - 58%
     - 86%
     - 9%
     - 67%
     - 4%
     - 5
     - 5
   * - 725-827
     - 618-720
     - 64%
     - 85%
     - 16%
     - 84%
     - 14%
     - 12
     - 8
   * - 623-725
     - 618-720
     - 66%
     - 85%
     - 9%
     - 84%
     - 22%
     - 7
     - 3
   * - 725-827
     - 516-618
     - 68%
     - 75%
     - 6%
     - 88%
     - 20%
     - 4
     - 4
   * - 623-725
     - 516-618
     - 71%
     - 79%
     - 9%
     - 85%
     - 13%
     - 4
     - 2
   * - 623-725
     - 720-822
     - 63%
     - 73%
     - 4%
     - 85%
     - 26%
     - 2
     - 2
   * - 623-725
     - 822-923
     - 70%
     - 75%
     - 2%
     - 86%
     - 17%
     - 2
     - 2
   * - 725-827
     - 822-923
     - 65%
     - 64%
     - 0%
     - 86%
     - 15%
     - 2
     - 1
   * - 418-521
     - 516-618
     - 66%
     - 72%
     - 2%
     - 88%
     - 18%
     - 0
     - 0
   * - 1134-1236
     - 720-822
     - 69%
     - 75%
     - 3%
     - 76%
     - 5%
     - 2
     - 2

What the figures point to
-------------------------

In an outline 10% smaller (3,223,306 um2) with the same margins and aspect,
the core would be about 2519.8 x 1254.4 um (3,160,837 um2). That is our
arithmetic, not a run. With today's cells and SRAMs, utilization would be
70.3%. If the area outside the rows stays as it is (435,173 um2), the rows
would be 67.3% full, against 59.5% today. The figures point to these levers:

* Repair buffers and resizing, 99,165 um2 together. Setup repair takes most
  of it, and the flow keeps setup margins (0.3 ns for power recovery after
  the tree, 0.15 ns on the extracted wires). The runs below measure what a
  margin of zero gives back.
* Hold, 9,614 um2. The 192 pass-through delay cells are a fixed cost of the
  long input wire, and the 838 hold cells follow the 0.05 ns hold margin.
* Tie cells, 6,285 um2. Each tied SRAM input bit has a tie cell of its own.
* Clock tree buffers, 42,270 um2, sized by the leaf and upper load ratios of
  the clock-tree stage.
* Congestion limits the shrink more than density does. The crowded middle
  band and the configuration area already overflow at 85 to 91% usage, at
  an average density of 64%. A smaller core packs the same east-west wires
  into fewer tracks.

Scan (234,508 um2) and the SRAMs (389,142 um2) are fixed by the
requirements.

Levers measured
---------------

Two settings were tried on release 1.1's outline and netlist, each as a whole
flow run from the floorplan to the finished layout, in a folder of its own:

* lever-margin: ``make finish FLOW_BUILD=build/flow_lever_margin
  SETTINGS_OVERRIDE="routed_setup_margin=0"``, the repair on extracted wires
  with no setup margin in place of 0.15 ns.
* lever-liberty: ``make finish FLOW_BUILD=build/flow_lever_liberty
  SETTINGS_OVERRIDE="cell_liberty=signoff"``, every layout stage timing the
  cells with the platform's copy of the cell Liberty (revision 0.1.3), which
  sign-off reads, in place of the kit's revision 0.1.4.

.. list-table:: Cell area by the LEF's sizes (placement's figure at each stage), global-route overflow after the repair on global routes, and the flow's routed slack before the repair on extracted wires
   :header-rows: 1

   * - run
     - placed um2
     - after the tree um2
     - routed um2
     - against int-5
     - overflow, edges / tracks
     - routed setup / hold, ns
   * - int-5 (release 1.1)
     - 1,773,892
     - 1,820,139
     - 1,833,573
     -
     - 52 / 53
     - +0.305 / +0.023
   * - lever-margin
     - 1,773,892
     - 1,820,139
     - 1,833,573
     - 0
     - 52 / 53
     - +0.305 / +0.023
   * - lever-liberty
     - 1,765,611
     - 1,808,757
     - 1,818,103
     - -15,470 (-0.84%)
     - 34 / 34
     - +0.292 / +0.064

* The routed setup margin costs nothing on this layout. The repair on
  extracted wires found no setup path under 0.15 ns, and lever-margin's
  routed DEF is release 1.1's bit for bit (``6d9b5035ec12...``).
* The Liberty gap costs 15,470 um2, 0.43% of the die. By origin
  (``area-lever-liberty.inc``, the same script on lever-liberty's layout):
  hold cells -3,600 um2 (384 cells against 838), repair resizing -3,000,
  fanout and slew buffers -2,160, clock tree -1,730, port buffers -1,610,
  scan-enable tree -1,140, recoding repeaters -830, and setup buffers
  +2,670 um2. The global route overflows on 34 edges against 52.
* Neither lever comes near the 358,151 um2 that a 10% smaller die takes
  away. Most of that area is free row space today (fillers hold 1,246,836
  um2), so the compact outline is a question of routing and timing at about
  70% utilization, not of cell area. The compact record (``compact.rst``)
  takes it from there.

What was not checked
--------------------

* The usage map is of our global route, which matches the routing stage's
  first route. It is not the final route after repair on global routes, and
  not the detailed routes.
* We did not check whether each weight-recoding repeater was sized by
  recoding or by repair. The class holds all 193 candidates.
* Figures by the typical Liberty differ from sign-off's LEF-based cell area
  by 1,161 um2. No timing, power or sign-off check was run for this record.

The tables
----------

"growth" compares each unit's routed cells (any origin, by name) with its
synthesized cells. The origin shares are of the standard-cell area.

.. include:: area-baseline.inc
