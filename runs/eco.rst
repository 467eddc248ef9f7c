Metal-only ECO rehearsal (release 1.4)
======================================

We rehearsed a late functional change on the 160 MHz grade's finished
layout of release 1.4 (run ``r14-160``), in metal only, and signed it off
with its own configuration (``signoff/mwi_eco.toml``), which holds the base
layers, pins, pin order, outline and placement, and TopMetal1 with its vias.
The change and its layout stay out of the released design: the patches are
in ``eco/`` and make applies them to a copy of the sources
(specification, Spare cells and ECOs, for the procedure).

The change
----------

The frame width W must be a multiple of 16, where the released block takes
any multiple of 4. A configuration packet whose W is a multiple of 4 but not
of 16 is invalid: it is dropped whole, sets ``err_flags[4]`` and leaves no
configuration active. The rule is not added to the header check, which is a
long path from the FIFO head to the parser's state, the FIFO pop and the
configuration enables. One new register in the parser,
``width_unaligned``, takes ``|rx_data[3:2]`` when the header is loaded, and
the packet is dropped at its last kernel beat through the existing check
that drops a packet whose ``grid_tlast`` comes on the wrong beat; the commit
of that beat is held off by the same register. So the packet waits for the
frame in flight like a valid one, its kernel beats are taken, and then it is
dropped.

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``eco/rtl.patch``
     - the parser: the register, the drop term and the commit's hold-off
   * - ``eco/model.patch``
     - the model's validity rule, and the case generator: ten cases that
       used a W that is a multiple of 4 but not of 16 move to the next
       multiple of 16, the errors case gains a packet with W = 100, and a
       new case ``width_rule`` sends W = 100, 72 and 1916 behind a frame in
       flight, inside a started frame and with no configuration active, each
       followed by a valid configuration and a frame
   * - ``eco/bench.patch``
     - the bench's list of runs: ``test=width_rule`` as the twelfth run
   * - ``eco/doc.patch``
     - the interface document (Configuration packet, ``err_flags[4]``), a
       specification section on the rule and its reason, and the integration
       notes' frame limits

``make eco_bench`` ran the whole bench on the patched copy: 36 of 36 runs
passed, the twelve runs and the 24 random-start runs. With the patched cases
on the released RTL, ``errors`` and ``width_rule`` fail; with the rule put
into the header check instead, ``width_rule`` fails, since it checks that
the packet waits for the frame in flight. ``make eco_synth`` gave 84,355
cells against the release's 84,393, with the new register
``u_parser.width_unaligned`` (register counts 16,102 and 16,103).

The netlist patch
-----------------

``scripts/eco_patch.py`` sets the resynthesized netlist against the
layout's. Net names of synthesis are not kept, so it matches the two by
function. Every net gets a signature from 8,192 random words on the cut
points that both netlists name (ports, registers by name with clones folded
onto their original, SRAM pins, tie cells), with ``scan_en`` held low. Nets
that the random words never set, such as the 32-bit marker compare behind
``header_load``, get 246 further patterns from a SAT solver. Every endpoint
whose signature is unchanged is then proved equal by SAT sweeping, so no
change rests on signatures alone. Six register inputs changed
(``u_parser.state[1]``, ``state[2]``, ``commit_count[1:0]``,
``commit_is_row`` and ``err_flags[4]``) and one register is new; 24,403
endpoints were proved unchanged. Each changed next state is written as the
layout's old next-state net and a few of its other nets, proved by SAT, and
the result is mapped by synthesis onto the spare kinds alone. The patch is
17 gates and one flip-flop, and six register pins move from their old net to
the patch; no gate of the layout loses all its loads. The script finally
proves the patched layout netlist equal to the resynthesized one at every
endpoint.

Run eco-1
---------

``make signoff_eco`` at commit eadbd51: the ECO stage (``flow/eco.tcl``) on
``build/flow`` (r14-160, routed DEF ``8c674ff28b55...``) into
``build/eco/flow``, its views, the sign-off of ``signoff/mwi_eco.toml`` and
the own checks. The stage ran in 13.0 s (1 min 36 s for make with the patch
and the GDS).

