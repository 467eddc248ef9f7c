# Geranium-MWI: the `mwi` partition

`mwi` is a fixed-latency mesh-warp coordinate interpolator for an automotive
surround-view SoC, in IHP SG13G2. It takes a coarse grid of source
coordinates on a 128-bit AXI4-Stream from the fabric, interpolates it
vertically and then horizontally with a 4-tap kernel of 16 phases, and sends
four source coordinate pairs per cycle to the pixel fetch engine, with the
bounding box of every 64 x 16 output tile for DRAM prefetch. A neighbour's
193-bit bus crosses the block through two pipeline stages. The block holds
about 85,000 standard cells after synthesis and seven single-port SRAMs, on a
frozen 2676.48 x 1338.12 um outline.

It comes in two speed grades, built from the same RTL and testbench on the
same outline, SRAMs and pins, so that either drops into the same chip
floorplan, and in a compact derivative of the 160 MHz grade, the same
netlist in a die 10% smaller:

| layout | compute clock at the slow corner | outline | sign-off configuration | constraints | layout |
|---|---|---|---|---|---|
| 160 MHz | 6.25 ns | 2676.48 x 1338.12 um | `signoff/mwi.toml` | `constraints/mwi_func.sdc`, `mwi_shift.sdc` | `make signoff`, `build/flow/` |
| 180 MHz | 5.555 ns | 2676.48 x 1338.12 um | `signoff/mwi_180.toml` | `constraints/mwi_180_func.sdc`, `mwi_180_shift.sdc` | `make signoff_180`, `build/flow_180/` |
| compact derivative | 6.25 ns | 2537.28 x 1270.08 um | `signoff/mwi_compact.toml` | those of the 160 MHz grade | `make signoff OUTLINE=compact`, `build/flow_compact/` |

![routed layout](runs/layout.png)

**Status:** release 1.3, both grades and the compact derivative signed off.
The 160 MHz grade is release 1.1's layout, which releases 1.2 and 1.3 rebuild
bit for bit (run `signoff-8`). The 180 MHz grade's
`make signoff GRADE=180 SIGNOFF_ARGS=--record` at commit 1ef87b3 built its
layout to GDS and ended in SIGNOFF PASS (run `signoff-180-1`, 29 checks, both
modes, three corners, with the outline's area goal and the grade's power
goal), and every own check of the project passed on it: floorplan and pin
order, TopMetal2, layout and mode timing with the pass-through's stage-1
slew, equivalence of the routed netlist with the RTL, four-state reset, scan
flush through all 20 chains, coordinate latency on the routed netlist and the
mutant proofs. The release runs of commit 504a130, release 1.2, from a clean
checkout rebuilt both layouts and passed the release bars, the locked limits
and the record for each grade (runs `signoff-10` and `signoff-180-2`). The
compact derivative's `make signoff OUTLINE=compact SIGNOFF_ARGS=--record` at
commit 15e56f6 ended in SIGNOFF PASS with its die-area and power goals, and
every own check passed (run `signoff-compact-3`). The release runs of
commit 77e9752, release 1.3, from a clean checkout rebuilt all three layouts
and passed the release bars for each (runs `signoff-11`, `signoff-180-3` and
`signoff-compact-4`). Open points are listed below.

## Targets and results, 160 MHz grade

Every figure comes from run `signoff-8` on the layout of release 1.1
(commit dc4161f), unless the row names another run; records in
[runs/](runs/), and release 1.0's figures beside them in
[release 1.0 against 1.1](runs/release-1.1.rst).

