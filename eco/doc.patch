diff --git a/doc/integration.rst b/doc/integration.rst
index fc384e0..40b2308 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -264,7 +264,7 @@ modes, constraints and port budgets, nine 512-word SRAMs instead of seven
 writes its views into ``build/flow_wide/handoff``, with the files of the
 table above and the 160 MHz grade's constraint files.
 
-* Frames: 64 <= W <= 2048 with W a multiple of 4, 16 <= H <= 1536 and S in
+* Frames: 64 <= W <= 2048 with W a multiple of 16, 16 <= H <= 1536 and S in
   {8, 16, 32}. A width over 2048 is dropped with ``err_flags[4]``, as a
   width over 1920 is by the grades. Every other frame rule is the grades'.
 * Pins are on the same edges and layer, in the same order and at the same
@@ -402,16 +402,17 @@ runs, timing views of release 1.7).
 Full rate at 32 tiles
 ^^^^^^^^^^^^^^^^^^^^^
 
-Frames from 1988 to 2048 pixels wide have 32 tiles a tile row, and the box
+Frames from 2000 to 2048 pixels wide have 32 tiles a tile row, and the box
 buffer holds 32 boxes, one tile row exactly. Such a frame runs at full rate
 when H mod 16 is not 1, 2048 x 1536 among them. When H mod 16 = 1, the last
 line is a one-line tile row that follows right after the last line of the
 row above, and its first beat waits until the 32nd box of that row has left:
 one gap of about 15 cycles before the last line (specification, section Box
 buffer at 32 tiles; design review, W2). The frame still leaves with all its
-lines, flags and boxes. Frames from 1924 to 1980 pixels wide have 31 tiles,
-the last of n = (W - 1920) / 4 beats a line, and with H mod 16 = 1 their last
-line waits 16 - n cycles for the two last boxes of the row above. W = 1984
+lines, flags and boxes. Frames 1936, 1952 and 1968 pixels wide have 31 tiles,
+the last of n = 4, 8 and 12 beats a line, and with H mod 16 = 1 their last
+line waits 16 - n cycles (12, 8 and 4) for the two last boxes of the row
+above. W = 1984
 and 30 tiles or fewer run without a gap. A source that needs every line at
 full rate keeps H mod 16 from 1 at these widths, or allows that gap.
 
@@ -495,8 +496,8 @@ Neighbours
 Frame limits
 ------------
 
-The block accepts 64 <= W <= 1920 with W a multiple of 4, 16 <= H <= 1536
-and S in {8, 16, 32}. The lower limits and the multiple of 4 are rules of this
+The block accepts 64 <= W <= 1920 with W a multiple of 16, 16 <= H <= 1536
+and S in {8, 16, 32}. The lower limits and the multiple of 16 are rules of this
 block that the requirements do not state; they are open with the customer.
 Frames with Gx + 13 > W / 4 (at S = 8, narrower than 128 pixels) can run below
 the full rate, with a gap of at most Gx + 13 - W / 4 cycles at a line turn.
diff --git a/doc/interface.rst b/doc/interface.rst
index 3c5d493..de95a58 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -192,12 +192,18 @@ A configuration packet has exactly 9 beats.
      - ignored
 
 A configuration is valid when the marker matches, 64 <= W <= 1920 with W a
-multiple of 4, 16 <= H <= 1536, the spacing code is not 3, and ``grid_tlast``
+multiple of 16, 16 <= H <= 1536, the spacing code is not 3, and ``grid_tlast``
 is set on beat 8 and on no earlier beat. An invalid configuration packet is
 dropped whole up to its ``grid_tlast``, sets ``err_flags[4]``, and leaves no
 configuration active: beats are then dropped until a valid configuration
 arrives. These frame limits are rules of this block.
 
+A packet whose W is a multiple of 4 but not of 16 is handled as a valid one
+up to its last beat: it waits for the frame in flight as below, its header
+and kernel beats are taken, and it is dropped at beat 8, where it sets
+``err_flags[4]``. A header that fails any other frame limit or the marker, or
+has ``grid_tlast`` set, is dropped at once, without waiting.
+
 A valid configuration becomes active once the frame in flight, if any, has
 left both output ports: every coordinate beat and every box of it has been
 accepted. Until then the packet waits at the parser, and the grid stream
@@ -331,7 +337,8 @@ does not clear them. No error stops the block or cuts a frame short.
    * - 4
      - invalid configuration packet
      - dropped whole, and its remaining beats set no other flag; no