.. list-table:: Spares used; the distance is from the spare to the centre of the pins that it joins
   :header-rows: 1

   * - patch cell
     - function
     - spare
     - distance (um)
     - farthest pin (um)
   * - ``eco_flop_1``
     - the register ``u_parser.width_unaligned``
     - ``spare_3_6_sdfrbpq_1_0``
     - 42.6
     - 98.1
   * - 14 gates
     - 5 AND, 4 OR, 2 NAND, 2 inverters, 1 NOR, 1 multiplexer
     - clusters 3_6 (9 spares), 3_5 (3), 4_6 (3), 2_5, 2_6, 3_4
     - 8.2 to 158.7
     - up to 248.4
   * - 3 gates
     - an AND and an OR taken by a spare multiplexer, two NANDs by the
       cluster's AOI and OAI cells, since the cluster's own cell of the kind
       was taken
     - clusters 3_5, 3_6, 4_6
     - 28.5 to 158.7
     - up to 164.0

The flip-flop's clock joined the leaf ``clknet_leaf_70_clk`` of a receiver
register 18.6 um away, which had 4 sinks: the leaf's arrival moved from
2.433 to 2.439 ns at the slow corner, and its clock pin adds 2.79 fF slow
and 3.20 fF fast. Its reset joined the compute reset net ``net22431`` (5
loads), as the resynthesized register has a reset. Its scan enable stays
tied low, outside the chains.