| target (the specification's) | result | run |
|---|---|---|
| compute clock 160 MHz at the slow corner (1.08 V, 125 C), 0.19 ns setup uncertainty, 5% derates | setup slack +0.494 ns func, +0.929 ns shift | signoff-8 |
| fabric clock 100 MHz, 0.30 ns; hold uncertainty 50 ps | hold slack +0.080 ns (fast corner), +0.210 ns (slow) | signoff-8 |
| port budgets: grid 4.5 ns, coordinates 2.5 ns, boxes 2.2 ns, pass-through 3.1 ns in and out | sdc, constrained and slack pass; port registers within 0.174 ns of the mean arrival | signoff-8 |
| 4 coordinate pairs per cycle sustained | 4000 pairs per kcycle (workload; also 1920 x 1536 and 1920 x 1080 frames) | signoff-8 bench, `make fullsize` |
| coordinate latency within 10 cycles, the same for every kernel | L = 7 on every beat, bilinear and bicubic, RTL and the routed netlist | bench, signoff-8 own checks |
| pass-through: 192 bits and valid, fixed 2 cycles | checked every cycle in every bench run, through both resets | bench |
| maximum fanout 16 on datapath nets | electrical passes (the kit's limit of 8 binds) | signoff-8 |
| utilization 62% at RTL freeze | 61.9% of the frozen core by the freeze-time placed area; 63.2% finished | [route-1](runs/route-1.rst), signoff-8 |
| 2:1 outline, long side east-west, never grows | 2676.48 x 1338.12 um, aspect 2.0002; die 3,581,451 um2 (goal at most 3,581,460) | signoff-8 |
| static IR drop 3% per rail | 0.142% worst rail (1.7 mV), fed at the chip's assumed TopMetal2 crossings | signoff-8 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip | routing passes with top layer Metal5; no TopMetal2 shape | signoff-8, `make check_topmetal2` |
| west edge grid, pass-through in, clocks; east edge coordinates, box, pass-through out | every signal pin where the written pin order puts it | signoff-8, `make check_floorplan` |
| seven SRAMs, 389,142 um2 | 389,142 um2 placed | signoff-8 |
| full scan and clock gating | 16,125 scan flip-flops in 20 chains (at most 818 each), flushed; 168 clock gates | signoff-8 own checks |
| registers cloned from placed timing, slack before and after | weight registers cloned, each with slack before, after repair, at placement end and routed; equivalence proved | [clones](runs/clones.rst) |
| about 109,000 cells (planned size, corrected) | 84,386 synthesized; 101,281 placed | signoff-8 |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0; extra rules 0 markers; density only with the chip's fill (11 rules listed as pending) | signoff-8, extra-rule run on the release checkout in [signoff](runs/signoff.rst) |
| testbench coverage 90% | 99.9% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 in control logic | signoff-8 |
| release 1.1: workload power at most 116.7 mW (typical corner), 5% below release 1.0 | 115.7 mW (release 1.0: 122.8 mW) | signoff-8 |

## Targets and results, 180 MHz grade

Every figure comes from run `signoff-180-1` (commit 1ef87b3, `make signoff
GRADE=180`), unless the row names another run; the two grades side by side
in [grades](runs/grades-1.2.rst), the runs that led to the grade in
[speed baseline](runs/speed-baseline.rst) and [180 MHz grade](runs/speed-180.rst).

| target | result | run |
|---|---|---|
| compute clock 180 MHz (5.555 ns) at the slow corner, 0.19 ns setup uncertainty, 5% derates | setup slack +0.263 ns func, +1.058 ns shift | signoff-180-1 |
| fabric clock 100 MHz, 0.30 ns; hold uncertainty 50 ps | hold slack +0.078 ns (fast corner), +0.239 ns (slow) | signoff-180-1 |
| port budgets as at 160 MHz, in ns; crossings bounded by one period, 5.555 ns | sdc, constrained and slack pass; port registers within 0.155 ns of the mean arrival | signoff-180-1 |
| function, latency L = 7 and 4 pairs per cycle as at 160 MHz; the locked testbench unchanged | 4000 pairs per kcycle with the bench's clock at 5.555 ns; L = 7 on the routed netlist, bilinear and bicubic | signoff-180-1 and its own checks |
| workload power at most 138.2 mW at 180 MHz (release 1.0's energy per pair) | 129.49 mW (typical corner) | signoff-180-1 |
| frozen outline, seven SRAMs and the 160 MHz grade's pins | 2676.48 x 1338.12 um; the floorplan check passes; the LEF's 774 pins equal the 160 MHz grade's | signoff-180-1 own checks, [views](runs/views-180.rst) |
| static IR drop 3% per rail | 0.237% worst rail (2.8 mV) | signoff-180-1 |
| maximum fanout 16; layers; TopMetal2 left to the chip | electrical and routing pass; no TopMetal2 shape | signoff-180-1 |
| DRC and LVS as at 160 MHz, density left to the chip's fill | DRC 0 markers (main rules), LVS pass, router 0; extra rules 0 markers; density only with the chip's fill (11 rules listed as pending for `mwi_180-decks`) | signoff-180-1, extra-rule run in [signoff](runs/signoff.rst) |
| registers cloned from placed timing, slack before and after | 40 weight registers cloned; worst +0.029 ns at placement end, +0.189 ns routed | [clones](runs/clones.rst) |
| cells within the locked ceiling; against release 1.1 | 85,480 synthesized; 101,616 placed (101,281); cell area 1,843,233 um2 (1,833,573); utilization 63.5% (63.2%) | signoff-180-1, signoff-8 |
| testbench coverage 90%, mutants | 99.9% of lines, 99.2% of branches; mutants 29 of 30 and 18 of 20 | signoff-180-1 |
| hand-off views, compared with sign-off | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode, pin order; all 6,152 port arcs within 4.4 ps | [views](runs/views-180.rst) |

## Targets and results, compact derivative

Every figure comes from run `signoff-compact-3` (`make signoff
OUTLINE=compact SIGNOFF_ARGS=--record` on layout `compact-5`, commit
15e56f6), unless the row names another run; release 1.1's figures (run
`signoff-8`) in brackets. The area baseline is in
[area of release 1.1's layout](runs/area-baseline.rst), the runs and the
generated table of release 1.1 against the derivative in
[compact derivative](runs/compact.rst).

| target | result | run |
|---|---|---|
| die at most 3,223,300 um2, 90% of release 1.1's, 2:1, long side east-west | 2537.28 x 1270.08 um, 3,222,549 um2 (3,581,451), aspect 1.998 | signoff-compact-3 |
| workload power at most 116.7 mW, release 1.1's goal | 114.07 mW (115.74) | signoff-compact-3 |
| the 160 MHz grade's locked limits, constraints, port budgets, netlist and testbench | lock, design and bench pass with the locked testbench; the same synthesized netlist (84,386 cells) | signoff-compact-3 |
| compute clock 160 MHz at the slow corner, fabric clock 100 MHz, uncertainties and derates | setup +0.338 ns func, +0.380 ns shift (+0.494, +0.929); hold +0.075 ns fast, +0.233 ns slow (+0.080, +0.210) | signoff-compact-3 |
| port budgets; port registers near the mean arrival | sdc, constrained and slack pass; port registers within 0.154 ns of the mean arrival (0.174) | signoff-compact-3 |
| pins on the 160 MHz grade's edges, layer and order, positions written down | the floorplan check holds the layout to `flow/pin_order_compact.txt` and that file to the released order | signoff-compact-3 own checks |
| static IR drop 3% per rail, fed at the chip's assumed TopMetal2 crossings | 0.106% worst rail (1.3 mV), 175 VDD and 150 VSS feed points | signoff-compact-3 |
| seven SRAMs; signals on Metal1 to Metal5, TopMetal2 left to the chip | 389,142 um2 placed; routing passes, no TopMetal2 shape | signoff-compact-3 |
| cells and wires | 100,172 placed cells (101,281), cell area 1,822,189 um2 (1,833,573), utilization 70.0% (63.2%), signal wires 6,016,645 um (6,258,421) | signoff-compact-3 |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0 | signoff-compact-3 |
| registers cloned from placed timing, slack before and after | 23 weight registers cloned; worst +0.330 ns at placement end, +0.535 ns routed | [clones](runs/clones.rst) |
| coverage and mutants | 99.9% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 | signoff-compact-3 |
| every own check of the project | floorplan and pin order, TopMetal2, layout and mode timing with the stage-1 slew, equivalence, four-state reset, scan flush of 20 chains, coordinate latency L = 7, mutant proofs | signoff-compact-3 own checks |
| hand-off views, compared with sign-off | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode, the derivative's pin order and pin table; 6,150 of 6,152 port arcs within 3.0 ps, one hold arc 16.0 ps pessimistic (comparison failed, listed as open) | [views](runs/views-compact.rst) |

## Release 1.3

Release 1.3 is commit 77e9752. It adds the compact derivative beside the two
grades, which stay as released in 1.2. From a clean checkout with `build/`
empty, `make signoff SIGNOFF_ARGS=--release` (160 MHz), `make signoff
GRADE=180 SIGNOFF_ARGS=--release` and `make signoff OUTLINE=compact
SIGNOFF_ARGS=--release` each ended in SIGNOFF PASS with every own check
passed (runs `signoff-11`, `signoff-180-3` and `signoff-compact-4`, with the
release bars, the locked limits with the locked testbench, and the record),
and `make handoff`, `make views_180` and `make handoff OUTLINE=compact` wrote
the views of all three ([signoff](runs/signoff.rst), release runs). Both
grades' layouts are release 1.2's, bit for bit (160 MHz: routed netlist
sha256 `13f6b9024b3c...`, DEF `6d9b5035ec12...`; 180 MHz: `6b4c4532ae31...`,
`aff1157baece...`), and the compact derivative's is `compact-5` (DEF
`7366bcf56ae3...`).

What changed, at the same RTL, testbench, netlists and constraints:

- Each outline has a settings file read by every layout stage
  (`flow/settings_full.tcl`, `flow/settings_compact.tcl`): rows and sites,
  pin order, cell Liberty, placement density and margins. `OUTLINE=compact`
  selects the derivative's, with its own layout folder, checks and sign-off
  configuration `signoff/mwi_compact.toml` (die at most 3,223,300 um2, power
  at most 116.7 mW), and the floorplan check holds its written pin order to
  the released one.
- The derivative's die is 2537.28 x 1270.08 um (89.98% of release 1.1's). Its
  flow reads the cell Liberty that sign-off reads, which freed 8,885
  um2 of repair and hold cells, and keeps a hold margin of 0.07 ns,
  set from the endpoint comparison with sign-off. Two floorplan changes at
  the crowded kernel table were tried and not kept
  ([compact derivative](runs/compact.rst)).
- The area baseline breaks release 1.1's cell area down by unit and origin,
  maps its routing usage by region, and measures the two levers: the routed
  setup margin costs no area, the Liberty gap 15,470 um2
  ([area baseline](runs/area-baseline.rst)).
- CI builds the three layouts side by side through routing and proves each
  routed netlist equal to the RTL.

The views of the compact derivative (`make handoff OUTLINE=compact` at
commit 77e9752, in `build/flow_compact/handoff/` with their SHA256SUMS):

| view | size |
|---|---|
| `mwi.gds`, routed layout with the kit's cells and SRAMs | 143,423,884 bytes |
| `mwi.def`, routed layout | 132,229,732 bytes |
| `mwi.lef`, abstract, 2537.28 x 1270.08 um | 286,036 bytes |
| `mwi_slow.lib`, `mwi_fast.lib`, timing views, one corner a session | 2,456,469 and 2,439,754 bytes |
| `mwi.v`, netlist | 22,717,758 bytes |
| `mwi_slow.spef`, `mwi_fast.spef`, parasitics | 119,231,318 bytes each |
| `mwi_func.sdc`, `mwi_shift.sdc`, constraints by mode, with the common `mwi_functional.sdc`, `mwi_scan_shift.sdc` and `mwi_crossings.sdc` that they read | 164, 192, 3,708, 3,072 and 3,629 bytes |
| `mwi_pin_order.txt`, the derivative's written pin order; `mwi_pins.txt`, 772 pins read back | 2,057 and 50,397 bytes |

## Release 1.2

Release 1.2 is commit 504a130. It adds the 180 MHz grade beside the 160 MHz
grade, which stays as released in 1.1. From a clean checkout with
`build/` empty, `make signoff SIGNOFF_ARGS=--release` (160 MHz) and `make
signoff GRADE=180 SIGNOFF_ARGS=--release` each ended in SIGNOFF PASS with
every own check passed (runs `signoff-10` and `signoff-180-2`, with the
release bars, the locked limits of both grades with the locked testbench,
and the record), and `make handoff` and `make views_180` wrote both grades'
views ([signoff](runs/signoff.rst), release runs). The 160 MHz grade's
layout, timing views and LEF are release 1.1's, bit for bit.

What changed, at the same RTL, testbench, outline, SRAMs and pins:

- The constraints of each mode are one common file keyed on the compute
  period, with two small files per grade. The 160 MHz grade reads the same
  constraints as before, and its layout rebuilds bit for bit (routed
  netlist sha256 `13f6b9024b3c...`, DEF `6d9b5035ec12...`).
- `GRADE=180` selects the grade's constraints, its own synthesis
  (`build/synth_180`) and layout (`build/flow_180`), its sign-off
  configuration with the power goal of 138.2 mW, and its checks; the
  grade's bench runs the compute clock at 5.555 ns (`design_180.json`).
- The grade closes with the flow of release 1.1 synthesized and laid out
  at its own period. Release 1.1's layout at 5.555 ns missed by 0.201 ns on
  130 endpoints, 102 of them in the lanes' first multiply stage, whose logic
  was built for 6.25 ns ([speed baseline](runs/speed-baseline.rst)).
  At its own period every lane stage fits its budget (specification,
  section Stage budgets), so no RTL stage moved. A clock trunk for each
  lane's gates gained 0.1 ns on the lanes but lost 0.24 ns at the ports,
  and was taken out again ([180 MHz grade](runs/speed-180.rst)).
- CI builds both grades through routing side by side and proves each
  routed netlist equal to the RTL.

The views of the 180 MHz grade (`make views_180` at commit 504a130, in
`build/flow_180/handoff/` with their SHA256SUMS):

| view | size |
|---|---|
| `mwi.gds`, routed layout with the kit's cells and SRAMs | 146,260,046 bytes |
| `mwi.def`, routed layout | 135,599,214 bytes |
| `mwi.lef`, abstract, with the 160 MHz grade's pins and outline | 288,920 bytes |
| `mwi_slow.lib`, `mwi_fast.lib`, timing views, one corner a session | 2,464,603 and 2,442,638 bytes |
| `mwi.v`, netlist | 23,050,678 bytes |
| `mwi_slow.spef`, `mwi_fast.spef`, parasitics | 120,089,493 bytes each |
| `mwi_180_func.sdc`, `mwi_180_shift.sdc`, constraints by mode, with the common `mwi_functional.sdc`, `mwi_scan_shift.sdc` and `mwi_crossings.sdc` that they read | 165, 193, 3,708, 3,072 and 3,629 bytes |
| `mwi_pin_order.txt`, the written pin order; `mwi_pins.txt`, 772 pins read back | 1,873 and 50,385 bytes |

The 160 MHz grade's `make handoff` of release 1.2 writes the views of
release 1.1 listed below, with the constraints in five files
(`mwi_func.sdc`, `mwi_shift.sdc` and the three common ones).

Release 1.1 is rebuilt from a clean checkout of commit dfd75be, and release
1.0 from one of commit cbd5c1c, each with `build/` empty, by `make signoff
SIGNOFF_ARGS=--release` and `make handoff`; their READMEs and records
describe them. The 160 MHz grade of release 1.2 is the same layout as
release 1.1.

## Release 1.1

Release 1.1 is commit dfd75be: the layout of run `signoff-8` (commit
dc4161f) with that run's figures recorded, and the weight-recoding step of
two flow stages shared in one procedure, which rebuilds the same routed
netlist and DEF. Its clean checkout beside the
locked limits ran `make signoff SIGNOFF_ARGS=--release`, which rebuilt the
same layout and ended in SIGNOFF PASS with every own check passed, and `make
handoff` wrote the views (`runs/signoff.rst`, release run). Later commits change
only records and documents.

What changed from release 1.0, at the same function, outline and limits
([release 1.0 against 1.1](runs/release-1.1.rst)):

- 15 more clock gates in the RTL: the lanes' copy of the window's columns
  is clocked only after the window loads new ones, and control registers
  that change only on an event take a gate ([gating](runs/gating.rst)).
- The clock tree is built from the gates down, with sized leaf buffers
  ([clock tree](runs/cts-power.rst)); the clock network takes 17.2 mW
  instead of 21.6.
- Each pass-through input has a strong buffer at the pin and its hold delay
  at the stage-1 register, so the slew there is 0.35 ns instead of up to
  1.35 ns; one hold margin of 0.05 ns set from the comparison with sign-off
  cut the hold cells from 6,538 to 838 ([ports and repair](runs/ports-repair.rst)).
- The domain resets are built as trees after placement, and routed repair
  keeps 0.15 ns of setup in hand ([integration](runs/integration-1.1.rst)).
- The timing views are written from the cell Liberty that sign-off reads,
  and `make compare_views` compares every port arc with the sign-off's
  timing.
- Power on the workload 115.7 mW (122.8), placed cells 101,281 (106,764),
  cell area 1,833,573 um2 (1,904,118), setup +0.494 ns (+0.479), hold
  +0.080 ns (+0.091).

The views of release 1.1 (`make handoff` at commit dfd75be, in
`build/flow/handoff/` with their SHA256SUMS):

| view | size |
|---|---|
| `mwi.gds`, routed layout with the kit's cells and SRAMs | 146,310,134 bytes |
| `mwi.def`, routed layout | 135,951,360 bytes |
| `mwi.lef`, abstract | 286,903 bytes |
| `mwi_slow.lib`, `mwi_fast.lib`, timing views, one corner a session, from the cell Liberty that sign-off reads | 2,479,554 and 2,444,547 bytes |
| `mwi.v`, netlist | 22,794,939 bytes |
| `mwi_slow.spef`, `mwi_fast.spef`, parasitics | 120,653,793 bytes each |
| `mwi_func.sdc`, `mwi_shift.sdc`, `mwi_crossings.sdc`, constraints by mode | 3,374, 3,072 and 3,618 bytes |
| `mwi_pin_order.txt`, the written pin order; `mwi_pins.txt`, 772 pins read back | 1,873 and 50,381 bytes |

The interface table of the integration notes is written from these views,
and `make compare_views` compared every port arc of them with the timing of
the release run ([views of release 1.1](runs/views-1.1.rst)).

Release 1.0 is commit cbd5c1c. It is rebuilt from a clean checkout of that
commit, with `build/` empty, by `make signoff SIGNOFF_ARGS=--release` and
`make handoff`, which gave the layout `route-6` again in the release run
`signoff-7`; its README and records describe it.

## Open points

- The block holds no metal fill. The kit's density rules on its GDS find
  Metal1 to Metal5, TopMetal1 and TopMetal2 under their minimum density;
  the chip's fill must bring them into range
  ([integration notes](doc/integration.rst)). The 11 rules stand in
  `signoff/pending` for the `mwi-decks` configuration, whose run is
  therefore OPEN, not PASS, for the 180 MHz grade's `mwi_180-decks`,
  whose run on the grade's GDS (3,444 s) found 0 extra-rule markers and the
  same 11 density rules under their minimum, and for the compact
  derivative's `mwi_compact-decks` (3,408 s on the GDS of `compact-5`, OPEN
  when run again with the rows: 0 extra-rule markers; Metal1 32.0%, Metal2 14.0%, Metal3 17.5%, Metal4
  14.6%, Metal5 11.8%, TopMetal1 7.8%, TopMetal2 0%).
