Metal-only ECO on the 2048-wide derivative (release 1.5)
========================================================

The ECO stage ran once on the finished layout of the 2048-wide derivative
``mwi_wide``, with the rehearsal's functional change of release 1.4 (W a
multiple of 16; record Metal-only ECO rehearsal (release 1.4), section The
change). The change and its layout stay out of the derivative, as they stay
out of the released design: make applies the patches to a copy of the
sources in ``build/eco_wide/src`` (specification, Spare cells and ECOs, for
the procedure). Run ``eco-wide-1`` was not signed off: its frozen check,
netlist proof, bench, mask comparison and layout checks were run, the other
sign-off checks were not.

The patch
---------

The parser is shared by the released design and the derivative, so
``eco/rtl.patch`` applies to the derivative's RTL unchanged and with no
fuzz: the register ``u_parser.width_unaligned``, the drop term and the
commit's hold-off. ``eco/bench.patch`` and ``eco/doc.patch`` apply
unchanged.

``eco/model.patch`` was brought onto the derivative's cases. As it stood,
the patched case generator checked every valid configuration against the
released block's limits, so ``python3 model/gen_cases.py --wide`` stopped at
the first 2048-wide frame (the bilinear case's 2048 x 16 at S = 8); and the
derivative's errors case takes W = 1924 as a valid frame one step over the
released limit, which the width rule refuses. The patch now checks each
configuration against its case's own limits, and the derivative's errors
case takes W = 1936 instead, the next multiple of 16, as the patch already
moves every released case whose W is a multiple of 4 but not of 16. W = 2052
stays refused. At the released setting the patched copy is the same as
before: the cases that the patched generator writes are the same, file for
file, as with the patch of release 1.4.

``make eco_sources VARIANT=wide`` writes both case folders of the copy with
the patched generator, and points the copy's description of the derivative
into the copy, with the width rule's case (``width_rule``, W = 100, 72 and
1916 behind a frame in flight, inside a started frame and with no
configuration active) as a twelfth run; that case sends no frame wider than
1916 pixels, which the derivative takes as the released block does.

.. list-table:: Checks of the patched derivative, configuration ``signoff/mwi_wide_eco.toml``
   :header-rows: 1

   * - check
     - result
   * - ``design`` and ``bench`` of the patched copy (``make eco_bench VARIANT=wide``)
     - pass, 12 of 12 runs: the 11 runs of the derivative's cases and
       ``width_rule``; 1936 x 16 at S = 16 and 2048 x 16 at S = 32 taken,
       2052 refused
   * - the same cases on the derivative's RTL without the patch
     - fail as they should: ``errors`` (``err_flags`` 0000001 where
       0110000 was expected) and ``width_rule``; the other 10 runs pass
   * - width rule's case on the ECO layout's netlist (``make eco_width_rule VARIANT=wide``)
     - pass: the three packets dropped with ``err_flags[4]``, 5 of 5 flag
       checks, the frames after them bit-exact; on the base layout's
       netlist the same case fails
   * - coordinate latency on the ECO layout's netlist (``make eco_latency VARIANT=wide``)
     - pass, 4 of 4 runs, L = 7, with the copy's released cases at commit
       77192c1, and again with the copy's derivative cases at commit
       377a0af, whose latency check takes the runs of the design description

``make eco_synth VARIANT=wide`` gave 86,676 cells with 16,244 registers,
against 86,700 and 16,243 of the derivative's own synthesis.

The netlist patch
-----------------

``scripts/eco_patch.py`` found the same six changed register inputs as on
the 160 MHz grade (``u_parser.state[1]``, ``state[2]``,
``commit_count[1:0]``, ``commit_is_row`` and ``err_flags[4]``) and the one
new register, and proved 24,716 endpoints unchanged by SAT sweeping. The
patch is 20 gates and one flip-flop (2 inverters, 4 NOR, 3 NAND, 6 AND, 4 OR
and one AOI), against 17 gates and one flip-flop on the 160 MHz grade,
whose netlist was synthesized apart from the derivative's. Six register pins
move to the patch; no gate of the layout loses all its loads.

Run eco-wide-1
--------------

