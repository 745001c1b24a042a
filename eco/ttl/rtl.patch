--- a/rtl/spp_edit_control.sv
+++ b/rtl/spp_edit_control.sv
@@ -156,6 +156,9 @@
 
   // header fields and checksum terms, P4
   typedef struct packed {
+    logic        ttl_one;
+    logic [1:0]  nsh_flags;
+    logic [3:0]  ttl_high;
     logic [7:0]  src_port;
     logic        is_cmd;
     logic [6:0]  opcode;
@@ -178,12 +181,27 @@
   header_t header_p4;
   header_t header_p6;
 
+  // TTL decrement
+  logic [5:0]  ttl;
+  logic [5:0]  ttl_next;
+  logic [15:0] nsh_step;
+
+  assign ttl = {pr_nsh_hw0[11:8], pr_nsh_hw0[7:6]};
+  assign ttl_next = ttl - 6'd1;
+
+  // SI drops by one and the TTL halfword by 0x40, or gains 0xFC0 when TTL 0
+  // wraps to 63. TTL 1 leaves as an exception, so its step is never used.
+  assign nsh_step = (ttl == 6'd0) ? 16'h0FBF : 16'hFFBE;
+
   always_comb begin
+    header_d.ttl_one = ttl == 6'd1;
+    header_d.nsh_flags = pr_nsh_hw0[13:12];
+    header_d.ttl_high = ttl_next[5:2];
     header_d.src_port = pr_src_port;
     header_d.is_cmd = pr_is_cmd;
     header_d.opcode = pr_cmd_opcode[6:0];
     header_d.nsh_offset = pr_nsh_offset;
-    header_d.nsh_length_byte = {pr_nsh_hw0[7:6], pr_nsh_len};
+    header_d.nsh_length_byte = {ttl_next[1:0], pr_nsh_len};
     header_d.si_next = pr_si - 8'd1;
     header_d.ipv4 = pr_ipv4;
     header_d.ipv6 = pr_ipv6;
@@ -194,15 +212,15 @@
     header_d.v6csum = pr_ipv6 && pr_udp && (pr_udp_csum != 16'd0);
     header_d.l3_length = pr_ipv4 ? pr_ipv4_total_len : pr_ipv6_payload_len;
 
-    // the GRE checksum only follows SI, which always drops by one
-    header_d.l4_field = pr_udp ? pr_udp_len : ~ones_add(~pr_gre_csum_value, 16'hFFFE);
+    // the GRE checksum only follows SI and TTL
+    header_d.l4_field = pr_udp ? pr_udp_len : ~ones_add(~pr_gre_csum_value, nsh_step);
 
     // A length field that changes by d adds d to the IPv4 header checksum
-    // sum and twice d to the UDP one. SI always drops by one.
+    // sum and twice d to the UDP one.
     if (pr_ipv4) begin
       header_d.csum_term = ~pr_ipv4_csum;
     end else begin
-      header_d.csum_term = ones_add(~pr_udp_csum, 16'hFFFE);
+      header_d.csum_term = ones_add(~pr_udp_csum, nsh_step);
     end
   end
 
@@ -226,6 +244,8 @@
 
   // hop entry merge and position decode, P8
   typedef struct packed {
+    logic [1:0]                nsh_flags;
+    logic [3:0]                ttl_high;
     logic [7:0]                src_port;
     logic                      is_cmd;
     logic [6:0]                opcode;
@@ -277,7 +297,11 @@
     plan_d.src_port = header_p6.src_port;
     plan_d.is_cmd = header_p6.is_cmd;
     plan_d.opcode = header_p6.opcode;
-    plan_d.exc255 = lk_exc255;
+    plan_d.nsh_flags = header_p6.nsh_flags;
+    plan_d.ttl_high = header_p6.ttl_high;
+
+    // TTL 1 goes to port 255 ahead of every hop entry cause
+    plan_d.exc255 = lk_exc255 || header_p6.ttl_one;
     plan_d.eg_port = lk_hop_entry[35:28];
 
     // causes 8, 9 and 15, and a strip count that no walk can reach
@@ -437,6 +461,8 @@
 
   // outcome registers, P9
   typedef struct packed {
+    logic [1:0]                nsh_flags;
+    logic [3:0]                ttl_high;
     logic                      exception;
     logic                      forward;
     logic                      is_cmd;
@@ -468,6 +494,8 @@
   outcome_t outcome_p9;
 
   always_comb begin
+    outcome_d.nsh_flags = plan_p8.nsh_flags;
+    outcome_d.ttl_high = plan_p8.ttl_high;
     outcome_d.exception = exception;
     outcome_d.forward = forward;
     outcome_d.is_cmd = plan_p8.is_cmd;
@@ -566,6 +594,12 @@
     nsh_positions[NSH_LAST:NSH_FIRST] = outcome_p9.nsh_hot;
   end
 
+  // Byte N is written whole, so its version bits are written as 0. Any other
+  // version makes the packet an exception, which is never edited.
+  logic [7:0] ttl_byte;
+
+  assign ttl_byte = {2'b00, outcome_p9.nsh_flags, outcome_p9.ttl_high};
+
   logic [8*OVERLAY_BYTES-1:0] overlay_data_d;
   logic [OVERLAY_BYTES-1:0]   overlay_mask_d;
 
@@ -578,6 +612,7 @@
     logic        at_l4_field;
     logic        at_udp_csum;
     logic        at_nsh_length;
+    logic        at_ttl;
     logic        at_si;
     logic [15:0] field;
     logic        field_high;
@@ -594,10 +629,13 @@
     assign at_nsh_length = hot(nsh_positions, halfword);
     assign at_si = hot(nsh_positions, halfword - 3);
 
+    // N is 14 plus a multiple of 4, so byte N only ever starts an odd halfword
+    assign at_ttl = (halfword % 2 == 1) && at_nsh_length;
+
     assign field = (outcome_p9.l3_length & {16{at_l3_length}}) | (ipv4_csum_new & {16{at_ipv4_csum}})
-        | (outcome_p9.l4_field & {16{at_l4_field}}) | {8'd0, outcome_p9.nsh_length & {8{at_nsh_length}}}
+        | (outcome_p9.l4_field & {16{at_l4_field}}) | {ttl_byte & {8{at_ttl}}, outcome_p9.nsh_length & {8{at_nsh_length}}}
         | {8'd0, outcome_p9.si_next & {8{at_si}}};
-    assign field_high = at_l3_length || at_ipv4_csum || at_l4_field || at_udp_csum;
+    assign field_high = at_l3_length || at_ipv4_csum || at_l4_field || at_udp_csum || at_ttl;
     assign field_low = field_high || at_nsh_length || at_si;
 
     if (halfword >= WINDOW_FIRST && halfword < WINDOW_FIRST + WINDOW) begin : g_window