- The frame limits W >= 64 (a multiple of 4) and H >= 16 are rules of this
  block that the requirements do not state; they are open with the customer.
- Three mutants survive (14, 106, 111 in the draw of the release 1.1 RTL;
  14, 103, 110 in release 1.0's). The design review gives for each the
  argument and the run that shows it changes no port: mutant 14 rests on
  simulation of every bench run, not on a proof; 103 and 110 on proofs under
  stated assumptions.
- The pointer reset of the receiver FIFO (both resets low together) is an
  asynchronous path that sign-off lists as not verified; its reasoning is in
  the RTL and the interface document.
- The equivalence checker (see [tools](tools/README.rst)) does not decide
  the routed netlist with its register copies directly (exit 2 in every mode
  tried). The equivalence is proved in two steps: a structural check that
  each copy takes the same data, clock, reset and scan enable as its
  original, then the equivalence checker on the netlist with the copies
  merged ([clones](runs/clones.rst)). The sign-off's own equivalence
  check passes on the netlist with copies.
- The equivalence and crossing checks hold `scan_en` at 0; scan is covered by
  the scan flush test, and shift timing by the shift mode.
- The timing views of release 1.0 (`route-6`) did not reproduce the
  sign-off's timing: they were written from the kit's cell Liberty (revision
  0.1.4), 6,149 of 6,152 port arcs up to 114 ps pessimistic
  ([views of route-6](runs/views-route-6.rst)). Release 1.1's views are
  written from the revision that sign-off reads (0.1.3). The layout stages
  still time with revision 0.1.4, which reads setup 0.19 to 0.22 ns below
  sign-off on the worst lane paths of the 160 MHz grade and 0.096 ns below
  on the 180 MHz grade's worst path; the flow's margins are set from that.
- The window's geometry and line registers (0.41 mW on the workload), the
  vertical pass's line counters and the error flags stay on the ungated
  clock (reasons in the specification's RTL freeze section).
- The 180 MHz grade's lane stages launch and capture behind different clock
  gates, and the 5% derates on the unshared part of the tree cost them 0.1
  to 0.2 ns of setup. A trunk for each lane's gates recovered it on the
  lanes but moved the mean clock arrival and lost more at the ports, so the
  grade is built without it ([180 MHz grade](runs/speed-180.rst)).
- The compact derivative's layout stages time with the Liberty revision
  that sign-off reads (0.1.3), the grades' with the kit's (0.1.4). With the
  same revision the flow reads fast-corner hold up to 0.05 ns better than
  sign-off near the margin, so the derivative keeps a hold margin of 0.07 ns
  ([compact derivative](runs/compact.rst)); the grades keep their 0.05 ns.
- The compact derivative's timing views fail the project's comparison with
  sign-off on one arc: the hold of `coord_tready` for a falling input reads
  16.0 ps (slow) and 9.9 ps (fast) above flat timing, against a tolerance of
  5 ps; the other 6,150 arcs agree within 3.0 ps. The view is pessimistic
  there, and the cause is not found
  ([views of the compact derivative](runs/views-compact.rst)).
- The compact derivative's worst shift-mode path is the raw `rst_n` through
  the reset synchroniser's test bypass under the crossings' bound of one
  period, at +0.380 ns (release 1.1: +0.929 ns).
- No locked limit misstates the requirements, so none stands in
  `signoff/pending` for that reason; the 180 MHz grade's locked limits are
  the 160 MHz grade's with the compute period and the crossings' bound at
  5.555 ns, and the compact derivative reads the 160 MHz grade's.

## Using the repository

The test command, which CI runs, is

    make ci

It checks that the 180 MHz grade's design description differs from the
160 MHz grade's only in the compute clock, runs the testbench (`make test`:
35 runs in Verilator, 24 of them from a random start state) and the
sign-off checks of the sources (`signoff run signoff/mwi.toml --only
lock,design,bench,coverage,mutants`, `lock,design,bench` of
`signoff/mwi_180.toml` and `lock,design` of `signoff/mwi_compact.toml`).
Then it synthesizes both grades afresh and builds the three layouts (both
grades and the compact derivative) side by side, 4 threads each: the early
sign-off of the constraints, the layout flow at full size through routing
and finishing with the floorplan check, the early sign-off on the placed
layout, the layout checks (router and antenna violations, slack of both
modes at both corners, no TopMetal2), and the equivalence of the routed
netlist with the RTL. It took 8.4 minutes at commit 84f08b4.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`, `views` (each stage is redone when the content of its inputs
changes; checkpoints in `build/flow/`, or `build/flow_180/` with
`GRADE=180`, or `build/flow_compact/` with `OUTLINE=compact`; the outline's
settings are `flow/settings_full.tcl` or `flow/settings_compact.tcl`, and
`SETTINGS_OVERRIDE="name=value"` changes one for a trial run in a folder
of its own), `make signoff` (the flow to GDS with
its views, the whole sign-off, then every own check of the layout and its
netlist, with a summary of what failed; `SIGNOFF_ARGS=--record` or
`--release` are passed to the sign-off; `make signoff_180` does the same
for the 180 MHz grade, and `make views_180` writes its views), `make
speed_classes` (a sign-off run's setup endpoints by path class and lane
stage), `make area_breakdown` (a layout's cell area by unit and origin and
its routing usage by region), `make outline_table` (release 1.1 against the
compact derivative), `make fullsize`
(full-size frames), `make bench-sim` (the workload in the four-state
simulator), and the project's own netlist checks `make xcheck`, `scan-flush`
and `netlist-latency`. `python3 model/gen_cases.py` rewrites the test cases
in `tests/cases/`.

`make handoff` collects the hand-off views into `build/flow/handoff/` (or
`build/flow_compact/handoff/` with `OUTLINE=compact`): the
routed GDS and DEF, the LEF abstract, Liberty timing models at the slow and
fast corners (each written in a session with that corner alone, from
constraints without driving cells), the netlist, the SPEF of each corner, the
constraints of each mode, the written pin order (`mwi_pin_order.txt`, from
`flow/pin_order.txt` or `flow/pin_order_compact.txt`) and the table of every signal pin read back from the
layout (`mwi_pins.txt`: edge, order, layer and position).

The project needs the installed `signoff` command, which is the sign-off of
this block, and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. The IHP SG13G2 kit is read from
`$PDK_ROOT`. `build/` may be a plain folder or a link to a cache.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline and
  latency, the memories, clocking, size, RTL freeze, floorplan and power grid.
- [doc/interface.rst](doc/interface.rst): ports, packets, flags, resets and
  shared resources, to verify from.
- [doc/units.rst](doc/units.rst): the signals between the units.
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run
  that decided something.
