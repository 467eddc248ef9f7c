MWI interface
=============

This document specifies what is seen at the ports of ``mwi``, fully enough to
verify the block from it. Numbers formats and the arithmetic are those of the
specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - compute clock, 6.25 ns
   * - ``fab_clk``
     - in
     - 1
     - 
     - fabric clock, 10.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - compute-domain reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - ``grid_tdata``
     - in
     - 128
     - fab_clk
     - grid stream data
   * - ``grid_tvalid``
     - in
     - 1
     - fab_clk
     - grid stream valid
   * - ``grid_tready``
     - out
     - 1
     - fab_clk
     - grid stream ready
   * - ``grid_tlast``
     - in
     - 1
     - fab_clk
     - last beat of a packet
   * - ``grid_tuser``
     - in
     - 1
     - fab_clk
     - at the first beat of a packet: 1 configuration, 0 grid row
   * - ``coord_tdata``
     - out
     - 128
     - clk
     - pair i in bits [32i+31:32i], ``{y, x}``
   * - ``coord_tvalid``
     - out
     - 1
     - clk
     - coordinate valid
   * - ``coord_tready``
     - in
     - 1
     - clk
     - coordinate ready
   * - ``coord_tlast``
     - out
     - 1
     - clk
     - last beat of a line
   * - ``coord_tuser``
     - out
     - 4
     - clk
     - beat flags, see below
   * - ``bbox_data``
     - out
     - 64
     - clk
     - ``{y_max, x_max, y_min, x_min}``
   * - ``bbox_valid``
     - out
     - 1
     - clk
     - box valid
   * - ``bbox_ready``
     - in
     - 1
     - clk
     - box ready
   * - ``pt_in_data``
     - in
     - 192
     - clk
     - pass-through data from the ISP
   * - ``pt_in_valid``
     - in
     - 1
     - clk
     - pass-through valid
   * - ``pt_out_data``
     - out
     - 192
     - clk
     - pass-through data to the display blender
   * - ``pt_out_valid``
     - out
     - 1
     - clk
     - pass-through valid
   * - ``err_flags``
     - out
     - 7
     - clk
     - sticky error flags, see below
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test: reset synchronisers bypassed
   * - ``scan_in``
     - in
     - 20
     - both
     - scan chain inputs: 0 .. 2 on ``fab_clk``, 3 .. 19 on ``clk``
   * - ``scan_out``
     - out
     - 20
     - both
     - scan chain outputs

In the functional mode ``scan_en`` and ``test_mode`` are 0. The RTL ties
every bit of ``scan_out`` low, in every mode and whatever the other inputs.
The chains are stitched after placement: in the finished layout each
``scan_out`` is the output of its chain's last flip-flop (integration notes,
section Scan).

Grid stream
-----------

The grid stream is AXI4-Stream on ``fab_clk``. A transfer takes place in a
cycle with ``grid_tvalid`` and ``grid_tready`` both high. Packets end with
``grid_tlast``. The value of ``grid_tuser`` at the first beat of a packet sets
its kind, and is ignored on later beats.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has exactly 9 beats.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [15:0]
     - frame width W in pixels
   * - 0
     - [31:16]
     - frame height H in lines
   * - 0
     - [33:32]
     - spacing code: 0 for S = 8, 1 for S = 16, 2 for S = 32, 3 invalid
   * - 0
     - [95:34]
     - ignored
   * - 0
     - [127:96]
     - marker ``32'h4D57_4943``
   * - 1 .. 8
     - [16j+11:16j], j = 0 .. 7
     - weight w[2(k-1) + (j >> 2)][j mod 4] of beat k, signed 12 bit
   * - 1 .. 8
     - [16j+15:16j+12]
     - ignored

A configuration is valid when the marker matches, 64 <= W <= 1920 with W a
multiple of 4, 16 <= H <= 1536, the spacing code is not 3, and ``grid_tlast``
is set on beat 8 and on no earlier beat. An invalid configuration packet is
dropped whole up to its ``grid_tlast``, sets ``err_flags[4]``, and leaves no
configuration active: beats are then dropped until a valid configuration
arrives. These frame limits are rules of this block.

A valid configuration becomes active once the frame in flight, if any, has
left both output ports: every coordinate beat and every box of it has been
accepted. Until then the packet waits at the parser, and the grid stream
behind it waits in the FIFO and upstream. Frame and kernel registers never
change under a frame in flight.

Grid row packet
~~~~~~~~~~~~~~~

