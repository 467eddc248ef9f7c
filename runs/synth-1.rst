First synthesis of the full design
==================================

Run ``synth-1``: ``make synth`` on commit 2ae9e9d (the first complete RTL),
slow corner, 6.25 ns, 4 threads. Cells are counted per unit from the flat
netlist (``build/synth/unit_cells.txt``), buffers and ties included.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - estimate
     - ratio
   * - lanes (4, with the beat delay)
     - 54,083
     - 4,395
     - 77,000
     - 0.70
   * - vertical
     - 11,503
     - 970
     - 12,000
     - 0.96
   * - bounding box
     - 9,625
     - 4,275
     - 4,000
     - 2.41
   * - receiver and configuration
     - 5,512
     - 3,358
     - 8,000
     - 0.69
   * - window (not in the estimate)
     - 2,179
     - 812
     -
     -
   * - output
     - 2,116
     - 1,209
     - 3,000
     - 0.71
   * - bank control
     - 752
     - 240
     - 4,000
     - 0.19
   * - top level
     - 531
     - 10
     -
     -
   * - pass-through
     - 388
     - 386
     - 1,000
     - 0.39
   * - total
     - 86,689
     - 15,655
     - 109,000
     - 0.80

Flip-flops per clock: 13,423 on ``clk``, 2,232 on ``fab_clk``.

Decision on the size parameter
------------------------------

With ``LANES`` = 4 the design comes to 80% of the planned size, inside the
partition's reach and at the planned throughput of 4 pairs per cycle, so
``LANES`` stays at 4. Nothing is padded. The planned size in the specification
is corrected to the measured count. The box unit is 2.4 times its estimate
because its 30 tile entries and 32-entry buffer alone hold 3,968 flip-flops;
the lanes come in under their estimate because a 24 x 12 multiplier split
into two 24 x 6 partial products costs about 1,400 cells.

Timing at synthesis
-------------------

The worst path by the plain report was in the box unit, -3.38 ns: from the
tile entry read ahead through a signed min/max merge (4.4 ns of logic) into a
select net of fanout 62 that loads every buffer entry::

    u_bbox/segment_entry[34]/CLK -> Q            0.30
    ... 17 levels of compare and select          4.10   4.40
    u_bbox/_06988_/Y  (o21ai_1, fanout 62)       3.85   8.25
    u_bbox/bbox_data[36]/D                              9.16  required 5.81  slack -3.35

The merge was split into a compare cycle and a choose cycle and the buffer
push now comes from one register (commit b76b959, run ``synth-2``: 86,149 cells, 16,126 flip-flops, box unit +1.83 ns alone; the worst paths by the tool's estimate are then in the lane multipliers, -1.45 ns, which placement decides).
