Timing views of route-6 against sign-off run signoff-7
======================================================

The chip team times ``mwi`` from its two Liberty views alone, so every port
arc of the views must give what the block's sign-off gives for the same port.
We compared every arc of the views of release 1.0 (layout ``route-6``,
``mwi_slow.lib`` and ``mwi_fast.lib`` as ``make views`` wrote them) with flat
timing of the routed netlist under the parasitics and constraints of
sign-off run ``signoff-7``. The comparison fails: 6,149 of the 6,152 arcs
differ from the sign-off's timing by more than the tolerance, every one of
them on the pessimistic side, by up to 114 ps. The cause is the cell
library. The views were written from the kit's cell Liberty, revision
0.1.4, and the sign-off reads the flow platform's copy, revision 0.1.3.
With revision 0.1.4 in the flat timing, 6,148 arcs agree within 4.0 ps.

What was compared
-----------------

* Views: the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) views of
  ``route-6``, functional mode.
* Flat timing: the routed netlist ``5_finish.v``, the sign-off's own SPEF of
  each corner, the constraints that the sign-off read in the functional mode
  of that corner (its ``effective.sdc``), the cell Liberty that the sign-off
  read and the kit's SRAM Liberty. One fresh OpenROAD session a corner reads
  them, with clocks propagated and recovery, removal and clock gating checks
  enabled, as the sign-off's sessions do.
