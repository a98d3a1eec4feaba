Remote checksum offload: the model reports inner L4 status 0 for a GUE version 0 frame with R set

--- a/model/rxp_model_pkg.sv	2026-12-22 01:02:37.716446703 +0000
+++ b/model/rxp_model_pkg.sv	2026-12-22 01:03:04.870190174 +0000
@@ -406,6 +406,10 @@
     bit [15:0] port;
     int length;
 
+    // R flag of GUE version 0, and the inner checksum's result before the R rule
+    bit remote_offload;
+    int inner_l4_verdict;
+
     // Working values
     local rxp_frame frame;
     local rxp_state state;
@@ -436,6 +440,8 @@
       inner_l4 = 0;
       outer_l4 = L4_NONE;
       inner_l4_status = L4_NONE;
+      remote_offload = 0;
+      inner_l4_verdict = L4_NONE;
       outer_ipv4_bad = 0;
       inner_ipv4_bad = 0;
       vni = '0;
@@ -497,7 +503,8 @@
       if (exception != EXC_NONE)
         return;
       outer_l4 = l4_status(outer_l4_mode, outer_l4_offset, outer_pseudo);
-      inner_l4_status = l4_status(inner_l4_mode, inner_l4_offset, inner_pseudo);
+      inner_l4_verdict = l4_status(inner_l4_mode, inner_l4_offset, inner_pseudo);
+      inner_l4_status = remote_offload ? L4_NONE : inner_l4_verdict;
     endfunction
 
     local function int l4_status(int mode, int offset, bit [31:0] pseudo);
@@ -621,6 +628,7 @@
         kind = byte_at(gue_offset + 1);
         flags = word_at(gue_offset + 2);
         hlen = int'(first[4:0]);
+        remote_offload = flags[10];
         if (first[5]) begin
           exception = EXC_GUE;
           return;
