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
netlist in a die 10% smaller. A 2048-wide derivative takes frames up to
2048 x 1536 with 512-word SRAMs, from the same RTL with one define
(`MWI_WIDE`, in its design description `design_wide.json`), in an outline
of its own. Every layout holds spare-cell clusters, so
that a late logic fix can go into the chip in metal only. The procedure
repairs the fix's timing and scans its new flip-flops in metal, and was
rehearsed on each of the four layouts, each ECO layout with a sign-off
configuration of its own:

| layout | compute clock at the slow corner | outline | sign-off configuration | constraints | layout |
|---|---|---|---|---|---|
| 160 MHz | 6.25 ns | 2676.48 x 1338.12 um | `signoff/mwi.toml` | `constraints/mwi_func.sdc`, `mwi_shift.sdc` | `make signoff`, `build/flow/` |
| 180 MHz | 5.555 ns | 2676.48 x 1338.12 um | `signoff/mwi_180.toml` | `constraints/mwi_180_func.sdc`, `mwi_180_shift.sdc` | `make signoff_180`, `build/flow_180/` |
| compact derivative | 6.25 ns | 2537.28 x 1270.08 um | `signoff/mwi_compact.toml` | those of the 160 MHz grade | `make signoff OUTLINE=compact`, `build/flow_compact/` |
| 2048-wide derivative | 6.25 ns | 2850.24 x 1425.06 um | `signoff/mwi_wide.toml` | those of the 160 MHz grade | `make signoff VARIANT=wide`, `build/flow_wide/` |
| ECO rehearsal on the 160 MHz grade (not released) | 6.25 ns | the 160 MHz grade's | `signoff/mwi_eco.toml` | those of the 160 MHz grade | `make signoff_eco`, `build/eco/flow/` |
| ECO rehearsal on the 180 MHz grade (not released) | 5.555 ns | the 180 MHz grade's | `signoff/mwi_180_eco.toml` | those of the 180 MHz grade | `make signoff_eco GRADE=180`, `build/eco/flow_180/` |
| ECO rehearsal on the compact derivative (not released) | 6.25 ns | the compact derivative's | `signoff/mwi_compact_eco.toml` | those of the 160 MHz grade | `make signoff_eco OUTLINE=compact`, `build/eco/flow_compact/` |
| ECO rehearsal on the 2048-wide derivative (not released) | 6.25 ns | the derivative's | `signoff/mwi_wide_eco.toml` | those of the 160 MHz grade | `make signoff_eco VARIANT=wide`, `build/eco_wide/flow/` |

![routed layout of the 160 MHz grade, release 1.7 (drawn from build/flow/5_finish.def by flow/picture.tcl, as runs/spares.rst gives for release 1.4)](runs/layout-r17-160.png)

**Status:** release 1.7 (commit 54da690): the parser mended so that only a
packet's first beat can start a configuration packet, the four layouts
built again from the mended RTL, and the rehearsed metal-only ECO on each of
them, every one signed off with its goals. Each passed its `--release`
sign-off with every own check (runs `signoff-17`, `signoff-180-8`,
`signoff-compact-9`, `signoff-wide-5` at f5e5746 from a clean checkout with
`build/` empty; `signoff-eco-6`, `signoff-eco-180-4`,
`signoff-eco-compact-3` and `signoff-eco-wide-3` at 54da690); see Release
1.7 below. After release 1.7 a bench of the RTL's scan outputs was added,
with no change to the RTL or the layouts (below). Open points are listed
below.

## Targets and results, 160 MHz grade

