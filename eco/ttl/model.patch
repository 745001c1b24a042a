--- a/model/spp_model.py
+++ b/model/spp_model.py
@@ -34,16 +34,17 @@
     3: "ends before nsh + 8",
     4: "nsh version or md type",
     5: "si zero",
-    6: "path miss",
-    7: "si out of range",
-    8: "next function 1",
-    9: "next function reserved",
-    10: "header beyond packet",
-    11: "tlv chain error",
-    12: "too many tlvs",
-    13: "strip beyond tlv count",
-    14: "new length above 63",
-    15: "gre checksum with edit",
+    6: "ttl 1",
+    7: "path miss",
+    8: "si out of range",
+    9: "next function 1",
+    10: "next function reserved",
+    11: "header beyond packet",
+    12: "tlv chain error",
+    13: "too many tlvs",
+    14: "strip beyond tlv count",
+    15: "new length above 63",
+    16: "gre checksum with edit",
 }
 
 
@@ -287,6 +288,7 @@
 @dataclass
 class NshHeader:
     version: int
+    ttl: int
     length: int
     mdtype: int
     spi: int
@@ -294,9 +296,10 @@
 
 
 def nsh_header(frame, offset):
-    return NshHeader(version=frame[offset] >> 6, length=frame[offset + 1] & 0x3F,
-                     mdtype=frame[offset + 2] & 0xF, spi=u24(frame, offset + 4),
-                     si=frame[offset + 7])
+    return NshHeader(version=frame[offset] >> 6,
+                     ttl=(frame[offset] & 0xF) << 2 | frame[offset + 1] >> 6,
+                     length=frame[offset + 1] & 0x3F, mdtype=frame[offset + 2] & 0xF,
+                     spi=u24(frame, offset + 4), si=frame[offset + 7])
 
 
 @dataclass
@@ -382,39 +385,42 @@
         return exception(4, detail=where)
     if header.si == 0:
         return exception(5, detail=where)
+    where += f" ttl={header.ttl}"
+    if header.ttl == 1:
+        return exception(6, detail=where)
 
     # path and hop
     hit = path_lookup(tables, header.spi)
     if hit is None:
-        return exception(6, detail=where)
+        return exception(7, detail=where)
     bank, path = hit
     if not path.si_minimum <= header.si <= path.si_maximum:
-        return exception(7, detail=f"{where} bank={bank}")
+        return exception(8, detail=f"{where} bank={bank}")
     index = hop_index(path, header.si)
     hop = HopEntry.decode(tables.read_hop(index))
     where += f" bank={bank} hop={index}"
     port = hop.egress_port
     if hop.next_function == 1:
-        return exception(8, port, where)
-    if hop.next_function >= 2:
         return exception(9, port, where)
+    if hop.next_function >= 2:
+        return exception(10, port, where)
 
     # header and tlvs
     if n + 4 * header.length > length:
-        return exception(10, port, where)
+        return exception(11, port, where)
     walk = tlv_walk(frame, n, header.length)
     if walk.error == "chain":
-        return exception(11, port, where)
-    if walk.error == "too many":
         return exception(12, port, where)
+    if walk.error == "too many":
+        return exception(13, port, where)
     k, w = hop.strip_count, hop.template_words
     if k > walk.count:
-        return exception(13, port, f"{where} k={k} tlvs={walk.count}")
+        return exception(14, port, f"{where} k={k} tlvs={walk.count}")
     strip_bytes = walk.ends[k - 1] if k else 0
     if header.length - strip_bytes // 4 + w > 63:
-        return exception(14, port, where)
-    if parse.gre_checksum and (k or w):
         return exception(15, port, where)
+    if parse.gre_checksum and (k or w):
+        return exception(16, port, where)
 
     template = tables.read_template(hop.template_pointer)[:4 * w] if w else b""
     data = edit(original, parse, header, strip_bytes, template)
@@ -431,7 +437,9 @@
     data = bytearray(original[:edit_point] + template + original[edit_point + strip_bytes:])
 
     new_length = header.length - strip_bytes // 4 + len(template) // 4
-    data[n + 1] = original[n + 1] & 0xC0 | new_length
+    ttl = (header.ttl - 1) % 64
+    data[n] = original[n] & 0xF0 | ttl >> 2
+    data[n + 1] = (ttl & 3) << 6 | new_length
     data[n + 7] = header.si - 1
 
     if parse.ipv4 is not None:
@@ -442,8 +450,9 @@
         update_udp(data, original, parse, change, removed, template)
     if parse.gre_checksum:
         checksum_offset = parse.gre + 4
-        checksum = incremental_update(u16(data, checksum_offset), [u16(original, n + 6)],
-                                      [u16(data, n + 6)])
+        checksum = incremental_update(u16(data, checksum_offset),
+                                      [u16(original, n), u16(original, n + 6)],
+                                      [u16(data, n), u16(data, n + 6)])
         put16(data, checksum_offset, checksum)
     return bytes(data)
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -91,13 +91,18 @@
     return head + rng.randbytes(4 * words)
 
 
-def make_nsh(rng, spi, si, tlvs=(), *, version=0, mdtype=2, length=None, o=None, u=None,
-             next_protocol=None, extra=b""):
+def make_nsh(rng, spi, si, tlvs=(), *, version=0, mdtype=2, length=None, ttl=None, o=None,
+             u=None, next_protocol=None, extra=b"", ttl_one=False):
     body = b"".join(make_tlv(rng, item) if isinstance(item, int) else item for item in tlvs)
     body += extra
     if length is None:
         length = 2 + len(body) // 4
-    ttl = rng.randrange(64)
+    if ttl is None:
+        # A drawn TTL of 1 becomes 2 unless the case asks for TTL exceptions, so that every
+        # packet keeps the outcome it was sent for and the draws stay those of release 1.2.
+        ttl = rng.randrange(64)
+        if ttl == 1 and not ttl_one:
+            ttl = 2
     o = rng.randrange(2) if o is None else o
     u = rng.randrange(2) if u is None else u
     next_protocol = rng.choice([1, 2, 3, 4, 5]) if next_protocol is None else next_protocol
@@ -256,6 +261,10 @@
     return ones_add(*halfwords(data[gre:])) == 0xFFFF
 
 
+def nsh_ttl(data, offset):
+    return (data[offset] & 0xF) << 2 | data[offset + 1] >> 6
+
+
 def self_check(before, after, what):
     """Returns the names of the checks that applied to this packet."""
     applied = []
@@ -279,9 +288,21 @@
             if lengths_after[name][0] != lengths_after[name][1]:
                 raise SelfCheckError(f"{what}: {name} {lengths_after[name][0]} for "
                                      f"{lengths_after[name][1]} bytes after the edit")
+    applied.append("nsh ttl")
+    ttl_before, ttl_after = nsh_ttl(before, parse.nsh), nsh_ttl(after, parse.nsh)
+    if ttl_before == 1 or ttl_after != (ttl_before - 1) % 64:
+        raise SelfCheckError(f"{what}: ttl {ttl_before} forwarded as {ttl_after}")
     return applied
 
 
+def without_ttl_step(before, after, nsh, checksum_offset):
+    """Takes the TTL step back out of a forwarded packet's checksum, leaving the TTL as sent."""
+    sent = u16(after, nsh)
+    kept = sent & 0xF03F | u16(before, nsh) & 0x0FC0
+    put16(after, checksum_offset, spp.incremental_update(u16(after, checksum_offset), [sent],
+                                                         [kept]))
+
+
 def check_the_self_checks():
     """Every self-check must reject a forwarded packet with that field spoiled."""
     rng = random.Random(7)
@@ -315,6 +336,18 @@
     frame, after, parse = forwarded(Encap(network="ipv4", transport="gre", gre_flags="c"), 254)
     after[parse.gre + 4] ^= 0x10
     spoiled.append(("gre checksum", frame, after))
+
+    # the ttl kept, and checksums that leave out the ttl step
+    frame, after, parse = forwarded(IPV4_UDP, 255)
+    after[parse.nsh] = after[parse.nsh] & 0xF0 | frame[parse.nsh] & 0x0F
+    after[parse.nsh + 1] = after[parse.nsh + 1] & 0x3F | frame[parse.nsh + 1] & 0xC0
+    spoiled.append(("ttl", frame, after))
+    frame, after, parse = forwarded(IPV6_UDP, 255)
+    without_ttl_step(frame, after, parse.nsh, parse.udp + 6)
+    spoiled.append(("udp checksum without the ttl step", frame, after))
+    frame, after, parse = forwarded(Encap(network="ipv6", transport="gre", gre_flags="ck"), 254)
+    without_ttl_step(frame, after, parse.nsh, parse.gre + 4)
+    spoiled.append(("gre checksum without the ttl step", frame, after))
     for name, frame, after in spoiled:
         try:
             self_check(frame, bytes(after), name)
