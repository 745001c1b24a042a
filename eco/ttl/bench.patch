diff --git a/tb/terryn_spp_tb.sv b/tb/terryn_spp_tb.sv
index 513b288..c4ec5b3 100644
--- a/tb/terryn_spp_tb.sv
+++ b/tb/terryn_spp_tb.sv
@@ -6,6 +6,16 @@ module terryn_spp_tb;
   localparam int LATENCY = 14;
   localparam int DRAIN_CYCLES = 256;
   localparam int REPORT_LIMIT = 20;
+  localparam int RECEIVE_BYTES = 16384;
+  localparam int ARRIVED = 0;
+  localparam int LEFT = 1;
+
+  // checksum states
+  localparam int ABSENT = 0;
+  localparam int CORRECT = 1;
+  localparam int WRONG = 2;
+  localparam int ZERO = 3;
+  localparam int OUTSIDE = 4;
 
   logic         core_clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -109,6 +119,19 @@ module terryn_spp_tb;
   logic [7:0]   packet_egress = '0;
   logic         packet_exception = 1'b0;
 
+  // receiver, by side: the paired input packet and the forwarded one
+  logic [7:0]   packet_bytes [2][RECEIVE_BYTES];
+  int           packet_length [2] = '{default: 0};
+  int           walk_ip [2];
+  bit           walk_ipv6 [2];
+  int           walk_l4 [2];
+  bit           walk_gre [2];
+  int           walk_nsh [2];
+  bit           receiving = 1'b0;
+  int           received_packets = 0;
+  int           paired_packets = 0;
+  int           receiver_counts [string];
+
   // figures
   int           max_latency = 0;
   int           out_packets = 0;
@@ -159,8 +182,9 @@ module terryn_spp_tb;
     endcase
   endfunction
 
+  // runs start in the project root, so the cases of the patched copy are named from there
   function automatic string case_path(string kind);
-    return {"tests/cases/", test_name, ".", kind, ".hex"};
+    return {"build/ttl/src/tests/cases/", test_name, ".", kind, ".hex"};
   endfunction
 
   // data lines of a hex file, -1 when it cannot be opened
@@ -210,6 +234,9 @@ module terryn_spp_tb;
         $display("SUMMARY %s mismatched on %0d cycles", field_names[field], field_mismatches[field]);
     foreach (monitor_counts[kind])
       $display("SUMMARY monitor %s: %0d", kind, monitor_counts[kind]);
+    $display("SUMMARY receiver forwarded packets %0d, paired with their input %0d", received_packets, paired_packets);
+    foreach (receiver_counts[kind])
+      $display("SUMMARY receiver %s: %0d", kind, receiver_counts[kind]);
     if (rule_breaks != 0)
       $display("SUMMARY input broke the packet rules %0d times, pairing suspended until reset", rule_breaks);
 
@@ -443,6 +470,347 @@ module terryn_spp_tb;
                                         in_config[out_id] ? "command" : "exception packet"));
   endfunction
 
