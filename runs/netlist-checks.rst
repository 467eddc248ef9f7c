Netlist checks of the routed layout
===================================

Run ``route-6``, the layout that is handed over (commit 10645e8, built from a
clean checkout by ``make signoff``; routed netlist ``5_finish.v`` with sha256
``6d551e831330bbc4...``, checkpoint ``5_finish.odb`` with sha256
``81de540c73a989e0...``), checked with the project's own scripts, which
``make signoff`` runs after the sign-off command::

    make xcheck scan-flush netlist-latency \
      XCHECK_NETLIST=build/flow/5_finish.v LATENCY_NETLIST=build/flow/5_finish.v \
      SCAN_DB=build/flow/5_finish.odb

The netlist holds the 27 register copies of the cloning step, which join the
scan chains. An earlier version of this record was of run ``route-2``; the
results below replace it.

The simulator runs four-state with the kit's cell and SRAM models and no
delays (``tools/netlist_sim.sh``).

Coordinate latency on the routed netlist
----------------------------------------

The top-level bench runs on the routed netlist for the bilinear and the
bicubic tables. Its latency check holds every ``coord_tvalid`` to an issue
sequence with L = 7 and one slot removed after each stalled cycle, and, in
full-rate frames, requires no gap between a frame's first and last beat::

    run test=bilinear,seed=2      (bilinear, S = 8, 16, 32, random coord_tready)
    BENCH case tests/cases/bilinear: 145 commands, 6739 beats, 37 boxes, 5 groups
    latency failures (issue rule or gap): 0
    exit 0, last line: BENCH PASS

    run test=workload,seed=1      (bicubic, S = 8, 640 x 64, two frames)
    BENCH frame of group 0: 10240 beats in 10240 cycles, 4000 pairs per kcycle
    BENCH frame of group 1: 10240 beats in 10240 cycles, 4000 pairs per kcycle
    latency failures (issue rule or gap): 0
    exit 0, last line: BENCH PASS

    run test=spacing,seed=3       (bicubic, S = 16 and 32)
    latency failures (issue rule or gap): 0
    exit 0, last line: BENCH PASS

    run test=backpressure,seed=4  (bicubic, random and bursty ready)
    latency failures (issue rule or gap): 0
    exit 0, last line: BENCH PASS

    4 passed, 0 failed

The check reads the ports only. It cannot see the latency of a beat that
enters a buffer that already holds beats; the RTL's own assertion covers the
lane pipeline's depth.

Four-state reset check
----------------------

Both resets held for their minimum lengths, then a 64 x 16 frame and 1,201
shift cycles; every control output is checked for X or Z after the reset has
acted::

    XCHECK frame: 256 beats and 1 boxes, err_flags 0000000
    XCHECK 5699 values checked after reset, 1201 shift cycles
    XCHECK PASS            (RTL and routed netlist)

Scan flush
----------

A pattern is shifted through every chain with ``test_mode`` = 1 and
``scan_en`` = 1, one clock at a time::

    SCAN chain 0 on fab_clk: 744 flip-flops   (chains 0 to 2, 744 each)
    SCAN chain 3 on clk: 818 flip-flops       (chains 3 to 19, 818 or 819)
    SCAN chains on fab_clk hold 2232 of its 2232 scan flip-flops
    SCAN chains on clk hold 13921 of its 13921 scan flip-flops
    SCAN FLUSH PASS

A swap of two links between chains of the same clock gives working chains
of the same total length, which this test does not catch.