44 nets were routed again by the stage: the 18 new nets (the patch's 17 and
the new register's output), the 6 old next-state nets of the moved register
pins, which the patch also reads, 8 tie nets that lost pins, the clock leaf,
the reset net and 10 other nets that the new gates read. Router and antenna violations: 0.
Cells added, removed, moved or resized: 0. Supply shapes changed: 0.

.. list-table:: Timing of the flow's mode timing, both modes, ns
   :header-rows: 1

   * - check
     - r14-160
     - eco-1
   * - setup, func, slow
     - +0.350
     - +0.350
   * - hold, func, fast
     - +0.071
     - +0.071
   * - hold, func, slow
     - +0.189
     - +0.212
   * - setup, shift, slow
     - +0.950
     - +0.950

Sign-off
--------

Run ``signoff-eco-1`` (``make signoff_eco SIGNOFF_ARGS=--record``, commit
eadbd51, 18 minutes with the views) ended in SIGNOFF PASS with 30 checks,
and all 7 own checks that apply passed: the patch script's proof of the ECO
netlist against the resynthesized one at all 24,411 endpoints, the layout
checks (router and antenna violations, both modes at both corners, the
pass-through's stage-1 slew, no TopMetal2), the mask comparison, the
four-state reset check on the ECO netlist, the scan flush of all 20 chains
with the used spare counted apart, the width rule's case on the ECO netlist
(the packet dropped, ``err_flags[4]`` set, the next frame bit-exact), and the
coordinate latency on the ECO netlist with the patched cases (L = 7). The
floorplan check and the mutant proofs were not run: the placement is
r14-160's, which its own checks passed in run ``signoff-12``, and the proofs
are of the released RTL.

.. list-table:: Sign-off of the base layout (signoff-12) and of the ECO layout (signoff-eco-1)
   :header-rows: 1

   * - figure
     - r14-160
     - eco-1
   * - ``frozen``: base layers, pins, pin order, outline, placement, TopMetal1, TopVia1
     - -
     - 0 changes each
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - nets routed again (``nets_rerouted``)
     - -
     - 55 (44 touched by the stage, 11 neighbours moved by the router)
   * - ``equiv`` against the resynthesized netlist, ``rtl`` against the patched RTL
     - -
     - pass, pass
   * - bench on the patched copy (12 runs with ``test=width_rule``), gate-level simulation
     - -
     - 16 of 16, 24 of 24
   * - setup slack, worst (ns)
     - +0.306
     - +0.306
   * - hold slack, worst (ns)
     - +0.069
     - +0.069
   * - workload power, typical corner (mW)
     - 114.32
     - 114.33
   * - signal wire length (um)
     - 6,234,852
     - 6,238,163
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

The release run ``signoff-eco-2`` (``make signoff_eco
SIGNOFF_ARGS=--release`` from a clean checkout of commit 982fb8b) rebuilt
the same ECO layout bit for bit (DEF ``e444e9c92fe2...``) and passed 31
checks, the record among them, and the 7 own checks.

The GDS files of r14-160 and eco-1, compared layer by layer
(``make eco_masks``), differ on nine masks, Metal1 to Metal5 and Via1 to
Via4; every base layer, TopVia1, TopMetal1 and the pin and text layers are
the same. The comparison flagged 11 layers on a GDS changed on purpose (a
TopMetal1 box added, a Metal2 shape removed, a cell moved).

.. include:: eco-1-masks.inc

Failed attempts
---------------

These were made on a development layout with spares (the first cut of the
spare-cell stage, whose kernel-table area took the box of all kernel
registers), each a patch of the same change:

* Copying the resynthesized netlist's cone back to nets of the layout needed
  64 spare gates: random words never set ``header_load``, so its nets found
  no match, and the copy went deep into the marker compare. SAT patterns for
  such nets brought it to 28.
* Writing each register's next state as its old net and a few others gave
  19 gates with 8 inverters; laid out, the worst path read -0.098 ns with an
  inverter and an AOI after ``state[2]``'s old logic.
* Change detection by signatures of 512 words missed all six changes and gave
  a wrong patch that passed its own signature check. SAT sweeping of the
  unchanged endpoints replaced it.
* Taking the scarcest kind first put an AND gate 243 um away: -0.255 ns.
* The kept form (17 gates, the old logic through one gate) routed with the
  flow's timer at +0.059 ns, but the timing views, which read the sign-off's
  Liberty and capacitance, gave -0.027 ns at ``u_parser.state[1]``. The
  nearest spares stood about 140 um from the parser's state registers,
  because the kernel-table area around them had no cluster. With the
  release's smaller kernel-table area the parser has a cluster (3_6) in
  reach, and eco-1 keeps the flow's slack.

What the procedure of release 1.4 did not do
--------------------------------------------

* It mends no timing miss. The stage reports the patched layout's timing,
  and the ECO's layout checks fail on a miss; only another choice of spares,
  or a spare buffer or delay cell, by hand, could follow. The same patch on
  the 180 MHz grade's layout r14-180 (``make eco GRADE=180``, 18 gates and
  one flip-flop, 13.8 s, no router violation) reads -0.153 ns at the slow
  corner on ``u_rx.rx_flush`` to ``u_parser.state[1]``: that path has
  +0.14 ns in the grade's layout, and the patch puts one AND gate (0.29 ns)
  after its old logic. On the compact derivative's layout r14-compact the
  patch (17 gates and one flip-flop, 16.6 s) keeps the flow's slack,
  +0.321 ns. Neither was signed off.
* A flip-flop behind a clock gate whose leaves are full joins the gate's
  output net one level up; that case was not run.
* The new flip-flop is not scanned until the next full layout.
* The patch is proved against the resynthesized netlist, not against the
  RTL; the sign-off's ``rtl`` check covers that.

Release 1.6: the procedure on every layout
------------------------------------------

Release 1.6 makes the ECO stage repair the patch's timing and scan its new
flip-flop in metal only (specification, Spare cells and ECOs, sections Timing
repair in metal only, Scan in metal only and Limits), and runs the same
change on all four layouts. ``make eco`` with the layout's switch runs it:
runs ``eco-16-160``, ``eco-16-180``, ``eco-16-compact`` and ``eco-16-wide``
(``build/eco/flow``, ``build/eco/flow_180``, ``build/eco/flow_compact``,
``build/eco_wide/flow``), each on 4 threads from the layout's released DEF
(``8c674ff28b55...``, ``7af3c6ac5e91...``, ``2ed3a47f3c44...``,
``22b87893bec6...``), at commit 5e80c63. The 180 MHz grade's patch now comes
from the patched copy synthesized at that grade (``build/eco/synth_180``):
19 gates and one flip-flop, against the 160 MHz synthesis's 17.

.. include:: eco-16.inc

The 180 MHz grade
~~~~~~~~~~~~~~~~~

The routed patch reads -0.139 ns at ``u_parser.state[1]``, whose path runs
from ``u_rx.rx_flush`` at the west edge through ``_2448_`` and the parser's
next-state logic to the patch's AND gate, 89 um from the register at the
nearest cluster (2_4); in the base layout the endpoint had +0.654 ns. The
repair step tried the levers of each stage of that path on global-route
estimates, eight trials a round:

* Round 1 kept a split of ``_1948_``: its four loads off the path went behind
  the spare ``buf_2`` of cluster 3_5, 27.5 um from the driver (+0.325 ns
  estimated). The trials refused include a cut of the 344 um net
  ``net7351`` (it took ``rebuffer7351/X`` below its own slack) and splits of
  ``_1941_`` and ``u_parser._016_`` (each took a load of the path's cone
  below its slack).
* Round 2, at +0.164 ns against the target of 0.20 ns, kept a split of
  ``u_parser._014_`` (two loads behind the ``buf_2`` of cluster 2_4, 127 um
  away, +0.147 ns estimated).
* After round 2 the endpoint reads +0.252 ns, and the block's worst setup is
  the base layout's +0.195 ns at a lane product register.

Before the reserve, a repair to the bare margin of 0.15 ns (one split, the
endpoint at +0.169 ns) read -0.006 ns on that endpoint at sign-off (run
``signoff-eco-180-1``, ``make signoff_eco GRADE=180`` at commit b8cbe92,
which failed only ``slack`` and ``record`` and passed all 7 own checks). The
setup target then gained a reserve of 0.05 ns (specification, Timing repair
in metal only), and the sign-off's slack and electrical checks on
``eco-16-180`` (run ``slack-eco-180-2``) passed with +0.064 ns of setup and
+0.059 ns of hold.

Scan
~~~~

Each ECO layout's new flip-flop joined the chain of the nearest scanned
flip-flop of its clock, 12.8 to 41.1 um away, on an enable net with 6 or 7
loads. The chain grew by one: 817 to 818 on chain 6 of the 160 MHz grade
and of the compact derivative, 818 to 819 on chain 10 of the 180 MHz grade,
and 829 to 830 on chain 7 of the 2048-wide derivative. The views write each
layout's scan description (``mwi_scan.def``, ``scan_chains.tsv``), and the
scan flush holds the lengths that it shifts to it. On a bad input, the
180 MHz grade's released description against the ECO layout's flush, the
comparison failed with ``SCAN DESCRIPTION FAIL chain 10: shifted 819 on
clk, described 818 on clk``.

Limits
~~~~~~

Four runs of the 180 MHz grade's and the 160 MHz grade's ECO with a bound
lowered show what the procedure does at its limits, each into a folder of
its own (``ECO_BUILD``):

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - result
   * - ``eco-16-reach``
     - 180 MHz, ``ECO_REPAIR_DISTANCE=10``
     - every lever passed (``split of _1948_: no free spare buffer within
       10.0 um of its driver``); the stage failed with ``eco: 1 endpoints
       miss after repair, with no lever left that gains:
       {u_parser.state[1]$_DFFE_PP0P_/D}``, the endpoint at -0.107 ns after
       the last extraction, and no net left without its wires
   * - ``eco-16-bound100``
     - 160 MHz, ``ECO_SPARE_DISTANCE=100``
     - the stage stopped before any edit: ``eco: the nearest free spare for
       eco_gate_12 (or2_1), spare_4_6_mux2_1_0, is 134.4 um from the logic
       it joins, over the bound of 100.0 um``
   * - ``eco-16-fanout2``
     - 160 MHz, ``ECO_LEAF_FANOUT=2``
     - the flip-flop's leaf (4 loads) counted as full; it joined
       ``clknet_9_2_0_clk`` two buffer levels up, clocked 0.383 ns earlier
       at the slow corner, and its reset joined a net seven buffer levels up
       the reset tree; no endpoint fell below its target (the patch's worst
       setup +0.591 ns, hold +0.285 ns), and the stage passed
   * - ``eco-16-fanout1``
     - 160 MHz, ``ECO_LEAF_FANOUT=1``
     - every net counted as full up to the port: ``eco: the clock net
       clknet_leaf_70_clk and the nets above it up to clk have 1 loads or
       more, and clk is driven by a port, past which the flip-flop would
       leave its branch``

No run put a flip-flop behind a clock gate whose leaves are full: the
rehearsal's register is on the ungated clock. The climb stops at a clock
gate in the same way as at the port.

Sign-off of the new ECO configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three ECO configurations without a record row were signed off with
``--record`` in a clean checkout of commit fb3b6b4, one at a time, each
rebuilding its base layout first (``make signoff_eco SWITCH
SIGNOFF_ARGS=--record``). Each ECO layout repeated ``eco-16-*`` bit for bit
(DEF ``9307496ae135...``, ``8742da04ca40...`` and ``dff823c1e26c...``).

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - setup / hold (ns)
     - power (mW)
     - nets routed again (``frozen``)
     - time
   * - ``signoff-eco-wide-1``
     - ``signoff/mwi_wide_eco.toml``
     - SIGNOFF PASS, 30 checks, frozen 7 of 7; all 7 own checks passed
     - +0.136 / +0.065
     - 121.12
     - 74
     - 22 min
   * - ``signoff-eco-180-2``
     - ``signoff/mwi_180_eco.toml``
     - SIGNOFF PASS, 30 checks, frozen 7 of 7; all 7 own checks passed
     - +0.064 / +0.059
     - 127.96
     - 63
     - 27 min
   * - ``signoff-eco-compact-1``
     - ``signoff/mwi_compact_eco.toml``
     - SIGNOFF PASS, 30 checks, frozen 7 of 7; all 7 own checks passed
     - +0.208 / +0.073
     - 114.05
     - 51
     - 28 min

Their figures are in ``figures-signoff-eco-wide-1.tsv``,
``figures-signoff-eco-180-2.tsv`` and ``figures-signoff-eco-compact-1.tsv``
(``scripts/release_table.py extract``), and those of the failed first run on
the 180 MHz grade in ``figures-signoff-eco-180-1.tsv``. Against the release
runs of their base layouts (release 1.5):

* The derivative keeps its setup and hold, +0.136 and +0.065 ns.
* The compact derivative's worst setup is now the patch's endpoint
  ``u_parser.state[2]``, +0.208 ns against the base's +0.223 ns in a lane;
  the flow gave that endpoint +0.465 ns, a gap of 0.257 ns.
* The 180 MHz grade's worst setup is the repaired endpoint
  ``u_parser.state[1]``, +0.064 ns against the base's +0.145 ns; the flow
  gave it +0.252 ns, a gap of 0.188 ns.

So the gap between the flow's timing and sign-off's on the patch's paths was
0.175 to 0.257 ns in these runs, against the 0.20 ns that the repair step's
target leaves; a patch repaired to its target in the flow can still miss at
sign-off by up to about 0.06 ns, and the sign-off then fails it. Both ECO
layouts here met sign-off.
The runs' own checks include the scan flush with the new flip-flop in its
chain, and its lengths held to the scan description. A first run of
``signoff/mwi_wide_eco.toml`` without ``--record`` was stopped after its
``frozen`` check had passed, to make room for these.

The release runs at commit 75e6858 then passed all four ECO configurations
with ``--release`` and every own check (``signoff-eco-4``,
``signoff-eco-180-3``, ``signoff-eco-compact-2``, ``signoff-eco-wide-2``;
sign-off, section of release 1.6), on the same ECO layouts; the 160 MHz
grade's ECO layout is ``45d684373fe5...``, with 58 nets routed again by the
sign-off's count.

Failed attempts of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first repair aimed at the bare margin and read -0.006 ns at sign-off
  (above).
* The first trials left nets without wires when they were taken back, and
  took the dont_touch off unused spares (design review, E1 and E3). In the
  run with a reach of 10 um the refused cut left ``net7351`` and the tie net
  ``spare_2_4_low`` unrouted, and the report still gave 0 router
  violations.
* Two ``make eco`` calls started together on the released variant, after a
  document change had made the patched copy stale, both wrote the copy: one
  failed, and the other read the copy's description before it pointed into
  the copy and synthesized the released RTL as the patched netlist. Both
  were stopped; the copy is now written under a lock.

Release 1.7: the procedure on the new layouts
---------------------------------------------

Release 1.7 adds one flip-flop to the parser (design review, P1), so every
layout is built again. ``make eco`` with the layout's switch ran the same
patches (brought onto the new sources) on each new layout at commit 7aa0122,
4 threads each: runs ``eco-17-160``, ``eco-17-180``, ``eco-17-compact`` and
``eco-17-wide``, from the DEFs ``a11c9f29db14...``, ``a95334b49e2b...``,
``6889cf7880e7...`` and ``3efd1dd2da02...``, to the ECO DEFs
``4f98ce26ef81...``, ``54be45d12555...``, ``ac3edd4c096e...`` and
``c1447a795d19...``.

.. include:: eco-17.inc

Fanout
~~~~~~

On the compact derivative the patch joined an input to ``_1805_``, the
net of an ``inv_1`` that already had 8 loads. The stage of commit c16fa46
passed, and the sign-off's slack and electrical checks of that ECO layout
(run ``slack-eco-compact-17``, ``signoff run signoff/mwi_compact_eco.toml
--only slack,electrical``) failed on fanout, 9 against at most 8, in both
modes at every corner. The repair step now takes such nets as targets
(design review, E12): in ``eco-17-compact`` it kept 2 of the 9 loads behind
``spare_3_6_buf_4_0``, 47.7 um from the driver, and both checks then passed
(run ``slack-eco-compact-17b``: setup +0.313 ns, hold +0.069 ns). With the
repair reach at 10 um (run ``eco-17-reach``, ``make eco OUTLINE=compact
ECO_BUILD=build/eco/flow_compact_reach ECO_REPAIR_DISTANCE=10``) the lever
found no buffer (``fanout of _1805_: no free spare buffer within 10.0 um of
its driver``) and the stage failed with ``eco: 1 nets have more than 8 loads
after repair: _1805_``.

Bench runs
~~~~~~~~~~

The released lists now hold twelve runs with ``test=packet_start``, and the
sign-off takes at most twelve: the first release run of the 160 MHz ECO
(``signoff-eco-5`` at f5e5746) failed only the design check, ``bench/runs:
13 runs (at most 12)``, with all 7 own checks passed. The ECO's model patch
now puts the width rule's three scenarios into its case ``errors`` as well,
and its bench patch adds no run to the design descriptions: the sign-off's
bench runs them inside ``errors``, the project's bench (``make eco_bench``,
``tests/run_bench.sh`` of the copy) also runs ``test=width_rule`` on its own,
and ``make eco_width_rule`` runs that case on the ECO netlist.