+  // receiver
+  function automatic void count_receiver(string kind);
+    if (receiver_counts.exists(kind)) receiver_counts[kind]++;
+    else receiver_counts[kind] = 1;
+  endfunction
+
+  function automatic int halfword(int side, int index);
+    return int'({packet_bytes[side][index], packet_bytes[side][index + 1]});
+  endfunction
+
+  function automatic logic [31:0] add_bytes(int side, int first, int count, logic [31:0] sum);
+    for (int index = 0; index < count; index++)
+      sum += index % 2 == 0 ? {16'h0, packet_bytes[side][first + index], 8'h00} : {24'h0, packet_bytes[side][first + index]};
+    return sum;
+  endfunction
+
+  function automatic logic [15:0] fold(logic [31:0] sum);
+    while (sum[31:16] != '0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
+    return sum[15:0];
+  endfunction
+
+  // encapsulation by the parse graph, empty when it reaches an NSH
+  function automatic string walk(int side);
+    int length;
+    int position;
+    int ethertype;
+    int tags;
+    int stack_end;
+    int protocol;
+    int header;
+    length = packet_length[side];
+    walk_ip[side] = -1;
+    walk_ipv6[side] = 1'b0;
+    walk_l4[side] = -1;
+    walk_gre[side] = 1'b0;
+    walk_nsh[side] = -1;
+    if (length < 14) return "shorter than an Ethernet header";
+
+    // vlan tags
+    position = 12;
+    tags = 0;
+    ethertype = halfword(side, position);
+    while (ethertype == 'h8100 || ethertype == 'h88A8) begin
+      tags++;
+      if (tags > 2) return "a third VLAN tag";
+      position += 4;
+      if (position + 2 > length) return "ends inside a VLAN tag";
+      ethertype = halfword(side, position);
+    end
+    position += 2;
+
+    // mpls stack
+    if (ethertype == 'h8847) begin
+      stack_end = 0;
+      for (int label = 0; label < 4 && stack_end == 0; label++) begin
+        if (position + 4 > length) return "ends inside the MPLS stack";
+        position += 4;
+        if (packet_bytes[side][position - 2][0]) stack_end = position;
+      end
+      if (stack_end == 0) return "no bottom of stack in four MPLS labels";
+      if (position >= length) return "ends after the MPLS stack";
+      case (packet_bytes[side][position][7:4])
+        4'd0, 4'd1, 4'd2, 4'd3: ethertype = 'h894F;
+        4'd4: ethertype = 'h0800;
+        4'd6: ethertype = 'h86DD;
+        default: return "MPLS payload is neither NSH nor IP";
+      endcase
+    end
+
+    if (ethertype == 'h894F) begin
+      walk_nsh[side] = position;
+      return "";
+    end
+
+    // ip header
+    if (ethertype == 'h0800) begin
+      if (position + 20 > length) return "ends inside the IPv4 header";
+      if (packet_bytes[side][position][7:4] != 4'd4 || packet_bytes[side][position][3:0] < 4'd5)
+        return "IPv4 version or IHL";
+      header = 4 * int'(packet_bytes[side][position][3:0]);
+      if (position + header > length) return "ends inside the IPv4 options";
+      if (packet_bytes[side][position + 6][5] || halfword(side, position + 6) % 'h2000 != 0) return "an IPv4 fragment";
+      protocol = int'(packet_bytes[side][position + 9]);
+    end else if (ethertype == 'h86DD) begin
+      if (position + 40 > length) return "ends inside the IPv6 header";
+      if (packet_bytes[side][position][7:4] != 4'd6) return "IPv6 version";
+      header = 40;
+      protocol = int'(packet_bytes[side][position + 6]);
+      walk_ipv6[side] = 1'b1;
+    end else begin
+      return $sformatf("EtherType 0x%04h", ethertype);
+    end
+    walk_ip[side] = position;
+    position += header;
+    walk_l4[side] = position;
+
+    // udp and vxlan-gpe
+    if (protocol == 17) begin
+      if (position + 16 > length) return "ends inside UDP or VXLAN-GPE";
+      if (halfword(side, position + 2) != 4790) return "UDP port is not VXLAN-GPE";
+      if (!packet_bytes[side][position + 8][2] || packet_bytes[side][position + 11] != 8'h04)
+        return "VXLAN-GPE P flag or next protocol";
+      walk_nsh[side] = position + 16;
+      return "";
+    end
+
+    // gre
+    if (protocol == 47) begin
+      walk_gre[side] = 1'b1;
+      if (position + 4 > length) return "ends inside the GRE header";
+      if (packet_bytes[side][position + 1][2:0] != 3'd0 || packet_bytes[side][position][6]) return "GRE version or routing";
+      if (halfword(side, position + 2) != 'h894F) return "GRE protocol is not NSH";
+      header = 4 + 4 * (int'(packet_bytes[side][position][7]) + int'(packet_bytes[side][position][5]) +
+                        int'(packet_bytes[side][position][4]));
+      walk_nsh[side] = position + header;
+      return "";
+    end
+    return $sformatf("IP protocol %0d", protocol);
+  endfunction
+
+  // end of the IP datagram by its own length field
+  function automatic int datagram_end(int side);
+    if (walk_ipv6[side]) return walk_ip[side] + 40 + halfword(side, walk_ip[side] + 4);
+    return walk_ip[side] + halfword(side, walk_ip[side] + 2);
+  endfunction
+
+  function automatic int ipv4_header_state(int side, output logic [15:0] sum);
+    sum = '0;
+    if (walk_ip[side] < 0 || walk_ipv6[side]) return ABSENT;
+    sum = fold(add_bytes(side, walk_ip[side], 4 * int'(packet_bytes[side][walk_ip[side]][3:0]), '0));
+    return sum == 16'hFFFF ? CORRECT : WRONG;
+  endfunction
+
+  // pseudo-header with the UDP length as the upper-layer length
+  function automatic int udp_ipv6_state(int side, output logic [15:0] sum);
+    int udp;
+    int udp_length;
+    logic [31:0] total;
+    sum = '0;
+    if (!walk_ipv6[side] || walk_l4[side] < 0 || walk_gre[side]) return ABSENT;
+    udp = walk_l4[side];
+    if (halfword(side, udp + 6) == 0) return ZERO;
+    udp_length = halfword(side, udp + 4);
+    if (udp_length < 8 || udp + udp_length > packet_length[side]) return OUTSIDE;
+    total = add_bytes(side, walk_ip[side] + 8, 32, '0);
+    total += 32'(udp_length) + 32'd17;
+    sum = fold(add_bytes(side, udp, udp_length, total));
+    return sum == 16'hFFFF ? CORRECT : WRONG;
+  endfunction
+
+  function automatic int gre_state(int side, output logic [15:0] sum);
+    int gre;
+    int last;
+    sum = '0;
+    if (!walk_gre[side] || !packet_bytes[side][walk_l4[side]][7]) return ABSENT;
+    gre = walk_l4[side];
+    last = datagram_end(side);
+    if (last < gre + 8 || last > packet_length[side]) return OUTSIDE;
+    sum = fold(add_bytes(side, gre, last - gre, '0));
+    return sum == 16'hFFFF ? CORRECT : WRONG;
+  endfunction
+
+  function automatic string checksum_text(int state, logic [15:0] sum);
+    case (state)
+      ABSENT: return "absent";
+      ZERO: return "zero";
+      OUTSIDE: return "beyond the packet";
+      default: return $sformatf("sums to 0x%04h", sum);
+    endcase
+  endfunction
+
+  // an incremental update keeps the sum that a checksum arrived with, so a right one stays right
+  function automatic void judge_checksum(string kind, int arrived, int left, logic [15:0] arrived_sum,
+                                         logic [15:0] left_sum, int start_edge);
+    if (arrived == ABSENT && left == ABSENT) return;
+    if (arrived == OUTSIDE && left != ZERO) begin
+      count_receiver({kind, " beyond the packet on arrival"});
+      return;
+    end
+    if (arrived == ZERO && left == ZERO) begin
+      count_receiver({kind, " kept zero"});
+      return;
+    end
+    if ((arrived == CORRECT || arrived == WRONG) && (left == CORRECT || left == WRONG) && left_sum == arrived_sum) begin
+      count_receiver({kind, arrived == CORRECT ? " correct" : " wrong by its sum on arrival"});
+      return;
+    end
+    monitor_error(kind, $sformatf("%s on the packet of cycle %0d, %s on arrival", checksum_text(left, left_sum), start_edge,
+                                  checksum_text(arrived, arrived_sum)));
+  endfunction
+
+  function automatic void judge_length(string kind, int position, int start_edge);
+    logic [15:0] change;
+    logic [15:0] step;
+    change = 16'(halfword(LEFT, position) - halfword(ARRIVED, position));
+    step = 16'(packet_length[LEFT] - packet_length[ARRIVED]);
+    if (change != step)
+      monitor_error("outer length", $sformatf("%s changed by %0d, the packet of cycle %0d by %0d", kind, $signed(change),
+                                              start_edge, $signed(step)));
+    else
+      count_receiver({kind, " followed the packet"});
+  endfunction
+
+  // every outer length moves with the packet, modulo 65536
+  function automatic void judge_lengths(int start_edge);
+    if (walk_ip[LEFT] < 0) return;
+    if (walk_ipv6[LEFT]) judge_length("ipv6 payload length", walk_ip[LEFT] + 4, start_edge);
+    else judge_length("ipv4 total length", walk_ip[LEFT] + 2, start_edge);
+    if (!walk_gre[LEFT]) judge_length("udp length", walk_l4[LEFT] + 4, start_edge);
+  endfunction
+
+  // ttl decremented modulo 64, the rest of the base and service path headers kept but SI
+  function automatic void judge_nsh(int start_edge);
+    int          nsh;
+    logic [5:0]  arrived_ttl;
+    logic [5:0]  left_ttl;
+    int          length_step;
+    nsh = walk_nsh[LEFT];
+    arrived_ttl = {packet_bytes[ARRIVED][nsh][3:0], packet_bytes[ARRIVED][nsh + 1][7:6]};
+    left_ttl = {packet_bytes[LEFT][nsh][3:0], packet_bytes[LEFT][nsh + 1][7:6]};
+    if (arrived_ttl == 6'd1)
+      monitor_error("nsh ttl", $sformatf("packet of cycle %0d forwarded with TTL 1", start_edge));
+    else if (left_ttl != arrived_ttl - 6'd1)
+      monitor_error("nsh ttl", $sformatf("%0d on leaving, %0d on arrival, packet of cycle %0d", left_ttl, arrived_ttl, start_edge));
+    else
+      count_receiver(arrived_ttl == 6'd0 ? "nsh ttl wrapped from 0 to 63" : "nsh ttl decremented");
+
+    if (packet_bytes[LEFT][nsh][7:4] != packet_bytes[ARRIVED][nsh][7:4] ||
+        {packet_bytes[LEFT][nsh + 2], packet_bytes[LEFT][nsh + 3], packet_bytes[LEFT][nsh + 4],
+         packet_bytes[LEFT][nsh + 5], packet_bytes[LEFT][nsh + 6]} !=
+        {packet_bytes[ARRIVED][nsh + 2], packet_bytes[ARRIVED][nsh + 3], packet_bytes[ARRIVED][nsh + 4],
+         packet_bytes[ARRIVED][nsh + 5], packet_bytes[ARRIVED][nsh + 6]} ||
+        packet_bytes[LEFT][nsh + 7] != packet_bytes[ARRIVED][nsh + 7] - 8'd1)
+      monitor_error("nsh header", $sformatf("packet of cycle %0d left with %02h%02h%02h%02h%02h%02h%02h%02h, arrived with %02h%02h%02h%02h%02h%02h%02h%02h",
+                    start_edge, packet_bytes[LEFT][nsh], packet_bytes[LEFT][nsh + 1], packet_bytes[LEFT][nsh + 2],
+                    packet_bytes[LEFT][nsh + 3], packet_bytes[LEFT][nsh + 4], packet_bytes[LEFT][nsh + 5],
+                    packet_bytes[LEFT][nsh + 6], packet_bytes[LEFT][nsh + 7], packet_bytes[ARRIVED][nsh],
+                    packet_bytes[ARRIVED][nsh + 1], packet_bytes[ARRIVED][nsh + 2], packet_bytes[ARRIVED][nsh + 3],
+                    packet_bytes[ARRIVED][nsh + 4], packet_bytes[ARRIVED][nsh + 5], packet_bytes[ARRIVED][nsh + 6],
+                    packet_bytes[ARRIVED][nsh + 7]));
+
+    length_step = int'(packet_bytes[LEFT][nsh + 1][5:0]) - int'(packet_bytes[ARRIVED][nsh + 1][5:0]);
+    if (packet_length[LEFT] - packet_length[ARRIVED] != 4 * length_step)
+      monitor_error("nsh header", $sformatf("length changed by %0d words, the packet of cycle %0d by %0d bytes",
+                                            length_step, start_edge, packet_length[LEFT] - packet_length[ARRIVED]));
+  endfunction
+
+  function automatic void receive_packet();
+    string       problem;
+    int          id;
+    int          start_edge;
+    int          arrived;
+    int          left;
+    logic [15:0] arrived_sum;
+    logic [15:0] left_sum;
+    received_packets++;
+    problem = walk(LEFT);
+    if (problem == "" && walk_nsh[LEFT] + 8 > packet_length[LEFT]) problem = "ends inside the NSH";
+    if (problem != "") begin
+      monitor_error("receiver walk", $sformatf("forwarded packet of %0d bytes: %s", packet_length[LEFT], problem));
+      return;
+    end
+
+    // udp over ipv4, from the output alone
+    if (walk_l4[LEFT] >= 0 && !walk_gre[LEFT] && !walk_ipv6[LEFT]) begin
+      if (halfword(LEFT, walk_l4[LEFT] + 6) != 0)
+        monitor_error("udp over ipv4 checksum", $sformatf("0x%04h on a forwarded packet", halfword(LEFT, walk_l4[LEFT] + 6)));
+      else
+        count_receiver("udp over ipv4 checksum zero");
+    end
+
+    // paired input packet
+    id = out_id;
+    if (id < 0 || !pairing_valid || in_length[id] < 0 || in_start_edge[id] + in_beats[id] > cycles) begin
+      count_receiver("forwarded packets without their input, output alone checked");
+      return;
+    end
+    start_edge = in_start_edge[id];
+    if (64 * in_beats[id] > RECEIVE_BYTES) begin
+      monitor_error("receiver", $sformatf("input packet of cycle %0d is longer than %0d bytes", start_edge, RECEIVE_BYTES));
+      return;
+    end
+    for (int beat = 0; beat < in_beats[id]; beat++)
+      for (int index = 0; index < 64; index++)
+        packet_bytes[ARRIVED][64 * beat + index] = byte_of(stim_mem[start_edge + beat][511:0], index);
+    packet_length[ARRIVED] = in_length[id];
+    problem = walk(ARRIVED);
+    if (problem != "") begin
+      monitor_error("receiver walk", $sformatf("packet of cycle %0d forwarded although its input has %s", start_edge, problem));
+      return;
+    end
+    if (walk_nsh[ARRIVED] != walk_nsh[LEFT] || walk_ip[ARRIVED] != walk_ip[LEFT] || walk_l4[ARRIVED] != walk_l4[LEFT] ||
+        walk_ipv6[ARRIVED] != walk_ipv6[LEFT] || walk_gre[ARRIVED] != walk_gre[LEFT]) begin
+      monitor_error("receiver walk", $sformatf("packet of cycle %0d left with NSH at %0d, arrived with it at %0d",
+                                               start_edge, walk_nsh[LEFT], walk_nsh[ARRIVED]));
+      return;
+    end
+    paired_packets++;
+
+    judge_nsh(start_edge);
+
+    // checksums
+    arrived = ipv4_header_state(ARRIVED, arrived_sum);
+    left = ipv4_header_state(LEFT, left_sum);
+    judge_checksum("ipv4 header checksum", arrived, left, arrived_sum, left_sum, start_edge);
+    arrived = udp_ipv6_state(ARRIVED, arrived_sum);
+    left = udp_ipv6_state(LEFT, left_sum);
+    judge_checksum("udp over ipv6 checksum", arrived, left, arrived_sum, left_sum, start_edge);
+    arrived = gre_state(ARRIVED, arrived_sum);
+    left = gre_state(LEFT, left_sum);
+    judge_checksum("gre checksum", arrived, left, arrived_sum, left_sum, start_edge);
+
+    judge_lengths(start_edge);
+  endfunction
+
+  // forwarded packets only, configuration replies and packets cut by reset skipped
+  function automatic void receive_beat(bit closing_beat);
+    int first;
+    if (out_start) receiving = !out_exception;
+    if (!receiving) return;
+    if (closing_beat) begin
+      receiving = 1'b0;
+      count_receiver("forwarded packets cut by reset");
+      return;
+    end
+    first = 64 * (out_beats - 1);
+    if (first + 64 > RECEIVE_BYTES) begin
+      receiving = 1'b0;
+      monitor_error("receiver", $sformatf("forwarded packet longer than %0d bytes", RECEIVE_BYTES));
+      return;
+    end
+    for (int index = 0; index < 64; index++)
+      packet_bytes[LEFT][first + index] = byte_of(out_data, index);
+    if (!out_end) return;
+
+    receiving = 1'b0;
+    packet_length[LEFT] = first + 64 - int'(out_empty);
+    if (out_beats == 1 && packet_source == 8'd255 && packet_length[LEFT] >= 14 && halfword(LEFT, 12) == 'h88B5) return;
+    receive_packet();
+  endfunction
+
   // output side, from the interface rules alone
   function automatic void judge_output(bit checked, bit reset_slot, bit closing_slot);
     bit judged;
@@ -511,6 +879,7 @@ module terryn_spp_tb;
       check_content();
       if (out_end) check_length();
     end
+    if (out_valid && judged && packet_armed) receive_beat(closing_beat);
     if (!out_valid || out_end) out_id = -1;
   endfunction
 
