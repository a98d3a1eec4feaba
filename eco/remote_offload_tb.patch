Remote checksum offload: R frames in the workload and random runs, and the remote_offload run with its
directed cases followed by the core resets with R frames in flight (also alone as remote_reset)

--- a/tb/rxp_bench_pkg.sv
+++ b/tb/rxp_bench_pkg.sv
@@ -5,6 +5,7 @@
   localparam int CHECKSUM_GOOD = 0;
   localparam int CHECKSUM_BAD = 1;
   localparam int CHECKSUM_ZERO = 2;
+  localparam int CHECKSUM_OFFLOAD = 3;
 
   localparam bit [15:0] PORT_GUE_A = 16'd6080;
   localparam bit [15:0] PORT_GUE_B = 16'd5555;
@@ -114,6 +115,7 @@
     int inner_udp_length_adjust = 0;
     int inner_checksum = CHECKSUM_GOOD;
     bit fix_inner_sum = 0;
+    int inner_flow_label = -1;
 
     // Size
     int payload = 16;
@@ -244,6 +246,18 @@
           value = 16'h0200;
       end else if (mode == CHECKSUM_ZERO) begin
         value = 16'h0000;
+      end else if (mode == CHECKSUM_OFFLOAD) begin
+        // The sender leaves the folded pseudo-header sum for the receiver to
+        // finish. Where that happens to be a valid checksum, one bit is
+        // flipped so that the field never checks.
+        value = ~complement(pseudo_sum);
+        if (udp && value == 16'h0000)
+          value = 16'hFFFF;
+        put16(field, value);
+        if (complement(add(start, stop, pseudo_sum)) inside {16'h0000, 16'hFFFF})
+          value ^= 16'h0100;
+        if (udp && value == 16'h0000)
+          value = 16'h0200;
       end
       put16(field, value);
     endfunction
@@ -298,6 +312,15 @@
       put16(l4 + 18, 16'h0000);
     endfunction
 
+    // Csum_start and Csum_offset of the R option, counted from the inner start
+    local function void remote_option(int gue_offset, rxp_frame_spec spec);
+      int field = gue_offset + 4 + (spec.gue_flags[15] ? 4 : 0)
+                + (spec.gue_flags[14:13] == 0 ? 0 : 4 << spec.gue_flags[14:13])
+                + (spec.gue_flags[12] ? 8 : 0) + (spec.gue_flags[11] ? 4 : 0);
+      put16(field, 16'(spec.inner_header));
+      put16(field + 2, 16'(spec.inner_header + (spec.inner_l4 == 17 ? 6 : 16)));
+    endfunction
+
     function rxp_frame build(rxp_frame_spec spec);
       int payload;
       int outer_l4_offset;
@@ -376,6 +399,9 @@
           put16(gue_offset + 2, spec.gue_flags);
           if (spec.gue_flags[15])
             put32(gue_offset + 4, spec.vni);
+          if (spec.gue_flags[10] && spec.gue_hlen < 0 && spec.inner != 0
+              && spec.inner_l4 inside {6, 17})
+            remote_option(gue_offset, spec);
         end
         inner_protocol = spec.inner_protocol >= 0 ? spec.inner_protocol
                        : spec.inner_l4 == 0 ? 1 : spec.inner_l4;
@@ -387,6 +413,11 @@
         end else if (spec.inner == 6) begin
           ipv6_header(inner_offset, datagram_end - inner_offset - 40 + spec.inner_length_adjust,
                       inner_protocol, spec.inner_version);
+          if (spec.inner_flow_label >= 0) begin
+            bytes[inner_offset + 1] = (bytes[inner_offset + 1] & 8'hF0)
+                                    | 8'((spec.inner_flow_label >> 16) & 15);
+            put16(inner_offset + 2, 16'(spec.inner_flow_label));
+          end
         end else if (spec.gue_version == 1 && spec.inner_version >= 0) begin
           bytes[inner_offset] = {4'(spec.inner_version), 4'(random.next())};
         end
@@ -456,6 +487,9 @@
     rxp_frame frame;
     int serial;
     int intended_class = -1;
+    int intended_inner = -1;
+    int intended_verdict = -1;
+    string group = "";
     string text = "";
   endclass
 
@@ -650,6 +684,11 @@
         default: spec.inner_l4 = 0;
       endcase
       fit_window(spec);
+
+      // Half the R frames carry an offloaded checksum. The choice takes no
+      // draw of its own, so the frames of a seed keep their sizes and order.
+      if (spec.gue_version == 0 && spec.gue_flags[10] && spec.source_port[0])
+        spec.inner_checksum = CHECKSUM_OFFLOAD;
       return spec;
     endfunction
 
@@ -733,6 +772,30 @@
       spec.layout();
       while (64 * beats < spec.header_bytes)
         beats++;
+      spec.frame_length = 64 * beats;
+      spec.pad = 0;
+      return builder.build(spec);
+    endfunction
+
+    // A line-rate frame where percent of the GUE version 0 frames have R, half
+    // of those with an offloaded checksum, and faults at fault_percent
+    function rxp_frame remote_frame(int beats, int percent, int fault_percent);
+      rxp_frame_spec spec;
+      if (random.chance(85)) begin
+        spec = gue_spec(pick_key(75));
+        if (spec.gue_version == 0) begin
+          spec.gue_flags[10] = random.chance(percent);
+          fit_window(spec);
+          spec.inner_checksum = spec.gue_flags[10] && random.chance(50) ? CHECKSUM_OFFLOAD
+                                                                        : CHECKSUM_GOOD;
+        end
+      end else begin
+        spec = plain_spec();
+      end
+      add_faults(spec, fault_percent);
+      spec.layout();
+      while (64 * beats < spec.header_bytes)
+        beats++;
       spec.frame_length = 64 * beats;
       spec.pad = 0;
       return builder.build(spec);
--- a/tb/chiloe_rxp_tb.sv
+++ b/tb/chiloe_rxp_tb.sv
@@ -171,6 +171,15 @@
   int candidate_choices = 0;
   realtime busy_times[$];
 
+  // R frames and bench groups, counted as their descriptors match
+  int remote_checked = 0;
+  int remote_failing = 0;
+  int remote_exceptions = 0;
+  int plain_bad = 0;
+  int group_sent[string];
+  int group_checked[string];
+  int first_serial = -1;
+
   // Busy window of the MAC port
   longint busy_first_edge = -1;
   longint busy_last_edge = -1;
@@ -320,6 +329,13 @@
     if (parse.exception != record.note.intended_class)
       fail($sformatf("bench frame '%s' was written for class %0d but the model gives %0d",
                      record.note.text, record.note.intended_class, parse.exception));
+    if (record.note.intended_inner >= 0 && parse.inner_l4_status != record.note.intended_inner)
+      fail($sformatf("bench frame '%s' was written for inner status %0d but the model gives %0d",
+                     record.note.text, record.note.intended_inner, parse.inner_l4_status));
+    if (record.note.intended_verdict >= 0
+        && parse.inner_l4_verdict != record.note.intended_verdict)
+      fail($sformatf("bench frame '%s' was written for verdict %0d but the model gives %0d",
+                     record.note.text, record.note.intended_verdict, parse.inner_l4_verdict));
   endfunction
 
   function automatic void check_descriptor();
@@ -474,6 +490,8 @@
       foreach (list[c])
         $display("  expected %s", rxp_model::descriptor_text(list[c]));
     end
+    if (matched)
+      count_remote(record, got);
     model_counters.count(got, 0);
     lookup_seen[got.lookup]++;
     if (got.lookup == 3'(LOOKUP_BUSY))
@@ -490,6 +508,30 @@
     end
   endfunction
 
+  function automatic void count_remote(frame_record record, rxp_descriptor_t got);
+    rxp_parse parse = new(record.frame, versions[versions.size() - 1].state);
+    if (got.sequence_number == 0)
+      first_serial = record.serial;
+    if (record.note != null && record.note.group != "") begin
+      if (group_checked.exists(record.note.group))
+        group_checked[record.note.group]++;
+      else
+        group_checked[record.note.group] = 1;
+    end
+    if (!parse.remote_offload) begin
+      if (got.gue && got.gue_version == 1'b0 && got.inner_l4_status == 2'(L4_BAD))
+        plain_bad++;
+      return;
+    end
+    if (got.exception != 0) begin
+      remote_exceptions++;
+    end else if (got.gue && got.inner_l4 != 0) begin
+      remote_checked++;
+      if (parse.inner_l4_verdict == L4_BAD)
+        remote_failing++;
+    end
+  endfunction
+
   function automatic void drop_frame(frame_record record);
     rxp_descriptor_t list[$];
     frame_candidates(record, 1'b0, list);
@@ -1217,6 +1259,9 @@
     $display("FIGURE idle_end_ns %0.1f", $realtime);
 
     check_counters();
+    if (remote_checked == 0 || remote_failing == 0)
+      fail($sformatf("workload checked %0d frames with R, %0d of them with a failing checksum",
+                     remote_checked, remote_failing));
   endtask
 
   task automatic run_minimum();
@@ -2437,6 +2482,480 @@
     cycles(40);
     drops_allowed = 0;
     check_counters();
+    if (remote_checked == 0 || remote_exceptions == 0)
+      fail($sformatf("random run checked %0d frames with R and %0d with R and an exception",
+                     remote_checked, remote_exceptions));
+  endtask
+
+  // ------------------------------------------------------------------
+  // Remote checksum offload runs
+
+  // Queues a frame with the class, inner L4 status and checksum verdict that
+  // the bench intends for it (-1 where it states none)
+  function automatic void remote_frame_case(rxp_frame frame, string group, int intended,
+                                            int inner, int verdict, string text,
+                                            int error_beat = -1, int gap_percent = 20,
+                                            int idle = -1);
+    int serial = mac.queue_frame(frame, gap_percent, error_beat, intended, text);
+    mac.notes[serial].intended_inner = inner;
+    mac.notes[serial].intended_verdict = verdict;
+    mac.notes[serial].group = group;
+    if (group_sent.exists(group))
+      group_sent[group]++;
+    else
+      group_sent[group] = 1;
+    if (idle > 0)
+      mac.queue_idle(idle);
+    else if (idle < 0 && random.chance(40))
+      mac.queue_idle(random.range(1, 4));
+  endfunction
+
+  function automatic void remote_case(rxp_frame_spec spec, string group, int intended, int inner,
+                                      int verdict, string text, bit mac_error = 0,
+                                      int error_beat = -1, int gap_percent = 20, int idle = -1);
+    rxp_frame frame = builder.build(spec);
+    frame.mac_error = mac_error;
+    remote_frame_case(frame, group, intended, inner, verdict, text, error_beat, gap_percent, idle);
+  endfunction
+
+  function automatic string stack_text(int inner, int inner_l4);
+    string l4 = "no L4";
+    if (inner_l4 == 17)
+      l4 = "UDP";
+    else if (inner_l4 == 6)
+      l4 = "TCP";
+    return $sformatf("inner IPv%0d %s", inner, l4);
+  endfunction
+
+  function automatic string checksum_text(int mode);
+    case (mode)
+      CHECKSUM_GOOD: return "good checksum";
+      CHECKSUM_BAD: return "bad checksum";
+      CHECKSUM_ZERO: return "zero checksum";
+      default: return "offloaded checksum";
+    endcase
+  endfunction
+
+  // What the inner checksum itself gives for a builder mode
+  function automatic int verdict_of(int mode, int inner, int inner_l4);
+    if (mode == CHECKSUM_GOOD)
+      return L4_GOOD;
+    if (mode == CHECKSUM_ZERO && inner_l4 == 17 && inner == 4)
+      return L4_NONE;
+    return L4_BAD;
+  endfunction
+
+  // A GUE version 0 frame of whole beats, R set or clear
+  function automatic rxp_frame_spec remote_line_spec(int beats, bit remote, int mode);
+    int outer = random.chance(70) ? 4 : 6;
+    int inner = random.chance(60) ? 4 : 6;
+    int inner_l4 = random.chance(50) ? 17 : 6;
+    rxp_frame_spec spec = recipes.base_gue(outer, inner, inner_l4);
+    spec.gue_flags = remote ? 16'h8400 : 16'h8000;
+    spec.inner_checksum = mode;
+    if (mode == CHECKSUM_ZERO)
+      spec.inner_l4 = 17;
+    spec.layout();
+    while (64 * beats < spec.header_bytes)
+      beats++;
+    spec.frame_length = 64 * beats;
+    spec.pad = 0;
+    return spec;
+  endfunction
+
+  function automatic void remote_pairs(bit spaced);
+    int modes[4] = '{CHECKSUM_OFFLOAD, CHECKSUM_BAD, CHECKSUM_ZERO, CHECKSUM_GOOD};
+    string group = "back to back";
+    if (spaced)
+      group = "idle between";
+    for (int k = 0; k < 24; k++) begin
+      bit remote = k % 2 == 0;
+      int mode = modes[(k / 2) % 4];
+      rxp_frame_spec spec = remote_line_spec(random.range(2, 3), remote, mode);
+      int verdict = verdict_of(mode, spec.inner, spec.inner_l4);
+      int idle = spaced ? random.range(1, 5) : 0;
+      string text = $sformatf("%s, %s, %s", stack_text(spec.inner, spec.inner_l4),
+                              checksum_text(mode), group);
+      if (remote)
+        remote_case(spec, group, EXC_NONE, L4_NONE, verdict, {"R, ", text}, 0, -1, 0, idle);
+      else
+        remote_case(spec, group, EXC_NONE, verdict, verdict, {"R clear, ", text}, 0, -1, 0, idle);
+    end
+  endfunction
+
+  task automatic run_remote_offload();
+    rxp_frame_spec spec;
+    rxp_frame frame;
+    int inners[2] = '{4, 6};
+    int l4s[2] = '{17, 6};
+    int modes[3] = '{CHECKSUM_GOOD, CHECKSUM_BAD, CHECKSUM_OFFLOAD};
+    bit [15:0] headers[8] = '{16'h0400, 16'h8400, 16'hA400, 16'hC400, 16'hE400, 16'h87FF,
+                              16'h05AA, 16'h2400};
+    int verdict;
+    string text;
+    power_up();
+    configure_ports();
+    configure_flows();
+    wait_ring_drained();
+
+    // R set and clear over each inner stack and checksum
+    foreach (inners[i])
+      foreach (l4s[l])
+        foreach (modes[m]) begin
+          verdict = verdict_of(modes[m], inners[i], l4s[l]);
+          text = $sformatf("%s, %s", stack_text(inners[i], l4s[l]), checksum_text(modes[m]));
+          spec = recipes.base_gue(random.chance(50) ? 4 : 6, inners[i], l4s[l]);
+          spec.gue_flags = 16'h8400;
+          spec.inner_checksum = modes[m];
+          remote_case(spec, "R", EXC_NONE, L4_NONE, verdict, {"R, ", text});
+          spec = recipes.base_gue(random.chance(50) ? 4 : 6, inners[i], l4s[l]);
+          spec.inner_checksum = modes[m];
+          remote_case(spec, "R clear", EXC_NONE, verdict, verdict, {"R clear, ", text});
+        end
+
+    // Zero UDP checksums
+    foreach (inners[i]) begin
+      verdict = verdict_of(CHECKSUM_ZERO, inners[i], 17);
+      spec = recipes.base_gue(4, inners[i], 17);
+      spec.gue_flags = 16'h8400;
+      spec.inner_checksum = CHECKSUM_ZERO;
+      remote_case(spec, "R", EXC_NONE, L4_NONE, verdict,
+                  {"R, ", stack_text(inners[i], 17), ", zero checksum"});
+      spec = recipes.base_gue(6, inners[i], 17);
+      spec.gue_flags = 16'h0400;
+      spec.inner_checksum = CHECKSUM_ZERO;
+      remote_case(spec, "R", EXC_NONE, L4_NONE, verdict,
+                  {"R without V over outer IPv6, ", stack_text(inners[i], 17), ", zero checksum"});
+      spec = recipes.base_gue(4, inners[i], 17);
+      spec.inner_checksum = CHECKSUM_ZERO;
+      remote_case(spec, "R clear", EXC_NONE, verdict, verdict,
+                  {"R clear, ", stack_text(inners[i], 17), ", zero checksum"});
+    end
+
+    // Optional field mixes over every stack, all with an offloaded checksum
+    foreach (headers[h]) begin
+      spec = recipes.base_gue(h % 2 == 0 ? 4 : 6, h % 4 < 2 ? 4 : 6, h < 4 ? 17 : 6);
+      spec.gue_flags = headers[h];
+      spec.inner_checksum = CHECKSUM_OFFLOAD;
+      spec.gue_extra_words = h % 3;
+      remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD,
+                  $sformatf("R with flags %h and %0d spare words", headers[h], h % 3));
+    end
+    spec = recipes.base_gue(4, 4, 17);
+    spec.gue_flags = 16'h8400;
+    spec.gue_hlen = 2;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R with V, Hlen exactly 2");
+    spec = recipes.base_gue(6, 4, 6);
+    spec.vlan_tags = 2;
+    spec.inner_options = 3;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    spec.gue_flags = 16'h8400;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, two tags, inner IPv4 options, TCP");
+    spec = recipes.base_gue(4, 6, 17);
+    spec.payload = 301;
+    spec.gue_flags = 16'h8400;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, inner IPv6 UDP, odd length");
+    spec = recipes.base_gue(4, 4, 17);
+    spec.frame_length = 1518;
+    spec.gue_flags = 16'h8400;
+    spec.inner_checksum = CHECKSUM_BAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, 1518-byte frame, bad checksum");
+    spec = recipes.base_gue(6, 6, 6);
+    spec.frame_length = 9018;
+    spec.gue_flags = 16'h8400;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, 9018-byte frame");
+    spec = recipes.base_gue(6, 6, 6);
+    spec.frame_length = 9018;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R clear", EXC_NONE, L4_BAD, L4_BAD,
+                "R clear, 9018-byte frame, offloaded checksum");
+
+    // The other fields keep their values
+    spec = recipes.base_gue(4, 4, 17);
+    spec.gue_flags = 16'h8400;
+    spec.outer_checksum = CHECKSUM_BAD;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, bad outer checksum");
+    spec = recipes.base_gue(6, 6, 17);
+    spec.destination_port = PORT_GUE_B;
+    spec.gue_flags = 16'h8400;
+    spec.outer_checksum = CHECKSUM_ZERO;
+    spec.inner_checksum = CHECKSUM_ZERO;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD,
+                "R, zero outer and inner checksums over IPv6 to a checked port");
+    spec = recipes.base_gue(4, 4, 6);
+    spec.gue_flags = 16'h8400;
+    spec.inner_header_bad = 1;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, bad inner IPv4 header checksum");
+    spec = recipes.base_gue(4, 4, 0);
+    spec.gue_flags = 16'h8400;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_NONE, "R, inner IPv4 without L4");
+    foreach (keys.flows[f])
+      if (f % 3 == 1) begin
+        spec = recipes.base_gue(4, 6, 17);
+        spec.destination_port = keys.flows[f].port;
+        spec.vni = keys.flows[f].vni;
+        spec.gue_flags = keys.flows[f].vni == 0 ? 16'h0400 : 16'h8400;
+        spec.inner_checksum = CHECKSUM_OFFLOAD;
+        remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, $sformatf("R, flow %0d", f));
+      end
+    spec = recipes.base_gue(4, 4, 17);
+    spec.vni = keys.misses[0].vni;
+    spec.destination_port = keys.misses[0].port;
+    spec.gue_flags = 16'h8400;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, "R, lookup miss");
+
+    // Flags next to R, with R clear
+    spec = recipes.base_gue(4, 4, 17);
+    spec.gue_flags = 16'h83FF;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R clear", EXC_NONE, L4_BAD, L4_BAD, "R clear, flags 9:0 set");
+    spec = recipes.base_gue(4, 6, 6);
+    spec.gue_flags = 16'hE000;
+    spec.inner_checksum = CHECKSUM_BAD;
+    remote_case(spec, "R clear", EXC_NONE, L4_BAD, L4_BAD, "R clear, V and 32 security bytes");
+
+    // The window edge: the inner UDP header of an R frame ends 2 bytes inside, then 2 past
+    for (int words = 23; words <= 24; words++) begin
+      spec = recipes.base_gue(4, 4, 17);
+      spec.gue_flags = 16'h8400;
+      spec.gue_extra_words = words;
+      spec.payload = 200;
+      spec.inner_checksum = CHECKSUM_OFFLOAD;
+      text = $sformatf("R, inner UDP header ending at offset %0d", spec.read_end());
+      if (spec.read_end() <= WINDOW_BYTES)
+        remote_case(spec, "R", EXC_NONE, L4_NONE, L4_BAD, text);
+      else
+        remote_case(spec, "R exception", EXC_WINDOW, L4_NONE, -1, text);
+    end
+
+    // Exceptions on R frames
+    spec = recipes.base_gue(); spec.gue_flags = 16'h9400;
+    remote_case(spec, "R exception", EXC_FRAGMENT, L4_NONE, -1, "R with F");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8C00;
+    remote_case(spec, "R exception", EXC_GUE, L4_NONE, -1, "R with T");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h0400; spec.gue_hlen = 0;
+    remote_case(spec, "R exception", EXC_GUE, L4_NONE, -1, "R alone, Hlen 0");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.gue_hlen = 1;
+    remote_case(spec, "R exception", EXC_GUE, L4_NONE, -1, "R and V, Hlen 1");
+    spec = recipes.base_gue(); spec.gue_flags = 16'hE400; spec.gue_hlen = 9;
+    remote_case(spec, "R exception", EXC_GUE, L4_NONE, -1, "R, V and 32 security bytes, Hlen 9");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.gue_control = 1;
+    remote_case(spec, "R exception", EXC_GUE, L4_NONE, -1, "R on a control message");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.gue_version = 2;
+    remote_case(spec, "R exception", EXC_GUE, L4_NONE, -1, "R bit in GUE version 2");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.truncate = 70;
+    remote_case(spec, "R exception", EXC_WINDOW, L4_NONE, -1, "R, inner header past the end");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.truncate = 45;
+    remote_case(spec, "R exception", EXC_WINDOW, L4_NONE, -1, "R, GUE header past the end");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.inner_udp_length_adjust = 2;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R exception", EXC_LENGTH, L4_NONE, -1, "R, inner UDP length");
+    spec = recipes.base_gue(4, 4, 6); spec.gue_flags = 16'h8400; spec.inner_length_adjust = -4;
+    remote_case(spec, "R exception", EXC_LENGTH, L4_NONE, -1, "R, inner total length");
+    spec = recipes.base_gue(4, 6, 17); spec.gue_flags = 16'h8400; spec.inner_length_adjust = 2;
+    remote_case(spec, "R exception", EXC_LENGTH, L4_NONE, -1, "R, inner payload length");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.udp_length_adjust = 2;
+    remote_case(spec, "R exception", EXC_LENGTH, L4_NONE, -1, "R, outer UDP length");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.trailing = 4; spec.payload = 40;
+    remote_case(spec, "R exception", EXC_LENGTH, L4_NONE, -1, "R, trailing bytes");
+    spec = recipes.base_gue(4, 4, 6); spec.gue_flags = 16'h8400; spec.frame_length = 16384;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R exception", EXC_LENGTH, L4_NONE, -1, "R, 16,384-byte frame");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.payload = 300;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R exception", EXC_MAC, L4_NONE, -1, "R, MAC error on the first beat", 1, 0);
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.payload = 300;
+    remote_case(spec, "R exception", EXC_MAC, L4_NONE, -1, "R, MAC error on the last beat", 1, 5);
+    spec = recipes.base_gue(6, 6, 6); spec.gue_flags = 16'h8400; spec.payload = 300;
+    spec.inner_checksum = CHECKSUM_OFFLOAD;
+    remote_case(spec, "R exception", EXC_MAC, L4_NONE, -1, "R, MAC error on a middle beat", 1, 2);
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.inner_more_fragments = 1;
+    remote_case(spec, "R exception", EXC_FRAGMENT, L4_NONE, -1, "R, inner MF");
+    spec = recipes.base_gue(4, 6); spec.gue_flags = 16'h8400; spec.inner_protocol = 60;
+    remote_case(spec, "R exception", EXC_EXTENSION, L4_NONE, -1, "R, inner next header 60");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.inner_version = 6;
+    remote_case(spec, "R exception", EXC_L3, L4_NONE, -1, "R, inner IPv4 with version 6");
+    spec = recipes.base_gue(); spec.gue_flags = 16'h8400; spec.gue_proto = 17;
+    remote_case(spec, "R exception", EXC_L3, L4_NONE, -1, "R, GUE proto 17");
+
+    // GUE version 1: bit 10 at the flags' offset is the inner total length's
+    // bit 10 (IPv4 of 1,024 to 2,047 bytes) or a flow label bit (IPv6)
+    foreach (inners[i])
+      foreach (l4s[l])
+        for (int mode = CHECKSUM_GOOD; mode <= CHECKSUM_OFFLOAD; mode++) begin
+          if (mode == CHECKSUM_ZERO && l4s[l] != 17)
+            continue;
+          spec = recipes.base_gue(random.chance(50) ? 4 : 6, inners[i], l4s[l]);
+          spec.gue_version = 1;
+          spec.gue_flags = 16'h0000;
+          spec.payload = 1100;
+          spec.inner_flow_label = 20'h00400 | 20'(random.next() & 64'hFFBFF);
+          spec.inner_checksum = mode;
+          verdict = verdict_of(mode, inners[i], l4s[l]);
+          text = $sformatf("GUE version 1, %s, %s", stack_text(inners[i], l4s[l]),
+                           checksum_text(mode));
+          frame = builder.build(spec);
+          if ((frame.data[spec.inner_start() + 2] & 8'h04) == 0)
+            fail($sformatf("bench frame '%s' has bit 10 clear at the flags' offset", text));
+          remote_frame_case(frame, "version 1", EXC_NONE, verdict, verdict, text);
+        end
+
+    // R and R clear back to back, then with idle cycles between
+    remote_pairs(0);
+    remote_pairs(1);
+
+    // A line-rate mix with faults
+    for (int k = 0; k < 200; k++)
+      void'(mac.queue_frame(recipes.remote_frame(random.range(1, 3), 50, 8)));
+
+    wait_quiet(20000.0);
+    foreach (group_sent[g]) begin
+      int seen = group_checked.exists(g) ? group_checked[g] : 0;
+      if (seen != group_sent[g])
+        fail($sformatf("%0d descriptors of the %0d '%s' frames matched", seen, group_sent[g], g));
+    end
+    if (remote_checked == 0 || remote_failing == 0 || remote_exceptions == 0)
+      fail($sformatf("%0d R frames checked, %0d with a failing checksum, %0d with an exception",
+                     remote_checked, remote_failing, remote_exceptions));
+    check_counters();
+  endtask
+
+  // R and R-clear frames until the port write returns, and a few after it
+  task automatic remote_stream_during(bit [15:0] address, bit [63:0] data);
+    bit written = 0;
+    int modes[4] = '{CHECKSUM_OFFLOAD, CHECKSUM_BAD, CHECKSUM_ZERO, CHECKSUM_GOOD};
+    int count = 0;
+    fork
+      begin
+        setup_write(address, data);
+        written = 1;
+      end
+      begin
+        while (!written) begin
+          if (mac.slots.size() < 8) begin
+            rxp_frame_spec spec = remote_line_spec(2, count % 2 == 0, modes[count / 2 % 4]);
+            void'(mac.queue_frame(builder.build(spec)));
+            count++;
+          end else begin
+            @(posedge clk);
+          end
+        end
+        for (int k = 0; k < 12; k++) begin
+          rxp_frame_spec spec = remote_line_spec(2, k % 2 == 0, modes[k / 2 % 4]);
+          void'(mac.queue_frame(builder.build(spec)));
+        end
+      end
+    join
+  endtask
+
+  // Queues an R frame that the ingress must drop and a second one behind it,
+  // which must get sequence number 0. With release_reset set, rst_n rises now and
+  // the queue's third entry is the beat at E3.
+  task automatic remote_release(int lead_idle, int first_beats, bit release_reset, string text);
+    int sequence_mark = descriptors_seen;
+    int expected_first;
+    rxp_frame_spec spec;
+    mac.queue_idle(lead_idle);
+    spec = remote_line_spec(first_beats, 1, CHECKSUM_OFFLOAD);
+    void'(mac.queue_frame(builder.build(spec)));
+    spec = remote_line_spec(2, 1, CHECKSUM_OFFLOAD);
+    expected_first = mac.queue_frame(builder.build(spec));
+    if (release_reset)
+      release_now();
+    wait_quiet();
+    if (descriptors_seen - sequence_mark != 1 || first_serial != expected_first)
+      fail($sformatf("%s: %0d descriptors, the first for frame %0d where %0d was due", text,
+                     descriptors_seen - sequence_mark, first_serial, expected_first));
+  endtask
+
+  task automatic run_remote_reset();
+    int checked_mark;
+    int plain_mark;
+    power_up();
+    configure_ports();
+    configure_flows();
+    wait_ring_drained();
+
+    // R traffic with descriptors waiting, cut mid-frame
+    for (int k = 0; k < 60; k++)
+      void'(mac.queue_frame(recipes.remote_frame(random.range(1, 3), 70, 10)));
+    while (mac.slots.size() > 40)
+      @(posedge clk);
+    @(negedge clk);
+    desc_ready = 1'b0;
+    while (mac.slots.size() > 24)
+      @(posedge clk);
+    #(0.37 * period_ns);
+    rst_n = 1'b0;
+    @(negedge clk);
+    desc_ready = 1'b1;
+    if (remote_checked == 0)
+      fail("no R frame checked before the reset");
+    ring_cycles(5);
+    while (mac.slots.size() > 0)
+      @(posedge clk);
+    @(posedge clk);
+
+    // E3 carries the last beat of an R frame, and the next R frame is the first
+    remote_release(0, 3, 1, "reset ended on the last beat of an R frame");
+
+    // The port again, with R frames streaming while it is written and the sweep runs
+    checked_mark = remote_checked;
+    plain_mark = plain_bad;
+    remote_stream_during(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
+    wait_quiet();
+    if (remote_checked == checked_mark || plain_bad == plain_mark)
+      fail("GUE frames with R, or failing ones without, not checked after the first reset");
+    wait_sweep();
+    setup_write(ADDR_GUE_PORT + 16'd1, {46'd0, 1'b0, 1'b1, PORT_GUE_B});
+    setup_write(ADDR_GUE_PORT + 16'd2, {46'd0, 1'b1, 1'b1, PORT_GUE_C});
+    keys.flows.delete();
+    keys.misses.delete();
+    add_flow(PORT_GUE_A, 0, 0);
+    add_flow(PORT_GUE_A, 0, 2);
+    add_flow(PORT_GUE_B, 0, 1);
+    keys.add_misses(current_state(), random, 2);
+
+    // Reset in R traffic again; E3 carries the first beat of an R frame
+    for (int k = 0; k < 30; k++)
+      void'(mac.queue_frame(recipes.remote_frame(random.range(1, 4), 80, 10), 10));
+    cycles(40);
+    #(0.37 * period_ns);
+    rst_n = 1'b0;
+    cycles(24);
+    while (mac.slots.size() > 0)
+      @(posedge clk);
+    @(posedge clk);
+    remote_release(2, 2, 1, "reset ended before an R frame");
+    checked_mark = remote_checked;
+    plain_mark = plain_bad;
+    remote_stream_during(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
+    wait_quiet();
+    if (remote_checked == checked_mark || plain_bad == plain_mark)
+      fail("GUE frames with R, or failing ones without, not checked after the second reset");
+
+    // Reset with the MAC idle: the first R frame goes, the next one stays
+    core_reset_hold();
+    cycles(20);
+    release_now();
+    cycles(30);
+    remote_release(0, 2, 0, "reset ended with the MAC idle");
+
+    wait_sweep();
+    setup_write(ADDR_GUE_PORT + 16'd0, {46'd0, 1'b1, 1'b1, PORT_GUE_A});
+    checked_mark = remote_checked;
+    for (int k = 0; k < 40; k++)
+      void'(mac.queue_frame(recipes.remote_frame(random.range(1, 3), 70, 10)));
+    wait_quiet();
+    if (remote_checked == checked_mark)
+      fail("no GUE frame with R checked after the sweep");
+    check_counters();
   endtask
 
   // ------------------------------------------------------------------
@@ -2454,6 +2973,8 @@
              frames_accepted, descriptors_seen, pb_beats_seen, drops_seen);
     $display("run %s: %0d ring responses, %0d frames with more than one allowed descriptor",
              test_name, ring_responses, candidate_choices);
+    $display("run %s: %0d R frames checked (%0d failing, %0d exceptions), %0d R-clear failures",
+             test_name, remote_checked, remote_failing, remote_exceptions, plain_bad);
     if (failures > 0) begin
       $display("BENCH FAIL %0d mismatches", failures);
       $error("testbench found %0d mismatches", failures);
@@ -2482,6 +3003,8 @@
       "idle": begin ring_phase_ns = 0.29; watchdog_ns = 30000.0; end
       "contention": begin ring_phase_ns = 3.61; watchdog_ns = 40000.0; end
       "random": begin ring_phase_ns = 1.13 + 0.5 * (seed % 7); watchdog_ns = 40000.0; end
+      "remote_offload": begin ring_phase_ns = 2.83; watchdog_ns = 60000.0; end
+      "remote_reset": begin ring_phase_ns = 3.97; watchdog_ns = 30000.0; end
       default: ;
     endcase
     ring_phase_ns = ring_phase_ns * period_ns;
@@ -2517,6 +3040,11 @@
       "idle": run_idle();
       "contention": run_contention();
       "random": run_random();
+      "remote_offload": begin
+        run_remote_offload();
+        run_remote_reset();
+      end
+      "remote_reset": run_remote_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
