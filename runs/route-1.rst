First routed layout and the frozen outline
==========================================

Runs ``place-2`` and ``route-1``, on the netlist of commit b76b959 (86,149
cells after synthesis), 4 threads.

Placement
---------

The outline of ``place-2`` was sized by the floorplan script from the
synthesized area and an allowance for scan, the clock tree and repair, at 62%:
a core of 3,760,253 um2. Placement and repair met setup at the slow corner
with +0.189 ns (ideal clocks, 5% derates, 0.19 ns uncertainty), and left
57.9% utilization. Hold before the tree was -0.084 ns at SRAM data inputs;
hold is repaired after the tree.

Clock tree, routing and finishing
---------------------------------

The SRAM clock pins were taken off the register tree and hung on their own
buffers ahead of it (review finding R6). The planned lead of 1.0 ns came out
at 0.88 to 1.42 ns at the slow corner, and every read-data capture register
had 0.88 ns or more of setup slack; the SRAM inputs kept at least 0.12 ns of
hold. Global routing left no overflow (91 gcell edges above the adjusted
capacity, all with free tracks), and detailed routing ended with no router
violation and no antenna violation. Utilization before fill was 63.2%.

Timing of the finished layout in fresh sessions, one corner each, with
extracted parasitics (``5_finish.modes.rpt``)::

    mode   corner setup WNS   setup TNS  failing  hold WNS    hold TNS  failing
    func   slow      0.734       0.000        0     0.002       0.000        0
    func   fast      2.376       0.000        0     0.010       0.000        0
    shift  slow    -17.936    -210.053       12     0.002       0.000        0
    shift  fast    -15.576    -184.594       12     0.010       0.000        0

The shift-mode misses were a constraint fault, not a layout one. The bound
on the pointer and level synchronisers was written to their first-stage
cells, so it also caught ``scan_en`` into their scan-enable pins. In the shift
mode ``scan_en`` is an input on the other clock with a 20 ns budget::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_rx.u_read_pointer_sync.stage1[4]  (clocked by fab_clk)
      20.00   21.52 ^ input external delay
      ...     23.82 ^ u_rx.u_read_pointer_sync.stage1[4]/SCE
       6.25    6.25   max_delay
                     -17.94   slack (VIOLATED)

The bound now names the data input of each first stage only (commit
33885a3 and later); the early sign-off still passes sdc, constrained and
exceptions.

Frozen outline
--------------

At RTL freeze the outline is set from the placed area of ``place-2``:
1,788,588 um2 of standard cells after placement and repair, with scan
flip-flops and clock gates, without fill, plus 389,142 um2 of SRAMs, at 62%
utilization. That needs a core of 3,512,468 um2; on the row and site grid it
is 350 rows of 5536 sites:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2676.48 x 1338.12 um (3,581,451 um2), aspect 2.0002
   * - core
     - 2657.28 x 1323.00 um (3,515,581 um2)
   * - placed area at freeze over the core
     - 61.9%

Placement on the frozen outline (``place-3``) met setup with +0.189 ns at
61.5% utilization.

The floorplan check holds every later layout to this core. Run on the
placement made before the freeze it fails as it should::

    utilization 58.2% of the frozen core of 3739386 um2
    FAIL core area 3739386 um2 is not the frozen 3515581 um2