Setup at sign-off and the flow's capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's slack and electrical checks of each ECO layout at 7aa0122
(runs ``record-slack-17-*``, with ``--record``) read setup +0.117 ns
(160 MHz), +0.058 ns (180 MHz), +0.313 ns (compact) and +0.088 ns
(2048-wide), hold +0.074, +0.060, +0.069 and +0.061 ns. On the 160 MHz
grade the flow gave the patch's endpoint ``u_parser.state[1]`` +0.393 ns,
over the repair target of 0.20 ns, so nothing was repaired, and the
sign-off gives that endpoint +0.117 ns, a gap of 0.276 ns.

The cause is the capacitance at the slow corner. The flow's timing, in the
layout stages and in the ECO stage, reads one extraction with the kit's
rules, which hold a single model, and takes it at both corners as it is.
The sign-off takes the capacitance 12% higher at the slow corner (as the
timing views do, ``flow/views.tcl``). ``scripts/cap_scale_path.tcl`` times
the path from ``u_rx.head[1]`` to ``u_parser.state[1]`` three ways on the
160 MHz ECO layout (run ``gap-17``):

.. list-table::
   :header-rows: 1

   * - parasitics
     - the path's slack
     - the block's worst setup
   * - the flow's extraction
     - +0.404 ns
     - +0.393 ns
   * - the same, capacitance x 1.12
     - +0.084 ns
     - +0.084 ns
   * - the sign-off's SPEF of the slow corner
     - +0.117 ns
     - +0.117 ns

The path runs from the FIFO head through the header check's marker compare,
a ``nor4_1`` that drives 34 fF with a slew of 0.94 ns, and a ``nor2b_1``
with 8 loads (0.81 ns), to the patch's spare ``and2_1``: on such weak,
slow stages the delay follows the load closely, and the 12% cost 0.32 ns.
The same timing of the base layout (runs ``gap-17-base``) gives its worst
setup as +0.399 ns with the flow's extraction and +0.291 ns scaled, against
+0.334 ns at sign-off, which the flow's margin of 0.15 ns covers. The ECO
stage's targets therefore do not hold a patch path of such stages to the
sign-off: the repair step would see this endpoint under its target only
with the scaled capacitance. Every ECO layout passed the sign-off without
that, and the procedure is unchanged in this release (README, open
points).

What the procedure does not do
------------------------------

* It cannot add, move or resize a cell, so a miss that no spare in reach
  mends needs another form of the patch or a full layout.
* The scan flush checks each chain's length against the scan description,
  not the order of its flip-flops.
* A fix with more than one new flip-flop was not run.
* The patch is proved against the resynthesized netlist, not against the
  RTL; the sign-off's ``rtl`` check covers that.
