MWI design review
=================

The architecture plan was reviewed before design work from the requirements
and the plan alone. Each row gives a failing case that was shown, its
severity, the fix now in the specification or the interface document, and
the test or run that covers it. R1 to R12 come from the first round on the
plan, S1 to S4 from a second round on the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Plain output credits with a 16-entry buffer: one cycle of
       ``coord_tready`` low leaves one extra beat buffered for the rest of
       the frame, so latency grows by one at each such cycle (8, 9, 10, ...)
     - serious
     - ``coord_tready`` registered at the port, one issue slot removed per
       stalled cycle, output buffer of L + 1 entries, L fixed at 7
       (interface, Back-pressure)
     - bench runs ``test=backpressure`` and ``test=bilinear``: every
       ``coord_tvalid`` explained by an issue sequence with L = 7 and a slot
       removed after each stalled cycle, at most 8 beats buffered, no beat
       lost or repeated
   * - R2
     - Configuration after row 99 of a 1920 x 1080 frame at S = 8: line 776
       needs row 100, which sits behind the waiting configuration, so the
       block hangs; a dropped short row or a fabric-only reset ends alike
     - serious
     - short rows padded, long rows cut, a started frame completed with its
       last complete row repeated, then the new configuration (interface,
       Error flags)
     - bench runs ``test=errors`` and ``test=reset_fab``, each ending with a
       bit-exact next frame
   * - R3
     - A fabric-only reset clears the write pointer (Gray 01011 to 00000)
       while the read side runs, which can capture 01001 and pop a stale
       word; ``rst_n`` alone lets the fabric side accept beats that are then
       wiped
     - serious
     - each reset reaches the other side through a synchroniser; the
       pointers are never seen out of order by a running side; commits are
       delayed 3 cycles and cancelled by the fabric reset (interface,
       Resets)
     - bench runs ``test=reset_fab``, ``test=reset_clk`` and
       ``test=reset_both``: 8 assertion phases each over a ``fab_clk``
       period in mid-traffic, at the minimum lengths, access in the first
       cycle after each; unit bench ``rx_tb`` over 40 seeds
   * - R4
     - With the pass-through on ``rst_n``, an N-cycle reset loses N + 2 ISP
       beats, although ``pt_in`` has no ready
     - serious
     - pass-through stages on no reset (specification, Pass-through)
     - every bench run checks ``pt_out`` against ``pt_in`` every cycle,
       through both resets in the three reset runs
   * - R5
     - North row B0 B1 B2 P0 spanned 71% of the width and the lanes east of
       x = 1,510 um were at 94% utilization while the west held 26%
     - serious
     - north B0 B1 P0 B2, south B3 B4 P1, lanes from x = 800 um to the east
       edge between and beyond the macro rows
     - placement run: density map and layout picture (runs)
   * - R6
     - 256x48 read access of 5.57 ns at the slow corner leaves 0.15 ns after
       derate, uncertainty and setup
     - serious
     - read data straight into a capture register at the pins, SRAM clock
       pins clocked early by a planned amount set in the clock-tree script
     - clock-tree stage report: slow-corner setup of every read-data
       register and hold of every SRAM input (runs)
   * - R7
     - At S = 32 a column serves 8 beats; counted from the SRAM read, the
       last beat leaves 15 cycles later
     - serious
     - the intermediate-row read of a beat is its issue cycle, in which its
       four columns are read from the window registers (specification,
       Window and issue)
     - every bench run checks L; netlist simulation of the bilinear and
       bicubic runs (``make netlist-latency``, runs)
   * - R8
     - Claim: output budgets include the clock insertion delay
     - not a fault as stated
     - budgets count from the mean clock arrival; output registers and stage
       2 are placed near their pins
     - sign-off ``clocks`` check of port registers
   * - R9
     - The frame turn was given as under 1,000 cycles
     - minor
     - stated as about 1,500 cycles, since frames do not overlap in the
       banks (specification, Banks)
     - bench run ``test=workload`` measures within a frame only;
       ``test=config_wait`` checks that a configuration waits for the frame
   * - R10
     - A tile's box leaves about 15 lines after its first coordinates
     - minor
     - stated in the interface document and the integration notes
     - bench checks boxes after their tiles
   * - R11
     - Shift would pulse the domain resets through the reset synchronisers
     - minor
     - ``test_mode`` bypasses the reset synchronisers
     - scan flush test (``make scan-flush``) shifts every chain with
       ``test_mode`` = 1
   * - R12
     - W a multiple of 4, at least 64, and H at least 16 are not stated by
       the requirements
     - minor
     - stated as rules of this block in the interface document; open with
       the customer
     - bench run ``test=errors`` (frame size out of range)
   * - S1
     - A receiver that holds ``coord_tready`` low until it sees valid: every
       issue slot is skipped, ``coord_tvalid`` never rises, and both sides
       wait
     - serious
     - a slot is removed only after a cycle with ``coord_tvalid`` high and
       ``coord_tready`` low
     - bench run ``test=ready_after_valid``
   * - S2
     - A one-domain reset clears flops that feed running logic of the other
       domain at any instant (parser outputs into the bank writer;
       ``grid_tready`` on ``rst_n``)
     - serious
     - each reset's assertion reaches the other domain through a
       synchroniser and clears there on the local clock; commit delay with
       cancel
     - bench runs ``test=reset_fab``, ``test=reset_clk``,
       ``test=reset_both``; unit bench ``rx_tb`` (resets at 0.5 ns steps
       over 60 rounds)
   * - S3
     - After a fabric reset, rows of a lost configuration are taken under
       the old one, or the tail of a frame as a new frame
     - serious
     - after either reset, beats are dropped until a valid configuration
       packet, whose first beat carries a marker and whose length is checked
     - bench runs ``test=errors`` (missing marker, early and late
       ``grid_tlast``, one-beat header) and ``test=reset_fab``
   * - S4
     - Frame completion has no row to repeat when the first row never
       completed
     - serious
     - a frame is started once row 0 is complete; a fabric reset before
       that discards it with ``err_flags[6]``. A configuration cannot meet a
       pending frame, since a row packet always completes at its
       ``grid_tlast``
     - bench run ``test=reset_fab`` (settled case with bit 6) and
       ``test=errors`` (configuration right behind row 0 gives bit 2)
