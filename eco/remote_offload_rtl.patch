Remote checksum offload: the inner L4 checksum of a GUE version 0 frame with R set is not checked

--- a/rtl/rxp_parser.sv
+++ b/rtl/rxp_parser.sv
@@ -76,6 +76,7 @@
   logic [16:0]                s2_datagram_end;
   logic [7:0]                 s2_l4_protocol;
   logic [15:0]                s2_ip_payload;
+  logic                       s2_remote_offload;
 
   rxp_parser_outer u_outer (
     .clk_data          (clk_data),
@@ -112,7 +113,8 @@
     .s2_length_check   (s2_length_check),
     .s2_datagram_end   (s2_datagram_end),
     .s2_l4_protocol    (s2_l4_protocol),
-    .s2_ip_payload     (s2_ip_payload)
+    .s2_ip_payload     (s2_ip_payload),
+    .s2_remote_offload (s2_remote_offload)
   );
 
   // Inner layers
@@ -230,6 +232,20 @@
                 s4_gue_port_index, s4_outer_l4_mode, s4_length_check, s4_datagram_end, s4_vni})
   );
 
+  // Remote checksum offload: the sender leaves the inner L4 checksum to the
+  // receiver, so it is not checked. The flag has its own delay line so that
+  // the spare flip-flops of a metal-only change can carry it.
+  logic s4_remote_offload;
+
+  rxp_parser_delay #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_remote_delay (
+    .clk_data (clk_data),
+    .in       (s2_remote_offload),
+    .out      (s4_remote_offload)
+  );
+
   // Stage 5: first exception in layer order, output register
   parse_result_t result;
 
@@ -247,7 +263,7 @@
     result.inner_v6 = s4_go_inner && s4_inner_v6;
     result.inner_l4 = s4_go_inner ? s4_inner_l4 : INNER_L4_NONE;
     result.outer_l4_mode = s4_outer_l4_mode;
-    result.inner_l4_mode = s4_go_inner ? s4_inner_l4_mode : L4_MODE_NONE;
+    result.inner_l4_mode = s4_go_inner && !s4_remote_offload ? s4_inner_l4_mode : L4_MODE_NONE;
     result.outer_ipv4_bad = s4_is_ip && !s4_outer_v6 && !outer_header_zero;
     result.inner_ipv4_bad = s4_go_inner && !s4_inner_v6 && !inner_header_zero;
     result.outer_prefix = outer_prefix;
--- a/rtl/rxp_parser_outer.sv
+++ b/rtl/rxp_parser_outer.sv
@@ -50,7 +50,8 @@
   output logic                       s2_length_check,
   output logic [16:0]                s2_datagram_end,
   output logic [7:0]                 s2_l4_protocol,
-  output logic [15:0]                s2_ip_payload
+  output logic [15:0]                s2_ip_payload,
+  output logic                       s2_remote_offload
 );
 
   // Offsets in slots of 4 bytes: slot s starts at byte 4s + 2
@@ -376,6 +377,7 @@
     s2_datagram_end <= 17'(l3_offset) + ip_length;
     s2_l4_protocol <= l4_protocol;
     s2_ip_payload <= ip_payload;
+    s2_remote_offload <= gue_v0 && flag_r;
   end
 
 endmodule