-       configuration active until a valid one
+       configuration active until a valid one. W a multiple of 4 but not of
+       16 sets it at the packet's last beat, once the frame in flight has left
    * - 5
      - beat dropped while no configuration is active
      - dropped (before any configuration, after a reset, after an invalid
diff --git a/doc/spec.rst b/doc/spec.rst
index 414471b..6a2b090 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -75,6 +75,26 @@ and two after it in each direction:
   The 2048-wide derivative, with Gx up to 259, takes 512-word memories
   (section 2048-wide derivative).
 
+W is a multiple of 16 (interface document, section Configuration packet), so
+at S = 8 and 16 a line always ends on the last pixel of a grid cell; only at
+S = 32 can it end inside one.
+
+Frame width rule
+~~~~~~~~~~~~~~~~
+
+The rule that W is a multiple of 16 came as a metal-only change, and the
+parser does not test it in its header check (``header_valid``), which is a
+long path from the FIFO head to the parser state, the FIFO pop and the
+configuration enables. One flip-flop, ``width_unaligned``, takes W[3:2] != 0
+when a header is loaded. The kernel-beat check, which drops a packet whose
+``grid_tlast`` comes on the wrong beat, also drops the packet at a last
+kernel beat with the flip-flop set, and that beat asks for no commit. Such a
+packet therefore waits for the frame in flight like a valid one, its header
+and kernel beats are written to the frame and kernel registers, and it is
+dropped at beat 8 with ``err_flags[4]``. No configuration is then active, and
+those registers are used again only after a valid packet has rewritten them
+and committed.
+
 Arithmetic
 ----------
 
@@ -1424,7 +1444,7 @@ them. These stay as in the 160 MHz grade:
 * the function and the number formats, bit-exact to the model for bilinear
   and bicubic tables, and coordinates signed 16 bit with 4 fraction bits
   (+2047.9375 covers a 2048-pixel source);
-* W a multiple of 4, 64 <= W, 16 <= H <= 1536, spacing 8, 16 or 32, and the
+* W a multiple of 16, 64 <= W, 16 <= H <= 1536, spacing 8, 16 or 32, and the
   kernel table of 16 phases x 4 taps;
 * latency L = 7 for every kernel, and 4 coordinate pairs per cycle
   (``LANES`` = 4);
@@ -1461,8 +1481,8 @@ Gx = ceil(W / S) + 3 grid columns and ceil(W / 64) tiles per tile row give:
      - 123
      - 63
      - 30
-   * - 1924
-     - 244
+   * - 1936
+     - 245
      - 124
      - 64
      - 31
@@ -1471,17 +1491,17 @@ Gx = ceil(W / S) + 3 grid columns and ceil(W / 64) tiles per tile row give:
      - 127
      - 65
      - 31
-   * - 1988
-     - 252
+   * - 2000
+     - 253
      - 128
      - 66
      - 32
-   * - 2024
-     - 256
-     - 130
-     - 67
+   * - 2016
+     - 255
+     - 129
+     - 66
      - 32
-   * - 2028
+   * - 2032
      - 257
      - 130
      - 67
@@ -1491,15 +1511,15 @@ Gx = ceil(W / S) + 3 grid columns and ceil(W / 64) tiles per tile row give:
      - 131
      - 67
      - 32
-   * - 2052 (refused)
-     - 260
+   * - 2064 (refused)
+     - 261
      - 132
      - 68
      - 33
 
 A grid row uses words 0 to Gx - 1 of a bank, and a vertical result row the
 same words of a ping-pong half: at most 259 of the 512 words. A 256-word
-bank would hold every width up to 2024. Only the widths 2028 to 2048 at
+bank would hold every width up to 2016. Only the widths 2032 and 2048 at
 S = 8 need words 256 to 258, and the kit has no depth between 256 and 512.
 
 Full rate needs Gx + 8 + 5 <= W / 4 (section Window and issue): at W = 2048
@@ -1513,7 +1533,7 @@ Box buffer at 32 tiles
 ^^^^^^^^^^^^^^^^^^^^^^
 
 The box unit keeps 32 tile entries (``TILES``, 30 in the released block) and
-its buffer stays at 32 boxes, one tile row exactly at W = 1988 to 2048, as
+its buffer stays at 32 boxes, one tile row exactly at W = 2000 to 2048, as
 the testbench's room model holds. The issue rule (section Window and issue)
 lets the first beat of a tile row's last line go only when the buffer has
 room for every box of that row, and the boxes of a last line are reserved
@@ -1524,11 +1544,11 @@ H - 2, the last line of the row above. Its first beat then waits until the
 beat's issue cycle (beat, segment, compare and tile registers), leaves the
 head register with ``bbox_ready`` high, and the registered free count and
 room check see the space about 15 cycles after that issue cycle. So a frame
-with 32 tiles (W = 1988 to 2048) and H mod 16 = 1 has one gap of about 15
+with 32 tiles (W = 2000 to 2048) and H mod 16 = 1 has one gap of about 15
 cycles before its last line and is not a full-rate frame; its other lines
 and every frame with H mod 16 not 1, 2048 x 1536 among them, run at full
-rate. At 31 tiles whose last tile has n < 16 beats a line (W = 1924 to
-1980), the two last boxes of the row above are still counted, so H mod 16 =
+rate. At 31 tiles whose last tile has n < 16 beats a line (W = 1936, 1952
+and 1968, with n = 4, 8 and 12), the two last boxes of the row above are still counted, so H mod 16 =
 1 gives one gap of 16 - n cycles before the last line. 31 full tiles, and 30
 or fewer, run at full rate (design review, W2).
 
@@ -1917,7 +1937,7 @@ Row r of a frame is written into bank r mod 5 and column c into word c, for
 c = 0 .. Gx - 1, as in section Banks. The vertical pass reads word c of its
 four banks and writes the vertical result of column c into word c of the
 half that it fills, and the window reads word c of the full half. Address
-bit 8 is set only for columns 256 to 258, at W >= 2028 and S = 8. The two
+bit 8 is set only for columns 256 to 258, at W >= 2032 and S = 8. The two
 macros of a half share ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN``, so a
 word of the half is always written and read in both in the same cycle. The
 clock pin of each macro has its own early branch after the tree (section
