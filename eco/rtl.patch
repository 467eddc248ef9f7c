diff --git a/rtl/mwi_parser.sv b/rtl/mwi_parser.sv
index 65b8eba..6fd8257 100644
--- a/rtl/mwi_parser.sv
+++ b/rtl/mwi_parser.sv
@@ -59,6 +59,7 @@ module mwi_parser import mwi_frame_pkg::*; (
   logic         header_drop;
   logic         row_start;
   logic         kernel_drop;
+  logic         width_unaligned;
   logic         commit_request;
   logic         commit_is_row;
   logic [1:0]   commit_count;
@@ -106,7 +107,9 @@ module mwi_parser import mwi_frame_pkg::*; (
 
   assign row_start = rx_valid & ~rx_user & (state == IDLE);
 
-  assign kernel_drop = (state == KERNEL) & rx_valid & (rx_last != (cfg_kern_idx == 3'd7));
+  // W a multiple of 4 but not of 16 drops the packet at its last kernel beat, off
+  // the header check's path (specification, section Frame width rule)
+  assign kernel_drop = (state == KERNEL) & rx_valid & ((rx_last != (cfg_kern_idx == 3'd7)) | (rx_last & width_unaligned));
 
   // POINT SERIALISATION
   assign pt_valid = (state == ROW) & beat_full & ~rx_flush;
@@ -145,7 +148,7 @@ module mwi_parser import mwi_frame_pkg::*; (
   // flush in that time cancels it.
   assign commit_request = (accept & last_column & beat_last)
                         | ((state == CUT) & rx_valid & rx_last)
-                        | ((state == KERNEL) & rx_valid & rx_last & (cfg_kern_idx == 3'd7));
+                        | ((state == KERNEL) & rx_valid & rx_last & (cfg_kern_idx == 3'd7) & ~width_unaligned);
 
   assign commit_now = (state == COMMIT) & (commit_count == 2'd2) & ~rx_flush;
 
@@ -261,6 +264,15 @@ module mwi_parser import mwi_frame_pkg::*; (
     end
   end
 
+  // Set by a loaded header whose W is a multiple of 4 but not of 16
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      width_unaligned <= 1'b0;
+    end else if (header_load) begin
+      width_unaligned <= |rx_data[3:2];
+    end
+  end
+
   // One abort for each header that meets an open frame, registered
   assign abort_request = header_seen & wr_frame_open & ~abort_sent & ~rx_flush;
 
