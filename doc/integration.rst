MWI integration notes
=====================

These notes are for the chip team that places ``mwi`` in the SoC. Port
behaviour is specified in the interface document; this page gives what the
neighbours and the chip floorplan must provide or may rely on.

Neighbours
----------

* The grid source on the fabric side must send a configuration packet after
  every reset of either domain. Until one is accepted, grid beats are dropped
  and ``err_flags[5]`` is set.
* The fetch engine must not wait for a bounding box before it takes
  coordinates. The box of a tile follows the tile's last line, about 15 lines
  after the tile's first coordinates.
* The fetch engine may hold ``coord_tready`` low until it sees
  ``coord_tvalid``. Coordinates keep the fixed latency L = 7 from the
  intermediate-row read for every beat that follows 7 cycles without a
  stalled cycle, which is what its fixed-depth tag delay line needs.
* The intermediate-row read of a beat is the cycle in which its four columns
  are read from the window registers. At S = 32 one column serves 8 beats;
  the latency is counted from each beat's own read of the window, not from
  the SRAM read of the column.
* The pass-through bus is delayed by exactly two ``clk`` cycles and is never
  reset, so resets of ``mwi`` do not disturb the ISP to display path.

Frame limits
------------

The block accepts 64 <= W <= 1920 with W a multiple of 4, 16 <= H <= 1536
and S in {8, 16, 32}. The lower limits and the multiple of 4 are rules of this
block that the requirements do not state; they are open with the customer.
Frames narrower than about 128 pixels at S = 8 run below the full rate, with
a gap at each line turn.

Clocks and resets
-----------------

* ``clk`` and ``fab_clk`` are asynchronous. Both must run during a reset for
  at least the minimum lengths given in the interface document.
* ``test_mode`` must be 0 in functional operation. It bypasses the reset
  synchronisers for scan.

Physical
--------

* The block's supply pins VDD and VSS are the TopMetal1 straps: vertical,
  4 um wide, 100 um apart for each net. TopMetal2 is left to the chip, and
  the block holds no TopMetal2 shape.
* The static IR drop is signed off with the block fed where the chip's
  TopMetal2 rails would cross the straps. The assumed chip grid has
  horizontal TopMetal2 rails every 100 um, VDD and VSS alternating, so each
  net every 200 um (182 feed points on VDD, 189 on VSS, listed in the
  sign-off configuration). With that grid the block drops 0.1% of the supply
  on each rail at the workload's power, so nearly all of the 3% limit is left
  to the chip's own grid. A sparser chip grid must be checked again.
* The outline is 2676.48 x 1338.12 um and is frozen.
* Signal pins: grid stream, pass-through inputs, clocks, resets and test ports
  on the west edge; coordinates, boxes, pass-through outputs and
  ``err_flags`` on the east edge. The pass-through pins lie at mid-height on
  both edges.
