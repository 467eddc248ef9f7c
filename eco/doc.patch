diff --git a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -480,8 +480,8 @@
 Frame limits
 ------------
 
-The block accepts 64 <= W <= 1920 with W a multiple of 4, 16 <= H <= 1536
-and S in {8, 16, 32}. The lower limits and the multiple of 4 are rules of this
+The block accepts 64 <= W <= 1920 with W a multiple of 16, 16 <= H <= 1536
+and S in {8, 16, 32}. The lower limits and the multiple of 16 are rules of this
 block that the requirements do not state; they are open with the customer.
 Frames narrower than about 128 pixels at S = 8 run below the full rate, with
 a gap at each line turn.
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -192,12 +192,18 @@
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
@@ -326,7 +332,9 @@
      - the frame is completed as for bit 2
    * - 4
      - invalid configuration packet
-     - dropped whole; no configuration active until a valid one
+     - dropped whole; no configuration active until a valid one. W a
+       multiple of 4 but not of 16 sets it at the packet's last beat, once
+       the frame in flight has left
    * - 5
      - beat dropped while no configuration is active
      - dropped (before any configuration, after a reset, after an invalid
diff --git a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -75,6 +75,26 @@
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
 