A grid row packet carries the Gx points of one grid row, 4 points a beat,
point j of a beat in bits [32j+31:32j] as ``{y, x}``, so ceil(Gx / 4) beats.
Unused points of the last beat are ignored. Rows arrive in order, top row
first, and Gy rows make a frame. The configuration stays active for the
following frames until a new one becomes active: the row after the last row
of a frame is row 0 of the next frame.

A row that ends before Gx points is padded by repeating its last point (point
3 of its last beat) and sets ``err_flags[0]``. A row of more than Gx points is
cut at Gx and sets ``err_flags[1]`` once the beat that holds point Gx - 1
comes without ``grid_tlast``; its remaining beats are dropped up to
``grid_tlast``.

Coordinate stream
-----------------

The coordinate stream is AXI4-Stream on ``clk``. A frame has H lines of
W / 4 beats, in raster order. Beat b of line py carries the pairs of pixels
px = 4b .. 4b+3, pair i for px = 4b + i.

.. list-table::
   :header-rows: 1

   * - signal
     - set on
   * - ``coord_tlast``
     - the last beat of every line
   * - ``coord_tuser[0]``
     - the first beat of a frame
   * - ``coord_tuser[1]``
     - the last beat of every 64-pixel tile segment of a line (px mod 64 = 60,
       or the last beat of the line)
   * - ``coord_tuser[2]``
     - every beat of the last line of a tile row (py mod 16 = 15, or
       py = H - 1)
   * - ``coord_tuser[3]``
     - the last beat of a frame

``coord_tvalid``, once high, stays high with the same data until the beat is
accepted. The block raises ``coord_tvalid`` without waiting for
``coord_tready``, so a receiver may hold ``coord_tready`` low until it sees
valid.

Latency
~~~~~~~

The coordinate latency L = 7 is counted in ``clk`` cycles from a beat's issue
cycle, in which its four intermediate-row columns are read from the window
registers, to the first cycle with the beat on the port and ``coord_tvalid``
high. It holds for every beat that follows 7 cycles without a stalled cycle (a
stalled cycle has ``coord_tvalid`` high and ``coord_tready`` low). L does not
depend on the kernel, the spacing, the position in the line or earlier
back-pressure.

Back-pressure
~~~~~~~~~~~~~

A stalled cycle has ``coord_tvalid`` high and ``coord_tready`` low; the stall
is registered at the port, and the head of the buffer pops on
``coord_tready`` itself. Each stalled cycle removes the issue slot of the
following cycle, whether or not a beat was ready to issue. A cycle with
``coord_tvalid`` low removes nothing, so a receiver that waits for valid
before it raises ready never blocks the block.
The output buffer holds the beats in flight and never more than L + 1 beats.
The lane pipeline never stops. Once stalls end, the buffer empties at one beat
a cycle into the removed slots and L is again 7. Nothing is dropped or
repeated.

Bounding boxes
--------------

One box is sent for every 64 x 16 tile of the output frame, in raster order of
tiles. Edge tiles are partial (W or H not a multiple of 64 or 16). The box
holds the minimum and maximum of the x and of the y coordinates of all pixels
of the tile, as sent on ``coord_tdata``. It is a valid/ready transfer:
``bbox_valid`` stays high with the same data until ``bbox_ready`` is high.

The box of a tile can only leave after the tile's last line has been issued,
about 15 lines after the tile's first coordinates; it can leave before that
line's coordinates are accepted. A receiver must not wait for a box before
it takes coordinates. While ``bbox_ready`` is low, boxes wait in a 32-entry
buffer. Issue of the first beat of the last line of a tile row waits until the
buffer has room for all boxes of that tile row. Nothing is dropped.

Pass-through
------------

``pt_out_valid`` is ``pt_in_valid`` of two ``clk`` cycles earlier, whenever
``clk`` runs, with no reset. When it is high, ``pt_out_data`` is the
``pt_in_data`` of that earlier cycle. While ``pt_out_valid`` is low,
``pt_out_data`` holds the last word that was valid.
Neither reset of this block interrupts the pass-through. After power-up
``pt_out_valid`` is unknown until ``pt_in_valid`` has been driven for two
cycles.

Error flags
-----------

Each flag is set by its event and stays set until ``rst_n``. A fabric reset
does not clear them. No error stops the block or cuts a frame short.