Every figure comes from run `signoff-17`, the release run of release 1.7
(`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
f5e5746), unless the row names another run. Release 1.6's figures (run
`signoff-15`, the layout of releases 1.4 to 1.6) are in brackets.

| target (the specification's) | result | run |
|---|---|---|
| compute clock 160 MHz at the slow corner (1.08 V, 125 C), 0.19 ns setup uncertainty, 5% derates | setup slack +0.334 ns func, +0.902 ns shift (+0.306, +0.771) | signoff-17 |
| fabric clock 100 MHz, 0.30 ns; hold uncertainty 50 ps | hold slack +0.074 ns (fast corner), +0.221 ns (slow) (+0.069, +0.250) | signoff-17 |
| port budgets: grid 4.5 ns, coordinates 2.5 ns, boxes 2.2 ns, pass-through 3.1 ns in and out | sdc, constrained and slack pass; port registers within 0.178 ns of the mean arrival (0.187) | signoff-17 |
| 4 coordinate pairs per cycle sustained | 4000 pairs per kcycle (workload; also 1920 x 1536 and 1920 x 1080 frames) | signoff-17 bench, `make fullsize` |
| coordinate latency within 10 cycles, the same for every kernel | L = 7 on every beat, bilinear and bicubic, RTL and the routed netlist | bench, signoff-17 own checks |
| pass-through: 192 bits and valid, fixed 2 cycles | checked every cycle in every bench run, through both resets | bench |
| maximum fanout 16 on datapath nets | electrical passes (the kit's limit of 8 binds) | signoff-17 |
| utilization 62% at RTL freeze | 61.9% of the frozen core by the freeze-time placed area; 63.8% finished, spares included (63.6%) | [route-1](runs/route-1.rst), signoff-17 |
| 2:1 outline, long side east-west, never grows | 2676.48 x 1338.12 um, aspect 2.0002; die 3,581,451 um2 (goal at most 3,581,460) | signoff-17 |
| static IR drop 3% per rail | 0.280% worst rail (3.4 mV), at a pass-through input buffer of the west edge, fed at the chip's assumed TopMetal2 crossings (0.109%, 1.3 mV) | signoff-17 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip | routing passes with top layer Metal5; no TopMetal2 shape | signoff-17, `make check_topmetal2` |
| west edge grid, pass-through in, clocks; east edge coordinates, box, pass-through out | every signal pin where the written pin order puts it | signoff-17, `make check_floorplan` |
| seven SRAMs, 389,142 um2 | 389,142 um2 placed | signoff-17 |
| full scan and clock gating | 16,125 scan flip-flops in 20 chains (at most 818 each), flushed; 135 spare flip-flops outside the chains; 168 clock gates | signoff-17 own checks |
| registers cloned from placed timing, slack before and after | 22 weight registers cloned, each with slack before, after repair, at placement end and routed; equivalence proved | `build/flow/clones.rpt`, signoff-17 |
| about 109,000 cells (planned size, corrected) | 84,365 synthesized; 102,096 placed, 2,160 of them spare cells (84,386; 102,327) | signoff-17 |
| spare cells for a metal-only fix | 135 clusters of 16 cells, 2.1% of the placed cells; 99% of the sites within 120 um of a cluster | `runs/spares-r17-160.inc` (`make spare_table`), [spare cells](runs/spares.rst) |
| the rehearsed fix as a metal-only ECO | 18 spare gates and 1 spare flip-flop, stitched into chain 9 (818); no repair needed; sign-off setup +0.117 ns at the patch's endpoint, which the flow reads at +0.393 ns (open points), hold +0.074 ns, 114.89 mW; 9 masks; frozen 7 of 7; SIGNOFF PASS with every own check | signoff-eco-6, [ECO rehearsal](runs/eco.rst) |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0; extra rules and density ran on release 1.4's layout only (0 extra-rule markers; 11 density rules listed as pending) | signoff-17, extra-rule run in [signoff](runs/signoff.rst) |
| testbench coverage 90% | 99.9% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 in control logic | signoff-17 |
| release 1.1: workload power at most 116.7 mW (typical corner), 5% below release 1.0 | 114.88 mW (114.32) | signoff-17 |

## Targets and results, 180 MHz grade

Every figure comes from run `signoff-180-8`, the release run of release 1.7
(`make signoff GRADE=180 SIGNOFF_ARGS=--release` from a clean checkout of
commit f5e5746), unless the row names another run; release 1.6's figures
(run `signoff-180-7`) are in brackets. The runs that led to the grade are in
[speed baseline](runs/speed-baseline.rst) and [180 MHz grade](runs/speed-180.rst),
and release 1.4's in [spare cells](runs/spares.rst).

| target | result | run |
|---|---|---|
| compute clock 180 MHz (5.555 ns) at the slow corner, 0.19 ns setup uncertainty, 5% derates | setup slack +0.128 ns func, +0.575 ns shift (+0.145, +0.729) | signoff-180-8 |
| fabric clock 100 MHz, 0.30 ns; hold uncertainty 50 ps | hold slack +0.060 ns (fast corner), +0.244 ns (slow) (+0.059, +0.228) | signoff-180-8 |
| port budgets as at 160 MHz, in ns; crossings bounded by one period, 5.555 ns | sdc, constrained and slack pass; port registers within 0.156 ns of the mean arrival (0.122) | signoff-180-8 |
| function, latency L = 7 and 4 pairs per cycle as at 160 MHz; the locked testbench unchanged | 4000 pairs per kcycle with the bench's clock at 5.555 ns; L = 7 on the routed netlist, bilinear and bicubic | signoff-180-8 and its own checks |
| workload power at most 138.2 mW at 180 MHz (release 1.0's energy per pair) | 130.13 mW (127.95), typical corner | signoff-180-8 |
| frozen outline, seven SRAMs and the 160 MHz grade's pins | 2676.48 x 1338.12 um; the floorplan check passes; the LEF's 774 pins equal the 160 MHz grade's | signoff-180-8 own checks, `make views_180` |
| static IR drop 3% per rail | 0.155% worst rail (1.9 mV) (0.161%, 1.9 mV) | signoff-180-8 |
| maximum fanout 16; layers; TopMetal2 left to the chip | electrical and routing pass; no TopMetal2 shape | signoff-180-8 |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0; extra rules and density ran on release 1.4's layout only (0 extra-rule markers; 11 density rules listed as pending) | signoff-180-8, extra-rule run in [signoff](runs/signoff.rst) |
| registers cloned from placed timing, slack before and after | 36 weight registers cloned (39); worst +0.039 ns at placement end | `build/flow_180/clones.rpt` |
| cells within the locked ceiling | 85,583 synthesized; 103,229 placed (102,732), 2,160 of them spare cells; cell area 1,867,203 um2 (1,853,342); utilization 64.2% (63.8%) | signoff-180-8 |
| spare cells for a metal-only fix | 135 clusters of 16 cells, 2.1% of the placed cells; 99% of the sites within 110 um of a cluster (120 um) | `runs/spares-r17-180.inc` (`make spare_table`), [spare cells](runs/spares.rst) |
| the rehearsed fix as a metal-only ECO | 18 spare gates and 1 spare flip-flop, chain 6 (819); no repair needed (the patch's endpoint +0.224 ns in the flow); sign-off setup +0.058 ns, hold +0.060 ns, 130.15 mW; 9 masks; frozen 7 of 7; SIGNOFF PASS with every own check | signoff-eco-180-4, [ECO rehearsal](runs/eco.rst) |
| testbench coverage 90%, mutants | 99.9% of lines, 99.2% of branches; mutants 29 of 30 and 18 of 20 | signoff-180-8 |
| hand-off views, compared with sign-off | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode, pin order, scan description; all 6,152 port arcs within 3.7 ps | [views of release 1.7](runs/views-1.7.rst) |

## Targets and results, compact derivative

Every figure comes from run `signoff-compact-9`, the release run of release
1.7 (`make signoff OUTLINE=compact SIGNOFF_ARGS=--release` from a clean
checkout of commit f5e5746), unless the row names another run; release
1.6's figures (run `signoff-compact-8`) are in brackets. The area baseline
is in [area of release 1.1's layout](runs/area-baseline.rst), the
derivative's runs in [compact derivative](runs/compact.rst), and release
1.4's in [spare cells](runs/spares.rst).

| target | result | run |
|---|---|---|
| die at most 3,223,300 um2, 90% of release 1.1's, 2:1, long side east-west | 2537.28 x 1270.08 um, 3,222,549 um2, aspect 1.998 | signoff-compact-9 |
| workload power at most 116.7 mW, release 1.1's goal | 114.15 mW (114.04) | signoff-compact-9 |
| the 160 MHz grade's locked limits, constraints, port budgets, netlist and testbench | lock, design and bench pass with the locked testbench; the same synthesized netlist (84,365 cells) | signoff-compact-9 |
| compute clock 160 MHz at the slow corner, fabric clock 100 MHz, uncertainties and derates | setup +0.313 ns func, +0.878 ns shift (+0.223, +0.867); hold +0.069 ns fast, +0.235 ns slow (+0.073, +0.239) | signoff-compact-9 |
| port budgets; port registers near the mean arrival | sdc, constrained and slack pass; port registers within 0.153 ns of the mean arrival (0.173) | signoff-compact-9 |
| pins on the 160 MHz grade's edges, layer and order, positions written down | the floorplan check holds the layout to `flow/pin_order_compact.txt` and that file to the released order | signoff-compact-9 own checks |
| static IR drop 3% per rail, fed at the chip's assumed TopMetal2 crossings | 0.124% worst rail (1.5 mV), 175 VDD and 150 VSS feed points (0.176%, 2.1 mV) | signoff-compact-9 |
| seven SRAMs; signals on Metal1 to Metal5, TopMetal2 left to the chip | 389,142 um2 placed; routing passes, no TopMetal2 shape | signoff-compact-9 |
| cells and wires | 101,786 placed cells (102,266), 2,032 of them spare cells, cell area 1,846,054 um2 (1,846,201), utilization 70.7% (70.7%), signal wires 6,114,529 um (6,040,781) | signoff-compact-9 |
| spare cells for a metal-only fix | 124 clusters of 16 cells, 1.9% of the placed cells (127, 2.0%); 99% of the sites within 155 um of a cluster, up to 237 um (107, 149 um): the new placement's kernel-table area, which gets no cluster, covers 4 grid points (1) | `runs/spares-r17-compact.inc` (`make spare_table`), [spare cells](runs/spares.rst) |
| the rehearsed fix as a metal-only ECO | 18 spare gates and 1 spare flip-flop, chain 6 (819); the patch took `_1805_` to 9 loads, and the repair step's fanout lever put 2 of them behind a spare `buf_4` (design review, E12); sign-off setup +0.313 ns, hold +0.069 ns, 114.16 mW, electrical passes; 9 masks; frozen 7 of 7; SIGNOFF PASS with every own check | signoff-eco-compact-3, [ECO rehearsal](runs/eco.rst) |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0; extra rules and density ran on release 1.4's layout only (0 extra-rule markers; 11 density rules listed as pending) | signoff-compact-9, extra-rule run in [signoff](runs/signoff.rst) |
| registers cloned from placed timing, slack before and after | 29 weight registers cloned (23); worst +0.417 ns at placement end | `build/flow_compact/clones.rpt` |
| coverage and mutants | 99.9% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 | signoff-compact-9 |
| every own check of the project | floorplan and pin order, TopMetal2, layout and mode timing with the stage-1 slew, equivalence, four-state reset, scan flush of 20 chains, coordinate latency L = 7, mutant proofs | signoff-compact-9 own checks |
| hand-off views, compared with sign-off | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode, the derivative's pin order and pin table, scan description; all 6,152 port arcs within 3.5 ps | [views of release 1.7](runs/views-1.7.rst) |

## Targets and results, 2048-wide derivative

The derivative's requirement is in the specification (section 2048-wide
derivative), its locked limits in `signoff/mwi_wide.limits.toml`, and its
runs in [2048-wide derivative](runs/wide.rst). Every figure comes from run
`signoff-wide-5`, the release run of release 1.7 (`make signoff
VARIANT=wide SIGNOFF_ARGS=--release` from a clean checkout of commit
f5e5746, layout `r17-wide`), unless the row names another run; release
1.6's figures (run `signoff-wide-4`, layout `wide-4`) are in brackets.

| target | result | run |
|---|---|---|
| frames up to 2048 x 1536, W a multiple of 4; W over 2048 refused; spacing 8, 16, 32; bit-exact to the model | the derivative's cases (`tests/cases_wide`): 2048-wide frames at S = 8 (Gx = 259), 16 and 32, bilinear and bicubic, W = 2052 refused, 1924 and 2048 accepted, all three resets, the packet start; 12 of 12 runs pass on the RTL, and on the synthesized and the routed netlist | signoff-wide-5 bench and gatesim |
| latency L = 7, 4 pairs per cycle, the locked testbench unchanged | 4000 pairs per kcycle; L = 7 on every beat on the routed netlist with the derivative's cases; 2048 x 1536 at S = 8 in `make fullsize` | signoff-wide-5, own checks |
| compute clock 160 MHz at the slow corner, fabric clock 100 MHz, the 160 MHz grade's uncertainties, derates and port budgets | setup +0.088 ns func, +0.888 ns shift (+0.136, +0.988); hold +0.061 ns fast, +0.245 ns slow (+0.065, +0.234); port registers within 0.140 ns of the mean arrival (0.195) | signoff-wide-5 |
| SRAM read of up to 6.69 ns in a 6.25 ns period (design review W1) | SRAM clock lead planned at 1.4 ns, 1.18 to 1.70 ns after routing (1.41 to 1.62); worst read-data setup +0.088 ns (B2, the block's worst path; +0.26), worst SRAM input setup +0.555 ns (+0.54) | r17-wide (`make sram_timing VARIANT=wide`), signoff-wide-5 |
| seven 512x32 and two 512x16 SRAMs, 648,658 um2 (locked goal) | 648,658 um2 placed; each ping-pong half a 512x32 and a 512x16 side by side | signoff-wide-5 |
| 2:1 outline, long side east-west, set at RTL freeze from the placed area at 62%, never grows | 373 rows of 5898 sites from run wide-place-1 (62.0%); die 2850.24 x 1425.06 um, 4,061,763 um2 (goal at most 4,061,770), aspect 2.000 | signoff-wide-5 |
| workload power at most 122.5 mW (typical corner) | 120.45 mW (121.11), SRAMs 19.89 mW | signoff-wide-5 |
| pins on the 160 MHz grade's edges, layer and order | the floorplan check holds the layout to `flow/pin_order_wide.txt` and that file to the released order | signoff-wide-5 own checks |
| static IR drop 3% per rail, fed at the chip's assumed TopMetal2 crossings | 0.169% worst rail (2.0 mV), 224 VDD and 196 VSS feed points (0.209%, 2.5 mV) | signoff-wide-5 |
| maximum fanout 16; signals on Metal1 to Metal5, TopMetal2 left to the chip | electrical and routing pass; no TopMetal2 shape | signoff-wide-5 |
| cells within the locked ceiling of 220,000 | 86,704 synthesized; 105,545 placed (105,175), 2,160 of them spare cells; cell area 1,886,475 um2 (1,882,885); utilization 63.5% finished (63.4%) | signoff-wide-5 |
| spare cells for a metal-only fix | 135 clusters of 16 cells, 2.05% of the placed cells; 99% of the sites within 132 um of a cluster, up to 174 um (136, 183 um) | `runs/spares-r17-wide.inc` (`make spare_table`), [spare cells](runs/wide.rst) |
| the rehearsed fix as a metal-only ECO | 19 spare gates and 1 spare flip-flop, chain 9 (830); one load split behind a spare `buf_2` took the patch's endpoint from +0.117 to +0.463 ns in the flow; sign-off setup +0.088 ns (B2's read, the base layout's), hold +0.061 ns, 120.47 mW; 9 masks; frozen 7 of 7; SIGNOFF PASS with every own check | signoff-eco-wide-3, [ECO rehearsal](runs/eco.rst) |
| DRC and LVS | DRC 0 markers (main rules), LVS pass, router 0; extra rules and density ran on release 1.5's layout only | signoff-wide-5 |
| coverage and mutants | 99.9% of lines, 99.0% of branches; mutants 29 of 30 and 18 of 20 | signoff-wide-5 |
| every own check of the project | floorplan and pin order, TopMetal2, layout and mode timing with the stage-1 slew, equivalence, four-state reset, scan flush, coordinate latency L = 7, mutant proofs (mutant 15 for the derivative) | signoff-wide-5 own checks |

## After release 1.7: the RTL's scan outputs

No test read the RTL's `scan_out`, which the RTL ties low until the chains
are stitched (interface document, section Ports): the top-level bench also
runs on the finished netlist, where the chains drive it, and the
equivalence removes it from both designs. An RTL that tied `scan_out` high
passed every test of CI (design review, T1).

- **Scan-output bench.** `tests/unit/scan_ports_tb.sv` drives the RTL with
  random inputs with both resets low, in the functional mode with reset
  pulses, in the shift mode (`test_mode` high, both clocks at 40 ns,
  `scan_en` shifting and capturing) and in the functional mode again. It
  fails when any bit of `scan_out` is not 0 at an edge of either clock or
  when `scan_out` changes. `make test` runs it for seeds 1 and 2 (10,713
  checks each).
- **Seen to fail.** With the RTL tying `scan_out` high
  (`tests/faults/scan_out_tied_high.patch`) it fails from time 0 in both
  seeds, while the 36 runs of the top-level bench and the receiver bench
  still pass.
- **Planted fault.** Every sign-off configuration that includes
  `signoff/mwi_design.toml` (both grades, the compact derivative, their ECO
  and deck configurations) plants that patch as the fault
  `scan_out_tied_high`, and the faults check requires the bench to fail.
  CI runs it on `signoff/mwi.toml`.
- **Runs** at commit 4539e54:
  - `signoff-18`: `make signoff SIGNOFF_ARGS=--release` in a clean clone
    with `build/` empty: SIGNOFF PASS, 30 checks with faults, all 8 own
    checks, about 24 minutes for the sign-off command. The layout rebuilt
    bit for bit (DEF a11c9f29db14, as `signoff-17`), and its setup, hold,
    power and cell counts equal `signoff-17`'s: setup +0.334 ns, hold
    +0.074 ns, 114.88 mW. No lock folder lies beside the clone, so its lock
    check had nothing to compare and was not applicable.
  - `signoff run --only faults` and `--only lock` on `signoff/mwi.toml`,
    `mwi_180.toml`, `mwi_compact.toml`, `mwi_eco.toml`, `mwi_180_eco.toml`
    and `mwi_compact_eco.toml` in the working checkout: each PASS (faults 15
    to 24 s; the commits are in runs/signoff.rst). The other configurations were not run whole again; their
    layouts, RTL and bench are release 1.7's.
  - CI (`bash .ci/run`) on a clean clone of 4539e54 with an empty HOME:
    passed in 38.3 minutes (2,300 s), beside `signoff-18`.

## Release 1.7

Release 1.7 is commit 54da690. It mends the parser: while no configuration
was active, a beat further into a grid packet that held the marker with
`grid_tuser` set was taken for a configuration header, so a grid row could
become the active configuration and the rows behind it a frame. Now only a
packet's first beat can start one: after a reset the first beat accepted
once `grid_tready` has risen, then each beat after `grid_tlast` (interface
document, section Resets). The fix is one flip-flop, so each of the four
layouts was built again from the mended RTL with the same flow, outline,
pins, SRAMs and settings, and signed off; the rehearsed ECO ran again on
each new layout and was signed off too. The four layouts' release runs
ran at f5e5746 from a clean checkout with `build/` empty, one after the
other. The first ECO release run there failed the sign-off's limit of
twelve bench runs (below), so the ECO's patches changed at 54da690, and the
four ECO release runs ran at 54da690 in the same checkout, whose build
held the four layouts of f5e5746: 54da690 changes only the ECO's patches,
`eco/eco.mk`, records and documents, none of which the four layouts' stages
read, so their stages were current and not run again.

| run | commit | command | result | figures | time |
|---|---|---|---|---|---|
| `signoff-17` | f5e5746 | `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.334, hold +0.074 ns, 114.88 mW | 21.0 min |
| `signoff-180-8` | f5e5746 | `make signoff GRADE=180 SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_180: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.128, hold +0.060 ns, 130.13 mW | 21.7 min |
| `signoff-compact-9` | f5e5746 | `make signoff OUTLINE=compact SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.313, hold +0.069 ns, 114.15 mW | 19.2 min |
| `signoff-wide-5` | f5e5746 | `make signoff VARIANT=wide SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.088, hold +0.061 ns, 120.45 mW | 19.8 min |
| `signoff-eco-6` | 54da690 | `make signoff_eco SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.117, hold +0.074 ns, 114.89 mW | 18.3 min |
| `signoff-eco-180-4` | 54da690 | `make signoff_eco GRADE=180 SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_180_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.058, hold +0.060 ns, 130.15 mW | 23.0 min |
| `signoff-eco-compact-3` | 54da690 | `make signoff_eco OUTLINE=compact SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_compact_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.313, hold +0.069 ns, 114.16 mW | 22.2 min |
| `signoff-eco-wide-3` | 54da690 | `make signoff_eco VARIANT=wide SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_wide_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.088, hold +0.061 ns, 120.47 mW | 27.4 min |

After the runs, `make handoff`, `make views_180` (lef_pins PASS, 774 pins), `make handoff
OUTLINE=compact` and `make handoff VARIANT=wide` wrote the views of the four
layouts. The figures of each run are in `runs/figures-signoff-17.tsv` and
the others of this release.

Two release runs failed first. The 160 MHz grade's at commit 0985161 passed
every check and all 8 own checks but the record: the count of excepted endpoints
(15536 against 15534), which the record holds exactly. Commit f5e5746 renews
that row for each configuration from `--only exceptions --record` runs on the
same layouts, as 0985161 renewed the slack rows from `--only slack --record`
runs; every other row is release 1.6's, and each release run held its
figures within 2% of them. The 160 MHz ECO's at f5e5746 (`signoff-eco-5`)
failed only the design check: with `test=packet_start` the released bench
lists hold twelve runs, the sign-off's most, and the ECO added
`test=width_rule` as a thirteenth. The ECO's width-rule scenarios now run
inside its case `errors` ([ECO record](runs/eco.rst), release 1.7).

Release 1.6's layouts and ECO layouts are no longer what the build makes.
They rebuild at commit 1ceafcd (release 1.6's records; the release commit
is 75e6858) with the same make commands, and release 1.6 below gives their
figures. Every script and patch of the ECO applies to the new layouts and
stays in the build and in CI; none is left that only the old layouts need.

Layouts (DEF digests; each release run rebuilt the layout of its
development run bit for bit):

| layout | DEF of release 1.7 | DEF of release 1.6 | ECO DEF of release 1.7 |
|---|---|---|---|
| 160 MHz | a11c9f29db14 | 8c674ff28b55 | 4f98ce26ef81 |
| 180 MHz | a95334b49e2b | 7af3c6ac5e91 | 54be45d12555 |
| compact | 6889cf7880e7 | 2ed3a47f3c44 | ac3edd4c096e |
| 2048-wide | 3efd1dd2da02 | 22b87893bec6 | c1447a795d19 |

ECO by layout (runs `eco-17-*`, the same ECO DEFs as the release runs; every
figure of the stage is in the generated table of the [ECO record](runs/eco.rst),
release 1.7):

| layout | patch | repair | the patch's worst setup in the flow: routed patch, after repair | sign-off setup / hold | new flip-flop | nets routed again by the stage |
|---|---|---|---|---|---|---|
| 160 MHz | 18 gates, 1 flip-flop | none needed | +0.393, +0.393 ns | +0.117 / +0.074 ns | chain 9, 817 to 818 | 47 |
| 180 MHz | 18 gates, 1 flip-flop | none needed | +0.224, +0.224 ns | +0.058 / +0.060 ns | chain 6, 818 to 819 | 50 |
| compact | 18 gates, 1 flip-flop | fanout: 2 of `_1805_`'s 9 loads behind a spare `buf_4` | +0.684, +0.681 ns | +0.313 / +0.069 ns (the base's) | chain 6, 818 to 819 | 45 |
| 2048-wide | 19 gates, 1 flip-flop | 1 load split behind a spare `buf_2` | +0.117, +0.463 ns | +0.088 / +0.061 ns (the base's) | chain 9, 829 to 830 | 52 |

What changed:

- RTL (`rtl/mwi_parser.sv`): `packet_first` marks the next beat read as a
  packet's first; a reset and `rx_flush` set it, each pop loads `rx_last`,
  and the header check while no configuration is active requires it. In
  IDLE the last beat read always ended a packet, which the receiver bench
  asserts.
- Tests: the model follows the same rule, and every earlier case
  regenerates bit for bit. The new case `packet_start` (run
  `+test=packet_start +seed=13` of the bench, in the released and the
  derivative's lists) holds a header-like beat at several places of a grid
  row, behind an invalid configuration, after each reset and after `rst_n`
  with the source carrying on, with `grid_tlast` eight beats after it, and
  the one exception that the interface states. Built with the parser of
  release 1.6 the bench fails the case at its first scenario. `make test`
  runs 36 bench runs and now also the receiver bench (design review, P1).
- Documents: the interface document states which beat is a packet's first
  after each reset. Two false statements are corrected (the box room at 31
  tiles; the gaps of narrow frames), and the interface document and the
  integration notes close the gaps that a reader met: pending frames, bits
  3 and 4, short and long rows, the clocks, the ready windows at 180 MHz,
  the frame turn at the ports, the order of boxes and coordinates, and the
  block's lack of decoupling cells.
- ECO: the patches are brought onto the new sources, and the ECO's document
  patch now also makes the derivative's sections follow W a multiple of 16.
  The repair step holds every net to the cells' fanout limit of 8: on the
  compact derivative the patch took a net to 9 loads, and the sign-off's
  electrical check failed until a spare buffer took two of them (design
  review, E12; [ECO record](runs/eco.rst), release 1.7).
- The integration notes' interface timing tables, clock arrivals and views
  comparison are those of the new layouts.
- CI passed on a clean clone with an empty HOME at commit 0985161 in 29.5
  minutes (1,767 s) and at 54da690 in 27.9 minutes (1,675 s), each with a
  sign-off run beside it.

## Release 1.6

Release 1.6 is commit 75e6858. It makes the metal-only ECO a production
procedure: the ECO stage now repairs the fix's timing with spare cells and
stitches its new flip-flop into a scan chain, both in metal only, and the
procedure is rehearsed and signed off on each of the four layouts. The four
released layouts keep their RTL, netlists, constraints, pin orders,
outlines, SRAMs and layouts, and each rebuilt bit for bit (DEF
8c674ff28b55, 7af3c6ac5e91, 2ed3a47f3c44 and 22b87893bec6). From a clean
checkout with `build/` empty, one after the other:

| run | command | result | figures | time |
|---|---|---|---|---|
| `signoff-15` | `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.306, hold +0.069 ns, 114.32 mW | 22.7 min |
| `signoff-180-7` | `make signoff GRADE=180 SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_180: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.145, hold +0.059 ns, 127.95 mW | 22.1 min |
| `signoff-compact-8` | `make signoff OUTLINE=compact SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.223, hold +0.073 ns, 114.04 mW | 19.7 min |
| `signoff-wide-4` | `make signoff VARIANT=wide SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults; make signoff: sign-off command and 8 own checks run; failed: none | setup +0.136, hold +0.065 ns, 121.11 mW | 21.7 min |
| `signoff-eco-4` | `make signoff_eco SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.306, hold +0.069 ns, 114.33 mW | 20.9 min |
| `signoff-eco-180-3` | `make signoff_eco GRADE=180 SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_180_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.064, hold +0.059 ns, 127.96 mW | 21.8 min |
| `signoff-eco-compact-2` | `make signoff_eco OUTLINE=compact SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_compact_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.208, hold +0.073 ns, 114.05 mW | 20.8 min |
| `signoff-eco-wide-2` | `make signoff_eco VARIANT=wide SIGNOFF_ARGS=--release` | SIGNOFF PASS mwi_wide_eco: 31 passed; not applicable: rebuilt, levels, faults; make signoff_eco: sign-off command and 7 own checks run; failed: none | setup +0.136, hold +0.065 ns, 121.12 mW | 24.2 min |

After the runs, `make handoff`, `make views_180` (lef_pins PASS, 774 pins), `make handoff OUTLINE=compact` and `make handoff VARIANT=wide` wrote the views of the four layouts, each with its scan description `mwi_scan.def`.
Each release run's figures equal those of the run before it on the same
layout (`signoff-14`, `signoff-180-6`, `signoff-compact-7`,
`signoff-wide-3`; the ECO record runs `signoff-eco-180-2`,
`signoff-eco-compact-1` and `signoff-eco-wide-1`), the RTL simulation time
aside (`runs/figures-signoff-15.tsv` and the others of this release; [sign-off](runs/signoff.rst)).

ECO by layout (runs `eco-16-*` and the ECO release runs; the generated
table of every figure is in the [ECO record](runs/eco.rst)):

| layout | patch | repair | the patch's worst setup in the flow: routed patch, after repair | sign-off setup / hold | new flip-flop | nets routed again: stage / sign-off | masks | stage time | ECO DEF |
|---|---|---|---|---|---|---|---|---|---|
| 160 MHz | 17 gates, 1 flip-flop | none needed | +0.633, +0.633 ns | +0.306 / +0.069 ns (base's) | chain 6, 817 to 818 | 46 / 58 | 9: Metal1 to Metal5, Via1 to Via4 | 15.6 s | 45d684373fe5 |
| 180 MHz | 19 gates, 1 flip-flop | 2 load splits behind spare `buf_2` cells | -0.139, +0.252 ns | +0.064 / +0.059 ns | chain 10, 818 to 819 | 53 / 63 | 9 | 49.7 s | 8742da04ca40 |
| compact | 17 gates, 1 flip-flop | none needed | +0.465, +0.465 ns | +0.208 / +0.073 ns | chain 6, 817 to 818 | 47 / 51 | 9 | 14.5 s | dff823c1e26c |
| 2048-wide | 20 gates, 1 flip-flop | none needed | +0.330, +0.330 ns | +0.136 / +0.065 ns (base's) | chain 7, 829 to 830 | 50 / 74 | 9 | 18.8 s | 9307496ae135 |

What changed:

- The specification's section Spare cells and ECOs gains Timing repair in
  metal only, Scan in metal only and Limits, and the rule for a flip-flop
  behind a full clock branch. One round of review by reading found 11
  faults, 2 of them serious, each in the design review (E1 to E11) with its
  fix and run.
- The ECO stage (`flow/eco.tcl`, `flow/eco_repair.tcl`): spares chosen by
  the timing of the cone that they join; a repair step that tries load
  splits, wire cuts, stronger buffers, another choice of spares and the
  spare delay cell on global-route estimates, keeps the best fair edit and
  routes and extracts it, up to three rounds, to the flow's margins with a
  setup reserve of 0.05 ns; the new flip-flop joins its nearest chain; the
  stage fails on a miss, an unrouted net, a full clock branch or a spare out
  of reach, and says which.
- The views write every layout's scan description (`mwi_scan.def`,
  `scan_chains.tsv`), and the scan flush holds its lengths to it.
- Sign-off configurations for the ECOs of the 180 MHz grade and the compact
  derivative (`signoff/mwi_180_eco.toml`, `signoff/mwi_compact_eco.toml`),
  and `make signoff_eco` with the layout's switch; the 180 MHz ECO takes the
  patched copy synthesized at its grade.
- Findings of the review of release 1.5: `make area_breakdown` counts spare
  cells apart and ran on all four layouts ([area](runs/area-r16.rst)); the
  derivative's IR drop and vertical-pass cells are analysed in its
  [record](runs/wide.rst); the 512x32 was simulated in consecutive reads
  with an estimate of its wiring ([SRAM read cycle](tests/sram_cycle/README.rst)).
- CI runs the ECO stage with its repair and scan steps, the ECO netlist's
  proof and the frozen check on each of the four layouts that it builds.

## Release 1.5

Release 1.5 is commit b333247. It adds the 2048-wide derivative `mwi_wide`:
frames up to 2048 x 1536 with nine 512-word SRAMs, selected by the define
`MWI_WIDE` in its own design description, laid out in its own outline and
signed off beside the three released layouts. The three released layouts
keep their function, RTL behaviour, testbench, constraints, port budgets,
pin orders, outlines and SRAMs; each rebuilt bit for bit (DEF 8c674ff28b55,
7af3c6ac5e91 and 2ed3a47f3c44, the ECO rehearsal's e444e9c92fe2, as in
release 1.4). From a clean checkout with `build/` empty, one after the other:

| run | command | result | time |
|---|---|---|---|
| `signoff-14` | `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS, 30 checks; all 8 own checks passed | 21.0 min |
| `signoff-180-6` | `make signoff GRADE=180 SIGNOFF_ARGS=--release` | SIGNOFF PASS, 30 checks; all 8 own checks passed | 21.0 min |
| `signoff-compact-7` | `make signoff OUTLINE=compact SIGNOFF_ARGS=--release` | SIGNOFF PASS, 30 checks; all 8 own checks passed | 21.1 min |
| `signoff-wide-3` | `make signoff VARIANT=wide SIGNOFF_ARGS=--release` | SIGNOFF PASS, 30 checks with the die-area and power goals; all 8 own checks passed | 22.9 min |
| `signoff-eco-3` | `make signoff_eco SIGNOFF_ARGS=--release` | SIGNOFF PASS, 31 checks with frozen; all 7 own checks that apply passed | 20.9 min |

Each release run's figures equal those of the run that its targets table
cites (`signoff-13`, `signoff-180-5`, `signoff-compact-6`, `signoff-wide-1`;
the rehearsal's `signoff-eco-2`), the simulation time aside
(`runs/figures-signoff-14.tsv` and the others of this release). Each
`make signoff` wrote its layout's views (`build/flow*/handoff/`, each
with its SHA256SUMS); the derivative's are in `build/flow_wide/handoff/`
(GDS 148,660,496 bytes, DEF 138,864,771, LEF 289,171 with the 774 pins of the grades, slow and fast Liberty 2,467,259 and 2,451,250, netlist 23,472,300, SPEF 121,913,504 each, the pin order and pins read back; the 180 MHz grade's LEF pins equal the 160 MHz grade's (lef_pins PASS), and the other views are release 1.4's byte for byte in size).

What changed:

- The specification's section 2048-wide derivative: the geometry (Gx up to
  259, 32 tiles), the memories (five 512x32 banks, each ping-pong half a
  512x32 and a 512x16 at one address), the read-timing plan, addressing,
  the units, size and the first floorplan of nine macros. The design review
  has the order's findings W1 to W4 and the plan's review WP1 to WP5, each
  with its run or test.
- RTL: the package `rtl/mwi_frame_pkg.sv` holds the frame limits, widths,
  memory depth and tiles, selected by `MWI_WIDE`; the wrappers
  `mwi_sram_512x32` and `mwi_sram_512x48`. The released setting is proved
  equivalent to release 1.4 in both directions (`tools/equiv_release.sh`).
- The model takes its frame limit as a parameter; `tests/cases_wide` holds
  the derivative's cases for the same 11 runs; `make fullsize` adds
  2048 x 1536 at S = 8.
- Flow: `VARIANT=wide` with its own synthesis, layout, checks and sign-off
  folders, `flow/settings_wide.tcl` (outline frozen at 373 rows of 5898
  sites from run wide-place-1, pin order, spare pitch 155 um, SRAM clock
  lead 1.4 ns), the nine-macro floorplan, the power grid, a per-SRAM timing
  report (`make sram_timing`) and 8 pinned threads.
- The derivative's own checks read its cases and wrappers; the ECO stage
  ran once on its layout (run `eco-wide-1`).
- Records: [2048-wide derivative](runs/wide.rst) with its generated table
  against the 160 MHz grade, [ECO on the derivative](runs/eco-wide.rst), the
  [SRAM read cycle](tests/sram_cycle/README.rst), and the integration notes'
  section on the derivative.
- CI adds the derivative's sources checks with coverage and mutants, its
  synthesis and its layout through routing with the equivalence proof, as a
  second wave; it passed on a clean clone with an empty HOME in 19.6 min at
  b333247 and in 21.2 min at d4ed565.

## Release 1.4

Release 1.4 is commit 982fb8b. Every layout now holds spare-cell clusters
for a metal-only fix, the grades' layout stages read the cell Liberty that
sign-off reads, and a functional change was rehearsed in metal only on the
160 MHz grade and signed off against its layout. Function, RTL, testbench,
constraints, port budgets, pin orders, outlines and SRAMs are release 1.3's.
From a clean checkout with `build/` empty, one after the other:

| run | command | result |
|---|---|---|
| `signoff-13` | `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS, every own check passed |
| `signoff-180-5` | `make signoff GRADE=180 SIGNOFF_ARGS=--release` | SIGNOFF PASS, every own check passed |
| `signoff-compact-6` | `make signoff OUTLINE=compact SIGNOFF_ARGS=--release` | SIGNOFF PASS, every own check passed |
| `signoff-eco-2` | `make signoff_eco SIGNOFF_ARGS=--release` | SIGNOFF PASS with frozen, every own check that applies passed |

`make handoff`, `make views_180` (the 180 MHz grade's LEF pins equal to the
160 MHz grade's) and `make handoff OUTLINE=compact` wrote the views of the
three layouts, and `make compare_views` passed for each
([signoff](runs/signoff.rst), release runs).

The views of release 1.4, in `build/flow/handoff/`, `build/flow_180/handoff/`
and `build/flow_compact/handoff/`, each with its SHA256SUMS:

| view | 160 MHz grade | 180 MHz grade | compact derivative |
|---|---|---|---|
| `mwi.gds`, routed layout with the kit's cells and SRAMs | 146,110,050 bytes | 145,960,468 | 144,018,308 |
| `mwi.def`, routed layout | 135,804,351 | 135,497,414 | 132,867,410 |
| `mwi.lef`, abstract | 287,231 | 291,071 | 287,946 |
| `mwi_slow.lib`, `mwi_fast.lib`, timing views, one corner a session | 2,483,100 and 2,446,674 | 2,461,085 and 2,511,547 | 2,467,001 and 2,465,771 |
| `mwi.v`, netlist | 22,882,526 | 23,128,354 | 22,880,044 |
| `mwi_slow.spef`, `mwi_fast.spef`, parasitics | 120,628,649 each | 120,121,158 each | 120,065,185 each |
| constraints by mode and the three common files that they read | 5 files | 5 files | 5 files |
| `mwi_pin_order.txt`, the written pin order; `mwi_pins.txt`, pins read back | 1,873 and 50,381 | 1,873 and 50,385 | 2,057 and 50,397 |

What changed:

- A spare-cell stage in placement (`flow/spares.tcl`) lays clusters of 16
  cells on a square grid of the outline's pitch (155 um, compact 150 um):
  2-input logic, an inverter, two buffers, AOI and OAI, a multiplexer, XOR
  and XNOR, a delay cell, a scan flip-flop with reset and their tie cells,
  with inputs tied, outputs open, and none in SRAM halos, capture strips,
  pass-through stages or the kernel table's crowded middle. 135 clusters in
  each grade and 127 in the compact derivative, about 2% of the placed
  cells; 99% of the sites lie within 120 um (107 um) of a cluster. The plan
  is in the specification (Spare cells and ECOs), with one round of review
  (design review, P1 to P11), and the runs in [spare cells](runs/spares.rst).
- Both grades time their layout stages with the cell Liberty that sign-off
  reads and keep a hold margin of 0.07 ns, both set from the endpoint
  comparison with sign-off (`scripts/hold_correlation.py --check hold` and
  `--check setup`). The 160 MHz grade lost setup slack it did not need
  (+0.306 ns against +0.494) for 14,100 um2 less repair. The 180 MHz grade
  reads +0.145 ns against +0.229 ns with the kit's revision, for 22,086 um2
  less cell area and 61 overflowing global-route gcells against 76
  ([spare cells](runs/spares.rst)).
- A metal-only ECO procedure: the change as patches in `eco/` (the
  requirements' place for an ECO's RTL and test changes; `make eco_sources`
  applies them to a copy in `build/eco/src`), its synthesis (`make
  eco_synth`), the netlist patch by signatures and SAT against the layout's
  netlist, mapped onto spare kinds (`scripts/eco_patch.py`, `make
  eco_patch`), and the ECO stage (`flow/eco.tcl`, `make eco`), which
  connects spares and routes only the touched nets again, then writes a
  layout folder through GDS and views. It takes `GRADE` and `OUTLINE`.
- The rehearsal: the frame width W must be a multiple of 16. 17 spare gates
  and one spare flip-flop, 13 s for the stage, no cell added or moved, and
  only Metal1 to Metal5 and Via1 to Via4 changed. `signoff/mwi_eco.toml`
  holds the base layers, pins, pin order, outline, placement and TopMetal1
  with its vias against the 160 MHz layout, with the patched RTL and the
  resynthesized netlist ([ECO rehearsal](runs/eco.rst)).
- The timing views time a gate's inputs that carry one signal one by one,
  as sign-off does, which mends the compact derivative's `coord_tready` hold
  arc (16.0 ps over flat timing in release 1.3, now -1.0 ps)
  ([views of the compact derivative](runs/views-compact.rst)).
- CI builds the three layouts with their spares, then runs the ECO on the
  160 MHz layout that it built, proves its netlist against the patched
  synthesis, and runs the sign-off's frozen check on it.

## Release 1.3

Release 1.3 is commit 77e9752, and is rebuilt from a clean checkout of that
commit with `build/` empty by the commands below; its README and records
describe it. It adds the compact derivative beside the two grades, which
stay as released in 1.2. From a clean checkout with `build/`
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

- The block holds no metal fill. The kit's density rules on release 1.4's
  GDS of all three layouts find Metal1 to Metal5, TopMetal1 and TopMetal2
  under their minimum density (Metal1 30.19%, 30.23% and 32.21% for the
  160 MHz grade, the 180 MHz grade and the compact derivative; every
  figure is in the [integration notes](doc/integration.rst)); the chip's
  fill must bring them into range. The 11 rules stand in `signoff/pending`
  for the `mwi-decks`, `mwi_180-decks` and `mwi_compact-decks`
  configurations, whose runs are therefore OPEN, not PASS.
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
- All layout stages now time with the cell Liberty that sign-off reads
  (revision 0.1.3). On release 1.4's 180 MHz layout this left +0.145 ns of
  setup slack at sign-off (release 1.7's: +0.128 ns), against +0.229 ns with
  the kit's revision 0.1.4, which
  buys that slack with 22,086 um2 of repair cells and 15 more overflowing
  global-route gcells ([spare cells](runs/spares.rst)).
- The window's geometry and line registers (0.41 mW on the workload), the
  vertical pass's line counters and the error flags stay on the ungated
  clock (reasons in the specification's RTL freeze section).
- The static IR drop of the 160 MHz grade's release 1.7 layout is 3.4 mV
  (0.28%, limit 3%), against 1.3 mV on releases 1.4 to 1.6, at a
  pass-through input buffer on the west edge, where the derivative's drop
  also peaks (design review, R2). The cause of the rise was not analysed.
- The 180 MHz grade's lane stages launch and capture behind different clock
  gates, and the 5% derates on the unshared part of the tree cost them 0.1
  to 0.2 ns of setup. A trunk for each lane's gates recovered it on the
  lanes but moved the mean clock arrival and lost more at the ports, so the
  grade is built without it ([180 MHz grade](runs/speed-180.rst)).
- Spare cells: 1% of the sites lie more than 120 um (110 um on the 180 MHz
  grade, 155 um in the compact outline) from a cluster, up to 173 um (155
  and 237 um), around the kernel table's middle, which gets none; the
  kernel-table area follows the placement, and on release 1.7's compact
  layout it covers 4 grid points, against 1 before. A grid that met 100 um
  everywhere would need about 2.6% of spares ([spare cells](runs/spares.rst);
  `runs/spares-r17-*.inc`).
- Metal-only ECO ([ECO rehearsal](runs/eco.rst)):
  - A spare flip-flop behind a clock gate whose leaves are full climbs the
    branch's buffers to the first net with room and stops at the gate. The
    climb ran on the ungated clock with the fanout bound lowered (runs
    `eco-16-fanout2` and `eco-16-fanout1`), not behind a gate.
  - The scan flush checks each chain's length against the scan
    description, not the order of its flip-flops (design review, E7).
  - A fix with more than one new flip-flop was not run (E6).
  - The repair step aims setup at the flow's margin and a reserve, 0.20 ns
    in all, on the flow's timing, which reads the slow corner at the
    extraction's nominal capacitance; the sign-off takes it 12% higher. On
    paths of weak, slow stages the difference is large: the 160 MHz grade's
    patch endpoint `u_parser.state[1]` reads +0.393 ns in the flow, +0.084
    ns with the capacitance scaled and +0.117 ns at sign-off (run `gap-17`,
    `scripts/cap_scale_path.tcl`), so the step repaired nothing there. A
    patch can so pass the step's targets and miss at sign-off; the sign-off
    fails it, and `ECO_SETUP_RESERVE` must then be raised for that ECO.
    Timing the step with the sign-off's capacitance would close this; it is
    not done in this release.
  - A miss that no spare within 160 um mends needs another form of the
    patch or a full layout; the stage stops and says so.
- The extra DRC rules and the density rules ran on each release 1.4
  layout, not on release 1.7's new layouts (`signoff run signoff/mwi_decks.toml --only drc` and its
  `mwi_180_decks.toml` and `mwi_compact_decks.toml` counterparts: 3,379 s,
  3,343 s and 3,198 s): each is OPEN with 0 extra-rule markers and the 11
  density rules under their minimum, each on the pending list
  ([sign-off](runs/signoff.rst)).
- In release 1.3 the compact derivative's worst shift-mode path read
  +0.380 ns (release 1.1: +0.929 ns), on nine repair buffers that the
  clock-tree stage put on the trunk from `rst_n` to the test bypass; the
  record gives it stage by stage ([compact derivative](runs/compact.rst)).
  Release 1.4's compact layout reads +0.867 ns in shift mode.
- 2048-wide derivative:
  - The kit gives no cycle time for the 512-word SRAMs, whose read at the
    slow corner (up to 6.69 ns) is longer than the period, and the
    derivative reads and writes them in consecutive cycles. That a macro
    completes an access in 6.25 ns at the slow corner is assumed, not shown
    (design review, WP2). Transistor-level simulations of the kit's
    netlists read back the right words in three consecutive cycles at
    6.25 ns at the slow corner, and at 4.5 ns: the 512x16 whole and without
    wire parasitics, and the 512x32 with its array cut to the two addressed
    rows, without and with an estimate of the bit-line and word-line wiring
    (access 5.06 ns in both; [SRAM read cycle](tests/sram_cycle/README.rst)).
    The kit has no extracted netlist of the macros, so the wiring outside
    the array, coupling and mismatch were not simulated.
  - The far bank B2 gets the shortest SRAM clock lead: on release 1.7's
    layout 1.18 ns after routing (1.41 ns on release 1.5's), and its read,
    the derivative's worst setup path, keeps +0.088 ns at sign-off (+0.26
    ns). At the Liberty table's worst read it would leave about -0.19 ns
    (-0.02 ns) (specification, Read timing of the derivative). The tree
    stage plans 1.4 ns and does not hold B2 to it.
  - Spare cells: 99% of the sites lie within 132 um of a cluster, up to
    174 um, on release 1.7's layout (release 1.5's: 136 and 183 um; the
    160 MHz grade: 120 and 173 um); the taller SRAM rows and
    their halos take 50 points of the grid ([2048-wide derivative](runs/wide.rst)).
  - On release 1.5's layout (wide-4) the static IR drop was 2.5 mV, about
    twice the 160 MHz grade's 1.3 mV then, for 6% more power (limit 36 mV);
    on release 1.7's it is 2.0 mV, against the 160 MHz grade's 3.4 mV. It
    peaks in the pass-through input
    buffer column at the west edge, whose pins fall between two VDD feed
    rails in the larger outline; the grid has no fault. The solver's
    network shows a step on one Metal1 rail of 11 to 19 ohm where the
    rail's own resistance is 0.9 to 2.8 ohm, on both layouts, for which no
    cause was found ([2048-wide derivative](runs/wide.rst)).
  - Synthesis gives the vertical pass 1,908 more cells than at the released
    setting: its eight unchanged multipliers are mapped differently (+2,188
    cells), and the width change adds four flip-flops; why synthesis chose
    another mapping was not shown.
  - The extra DRC and density rules of `mwi_wide-decks` (`signoff run
    signoff/mwi_wide_decks.toml --only drc`, 3,829 s, on release 1.5's
    layout wide-4's
    GDS, the release's DEF) found 0 extra-rule markers and 12 density rules
    under their minimum with no fill drawn: the 11 of the released layouts
    and the Activ density, 34.96% against at least 35%. The 12 stand in
    `signoff/pending` for `mwi_wide-decks`; the run before those rows was
    FAIL, and the run with them on the GDS of the release run
    `signoff-wide-3` is OPEN (3,733 s), not PASS.
- The scan-output bench runs the RTL at the released setting only; the line
  that ties `scan_out` lies outside the 2048-wide derivative's define, and
  the derivative's configurations do not plant the fault. Its random grid
  beats form no valid configuration packet, so no coordinate beat leaves
  the block in its runs.
- No locked limit misstates the requirements, so none stands in
  `signoff/pending` for that reason; the 180 MHz grade's locked limits are
  the 160 MHz grade's with the compute period and the crossings' bound at
  5.555 ns, and the compact derivative reads the 160 MHz grade's.

## Using the repository

The test command, which CI runs, is

    make ci

It checks that the 180 MHz grade's design description differs from the
160 MHz grade's only in the compute clock, runs the testbench (`make test`:
36 runs in Verilator, 24 of them from a random start state, then the
receiver path's unit bench and the scan-output bench) and the
sign-off checks of the sources (`lock,design,bench,coverage,mutants` of
`signoff/mwi.toml`, with `faults`, and of `signoff/mwi_wide.toml`,
`lock,design,bench` of
`signoff/mwi_180.toml` and `lock,design` of `signoff/mwi_compact.toml`).
Then it synthesizes both grades afresh, with the ECO rehearsal's patched
sources beside them, and builds the three released layouts (both grades and
the compact derivative) side by side, 4 threads each: the early sign-off of
the constraints, the layout flow at full size through routing and finishing
with the floorplan check, the early sign-off on the placed layout, the
layout checks (router and antenna violations, slack of both modes at both
corners, no TopMetal2), and the equivalence of the routed netlist with the
RTL. The 2048-wide derivative follows with the same checks on its 8
threads, beside the 180 MHz grade's synthesis of the patched sources. Last,
the rehearsed ECO runs on each of the four layouts that CI built, in two
waves of 4 threads a job (`make ci_eco` with the layout's switch): the ECO
stage with its repair and scan steps, the proof of the ECO netlist against
the patched synthesis (`eco_check`) and the sign-off's frozen check of the
layout's ECO configuration. No wave asks for more than 12 of the machine's
15 cores. It passed on a clean clone with an empty HOME at commit 4539e54
in 38.3 minutes (2,300 s), beside a whole `make signoff` (at 54da690: 27.9
minutes, 1,675 s, beside a sign-off run). `.ci/run` first
checks that the clone's disk has at least 10 GB free (`CI_MIN_FREE_GB`) and
stops with a message if not: CI of commit 12901c2 once failed after 399 s
when the machine's disk filled up.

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
compact derivative), `make spare_table` and `make spare_picture` (a
layout's spare cells), `make spares_table` (a layout of release 1.3
against release 1.4), the ECO targets `make eco_sources`, `eco_bench`,
`eco_synth`, `eco_patch`, `eco`, `eco_check`, `eco_timing`,
`eco_layout_checks`, `eco_masks`, `eco_views` and `eco_handoff` (each takes `GRADE`,
`OUTLINE` and `VARIANT`; `ECO_BASE` and `ECO_BUILD` name the layouts, and
`ECO_SPARE_DISTANCE`, `ECO_LEAF_FANOUT`, `ECO_REPAIR_DISTANCE`,
`ECO_REPAIR_ROUNDS` and `ECO_SETUP_RESERVE` the procedure's bounds), `make
signoff_eco` (the rehearsal's sign-off and own checks on the layout that the
switches choose), `make eco_table` (the ECO record of the four layouts),
`make fullsize`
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
`flow/pin_order.txt` or `flow/pin_order_compact.txt`), the table of every signal pin read back from the
layout (`mwi_pins.txt`: edge, order, layer and position) and the scan
description (`mwi_scan.def`: every chain in order, as a DEF SCANCHAINS
section).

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