@@ -367,6 +400,7 @@
         self.spis = set()
         self.next_block = 64
         self.field_checks = []
+        self.ttl_one = False
 
     # stimulus lines
 
@@ -418,7 +452,7 @@
     def send(self, encap, spi, si, tlvs=(), *, payload=None, length=None, nsh=None,
              expect="forward", note="", src_port=None, gap=1, at=None, truncate=None,
              **frame_options):
-        nsh_bytes = make_nsh(self.rng, spi, si, tlvs, **(nsh or {}))
+        nsh_bytes = make_nsh(self.rng, spi, si, tlvs, **{"ttl_one": self.ttl_one, **(nsh or {})})
         if payload is None and length is None:
             payload = self.rng.randrange(0, 96)
         data, _ = make_frame(self.rng, encap, nsh_bytes, payload, length, **frame_options)
@@ -796,6 +830,46 @@
                   tweak=tweak, note=note, expect="exception 2")
     for encap, options, si in case.rng.sample(plans, 12):
         case.send(encap, route.spi, si, [4], payload=case.rng.randrange(64, 400), **options)
+
+    # ttl 0, 1, 2 and 63 over every encapsulation, forwarded and edited
+    pointer = case.new_template(case.rng.randrange(256))
+    ttl_route = Route(case)
+    edits = [(0, 0), (1, 0), (0, 3), (2, 5)]
+    sis = {edit: ttl_route.si(k=edit[0], w=edit[1], ptr=pointer) for edit in edits}
+    ttl_encaps = [
+        ETH, Encap(vlans=(0x8100,)), Encap(vlans=(0x88A8, 0x8100)), Encap(labels=1),
+        Encap(labels=4), IPV4_UDP,
+        Encap(vlans=(0x8100,), labels=2, network="ipv4", transport="udp", options=3),
+        IPV6_UDP, Encap(labels=1, network="ipv6", transport="udp"), IPV4_GRE,
+        Encap(network="ipv6", transport="gre", gre_flags="ks"),
+        Encap(network="ipv4", transport="gre", gre_flags="c"),
+        Encap(network="ipv6", transport="gre", gre_flags="cks"),
+        Encap(labels=2, network="ipv4", transport="gre", gre_flags="ck"),
+    ]
+    for number, encap in enumerate(ttl_encaps):
+        for position, ttl in enumerate((0, 1, 2, 63)):
+            for edit in ((0, 0), edits[1 + (number + position) % 3]):
+                k, w = edit
+                if ttl == 1:
+                    expect = "exception 6 port=255"
+                elif "c" in encap.gre_flags and (k or w):
+                    expect = "exception 16"
+                else:
+                    expect = "forward"
+                case.send(encap, ttl_route.spi, sis[edit], case.rng.choice([[4, 8], [12, 4, 20]]),
+                          payload=case.rng.randrange(0, 100), nsh={"ttl": ttl}, expect=expect,
+                          note=f"ttl {ttl} k={k} w={w}")
+
+    # ipv6 with udp checksum 0x1234 at input, si 5, and the nsh at byte 70
+    example = Route(case, si_max=5)
+    si = example.si()
+    for ttl, halfword, checksum in ((63, 0x0F86, 0x1275), (0, 0x0FC6, 0x0275)):
+        nsh = {"ttl": ttl, "o": 0, "u": 0}
+        data, layout = udp6_frame_received_with(case, example.spi, si, [16], nsh, 0x1234)
+        t = case.packet(data, case.port(), f"{IPV6_UDP.name} ttl {ttl} si 5 udp checksum 1234",
+                        "forward")
+        case.expect_field(t, layout.nsh, halfword, f"nsh halfword {halfword:04x}")
+        case.expect_field(t, layout.udp + 6, checksum, f"udp checksum {checksum:04x}")
     case.idle(LATENCY_TAIL)
     return case
 