.. list-table::
   :header-rows: 1

   * - bit
     - event
     - outcome
   * - 0
     - grid row shorter than Gx points
     - padded with its last point
   * - 1
     - grid row longer than Gx points
     - cut at Gx
   * - 2
     - configuration packet while a started frame still misses rows
     - the frame is completed, its missing rows repeat its last complete
       row; the configuration then waits for the frame to leave
   * - 3
     - fabric reset while a started frame still misses rows (not one that a
       configuration packet has already ended)
     - the frame is completed as for bit 2
   * - 4
     - invalid configuration packet
     - dropped whole, and its remaining beats set no other flag; no
       configuration active until a valid one
   * - 5
     - beat dropped while no configuration is active
     - dropped (before any configuration, after a reset, after an invalid
       configuration)
   * - 6
     - pending frame discarded
     - a fabric reset arrived while a frame was pending (below): the partial
       row is dropped and the frame produces no output

A frame is pending once the first beat of its row 0 has left the receiver FIFO
for the parser, until row 0 is complete, and started from then on. A row 0
whose first beat is still in the FIFO at a fabric reset is discarded with the
FIFO and sets no flag. A row packet always completes at its
``grid_tlast`` (padded if short), and the parser takes a configuration header
only after the previous row's commit, so a configuration packet always meets
a started frame and ends it with bit 2. Only a fabric reset can discard a
pending frame. A configuration packet that meets an open frame ends it even
when the packet turns out invalid (bits 2 and 4).

While a configuration is active, a packet whose first beat has
``grid_tuser`` = 1 but no marker is an invalid configuration (bit 4). While
none is active, such a beat is dropped (bit 5).

A fabric reset discards every beat that was accepted and not yet committed:
up to 16 in the FIFO, one in the input register, one at the FIFO head and
the row in the parser. A started frame always leaves with H lines, all
tuser flags and all boxes. Its missing rows are taken as copies of its last
complete row.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a 2-flop synchroniser in its own domain, bypassed when ``test_mode``
is 1. The receiver path is the fabric side (input register, FIFO write side,
write pointer) and the compute side of the FIFO (read pointer) with the
parser.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n`` alone
     - The whole compute domain is reset at once: parser, configuration
       (none active), banks' bookkeeping, vertical pass, window, lanes,
       output and box buffers, error flags. ``coord_tvalid`` and
       ``bbox_valid`` go low at once. The fabric side sees the reset through
       a synchroniser and stops within 4 ``fab_clk`` edges, so
       ``grid_tready`` changes only on ``fab_clk`` edges. Beats accepted in
       that time are discarded. The frame in flight is lost.
   * - ``fab_rst_n`` alone
     - The fabric side is reset at once and ``grid_tready`` goes low. The
       compute side of the receiver sees the reset through a synchroniser
       3 ``clk`` edges later, clears the parser and discards the FIFO
       contents. A started frame is completed (bit 3), a pending frame is
       discarded (bit 6). The lanes, the output and the boxes carry on.
   * - both
     - as ``rst_n``; the receiver path is cleared on both sides and the FIFO
       pointers return to zero.

A reset of one domain alone never clears the FIFO pointers. The read side
discards the words instead, by stepping its pointer up to the synchronised
write pointer, one Gray code a cycle, while ``rx_flush`` is high. A running
side therefore always sees the pointers of the other in order. The pointers
are cleared only while both resets are low together, so at power-up both
resets must be asserted together.

After either reset, grid beats are dropped (bit 5) until a valid configuration
packet arrives. A beat starts a configuration packet then only when it is the
first beat of a packet, ``grid_tuser`` is 1 and the marker matches. After
``rst_n``, ``fab_rst_n`` or both, the first beat of a packet is the first beat
accepted once ``grid_tready`` has risen (section Ready after a reset; beats
accepted before are discarded), and from then on each beat after a beat with
``grid_tlast``. The tail of a packet that a reset interrupted is therefore
dropped up to its ``grid_tlast``, unless its first beat accepted after the
reset has ``grid_tuser`` = 1 and the marker: that beat is taken as a
configuration header.

``grid_tready`` is high only when both sides of the receiver are out of reset
and the discard has ended. It rises at the ``fab_clk`` edge that section Ready
after a reset gives.
``coord_tvalid`` and ``bbox_valid`` are low while ``rst_n`` is asserted and
until a frame produces data. No port accepts a transfer while the logic behind
it is in reset. The pass-through is on no reset.

Commit of a received row or configuration to the banks' bookkeeping takes
effect 3 ``clk`` cycles after its last beat is read from the FIFO, and is
cancelled when the compute side of the receiver is reset in that time. Words
read from the FIFO while a fabric reset is reaching the compute side therefore
never complete a row.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 16 ``clk`` cycles and 6 ``fab_clk`` cycles (100 ns at the functional
       clocks)
     - 4 ``fab_clk`` edges for the fabric side to see it through its
       synchroniser and stop, with margin; the discard of the FIFO words
       accepted in that time runs while ``rx_flush`` is high
   * - ``fab_rst_n``
     - 6 ``fab_clk`` cycles and 8 ``clk`` cycles (60 ns)
     - 3 ``clk`` cycles for the compute side to see it, 3 for the
       commit window

