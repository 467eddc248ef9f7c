Runs
====

Every layout run that decided something, in order. Slack is the worst setup
slack of the functional mode at the slow corner and the worst hold slack at
the fast corner, in ns, by the flow's own timing (ideal clocks before the
clock tree, propagated after it; extracted parasitics after routing). Area is
the standard-cell area without fill, in um2, and utilization counts cells and
SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - cell area
     - utilization
   * - place-1
     - 0962149 and the first box unit
     - placement
     - +0.194
     - 0
     - -0.116 (before the tree)
     - none (trial route)
     -
     - 1,760,458
     - 58.1%
   * - place-2
     - b76b959
     - placement
     - +0.189
     - 0
     - -0.084 (before the tree)
     - none (trial route)
     -
     - 1,788,588
     - 57.9%
   * - route-1
     - b76b959
     - finished layout, GDS
     - +0.734
     - 0
     - +0.010
     - none
     - 0
     - 1,981,021 (after tree and repair)
     - 63.2%
   * - place-3
     - frozen outline
     - placement
     - +0.189
     - 0
     - -0.068 (before the tree)
     - none (trial route)
     -
     - 1,771,528
     - 61.5%

   * - route-2
     - frozen outline, flow constraints
     - finished layout, GDS
     - +0.430
     - 0
     - +0.078
     - none
     - 0
     - 
     - 
   * - route-3
     - port buffers
     - finished layout, GDS, views
     - +0.096 (sign-off +0.389)
     - 0
     - +0.083 (sign-off +0.101)
     - none
     - 0
     - 1,913,169
     - 65.7%
   * - route-4
     - e40866d (5 um side halo)
     - finished layout, GDS, views; SIGNOFF PASS (signoff-2)
     - +0.198 (sign-off +0.294)
     - 0
     - +0.070 (sign-off +0.086)
     - none
     - 0
     - 1,908,415
     - 65.4%
   * - route-5
     - f25e958 with the cloning rule and drafts of the pin order
     - finished layout, GDS; sign-off failed only the record (signoff-4)
     - +0.256 (sign-off +0.479)
     - 0
     - +0.075 (sign-off +0.091)
     - none
     - 0
     - 1,904,118
     - 65.2%
   * - route-6
     - 10645e8, clean checkout
     - finished layout, GDS, views; SIGNOFF PASS (signoff-5) and every own check
     - +0.256 (sign-off +0.479)
     - 0
     - +0.075 (sign-off +0.091)
     - none
     - 0
     - 1,904,118
     - 65.2%
   * - route-6 again
     - 0eb9216 and cbd5c1c, clean checkouts beside the locked limits
     - the same layout (same DEF and netlist); release runs SIGNOFF PASS (signoff-6, signoff-7), hand-off views
     - +0.256 (sign-off +0.479)
     - 0
     - +0.075 (sign-off +0.091)
     - none
     - 0
     - 1,904,118
     - 65.2%
   * - route-6-noclone
     - 10645e8 with ``FLOW_CLONING=0``
     - finished layout, flow timing only
     - +0.294
     - 0
     - +0.071
     - none
     - 0
     - 1,905,591 (without fill, own count)
     -
   * - ports-1
     - 30fd39b
     - finished layout, GDS; power, slack and electrical (ports-1)
     - +0.289 (sign-off +0.528)
     - 0
     - +0.077 (sign-off +0.080)
     - none
     - 0
     - 1,863,322
     - 64.1%
   * - ports-2
     - 19a7922
     - finished layout, GDS; power, slack and electrical (ports-2)
     - +0.275 (sign-off +0.456)
     - 0
     - +0.077 (sign-off +0.070)
     - none
     - 0
     - 1,858,105
     - 63.9%
   * - ports-3
     - f8e2e88
     - finished layout, GDS; power, slack and electrical (ports-3)
     - +0.347 (sign-off +0.371)
     - 0
     - +0.073 (sign-off +0.073)
     - none
     - 0
     - 1,858,650
     - 63.9%
   * - cts-3
     - e9d63bb, on the placement of ``route-6``
     - finished layout, GDS; sign-off runs cts-3 and cts-3p (power, clocks, slack, electrical, placement)
     - +0.251 (sign-off +0.386)
     - 0
     - +0.055 (sign-off +0.073)
     - 610 and 500 left by the incremental global routes of the route stage, rerouted
     - 0
     - 1,876,628
     - 64.4%
   * - gate-1
     - 76049e7, gated RTL, release 1.0's flow
     - finished layout, GDS; power, slack, clocks and electrical; 117.69 mW
     - (sign-off +0.207)
     - 0
     - (sign-off +0.088)
     - none
     - 0
     - 1,906,022 (Liberty areas)
     - 65.3%
   * - int-1
     - 541e1b5
     - finished layout, GDS; power, slack, clocks and electrical; 119.20 mW
     - +0.301 (sign-off +0.456)
     - 0
     - +0.059 (sign-off +0.076)
     - none
     - 0
     - 1,857,171 (Liberty areas)
     - 63.9%
   * - int-2
     - 307c1cb
     - finished layout, GDS; power, slack, clocks and electrical; 115.00 mW
     - +0.086 (sign-off +0.288, a reset recovery path)
     - 0
     - +0.052 (sign-off +0.063)
     - none
     - 0
     - 1,830,764 (Liberty areas)
     - 63.1%
   * - int-4
     - 967c761 with leaves at 30 fF a unit
     - finished layout, GDS; clocks failed (clock-pin slew 165 ps); 114.69 mW
     - +0.268 (sign-off +0.452)
     - 0
     - +0.053 (sign-off +0.069)
     - none
     - 0
     - 1,827,529 (Liberty areas)
     - 63.1%
   * - int-5
     - 967c761
     - finished layout, GDS; power, slack, clocks and electrical; 115.74 mW
     - +0.306 (sign-off +0.494)
     - 0
     - +0.052 (sign-off +0.080)
     - none
     - 0
     - 1,834,734 (Liberty areas)
     - 63.3%
   * - signoff-8, signoff-9
     - dc4161f (signoff-8), dfd75be (release run signoff-9)
     - finished layout of release 1.1 (int-5 rebuilt from a clean checkout), GDS, views; whole sign-off PASS; 115.74 mW
     - +0.306 (sign-off +0.494)
     - 0
     - +0.052 (sign-off +0.080)
     - none
     - 0
     - 1,833,573
     - 63.2%
   * - baseline
     - bb4fabe (release 1.1's layout ``int-5`` at 5.555 ns)
     - sign-off slack and electrical only, 180 MHz grade's constraints
     - -0.201 (sign-off)
     - -6.554 (sign-off, 130 endpoints)
     - +0.080 (sign-off)
     - none
     - 0
     - 1,833,573
     - 63.2%
   * - baseline-placed
     - bb4fabe (release 1.1's placed checkpoint at 5.555 ns)
     - placement, flow's timer with the grade's flow constraints
     - -0.503
     - -192.975 (811 endpoints, with the SRAMs' clock still ideal)
     -
     - none (trial route)
     -
     - 1,833,573
     - 63.2%
   * - grade-1
     - bb4fabe
     - finished layout of the 180 MHz grade, GDS; sign-off slack and electrical
     - +0.167 (sign-off +0.263)
     - 0
     - +0.052 (sign-off +0.078)
     - none
     - 0
     - 1,843,233
     - 63.5%
   * - grade-2
     - 46a24a2 (lane clock trunks)
     - finished layout, GDS; sign-off slack and electrical
     - +0.176 (sign-off +0.140)
     - 0
     - +0.052 (sign-off +0.070)
     - none
     - 0
     - 1,842,306
     - 63.5%
   * - signoff-180-1
     - 1ef87b3
     - the 180 MHz grade's layout (grade-1 rebuilt), GDS, views; whole sign-off PASS; 129.49 mW
     - +0.167 (sign-off +0.263)
     - 0
     - +0.052 (sign-off +0.078)
     - none
     - 0
     - 1,843,233
     - 63.5%
   * - signoff-10, signoff-180-2
     - 504a130 (release 1.2)
     - both grades from a clean checkout, GDS, views; whole sign-off with the release bars PASS for each; 115.74 and 129.49 mW
     - +0.306 and +0.167 (sign-off +0.494 and +0.263)
     - 0
     - +0.052 and +0.052 (sign-off +0.080 and +0.078)
     - none
     - 0
     - 1,833,573 and 1,843,233
     - 63.2% and 63.5%
   * - lever-margin
     - 65e681f (release 1.1's outline, routed setup margin 0)
     - finished layout, GDS
     - +0.305 (routed, before repair)
     - 0
     - +0.053
     - none
     - 0
     - 1,833,573 (release 1.1's layout bit for bit)
     - 63.2%
   * - lever-liberty
     - 65e681f (release 1.1's outline, cell Liberty 0.1.3)
     - finished layout, GDS
     - +0.292 (routed, before repair)
     - 0
     - +0.064
     - none; 34 edges over adjusted capacity
     - 0
     - 1,818,103
     - 62.8%
   * - compact-1
     - 00f72fa with ``SETTINGS_OVERRIDE="cell_liberty=kit"`` (compact outline, released settings)
     - finished layout, GDS; sign-off slack and electrical
     - +0.153 (sign-off +0.335)
     - 0
     - +0.053 (sign-off +0.080)
     - none; 47 edges over adjusted capacity
     - 0
     - 1,830,681
     - 70.3%
   * - compact-2
     - 00f72fa (compact outline, cell Liberty 0.1.3)
     - finished layout, GDS, views; whole sign-off PASS (signoff-compact-2, after signoff-compact-1 failed only the record); 114.06 mW
     - +0.373 (sign-off +0.334)
     - 0
     - +0.055 (sign-off +0.061)
     - none; 37 edges over adjusted capacity
     - 0
     - 1,821,795
     - 70.0%
   * - compact-3
     - 00f72fa and ``compact-3.patch`` (kernel table padded)
     - finished layout
     - +0.369 (routed, before repair)
     - 0
     - +0.051
     - none; 67 edges over adjusted capacity
     - 0
     - 1,818,192
     - 69.9%
   * - compact-4
     - 00f72fa and ``compact-4.patch`` (kernel table in a region)
     - finished layout
     - +0.390 (routed, before repair)
     - 0
     - +0.055
     - none; 246 edges over adjusted capacity
     - 0
     - 1,820,705
     - 69.9%
   * - compact-5
     - 15e56f6 (compact outline, hold margin 0.07 ns)
     - finished layout, GDS, views; whole sign-off PASS (signoff-compact-3); 114.07 mW
     - +0.366 (sign-off +0.338)
     - 0
     - +0.069 (sign-off +0.075)
     - none; 36 edges over adjusted capacity
     - 0
     - 1,822,189
     - 70.0%
   * - signoff-11, signoff-180-3, signoff-compact-4
     - 77e9752 (release 1.3)
     - both grades and the compact derivative from a clean checkout, GDS, views; whole sign-off with the release bars PASS for each; 115.74, 129.49 and 114.07 mW
     - +0.306, +0.167 and +0.366 (sign-off +0.494, +0.263 and +0.338)
     - 0
     - +0.052, +0.052 and +0.069 (sign-off +0.080, +0.078 and +0.075)
     - none
     - 0
     - 1,833,573, 1,843,233 and 1,822,189
     - 63.2%, 63.5% and 70.0%
   * - f1-160
     - 7606f02 with cell_liberty=signoff hold_margin=0.07 (no spares)
     - finished layout, GDS; sign-off slack and electrical PASS
     - +0.307 (sign-off +0.269)
     - 0
     - +0.072 (sign-off +0.059)
     - none; 32 edges over adjusted capacity
     - 0
     - 1,819,473
     - 63.0%
   * - r14-160
     - f437521 (spares, Liberty 0.1.3, hold margin 0.07 ns)
     - finished layout, GDS, views; whole sign-off PASS (signoff-12); 114.32 mW
     - +0.350 (sign-off +0.306)
     - 0
     - +0.071 (sign-off +0.069)
     - none; 28 edges over adjusted capacity
     - 0
     - 1,846,932
     - 63.6%
   * - r14-180
     - f437521 (spares, Liberty 0.1.3, hold margin 0.07 ns)
     - finished layout, GDS, views; sign-off of the recorded figures PASS (signoff-180-4); 127.95 mW
     - +0.195 (sign-off +0.145)
     - 0
     - +0.073 (sign-off +0.059)
     - none; 61 edges over adjusted capacity
     - 0
     - 1,853,342
     - 63.8%
   * - r14-180k
     - f437521 with cell_liberty=kit hold_margin=0.05
     - finished layout, GDS; sign-off slack and electrical PASS (not kept)
     - +0.169 (sign-off +0.229)
     - 0
     - +0.061 (sign-off +0.090)
     - none; 76 edges over adjusted capacity
     - 0
     - 1,875,429
     - 64.6%
   * - r14-compact
     - f437521 (spares)
     - finished layout, GDS, views; sign-off of the recorded figures PASS (signoff-compact-5); 114.04 mW
     - +0.321 (sign-off +0.223)
     - 0
     - +0.070 (sign-off +0.073)
     - none; 30 edges over adjusted capacity
     - 0
     - 1,846,201
     - 70.7%
   * - eco-1
     - eadbd51 (the rehearsed ECO on r14-160)
     - ECO layout, GDS, views; whole sign-off PASS with frozen (signoff-eco-1); 114.33 mW
     - +0.350 (sign-off +0.306)
     - 0
     - +0.071 (sign-off +0.069)
     - none
     - 0
     - 1,846,932
     - 63.6%
   * - wide-place-1
     - before 77192c1 (2048-wide derivative, estimated outline of 372 rows of 5882 sites, spare pitch 157 um)
     - placement; the derivative's outline frozen from its placed area
     - -0.987 (SRAM reads, ideal clocks)
     - -251.6
     - -0.070 (before the tree)
     - none (trial route)
     -
     - 1,825,960 (placed)
     - 62.3%
   * - wide-lead16
     - before 77192c1 (frozen outline of 373 rows of 5898 sites, spare pitch 158 um, SRAM lead 1.6 ns)
     - finished layout, GDS; sign-off slack PASS
     - +0.349 (sign-off +0.316)
     - 0
     - +0.072 (sign-off +0.071)
     - none; 23 edges over adjusted capacity
     - 0
     - 1,887,114
     - 63.5%
   * - wide-2
     - before 77192c1 (spare pitch 158 um, SRAM lead 1.4 ns)
     - finished layout, GDS; sign-off slack PASS
     - +0.160 (sign-off +0.059)
     - 0
     - +0.069 (sign-off +0.069)
     - none; 31 edges over adjusted capacity
     - 0
     - 1,894,584
     - 63.7%
   * - wide-3
     - before 77192c1 (spare pitch 155 um, SRAM lead 1.6 ns)
     - finished layout, GDS, views; sign-off slack FAIL by 26 fs at ``A_MEN`` of P1's 512x32
     - +0.211 (sign-off -0.00003)
     - 0
     - +0.072 (sign-off +0.073)
     - none; 23 edges over adjusted capacity
     - 0
     - 1,896,302
     - 63.8%
   * - wide-4
     - before 77192c1, whose settings it has (spare pitch 155 um, SRAM lead 1.4 ns)
     - finished layout, GDS, views; whole sign-off with every check but the record PASS (signoff-wide-1); SIGNOFF PASS with the record written and every own check (signoff-wide-2); 121.11 mW
     - +0.172 (sign-off +0.136)
     - 0
     - +0.072 (sign-off +0.065)
     - none; 18 edges over adjusted capacity
     - 0
     - 1,882,884
     - 63.4%
   * - eco-16-160
     - 5e80c63 (the ECO stage of release 1.6 on r14-160)
     - ECO layout; repair found no target; new flip-flop in chain 6 (818)
     - +0.350
     - 0
     - +0.071
     - none
     - 0
     - 1,846,932
     - 63.6%
   * - eco-16-180
     - 5e80c63 (on r14-180)
     - ECO layout; the patch read -0.139 ns, two load splits in repair brought its endpoint to +0.252 ns; chain 10 (819)
     - +0.195
     - 0
     - +0.073
     - none
     - 0
     - 1,853,342
     - 63.8%
   * - eco-16-compact
     - 5e80c63 (on r14-compact)
     - ECO layout; repair found no target; chain 6 (818)
     - +0.321
     - 0
     - +0.070
     - none
     - 0
     - 1,846,201
     - 70.7%
   * - eco-16-wide
     - 5e80c63 (on wide-4)
     - ECO layout; repair found no target; chain 7 (830)
     - +0.173
     - 0
     - +0.072
     - none
     - 0
     - 1,882,885
     - 63.4%
   * - r17-160
     - c1e283f (the parser's packet_first; release 1.7's layout, built again at f5e5746 bit for bit)
     - finished layout, GDS, views; SIGNOFF PASS with every own check (signoff-17; again bit for bit at 4539e54 with the planted fault of the scan outputs, signoff-18); 114.88 mW
     - +0.399 (sign-off +0.334)
     - 0
     - +0.070 (sign-off +0.074)
     - none; 42 gcells over adjusted capacity
     - 0
     - 1,852,969
     - 63.8%
   * - r17-180
     - c1e283f (release 1.7's layout of the 180 MHz grade)
     - finished layout, GDS, views; SIGNOFF PASS with every own check (signoff-180-8); 130.13 mW
     - +0.178 (sign-off +0.128)
     - 0
     - +0.071 (sign-off +0.060)
     - none; 12 gcells over adjusted capacity
     - 0
     - 1,867,203
     - 64.2%
   * - r17-compact
     - c1e283f (release 1.7's compact layout)
     - finished layout, GDS, views; SIGNOFF PASS with every own check (signoff-compact-9); 114.15 mW
     - +0.337 (sign-off +0.313)
     - 0
     - +0.070 (sign-off +0.069)
     - none; 54 gcells over adjusted capacity
     - 0
     - 1,846,054
     - 70.7%
   * - r17-wide
     - c1e283f (release 1.7's layout of the 2048-wide derivative)
     - finished layout, GDS, views; SIGNOFF PASS with every own check (signoff-wide-5); 120.45 mW; B2's SRAM lead 1.18 ns after routing
     - +0.044 (sign-off +0.088)
     - 0
     - +0.071 (sign-off +0.061)
     - none; 12 gcells over adjusted capacity
     - 0
     - 1,886,475
     - 63.5%
   * - eco-17-160
     - 7aa0122 (on r17-160)
     - ECO layout; repair found no target; chain 9 (818); sign-off setup +0.117 ns at the patch's endpoint, +0.393 ns in the flow (runs gap-17)
     - +0.393
     - 0
     - +0.070
     - none
     - 0
     - 1,852,969
     - 63.8%
   * - eco-17-180
     - 7aa0122 (on r17-180)
     - ECO layout; repair found no target; chain 6 (819); sign-off setup +0.058 ns
     - +0.178
     - 0
     - +0.071
     - none
     - 0
     - 1,867,203
     - 64.2%
   * - eco-17-compact
     - 7aa0122 (on r17-compact)
     - ECO layout; the patch took _1805_ to 9 loads, and the repair step's fanout lever put 2 of them behind a spare buf_4 (at c16fa46 the stage passed and sign-off's electrical check failed, run slack-eco-compact-17); chain 6 (819)
     - +0.337
     - 0
     - +0.070
     - none
     - 0
     - 1,846,054
     - 70.7%
   * - eco-17-wide
     - 7aa0122 (on r17-wide)
     - ECO layout; the patch's endpoint read +0.117 ns, a load split behind a spare buf_2 took it to +0.463 ns; chain 9 (830)
     - +0.044
     - 0
     - +0.071
     - none
     - 0
     - 1,886,475
     - 63.5%

Records: ``synth-1.rst`` (first synthesis, cells per unit), ``route-1.rst``
(first routed layout, shift-mode constraint fault, frozen outline),
``clones.rst`` (register cloning of the layout handed over, the comparison
without cloning and the equivalence runs with copies), ``route-3.rst``
(shift-mode hold, port buffers), ``netlist-checks.rst`` (latency, four-state
reset and scan flush on the routed netlist of ``route-6``), ``signoff.rst``
(the whole sign-off runs: signoff-1 failed DRC at the SRAMs' sides,
signoff-2 and signoff-3 passed on ``route-4``, signoff-4 failed only the
record on ``route-5``, signoff-5 passed on ``route-6``, signoff-8 and signoff-9 on release
1.1's layout; the worst paths; the
extra-rule and density DRC runs), ``ports-repair.rst`` (pass-through port
buffers, repair cells by purpose and the hold margins from the comparison
with sign-off, ``ports-1`` to ``ports-3``), ``cts-power.rst`` (the clock
tree built from the gates for power: runs cts-1 to cts-3, before and after),
``power-baseline.rst`` (release 1.0's power by unit, kind and cell origin),
``gating.rst`` (clock gating of the registers that hold, run ``gate-1``),
``integration-1.1.rst`` (the three changes together, runs ``int-1`` to
``int-5``), ``release-1.1.rst`` (release 1.0 against release 1.1),
``views-route-6.rst`` and ``views-1.1.rst`` (every port arc of the timing
views against the timing of sign-off runs signoff-7 and signoff-9),
``speed-baseline.rst`` (release 1.1's layout timed at 5.555 ns, by path
class and lane stage), ``speed-180.rst`` (the 180 MHz grade's runs
``grade-1`` and ``grade-2``), ``views-180.rst`` (the grade's views against
signoff-180-1, and its LEF pins against the 160 MHz grade's) and
``grades-1.2.rst`` (the two grades side by side), ``area-baseline.rst``
(release 1.1's cell area by unit and origin, its routing usage by region, and
the runs ``lever-margin`` and ``lever-liberty``) and ``compact.rst`` (the
compact derivative's runs ``compact-1`` to ``compact-5`` and its sign-off
runs, with release 1.1 against the derivative), ``spares.rst`` (release
1.4: the spare cells of the three layouts, the grades' cell Liberty and
margins, runs ``f1-160`` and ``r14-*``), ``eco.rst`` (the rehearsed
metal-only ECO, run ``eco-1``, and release 1.6's runs ``eco-16-*`` on all
four layouts) and ``wide.rst`` (the 2048-wide derivative's
runs ``wide-place-1`` to ``wide-4`` and its sign-off runs ``signoff-wide-1`` and ``signoff-wide-2``,
with the table of the derivative against the 160 MHz grade), ``eco-wide.rst``
(the first ECO on the derivative, run ``eco-wide-1``) and ``area-r16.rst``
(the area of the four released layouts by unit and origin, spare cells
apart). Release 1.7: ``eco.rst`` also holds the runs ``eco-17-*``, the
fanout fault of ``slack-eco-compact-17`` and the capacitance runs
``gap-17``; ``views-1.7.rst`` (the views of the four new layouts against
their release sign-off runs), ``spares-r17-*.inc`` (their spare cells,
``make spare_table``) and ``wide-srams-signoff-wide-5.tsv`` (each SRAM's
sign-off slacks on ``r17-wide``, ``scripts/sram_slacks.py``).