``make eco VARIANT=wide`` at commit 77192c1, with the ECO make files,
sign-off configuration and model patch that this record comes with, on 4
threads: the ECO stage (``flow/eco.tcl``) on the derivative's finished
layout ``wide-4`` in ``build/flow_wide``, which sign-off run
``signoff-wide-1`` judged (routed DEF ``22b87893bec6...``), into
``build/eco_wide/flow``. The stage ran in 13.8 s; make took 2 min 0 s with
the patched copy, its synthesis, the patch and the GDS. The ECO layout's
DEF is ``eeec819dfc00...`` and its netlist ``5f32e373ea60...``. Repeated
from an empty ECO folder at commit fa99c59 (derivative's synthesis and
layout pinned to 8 threads, the ECO's to 4), ``make eco eco_check
VARIANT=wide`` gave the same patched synthesis (``996a8ec4b28c...``),
netlist patch, ECO netlist and DEF, and the frozen check and mask
comparison the same results.

.. list-table:: Spares used; the distance is from the spare to the centre of the pins that it joins
   :header-rows: 1

   * - patch cell
     - function
     - spare
     - distance (um)
     - farthest pin (um)
   * - ``eco_flop_1``
     - the register ``u_parser.width_unaligned``
     - ``spare_4_6_sdfrbpq_1_0``
     - 93.1
     - 176.5
   * - 15 gates
     - 4 AND, 3 NOR, 3 OR, 2 NAND, 2 inverters, 1 AOI, each on a spare of
       its own kind
     - clusters 3_5 (5), 4_6 (5), 3_6 (2), 4_5 (3)
     - 63.9 to 202.8
     - up to 224.9
   * - 5 gates
     - two AND gates and an OR gate taken by spare multiplexers, a NOR and
       a NAND by spare OAI cells, since the cluster's own cell of the kind
       was taken
     - clusters 3_5, 3_6, 4_5, 4_6
     - 64.6 to 159.2
     - up to 198.8

Every spare stands within the stage's bound of 300 um. The four clusters
stand in two columns and two rows of the outline's 155 um grid.

The flip-flop's clock joined the leaf ``clknet_leaf_103_clk`` of the
register ``u_vertical.cell_step``, 27.2 um from the spare, which had 4 sinks: the
leaf's arrival moved from 2.180 to 2.188 ns at the slow corner, and its
clock pin adds 2.79 fF slow and 3.20 fF fast. Its reset joined that
register's reset net ``reset_net_0_389__1806_`` (4 loads), as the
resynthesized register has a reset. Its scan enable stays tied low, outside
the chains.

48 nets were routed again by the stage: the 21 new nets (the patch's 20
and the new register's output), the 6 old next-state nets of the moved
register pins, which the patch also reads, 6 tie nets that lost pins, the
clock leaf, the reset net and 13 other nets that the new gates read. Router
and antenna violations: 0. Cells added, removed, moved or resized: 0.
Supply shapes changed: 0.

``make eco_check VARIANT=wide`` (11.8 s) proved the ECO layout's netlist
equal to the patched synthesis at all 24,724 compared endpoints, the 32,488
inserted scan pins aside, by signatures and SAT sweeping.

.. list-table:: Timing of the flow's mode timing (``make eco_timing VARIANT=wide``), ns
   :header-rows: 1

   * - check
     - wide-4
     - eco-wide-1
   * - setup, func, slow
     - +0.172
     - +0.173
   * - hold, func, fast
     - +0.072
     - +0.072
   * - hold, func, slow
     - +0.196
     - +0.196
   * - setup, shift, slow
     - +1.131
     - +1.131

No endpoint has negative slack in either mode at either corner. ``make
eco_layout_checks VARIANT=wide`` passed: router and antenna violations,
both modes at both corners, the pass-through's stage-1 slew (worst
0.368 ns, 0 of 387 pins at or over 0.5 ns) and no TopMetal2. Sign-off's own
timing of the ECO layout was not run.

Frozen check
------------

``signoff run signoff/mwi_wide_eco.toml --only frozen`` (105 s) holds the
ECO layout to the derivative's finished layout, as the release 1.4
rehearsal's configuration holds its ECO to the 160 MHz grade's: PASS, 7 of
7 items.

.. list-table:: Frozen check of eco-wide-1 against the derivative's finished layout
   :header-rows: 1

   * - figure
     - eco-wide-1
   * - base layers, pins, pin order, outline, placement, TopMetal1, TopVia1
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again (``nets_rerouted``)
     - 68 (48 touched by the stage, 20 neighbours moved by the router)

Masks
-----

The GDS files of wide-4 and of eco-wide-1, compared layer by layer
(``make eco_masks VARIANT=wide``, 32 s), differ on nine masks, Metal1 to
Metal5 and Via1 to Via4; every base layer, TopVia1, TopMetal1, the SRAM
layer and the pin and text layers are the same (25 of 34 layer/datatypes).
The figures below are copied from the comparison's table.

.. list-table:: Shapes added and removed by layer, eco-wide-1 against wide-4
   :header-rows: 1

   * - layer
     - added
     - removed
   * - Metal1
     - 240
     - 163
   * - Via1
     - 157
     - 90
   * - Metal2
     - 772
     - 446
   * - Via2
     - 257
     - 121
   * - Metal3
     - 613
     - 272
   * - Via3
     - 102
     - 26
   * - Metal4
     - 258
     - 61
   * - Via4
     - 54
     - 11
   * - Metal5
     - 91
     - 23

The released setting
--------------------

With the same make files, ``make eco eco_check`` at the released setting,
from an empty build folder and a copy of the 160 MHz grade's finished layout
(routed DEF ``8c674ff28b55...``), rebuilt the rehearsal's results: patched
synthesis ``d68cce03ae07...``, netlist patch ``c1332cb17406...``, ECO
netlist ``ae790bd7edbe...`` and DEF ``e444e9c92fe2...``, each the same as
release 1.4's, with 17 gates and one flip-flop, 44 nets routed again and the
proof at all 24,411 endpoints. The GDS differs from the earlier one only in
its library and cell date records. The frozen check of
``signoff/mwi_eco.toml`` on it passed 7 of 7 items, with 55 nets routed
again, as in release 1.4.

What was not done
-----------------

* No whole sign-off of ``signoff/mwi_wide_eco.toml`` was run for this
  record, and ``make signoff_eco`` then served the 160 MHz grade's
  configuration only; the views, four-state reset check and scan flush of
  the ECO layout were not run. Release 1.6 runs all of them on every layout,
  the derivative's included (metal-only ECO rehearsal, section Release 1.6).
* The new flip-flop was not scanned in this run; from release 1.6 the stage
  stitches it into its nearest chain.
* The ECO stage and its synthesis run on 4 threads at every variant; the
  derivative's own layout is made on 8.
