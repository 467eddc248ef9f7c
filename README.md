# Geranium-MWI: the `mwi` partition

`mwi` is a fixed-latency mesh-warp coordinate interpolator for an automotive
surround-view SoC, in IHP SG13G2 at 160 MHz. It takes a coarse grid of source
coordinates on a 128-bit AXI4-Stream from the fabric, interpolates it
vertically and then horizontally with a 4-tap kernel of 16 phases, and sends
four source coordinate pairs per cycle to the pixel fetch engine, with the
bounding box of every 64 x 16 output tile for DRAM prefetch. A neighbour's
193-bit bus crosses the block through two pipeline stages. The block holds
about 86,000 standard cells after synthesis and seven single-port SRAMs, on a
frozen 2676.48 x 1338.12 um outline.

![routed layout](runs/layout.png)

**Status:** signed off. The whole sign-off run `signoff-2` on the finished
layout `route-4` ends in SIGNOFF PASS in both modes, and so does `signoff-3`
on the same layout from commit 1193af5 with the recorded figures compared, and the project's own
checks pass on its netlist (four-state reset, scan flush through all 20
chains, coordinate latency on the routed netlist, layout checks, TopMetal2).
RTL is frozen at commit 33885a3 and the outline is frozen. Open points are
listed at the end of this page.

## Targets and results

Figures come from the run named in each row (records in [runs/](runs/)). The
layout figures are from run `route-3`, built from commit b76b959's RTL with
the flow of the commit that records them, and judged by the whole sign-off run
in [runs/signoff.rst](runs/signoff.rst).

| target (the specification's) | result | run |
|---|---|---|
| compute clock 160 MHz at the slow corner (1.08 V, 125 C), 0.19 ns setup uncertainty, 5% derates | setup slack +0.294 ns func, +0.856 ns shift | signoff-2 |
| fabric clock 100 MHz, 0.30 ns; hold uncertainty 50 ps | hold slack +0.086 ns (fast corner), +0.322 ns (slow) | signoff-2 |
| port budgets: grid 4.5 ns, coordinates 2.5 ns, boxes 2.2 ns, pass-through 3.1 ns in and out | sdc, constrained and slack pass; port registers within 0.105 ns of the mean arrival | signoff-2 |
| 4 coordinate pairs per cycle sustained | 4000 pairs per kcycle (workload; also 1920 x 1536 and 1920 x 1080 frames) | signoff-2 bench, `make fullsize` |
| coordinate latency within 10 cycles, the same for every kernel | L = 7 on every beat, bilinear and bicubic, RTL and routed netlist | bench, [netlist-checks](runs/netlist-checks.rst) |
| pass-through: 192 bits and valid, fixed 2 cycles | checked every cycle in every bench run, through both resets | bench |
| maximum fanout 16 on datapath nets | electrical passes (the kit's limit of 8 binds) | signoff-2 |
| utilization 62% at RTL freeze | 61.9% of the frozen core by the freeze-time placed area; 65.4% finished | [route-1](runs/route-1.rst), signoff-2 |
| 2:1 outline, long side east-west, never grows | 2676.48 x 1338.12 um, aspect 2.0002 | signoff-2 |
| static IR drop 3% per rail | 0.195% worst rail, fed at the chip's assumed TopMetal2 crossings | signoff-2 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip | routing passes with top layer Metal5; no TopMetal2 shape | signoff-2, `make check_topmetal2` |
| seven SRAMs, 389,142 um2 | 389,142 um2 placed | signoff-2 |
| full scan and clock gating | 16,126 scan flip-flops in 20 chains (at most 818 each), flushed; 153 clock gates | [netlist-checks](runs/netlist-checks.rst) |
| about 109,000 cells (planned size, corrected) | 86,149 synthesized; 108,083 placed | [synth-1](runs/synth-1.rst), signoff-2 |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0 | signoff-2 |
| testbench coverage 90% | 99.9% of lines, 99.5% of branches; mutants 28 of 30 and 18 of 20 in control logic | signoff-2 |
| power (no limit) | 121.3 mW on the workload at the typical corner | signoff-2 |

## Open points

- The kit's extra DRC rules and its density rules were not run: sign-off
  leaves the extra rules out as at a release of over 10,000 cells, and no
  metal fill is drawn.
- The plan's cloning of the weight registers per multiplier group is not in
  the layout: the copies of these unreset registers left equivalence
  undecided, and timing is met without them ([runs/clones.rst](runs/clones.rst)).
- The frame limits W >= 64 (a multiple of 4) and H >= 16 are rules of this
  block that the requirements do not state; they are open with the customer.
- Four mutants survive: an SRAM capture enable on writes, the first stage of
  the fabric reset synchroniser, an idle term of the window and a kernel
  register enable. Three change no port; the second moves the first
  `grid_tready` edge after a fabric reset by one cycle, which the interface
  does not fix.
- The pointer reset of the receiver FIFO (both resets low together) is an
  asynchronous path that sign-off lists as not verified; its reasoning is in
  the RTL and the interface document.
- The equivalence and crossing checks hold `scan_en` at 0; scan is covered by
  the scan flush test, and shift timing by the shift mode.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench (`make test`: 11 runs in Verilator), the sign-off checks
of the sources (`signoff run signoff/mwi.toml --only
lock,design,bench,coverage,mutants`), a fresh synthesis with the early
sign-off of the constraints, the layout flow at full size through routing
and finishing with the floorplan check, the early sign-off on the placed
layout, the layout checks (router and antenna violations, slack of both
modes at both corners, no TopMetal2), and the equivalence of the routed
netlist with the RTL.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`finish`, `views` (each stage is redone when the content of its inputs
changes; checkpoints in `build/flow/`), `make signoff` (the whole sign-off of
the finished layout, then the project's own netlist checks), `make fullsize`
(full-size frames), `make bench-sim` (the workload in the four-state
simulator), and the project's own netlist checks `make xcheck`, `scan-flush`
and `netlist-latency`. `python3 model/gen_cases.py` rewrites the test cases
in `tests/cases/`.

`make handoff` collects the hand-off views into `build/flow/handoff/`: the
routed GDS and DEF, the LEF abstract, Liberty timing models at the slow and
fast corners (each written in a session with that corner alone, from
constraints without driving cells), the netlist, the SPEF of each corner, the
constraints of each mode, and the signal pin order (`mwi_pins.txt`: edge,
order, layer and position of every signal pin).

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
