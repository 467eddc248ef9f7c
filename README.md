# Geranium-MWI: the `mwi` partition

`mwi` is a fixed-latency mesh-warp coordinate interpolator for an automotive
surround-view SoC, in IHP SG13G2 at 160 MHz. It takes a coarse grid of source
coordinates on a 128-bit AXI4-Stream from the fabric, interpolates it
vertically and then horizontally with a 4-tap kernel of 16 phases, and sends
four source coordinate pairs per cycle to the pixel fetch engine, with the
bounding box of every 64 x 16 output tile for DRAM prefetch. A neighbour's
193-bit bus crosses the block through two pipeline stages. The block holds
about 85,000 standard cells after synthesis and seven single-port SRAMs, on a
frozen 2676.48 x 1338.12 um outline.

![routed layout](runs/layout.png)

**Status:** signed off. `make signoff` from a clean checkout of commit
10645e8 built the layout `route-6` to GDS and ended in SIGNOFF PASS (run
`signoff-5`, 28 checks, both modes, with the frozen outline's area goal), and
every own check of the project passed on it: floorplan and pin order,
TopMetal2, layout and mode timing, equivalence of the routed netlist with the
RTL, four-state reset, scan flush through all 20 chains, coordinate latency
on the routed netlist and the mutant proofs. The release run `signoff-7` of
commit cbd5c1c, on the same layout, passed the release bars, the locked
limits and the record (30 checks). Open points are listed below.

## Targets and results

Every figure comes from run `signoff-5` on layout `route-6` (commit 10645e8),
unless the row names another run; records in [runs/](runs/).

| target (the specification's) | result | run |
|---|---|---|
| compute clock 160 MHz at the slow corner (1.08 V, 125 C), 0.19 ns setup uncertainty, 5% derates | setup slack +0.479 ns func, +0.799 ns shift | signoff-5 |
| fabric clock 100 MHz, 0.30 ns; hold uncertainty 50 ps | hold slack +0.091 ns (fast corner), +0.301 ns (slow) | signoff-5 |
| port budgets: grid 4.5 ns, coordinates 2.5 ns, boxes 2.2 ns, pass-through 3.1 ns in and out | sdc, constrained and slack pass; port registers within 0.143 ns of the mean arrival | signoff-5 |
| 4 coordinate pairs per cycle sustained | 4000 pairs per kcycle (workload; also 1920 x 1536 and 1920 x 1080 frames) | signoff-5 bench, `make fullsize` |
| coordinate latency within 10 cycles, the same for every kernel | L = 7 on every beat, bilinear and bicubic, RTL and the routed netlist of route-6 | bench, [netlist-checks](runs/netlist-checks.rst) |
| pass-through: 192 bits and valid, fixed 2 cycles | checked every cycle in every bench run, through both resets | bench |
| maximum fanout 16 on datapath nets | electrical passes (the kit's limit of 8 binds) | signoff-5 |
| utilization 62% at RTL freeze | 61.9% of the frozen core by the freeze-time placed area; 65.2% finished | [route-1](runs/route-1.rst), signoff-5 |
| 2:1 outline, long side east-west, never grows | 2676.48 x 1338.12 um, aspect 2.0002; die 3,581,451 um2 (goal at most 3,581,460) | signoff-5 |
| static IR drop 3% per rail | 0.251% worst rail (3.0 mV), fed at the chip's assumed TopMetal2 crossings | signoff-5 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip | routing passes with top layer Metal5; no TopMetal2 shape | signoff-5, `make check_topmetal2` |
| west edge grid, pass-through in, clocks; east edge coordinates, box, pass-through out | every signal pin where the written pin order puts it (95,039 floorplan checks, 0 failed) | route-6, `make check_floorplan` |
| seven SRAMs, 389,142 um2 | 389,142 um2 placed | signoff-5 |
| full scan and clock gating | 16,153 scan flip-flops in 20 chains (at most 819 each), flushed; 153 clock gates (168 from release 1.1 on, see the specification's RTL freeze) | [netlist-checks](runs/netlist-checks.rst) |
| registers cloned from placed timing, slack before and after | 27 weight registers cloned, each with slack before, after repair, at placement end and routed; equivalence proved | [clones](runs/clones.rst) |
| about 109,000 cells (planned size, corrected) | 85,382 synthesized; 106,764 placed | signoff-5 |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0; extra rules 0 markers; density only with the chip's fill (11 rules listed as pending) | signoff-5, extra-rule runs in [signoff](runs/signoff.rst) |
| testbench coverage 90% | 99.9% of lines, 99.5% of branches; mutants 29 of 30 and 18 of 20 in control logic | signoff-5 |
| power (no limit) | 122.8 mW on the workload at the typical corner | signoff-5 |

## Release 1.0

Release 1.0 is commit cbd5c1c. From a clean checkout of it beside the locked
limits, `make signoff SIGNOFF_ARGS=--release` rebuilt the layout `route-6`
(the same routed DEF and netlist as run `signoff-5` of commit 10645e8; no
design file changed in between) and ended in SIGNOFF PASS with every own
check passed (run `signoff-7`), `make handoff` wrote the views, and the
extra-rule and density run of `signoff/mwi_decks.toml` judged its GDS. Later
commits change only records and documents. Every figure of the table above
comes from that layout.

| view (`build/flow/handoff/`) | size |
|---|---|
| `mwi.gds`, routed layout with the kit's cells and SRAMs | 147,099,326 bytes |
| `mwi.def`, routed layout | 138,291,887 bytes |
| `mwi.lef`, abstract | 284,746 bytes |
| `mwi_slow.lib`, `mwi_fast.lib`, timing views, one corner a session | 2,465,373 and 2,543,312 bytes |
| `mwi.v`, netlist | 22,668,161 bytes |
| `mwi_slow.spef`, `mwi_fast.spef`, parasitics | 123,319,302 bytes each |
| `mwi_func.sdc`, `mwi_shift.sdc`, `mwi_crossings.sdc`, constraints by mode | 3,374, 3,072 and 3,618 bytes |
| `mwi_pin_order.txt`, the written pin order; `mwi_pins.txt`, 772 pins read back | 1,873 and 50,381 bytes |

Closed in this release: the whole sign-off at the frozen outline, the
register cloning record and the netlist latency record in runs/, the written
pin order held by the floorplan check, the hand-off views, and the kit's
extra DRC rules (0 markers on the release checkout's GDS, 3,830 s).
Open, with the reasons in the list below: metal fill (the kit's density
rules, OPEN with their 11 rows in `signoff/pending`), the frame limits, three
mutant survivors with written arguments, the FIFO pointer reset path, and the
two-step equivalence proof of the netlist with copies.

## Open points

- The block holds no metal fill. The kit's density rules on its GDS find
  Metal1 to Metal5, TopMetal1 and TopMetal2 under their minimum density;
  the chip's fill must bring them into range
  ([integration notes](doc/integration.rst)). The 11 rules stand in
  `signoff/pending` for the `mwi-decks` configuration, whose run is
  therefore OPEN, not PASS.
- The frame limits W >= 64 (a multiple of 4) and H >= 16 are rules of this
  block that the requirements do not state; they are open with the customer.
- Three mutants survive (14, 103, 110; 14, 106, 111 in the draw of the
  release 1.1 RTL). The design review gives for each the
  argument and the run that shows it changes no port: mutant 14 rests on
  simulation of every bench run, not on a proof; 103 and 110 on proofs under
  stated assumptions.
- The pointer reset of the receiver FIFO (both resets low together) is an
  asynchronous path that sign-off lists as not verified; its reasoning is in
  the RTL and the interface document.
- eqcheck does not decide the routed netlist with its register copies
  directly (exit 2 in every mode tried). The equivalence is proved in two
  steps: a structural check that each copy takes the same data, clock, reset
  and scan enable as its original, then eqcheck on the netlist with the
  copies merged ([clones](runs/clones.rst)). The sign-off's own equivalence
  check passes on the netlist with copies.
- The equivalence and crossing checks hold `scan_en` at 0; scan is covered by
  the scan flush test, and shift timing by the shift mode.
- The timing views of `route-6` do not reproduce the sign-off's timing
  (`make compare_views`, [views of route-6](runs/views-route-6.rst)): 6,149
  of 6,152 port arcs are pessimistic by more than 5 ps, by up to 114 ps,
  because the views were written from the kit's cell Liberty (revision
  0.1.4) and the sign-off reads the flow platform's copy (revision 0.1.3).
  With revision 0.1.4 in the flat timing the views agree within 4 ps, but
  for `err_flags[3]` (up to 15 ps).
- No locked limit misstates the requirements, so none stands in
  `signoff/pending` for that reason.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench (`make test`: 35 runs in Verilator, 24 of them from a
random start state), the sign-off checks
of the sources (`signoff run signoff/mwi.toml --only
lock,design,bench,coverage,mutants`), a fresh synthesis with the early
sign-off of the constraints, the layout flow at full size through routing
and finishing with the floorplan check, the early sign-off on the placed
layout, the layout checks (router and antenna violations, slack of both
modes at both corners, no TopMetal2), and the equivalence of the routed
netlist with the RTL.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`, `views` (each stage is redone when the content of its inputs
changes; checkpoints in `build/flow/`), `make signoff` (the flow to GDS with
its views, the whole sign-off, then every own check of the layout and its
netlist, with a summary of what failed; `SIGNOFF_ARGS=--record` or
`--release` are passed to the sign-off), `make fullsize`
(full-size frames), `make bench-sim` (the workload in the four-state
simulator), and the project's own netlist checks `make xcheck`, `scan-flush`
and `netlist-latency`. `python3 model/gen_cases.py` rewrites the test cases
in `tests/cases/`.

`make handoff` collects the hand-off views into `build/flow/handoff/`: the
routed GDS and DEF, the LEF abstract, Liberty timing models at the slow and
fast corners (each written in a session with that corner alone, from
constraints without driving cells), the netlist, the SPEF of each corner, the
constraints of each mode, the written pin order (`mwi_pin_order.txt`, from
`flow/pin_order.txt`) and the table of every signal pin read back from the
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
