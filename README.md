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

STATUS

## Targets and results

Figures come from the run named in each row (records in [runs/](runs/)). The
layout figures are from run `route-3`, built from commit b76b959's RTL with
the flow of the commit that records them, and judged by the whole sign-off run
in [runs/signoff.rst](runs/signoff.rst).

RESULTS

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

The hand-off views are written by `make views` into `build/flow/`: the GDS
(`5_finish.gds`), the DEF, the LEF abstract (`mwi.lef`), Liberty timing
models at the slow and fast corners (`mwi_slow.lib`, `mwi_fast.lib`), the
netlist (`5_finish.v`), the SPEF of each corner and the SDC.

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