Ready after a reset
~~~~~~~~~~~~~~~~~~~

Edges are counted from the later of the two releases. Edge 1 is the first
rising ``fab_clk`` edge after it, and ``grid_tready`` rises at edge n when it is
low before edge n and high after it. A release of both at once counts as a
release of ``fab_rst_n``. At the functional clocks (6.25 or 5.555 ns and 10 ns):

.. list-table::
   :header-rows: 1

   * - later release
     - ``grid_tready`` rises at edge
   * - ``fab_rst_n``, alone or with ``rst_n``
     - 7 or 8
   * - ``rst_n``, with the fabric side out of reset
     - 5, 6, 7 or 8
   * - ``fab_rst_n`` alone, held low for less than 95 ns, with more than 10
       words in the FIFO at the assertion
     - 7 to 11

The window follows from the receiver, the reset synchroniser, the 2-flop
synchroniser and the top level. Every stage on the path is a register and adds
one edge of its own clock.

- Fabric path. The fabric reset synchroniser takes the release at edges 1 and
  2, and ``fab_open`` rises at edge 3. The compute side takes it through its
  2-flop synchroniser at the next two ``clk`` edges, and ``rx_flush`` falls at
  the third, 12.5 to 18.75 ns after edge 3, always before edge 5. The
  synchroniser of ``rx_flush`` on ``fab_clk`` passes the low at edges 5 and 6,
  and the ``grid_tready`` register rises at edge 7.
- Compute path. The compute reset synchroniser takes the release at ``clk``
  edges 1 and 2. The synchroniser of ``fab_open``, reset with it, passes the
  high at ``clk`` edges 3 and 4, and ``rx_flush`` falls at ``clk`` edge 5, 25
  to 31.25 ns after the release. By the phase of the two clocks that is after
  ``fab_clk`` edge 2, 3 or 4, and ``grid_tready`` rises three ``fab_clk`` edges
  later, at edge 5, 6 or 7.
- When both resets were low, the later path sets the edge. With ``fab_rst_n``
  released last or with ``rst_n`` that is always the fabric path.
- A synchroniser whose input changes next to its clock edge may take it one
  edge later, which adds edge 8. In the fabric path only the release itself
  can meet an edge so closely: ``rx_flush`` falls at least 1.25 ns before edge
  5 even when the compute side takes ``fab_open`` one ``clk`` edge late. In the
  compute path a late release and a late ``rx_flush`` together still reach
  edge 8 at most.
- Discard. ``rx_flush`` falls only after the read side has stepped over every
  word in the FIFO, one a ``clk`` cycle. Under ``rst_n`` the discard runs from
  the assertion. After the minimum of 16 cycles it ends before ``clk`` edge 5
  of the compute path, even for 19 words (16 in the FIFO and the 3 that the
  fabric side takes before it stops). Under ``fab_rst_n`` alone
  it starts 3 ``clk`` edges after the assertion, and it ends before the fabric
  path when the reset lasts 95 ns or more or the FIFO held at most 10 words.
  Otherwise each further word can delay the rise by one ``clk`` cycle. A full
  FIFO after a fabric reset of 60 ns gives edge 10 at the latest, and edge 11
  with a late synchroniser.

The bench checks both ends of the window at every release after both domains
have been reset. ``grid_tready`` must be low after every edge before the
window, and high after its last edge. The bench takes edge 11 as the last edge
only for a fabric reset alone shorter than 95 ns that does not follow a
settled stream. In the bench runs the rise was seen at edges 5, 6 and 7 after ``rst_n`` and at edges 7
and 8 after ``fab_rst_n`` (``make test`` at commit 008d9cc).

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - grid bank (SRAM)
     - row write and vertical read
     - never in one cycle: a row is written only into the bank that the
       vertical pass does not read (specification, section Banks)
   * - ping-pong half (SRAM)
     - vertical write and window read
     - never in one cycle: each half is written only while empty and read
       only while full
   * - window read of the two halves
     - next-line reads and current-line reads
     - each is its own SRAM; both go ahead in the same cycle
   * - output buffer
     - write from the lanes and read to the port in one cycle
     - both go ahead; a beat written into an empty buffer is on the port in
       the next cycle
   * - box buffer
     - push of a box and pop to the port in one cycle
     - both go ahead
   * - configuration registers
     - configuration packet and a frame in flight
     - the packet waits until the frame has left both ports