@@ -869,6 +943,23 @@
     for length in (BEAT * 2, BEAT * 3 - 1, BEAT):
         case.send(encaps[offset], routes[offset].spi, si, tlvs, length=length,
                   note=note + " back to back")
+
+    # ttl 0, 1, 2 and 63 with strips of up to 244 bytes and inserts, half of the inserts growing
+    for offset, tlvs, k, w in [(70, [132, 112], 2, 0), (70, [64, 64, 8], 2, 5), (70, [4, 8], 0, 8),
+                               (14, [60, 4], 1, 0), (50, [4, 64, 28], 2, 8), (114, [8, 12], 0, 6)]:
+        si = routes[offset].si(k=k, w=w, ptr=case.rng.choice(templates))
+        header_end = offset + 8 + sum(tlvs)
+        for number, ttl in enumerate((0, 1, 2, 63)):
+            note = f"ttl {ttl} k={k} w={w}"
+            if w and number % 2:
+                beats = -(-(header_end + 4 * w) // BEAT) + case.rng.randrange(0, 3)
+                length = BEAT * beats - case.rng.randrange(0, 4 * w)
+                note += " grows by one beat"
+            else:
+                length = header_end + case.rng.choice([0, 2, 63, 64, 130])
+            expect = "exception 6 port=255" if ttl == 1 else "forward"
+            case.send(encaps[offset], routes[offset].spi, si, tlvs, length=length,
+                      nsh={"ttl": ttl}, expect=expect, note=note)
     case.idle(LATENCY_TAIL)
     return case
 
@@ -965,8 +1056,8 @@
 
     for route, si in collisions:
         send(route.spi, si, note=f"installed in bank {route.bank}")
-        send(route.spi, route.si_min - 1, "exception 7", f"below range in bank {route.bank}")
-        send(route.spi, route.si_max + 1, "exception 7", f"above range in bank {route.bank}")
+        send(route.spi, route.si_min - 1, "exception 8", f"below range in bank {route.bank}")
+        send(route.spi, route.si_max + 1, "exception 8", f"above range in bank {route.bank}")
     send(spi_l, 200, f"forward port={port_l1}", "banks 1 and 3")
     send(route_f.spi, si_f, note="banks 0 and 2")
     case.write_path(1, address_l[1], path_value(spi_l, 1, 255, base_l1, 0, rng=rng),
@@ -977,28 +1068,28 @@
     send(spi_l, 200, f"forward port={port_l3}", "bank 1 other spi")
     case.write_path(1, address_l[1], path_value(spi_l, 1, 255, base_l1, rng=rng))
     send(spi_l, 200, f"forward port={port_l1}", "bank 1 restored")
-    send(spi_m, 9, "exception 6", "invalid entries only")
-    send(spi_n, 9, "exception 6", "guarded miss")
+    send(spi_m, 9, "exception 7", "invalid entries only")
+    send(spi_n, 9, "exception 7", "guarded miss")
 
     for si in (10, 20, 15, 11, 19):
         send(range_10_20.spi, sis_10_20[si], note="range 10 to 20")
     for si in (9, 21, 255, 1):
-        send(range_10_20.spi, si, "exception 7", "range 10 to 20")
+        send(range_10_20.spi, si, "exception 8", "range 10 to 20")
     send(range_1_1.spi, 1, note="range 1 to 1")
-    send(range_1_1.spi, 2, "exception 7", "range 1 to 1")
+    send(range_1_1.spi, 2, "exception 8", "range 1 to 1")
     send(range_1_1.spi, 0, "exception 5", "si 0")
     for si in (255, 250):
         send(range_250_255.spi, si, note="range 250 to 255")
-    send(range_250_255.spi, 249, "exception 7", "range 250 to 255")
+    send(range_250_255.spi, 249, "exception 8", "range 250 to 255")
     for si in (3, 4, 5, 255):
-        send(range_empty.spi, si, "exception 7", "range 5 to 3")
+        send(range_empty.spi, si, "exception 8", "range 5 to 3")
 
     for si in (20, 14, 13, 12, 11, 1):
         send(bank_edge.spi, si, note=f"hop index {bank_edge.index(si)}")
     for si in (30, 26, 25, 24, 23, 19):
         send(wrap.spi, si, note=f"hop index {wrap.index(si)}")
     for nf, si in enumerate(sis_nf):
-        expect = "forward" if nf == 0 else f"exception {8 if nf == 1 else 9}"
+        expect = "forward" if nf == 0 else f"exception {9 if nf == 1 else 10}"
         send(functions.spi, si, expect, f"next function {nf}")
     case.idle(LATENCY_TAIL)
     return case
@@ -1036,6 +1127,20 @@
     return bytes(data), layout
 
 
+def udp6_frame_received_with(case, spi, si, tlvs, nsh, checksum):
+    """An IPv6/UDP frame whose UDP checksum at input is the given one and correct."""
+    rng = case.rng
+    data, layout = make_frame(rng, IPV6_UDP, make_nsh(rng, spi, si, tlvs, **nsh), payload=40)
+    data = bytearray(data)
+    spot = layout.udp + (len(data) - 8 - layout.udp & ~1)
+    word = u16(data, spot)
+    put16(data, spot, (word - udp6_sum(data, layout) + (~checksum & 0xFFFF)) % 0xFFFF)
+    put16(data, layout.udp + 6, udp_checksum(data, layout))
+    if u16(data, layout.udp + 6) != checksum:
+        raise SelfCheckError(f"frame with udp checksum {checksum:04x} construction failed")
+    return bytes(data), layout
+
+
 def udp6_frame_leaving_with(case, encap, spi, si, tlvs, length, checksum):
     """An IPv6/UDP frame with a correct UDP checksum that leaves the edit with the given one."""
     rng = case.rng
@@ -1128,7 +1233,7 @@
                   Encap(network="ipv4", transport="gre", gre_flags="cs", options=3)):
         send(encap, (0, 0), note="gre checksum")
         send(encap, (0, 0), note="gre checksum wrong", gre_sum="bad")
-        send(encap, (1, 2), "exception 15", "gre checksum")
+        send(encap, (1, 2), "exception 16", "gre checksum")
 
     # ipv4 fragments, and the don't-fragment flag alone
     for encap in (IPV4_UDP, IPV4_GRE, Encap(labels=2, network="ipv4", transport="udp")):
@@ -1197,78 +1302,107 @@
     for mdtype in (1, 0, 15):
         send(IPV4_UDP, si_forward, [4], "exception 4", f"md type {mdtype}", nsh={"mdtype": mdtype})
 
-    # 5 to 7: si zero, miss, si range
+    # 5, 7 and 8: si zero, miss, si range
     send(ETH, 0, [4], "exception 5", "si 0")
     send(IPV6_GRE, 0, [4], "exception 5", "si 0 with a missing spi", spi=spi_miss)
-    send(ETH, 5, [4], "exception 6", "miss", spi=spi_miss)
-    send(IPV4_GRE, 255, [], "exception 6", "miss", spi=spi_miss)
-    send(ETH, 99, [4], "exception 7", "below range", spi=narrow.spi)
-    send(IPV4_UDP, 111, [4], "exception 7", "above range", spi=narrow.spi)
+    send(ETH, 5, [4], "exception 7", "miss", spi=spi_miss)
+    send(IPV4_GRE, 255, [], "exception 7", "miss", spi=spi_miss)
+    send(ETH, 99, [4], "exception 8", "below range", spi=narrow.spi)
+    send(IPV4_UDP, 111, [4], "exception 8", "above range", spi=narrow.spi)
     send(ETH, si_narrow, [4], f"forward port=45", "in range", spi=narrow.spi)
 
-    # 8 and 9: next function
+    # 6: ttl 1, alone and beside every other cause
+    ttl_one = {"ttl": 1}
+    send(ETH, si_forward, [4], "exception 6 port=255", "ttl 1", nsh=ttl_one)
+    send(IPV6_UDP, si_strip, [8], "exception 6 port=255", "ttl 1, k 1", nsh=ttl_one)
+    send(Encap(network="ipv4", transport="gre", gre_flags="c"), si_insert, [4],
+         "exception 6 port=255", "ttl 1, gre checksum, w 8", nsh=ttl_one)
+    send(IPV4_UDP, si_forward, [4], "exception 2", "ttl 1, fragment", fragment=(0, 9),
+         nsh=ttl_one)
+    send(ETH, si_forward, [4], "exception 3", "ttl 1, truncated to 21", length=160, truncate=21,
+         nsh=ttl_one)
+    send(IPV6_GRE, si_forward, [4], "exception 4", "ttl 1, version 2",
+         nsh={"ttl": 1, "version": 2})
+    send(IPV4_UDP, 0, [4], "exception 5", "ttl 1, si 0", nsh=ttl_one)
+    send(ETH, 5, [4], "exception 6 port=255", "ttl 1, miss", spi=spi_miss, nsh=ttl_one)
+    send(IPV4_GRE, 111, [4], "exception 6 port=255", "ttl 1, above range", spi=narrow.spi,
+         nsh=ttl_one)
+    send(ETH, si_nf[1], [4], "exception 6 port=255", "ttl 1, next function 1", nsh=ttl_one)
+    send(IPV6_UDP, si_nf[6], [4], "exception 6 port=255", "ttl 1, next function 6",
+         nsh=ttl_one)
+    send(ETH, si_forward, [], "exception 6 port=255", "ttl 1, length 20",
+         nsh={"ttl": 1, "length": 20}, length=80)
+    send(IPV6_GRE, si_forward, [], "exception 6 port=255", "ttl 1, length 1",
+         nsh={"ttl": 1, "length": 1})
+    send(IPV4_UDP, si_forward, [4] * 5, "exception 6 port=255", "ttl 1, five tlvs", nsh=ttl_one)
+    send(ETH, si_k5, [4, 8], "exception 6 port=255", "ttl 1, k 5, two tlvs", nsh=ttl_one)
+    send(ETH, si_w5, [4, 128, 100], "exception 6 port=255", "ttl 1, 60 - 1 + 5", nsh=ttl_one)
+    for ttl in (0, 2, 63):
+        send(IPV6_UDP, si_forward, [4], "forward port=40", f"ttl {ttl}", nsh={"ttl": ttl})
+
+    # 9 and 10: next function
     for nf, si in si_nf.items():
-        send(rng.choice([ETH, IPV4_UDP, IPV6_UDP]), si, [4], f"exception {8 if nf == 1 else 9} "
+        send(rng.choice([ETH, IPV4_UDP, IPV6_UDP]), si, [4], f"exception {9 if nf == 1 else 10} "
              f"port={50 + nf}", f"next function {nf}")
-    send(ETH, si_nf[1], [4, 8], "exception 8", "next function 1")
+    send(ETH, si_nf[1], [4, 8], "exception 9", "next function 1")
 
-    # 10: header beyond the packet
-    send(ETH, si_forward, [], "exception 10 port=40", "length 20", nsh={"length": 20},
+    # 11: header beyond the packet
+    send(ETH, si_forward, [], "exception 11 port=40", "length 20", nsh={"length": 20},
          length=80)
-    send(IPV4_UDP, si_forward, [4], "exception 10 port=40", "length 63", nsh={"length": 63},
+    send(IPV4_UDP, si_forward, [4], "exception 11 port=40", "length 63", nsh={"length": 63},
          length=200)
-    send(ETH, si_forward, [64, 64], "exception 10 port=40", "one byte short", truncate=149)
+    send(ETH, si_forward, [64, 64], "exception 11 port=40", "one byte short", truncate=149)
 
-    # 11: tlv chain error
-    send(ETH, si_forward, [], "exception 11 port=40", "length 0", nsh={"length": 0})
-    send(IPV4_UDP, si_forward, [], "exception 11 port=40", "length 1", nsh={"length": 1})
-    send(ETH, si_forward, [make_tlv(rng, 24)[:8]], "exception 11 port=40",
+    # 12: tlv chain error
+    send(ETH, si_forward, [], "exception 12 port=40", "length 0", nsh={"length": 0})
+    send(IPV4_UDP, si_forward, [], "exception 12 port=40", "length 1", nsh={"length": 1})
+    send(ETH, si_forward, [make_tlv(rng, 24)[:8]], "exception 12 port=40",
          "tlv of 24 bytes in 8")
     send(IPV6_UDP, si_forward, [4, 8, 4, make_tlv(rng, 132)[:8]],
-         "exception 11 port=40", "fourth tlv ends beyond the header")
-    send(ETH, si_forward, [4, 8], "exception 11 port=40", "tlv across the header end",
+         "exception 12 port=40", "fourth tlv ends beyond the header")
+    send(ETH, si_forward, [4, 8], "exception 12 port=40", "tlv across the header end",
          nsh={"length": 4})
 
-    # 12: too many tlvs
-    send(ETH, si_forward, [4] * 5, "exception 12 port=40", "five tlvs")
-    send(IPV4_UDP, si_forward, [8] * 4, "exception 12 port=40", "four tlvs and a spare word",
+    # 13: too many tlvs
+    send(ETH, si_forward, [4] * 5, "exception 13 port=40", "five tlvs")
+    send(IPV4_UDP, si_forward, [8] * 4, "exception 13 port=40", "four tlvs and a spare word",
          nsh={"extra": bytes(4)})
-    send(ETH, si_forward, [8] * 4 + [make_tlv(rng, 132)[:4]], "exception 12 port=40",
+    send(ETH, si_forward, [8] * 4 + [make_tlv(rng, 132)[:4]], "exception 13 port=40",
          "fifth tlv ends beyond the header")
-    send(DEEPEST, si_forward, [132, 4, 4, 100, 4], "exception 12 port=40",
+    send(DEEPEST, si_forward, [132, 4, 4, 100, 4], "exception 13 port=40",
          "five tlvs to byte 366, a wait at stage 4")
     send(IPV4_UDP, si_forward, [8] * 4, note="four tlvs")
 
-    # 13: k beyond the tlv count
-    send(ETH, si_strip, [], "exception 13 port=41", "k 1, no tlvs")
-    send(IPV4_UDP, si_k3, [4, 8], "exception 13 port=42", "k 3, two tlvs")
-    send(ETH, si_k5, [4] * 4, "exception 13 port=42", "k 5, four tlvs")
-    send(IPV6_UDP, si_k15, [4] * 4, "exception 13 port=42", "k 15, four tlvs")
+    # 14: k beyond the tlv count
+    send(ETH, si_strip, [], "exception 14 port=41", "k 1, no tlvs")
+    send(IPV4_UDP, si_k3, [4, 8], "exception 14 port=42", "k 3, two tlvs")
+    send(ETH, si_k5, [4] * 4, "exception 14 port=42", "k 5, four tlvs")
+    send(IPV6_UDP, si_k15, [4] * 4, "exception 14 port=42", "k 15, four tlvs")
     send(IPV6_UDP, si_k3, [4, 8, 12], note="k 3, three tlvs")
 
-    # 14: new length above 63
-    send(ETH, si_w5, [4, 128, 100], "exception 14 port=43", "60 - 1 + 5")
-    send(IPV4_UDP, si_w8, [4, 132, 88], "exception 14 port=43", "57 - 1 + 8")
-    send(ETH, si_insert, [132, 92], "exception 14 port=44", "58 + 8")
+    # 15: new length above 63
+    send(ETH, si_w5, [4, 128, 100], "exception 15 port=43", "60 - 1 + 5")
+    send(IPV4_UDP, si_w8, [4, 132, 88], "exception 15 port=43", "57 - 1 + 8")
+    send(ETH, si_insert, [132, 92], "exception 15 port=44", "58 + 8")
     send(ETH, si_w1, [4, 132, 108], note="63 - 1 + 1")
     send(ETH, si_insert, [132, 80], note="55 + 8")
 
-    # 15: gre checksum with an edit
+    # 16: gre checksum with an edit
     send(Encap(network="ipv4", transport="gre", gre_flags="c"), si_strip, [4, 8],
-         "exception 15 port=41", "gre checksum, k 1")
+         "exception 16 port=41", "gre checksum, k 1")
     send(Encap(network="ipv6", transport="gre", gre_flags="ck"), si_insert, [4],
-         "exception 15 port=44", "gre checksum, w 8")
+         "exception 16 port=44", "gre checksum, w 8")
 
     # the first cause in order wins
-    send(ETH, 99, [], "exception 7", "below range, header beyond", spi=narrow.spi,
+    send(ETH, 99, [], "exception 8", "below range, header beyond", spi=narrow.spi,
          nsh={"length": 40})
-    send(ETH, si_nf[1], [], "exception 8", "next function 1, header beyond", nsh={"length": 40})
+    send(ETH, si_nf[1], [], "exception 9", "next function 1, header beyond", nsh={"length": 40})
     send(ETH, 7, [4], "exception 4", "version 1, missing spi", spi=spi_miss,
          nsh={"version": 1})
-    send(IPV4_UDP, si_nf[2], [], "exception 9", "next function 2, length 0", nsh={"length": 0})
-    send(IPV4_UDP, si_k15, [4] * 5, "exception 12", "five tlvs, k 15")
+    send(IPV4_UDP, si_nf[2], [], "exception 10", "next function 2, length 0", nsh={"length": 0})
+    send(IPV4_UDP, si_k15, [4] * 5, "exception 13", "five tlvs, k 15")
     send(Encap(network="ipv4", transport="gre", gre_flags="c"), si_k3, [4],
-         "exception 13", "k 3, one tlv, gre checksum")
+         "exception 14", "k 3, one tlv, gre checksum")
     send(IPV4_UDP, si_forward, [4], "exception 2", "fragment, truncated", fragment=(1, 0),
          length=80, truncate=50)
 
@@ -1277,6 +1411,7 @@
     send(ETH, si_forward, [4], "exception 1", "after disable")
     send(IPV6_UDP, si_strip, [4], "exception 1", "after disable")
     send(ETH, 0, [4], "exception 1", "si 0 after disable")
+    send(IPV4_GRE, si_forward, [4], "exception 1", "ttl 1 after disable", nsh={"ttl": 1})
     case.set_enable(True)
     send(ETH, si_forward, [4], "forward port=40", "enabled again")
     send(IPV6_UDP, si_strip, [4], "forward port=41", "enabled again")
@@ -1350,7 +1485,7 @@
     case.write_hop(index, hop_value(64, rng=rng), note="port 64")
     packet("forward port=64", "after the write")
     case.write_hop(index, hop_value(65, nf=1, rng=rng), note="next function 1")
-    packet("exception 8 port=65", "write then packet")
+    packet("exception 9 port=65", "write then packet")
     t = case.read(HOP, index)
     case.expect_bytes(t, 20, case.hop[index].to_bytes(5, "big"), "read after write")
     prior = case.hop[index]
@@ -1499,7 +1634,7 @@
         (route.si(port=21, k=2), [8, 12, 4], "forward"),
         (route.si(port=22, w=6, ptr=pointer), [4], "forward"),
         (route.si(port=23, k=1, w=3, ptr=pointer), [16], "forward"),
-        (route.si(port=24, nf=1), [4], "exception 8"),
+        (route.si(port=24, nf=1), [4], "exception 9"),
         (0, [4], "exception 5"),
     ]
     spare_templates = rng.sample([index for index in range(256) if index != pointer], 5)
@@ -1636,6 +1771,7 @@
     case = Case("random", 1110, "seeded random mix of packets of 1 to 10 beats over every "
                 "encapsulation, edits, exceptions, commands and two resets")
     case.noisy = True
+    case.ttl_one = True
     case.reset()
     rng = case.rng
     templates = [case.new_template(index) for index in rng.sample(range(256), 6)]
@@ -1855,7 +1991,7 @@
             expect = expect or "forward"
         else:
             tlvs = [rng.choice([4, 8, 12]) for _ in range(rng.randrange(spp.TLV_MAX + 1))]
-            expect = expect or "exception 13"
+            expect = expect or "exception 14"
         case.send(encap, route.spi, sis[edit], tlvs, payload=rng.randrange(16), expect=expect,
                   note=f"k={k} w={w} {note}".strip(), **options)
 
@@ -2067,13 +2203,13 @@
             k = number % (min(len(sizes), full) + 1)
             w = inserted[k] if number % 4 == 3 else 0
         if kind == "too many":
-            expect = "exception 12"
+            expect = "exception 13"
         elif kind == "last tlv beyond h":
-            expect = "exception 11"
+            expect = "exception 12"
         elif kind == "k above the count":
-            expect = "exception 13"
-        elif length - sum(sizes[:k]) // 4 + w > 63:
             expect = "exception 14"
+        elif length - sum(sizes[:k]) // 4 + w > 63:
+            expect = "exception 15"
         else:
             expect = "forward"
         note = f"{len(sizes)} tlvs" if kind == "walk" else f"{len(sizes)} tlvs, {kind}"