* Arcs: setup and hold of every input against its clock (recovery for the
  resets, the gating check for inputs that reach a clock gate's enable),
  latest and earliest clock to output of every output, and the clock tree
  paths of ``clk`` and ``fab_clk``, each for a rising and a falling edge at
  the port. That is 3,076 arcs a corner, on 772 ports.

How
---

``make compare_views`` runs ``scripts/compare_views.py``, which runs two
OpenROAD sessions a corner with ``scripts/compare_views.tcl``.

#. The first session reads the sign-off's constraints as they stand. Its
   worst slacks must equal the sign-off's, or the comparison fails. Here
   they did: setup +0.4788 ns and hold +0.3013 ns at the slow corner,
   +2.0609 ns and +0.0906 ns at the fast one, the same as sign-off to
   0.1 ps. The session also reads the slew at every input port, which is
   the slew of the required driver (``sg13g2_buf_4``) on that port's net.
#. The second session reads the same constraints with the port budgets
   replaced by zero delays from each port's own clock and the drivers by
   those slews, so that every arc counts from the clock port, as a view's
   arc does. Setup is the data arrival plus the check's margin less the
   capture clock's arrival at the register. Hold is the capture clock's
   arrival plus the margin less the earliest data arrival. Clock to output
   is the arrival at the port. The clock tree paths are the earliest and
   latest arrival at the clock pins of the registers and SRAMs.
   Uncertainty is left out, as in the views.
#. Each view's table is read at the point that the chip will see: the clock
   and data slews of the first session, and for an output the sign-off's
   load (10 fF, 20 fF on ``pt_out_*``) plus the view pin's own capacitance.
   We checked that point once by timing the slow view as a cell in
   OpenSTA. At 10 fF it gave ``bbox_valid`` 4.2542 ns at 11.29 fF, the same
   as the table read by the script.

The derates
-----------

The views hold the block's 5% early and late derates in their setup and hold
arcs, and give clock to output and the clock tree paths nominal, for the
chip's own 5% cell derate (integration notes, Hand-off views). The script
therefore multiplies clock to output and the clock tree paths by the
constraints' derates (1.05 for the latest, 0.95 for the earliest) before the
comparison. The 5% is a known factor and not part of the tolerance. The same
tolerance then applies to every arc.

Tolerance
---------

The tolerance is 5 ps on every arc, for both signs. An arc that is off by
some amount moves every chip path through that port by the same amount. The
smallest timing margin in the requirements is the 50 ps hold uncertainty
(section Targets). We allow a tenth of it, so that a view error can never use
a noticeable share of that margin. The views are written to 10 fs, and the
run with the views' own library below shows the script and the view writer
agree within 4.0 ps on all ports but one. A few ps is therefore both needed
and sufficient. Pessimism counts as a difference as well, because the chip
then repairs paths that do not need it.

Result
------

``make compare_views VIEWS_LAYOUT=... VIEWS_SIGNOFF=... VIEWS_RUN=route-6
VIEWS_SIGNOFF_RUN=signoff-7``, with the release build's flow folder and
sign-off folder, took 4.5 minutes and ended with ``compare_views: FAIL,
6149 arcs over 5 ps and 0 faults``. Its summary:

.. include:: views-route-6.inc

Every difference has the sign that makes the view pessimistic. Setup and
hold arcs are larger than the sign-off's, latest clock to output is later
and earliest clock to output is earlier. In the slow corner the median
difference is +31 ps on setup, +26 ps on hold, +32 ps on the latest and
-34 ps on the earliest clock to output. The largest is the setup of
``bbox_ready`` (1.1375 ns in the view, 1.0234 ns in the sign-off's timing),
whose path runs through 10 cells to a register of the box unit. Only three
arcs are within the tolerance, all of them the earliest clock tree path of
``clk`` (falling at the slow corner, both edges at the fast one), which
ends on the clock pin of an SRAM.

Cause
-----

``flow/views.tcl``, like every stage of the flow, reads the kit's cell
Liberty (revision 0.1.4). The sign-off reads the flow platform's copy of the
cell Liberty (revision 0.1.3). Their delay and check tables agree within
2.7 ps, and one transition table differs by 15 ps. Their pin capacitances
do not agree. Revision 0.1.3 gives each input pin one capacitance. Revision
0.1.4 gives 394 of the 412 pin capacitances a range, for example 2.34 to
2.85 fF on the D pin of ``sg13g2_sdfrbpq_1``, where 0.1.3 gives 2.63 fF.
The timer loads late paths with the top of the range and early paths with
the bottom, so under 0.1.4 late paths are slower and early paths faster.
Every difference above has that sign, and we take the ranges to be the
cause. We did not time the block with the tables of one revision and the
capacitances of the other. The same comparison with the kit's Liberty in the
flat timing isolates the views' own error:

.. include:: views-route-6-kit.inc

With that library, 6,148 arcs agree within 4.0 ps. The four arcs over the
tolerance are those of ``err_flags[3]`` at the slow corner, by 12.5 to
14.8 ps. It is the only port whose register (a ``sg13g2_sdfrbpq_2``) drives
a large net, 95 fF with a 0.32 ns slew. The view writer and the flat timing
compute that stage differently, and we did not find why.

In this run the first session's check fails, as it should, since the flat
timing is no longer the sign-off's. Under revision 0.1.4 the
block's worst slacks are setup +0.2311 ns at the slow corner and hold
+0.0602 ns at the fast one, against the sign-off's +0.4788 ns and
+0.0906 ns. The flow's own timing of ``route-6`` (+0.256 ns in the table of
runs) reads the same library, which explains its gap to the sign-off.

For the chip, this means:

* If the chip is timed with revision 0.1.3, as the sign-off command is, the
  views are pessimistic by up to 114 ps on setup and up to 50 ps on hold.
  That is safe but costs margin.
* If the chip is timed with revision 0.1.4, the views are right within
  4 ps, except ``err_flags[3]`` at the slow corner. But then the block's own
  worst setup slack is only +0.231 ns.

Neither the views nor the layout were changed here. To get views that
reproduce the sign-off, they must be written from the Liberty that the
sign-off reads.

Bad input
---------

We saw the check fail on an edited view. A copy of ``mwi_slow.lib`` with
20 ps added to every entry of the latest ``cell_rise`` table of
``bbox_valid`` was compared at the slow corner with the kit's Liberty
(``scripts/compare_views.py ... --corner slow --slow-view EDITED``). The
bounding box's largest difference rose from 3.7 ps to +20.7 ps, on
``bbox_valid`` latest rise, which is the 21 ps of the edit times the
derate less the 0.3 ps that the unedited arc shows. The arc was listed over
the tolerance, and the script exited 1. A copy of the view cut short after
60,000 bytes stopped at once with ``compare_views: cannot parse ...`` and
exit 1.

Not compared
------------

* The ``min_pulse_width`` and ``minimum_period`` arcs of the clock ports,
  which are no port timing.
* The paths from ``rst_n`` to ``_2272_/A1`` and from ``fab_rst_n`` to
  ``u_rx._3810_/A1``, the test-mode bypass inputs of the reset muxes. They
  are bounded by the resets' ``set_max_delay``, end on no register and
  have no clock, and the views have no arc for them.
* Hold of the resets, which neither side has (``set_false_path -hold``),
  and ``scan_en`` and ``test_mode``, which are held by case analysis and
  have no arc on either side.
* The scan shift mode and the typical corner, which have no view.
