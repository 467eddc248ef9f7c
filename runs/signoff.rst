Whole sign-off of the finished layout
=====================================

Two whole runs of ``signoff run signoff/mwi.toml``, both modes (func,
shift), at the slow, typical and fast corners, each on a copy of the finished
layout (``-D layout=...``). DRC runs the kit's main rules; the extra rules are
left out (``[decks] extra_rules = false``), as at a release of over 10,000
cells, since they run on one core for over an hour at this size.

signoff-1: run ``route-3``
--------------------------

28 checks passed. DRC failed with 74 markers of three well rules, all at the
east sides of the rightmost macro of each row (B2 at x = 1977.4 um and P1 at
x = 1520.4 um)::

    FAIL  drc          3 of 6 items passed, 1124 s
        fail rule/NBL.c: 10 of '5.3.NBL.c : Min. PWell width between nBuLay regions
             (different net) is 3.2 um' at (1977.40, 1249.97) in mwi ...
        fail rule/NBL.d: 32 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell
             (different net) is 2.2 um' at (1977.40, 1326.78) in mwi ...
        fail rule/NW.b1: 32 of '5.1.NW.b1 : Min. PWell width between NWell regions
             (different net) is 1.8 um' at (1520.44, 102.06) in mwi ...

The rows were cut 1 um from the macros' sides, and the cells and fillers
there brought their wells within the SRAMs' buried n-layer and n-wells. The
rows now stop 5 um from every macro side (commit e40866d), as they already did
at the pin edges.

signoff-2: run ``route-4``, SIGNOFF PASS
----------------------------------------

The same flow with the 5 um side halo, RTL of commit b76b959, layout scripts
of commit e40866d. Later commits change only the tool check of CI, the tools
notes and the backpressure run's test cases (a 660-pixel frame added), not the
design or the layout. The figures are recorded in ``signoff.csv``
(``--record``).

::

    PASS  lock design bench size coverage placement structure grid antenna macros
          equiv crossings parasitics electrical corners slack mutants gatesim power
          exceptions constrained clocks sdc rtl ir routing lvs drc goals
    SIGNOFF PASS mwi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack per mode and corner (ns), with extracted parasitics, 5% derates and the
limits' uncertainties:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow 1.08 V 125 C
     - +0.294
     - +0.322
   * - func
     - typical 1.20 V 25 C
     - +1.446
     - +0.181
   * - func
     - fast 1.32 V -40 C
     - +2.014
     - +0.086
   * - shift
     - slow
     - +0.856
     - +0.322
   * - shift
     - typical
     - +2.951
     - +0.181
   * - shift
     - fast
     - +4.121
     - +0.086

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency, skew, slew at clock pins (typical)
     - 2.295 ns (slow), 0.193 ns, 66 ps
   * - skew of the port registers about the mean arrival
     - 0.105 ns
   * - electrical (slew, capacitance, fanout, port buffers)
     - 19 of 19 items passed
   * - power on the workload (typical corner)
     - 121.3 mW: internal 85.2, switching 36.1, clock 20.6, SRAMs 14.4,
       leakage 0.03
   * - static IR drop, worst rail
     - 0.195% (2.3 mV), fed at 182 VDD and 189 VSS points on the TopMetal1
       straps
   * - DRC (main rules), LVS, router violations
     - 0, pass, 0
   * - die, core, utilization
     - 2676.48 x 1338.12 um (aspect 2.0002), 3,515,581 um2 core, 65.4%
   * - cells
     - 86,149 synthesized; 108,083 placed (with tree, repair and port
       buffers); 1,908,415 um2 of cells without fill
   * - coverage, mutants
     - 99.9% of lines, 99.5% of branches; 28 of 30 and 18 of 20 in control
       logic

What the run left out or estimated, by its own notes: the kit's extra DRC
rules and the density rules; the SRAMs' insides (black boxes of the kit);
glitch power; scan paths in the crossing search and the scan outputs in the
equivalence checks (scan_en taken as 0); the pointer reset, listed as an
``other`` crossing with its reason and not verified; 2,148 of 49,984 compare
points of the RTL check, in the lane multipliers' partial products, which
rest on 20,000 random cycles instead of a proof; the RC corners, which are
the kit's nominal rules times 1.12 and 0.88.

signoff-3: the same layout at commit 1193af5
--------------------------------------------

The whole run again on the layout of ``route-4``, from commit 1193af5, which
adds the 660-pixel back-pressure frames to the bench and the hand-off target;
the figures are compared with ``signoff.csv``::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS mwi: 30 passed; not applicable: frozen, rebuilt, levels, faults
