Terryn-SPP interface
====================

Terryn-SPP receives a 512-bit packet stream from tunnel termination, processes the network
service header (NSH, RFC 8300) of every packet that carries one and sends the stream on to the
traffic manager. This document gives everything that is seen at the ports and in the tables, with
the exact cycle at which it is seen. The block has one clock, ``core_clk``, and one reset,
``rst_n``. Every input is sampled and every output changes at the rising edge of ``core_clk``.

The document serves releases 1.2 and 1.3, which differ only in the handling of the NSH TTL. A rule
that belongs to one release names it, and every other rule holds for both. The ports, the tables,
the configuration commands, the latency and the throughput are the same in both releases.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 850 MHz. In scan shift mode the chip applies the 100 MHz scan clock here.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``core_clk`` at the pin.
   * - ``test_mode``
     - in
     - 1
     - Held low in functional operation. High bypasses the reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - 16
     - Scan chain outputs.
   * - ``in_valid``
     - in
     - 1
     - A beat is present.
   * - ``in_start``
     - in
     - 1
     - First beat of a packet.
   * - ``in_end``
     - in
     - 1
     - Last beat of a packet.
   * - ``in_empty[5:0]``
     - in
     - 6
     - Unused bytes at the end of the last beat (0 to 63). Read only with ``in_end``.
   * - ``in_src_port[7:0]``
     - in
     - 8
     - Source port. Read on the first beat.
   * - ``in_data[511:0]``
     - in
     - 512
     - Packet bytes. Byte 0 of a beat is bits [511:504], byte 63 is bits [7:0].
   * - ``out_valid``
     - out
     - 1
     - A beat is present.
   * - ``out_start``
     - out
     - 1
     - First beat of a packet.
   * - ``out_end``
     - out
     - 1
     - Last beat of a packet.
   * - ``out_empty[5:0]``
     - out
     - 6
     - Unused bytes at the end of the last beat. Zero on every other beat.
   * - ``out_src_port[7:0]``
     - out
     - 8
     - The packet's source port, on every beat.
   * - ``out_eg_port[7:0]``
     - out
     - 8
     - Egress port chosen for the packet, on every beat.
   * - ``out_exception``
     - out
     - 1
     - The packet left unmodified because of an exception, on every beat.
   * - ``out_data[511:0]``
     - out
     - 512
     - Packet bytes, ordered as ``in_data``.

While ``in_valid`` is low, every other ingress input is ignored.

When ``out_valid`` is low, ``out_start``, ``out_end``, ``out_empty``, ``out_src_port``,
``out_eg_port`` and ``out_exception`` are zero, and ``out_data`` is unspecified. Bytes of the last
beat beyond the packet's end are unspecified.

Packet stream
-------------

A packet is a sequence of beats on consecutive cycles. Its first beat has ``in_start`` high and its
last beat ``in_end`` high, which is the same beat for a one-beat packet. At least one cycle with
``in_valid`` low follows the last beat of every packet, so a packet can start at most every second
cycle. A packet of ``n`` beats whose last beat has ``in_empty`` = ``e`` is ``L = 64n - e`` bytes
long. The stream carries no frame check sequence.

A beat with ``in_valid`` high that has no ``in_start`` and does not belong to an open packet is
dropped. Input that breaks the other rules above gives unspecified output for the packets involved.

The output stream has the same form, except that no idle cycle is guaranteed after a packet,
because a packet that grows by one beat uses the idle cycle that followed it at the input.

Latency and throughput
----------------------

Every packet leaves after a fixed latency of 14 cycles. If the first beat of a packet is sampled at
rising edge ``t``, output beat ``j`` of that packet is presented after edge ``t + 13 + j`` and is
sampled by the traffic manager at edge ``t + 14 + j``. This holds for forwarded packets, exception
packets and configuration replies alike, so the output order is the input order and the block
never holds a packet back. A packet that grows presents its last beat after edge ``t + 13 + n``,
in the slot of the idle cycle that followed it. A packet that shrinks leaves idle cycles after its
last beat. The block sustains one beat every cycle, and so 500 one-beat packets every 1,000
cycles.

Processing
----------

Each packet gets exactly one of three outcomes:

- **Forward.** The packet is edited as described under *Edit* and leaves with ``out_exception``
  low and ``out_eg_port`` from the hop entry.
- **Exception.** The packet leaves with its bytes and length unchanged and ``out_exception`` high.
- **Configuration reply.** A configuration command is answered as described under
  *Configuration commands*.

Parse graph
~~~~~~~~~~~

Offsets are in bytes from the start of the packet. Multi-byte fields are big-endian.

1. Ethernet: destination and source addresses, then the EtherType at offset 12.
2. Up to two VLAN tags (EtherType 0x8100 or 0x88A8), each 4 bytes, each followed by the next
   EtherType. A third tag gives *no NSH*.
3. By EtherType:

   - 0x894F: NSH follows.
   - 0x8847: MPLS. Up to four 4-byte labels follow. The label whose bottom-of-stack bit (bit 0 of
     its third byte) is set ends the stack. If none of the first four labels has it, the packet has
     *no NSH*. After the stack, the first nibble of the next byte selects NSH (0 to 3), IPv4 (4) or
     IPv6 (6). Any other value gives *no NSH*.
   - 0x0800: IPv4. 0x86DD: IPv6. Any other value gives *no NSH*.

4. IPv4: version 4 and IHL of at least 5 are required, else *no NSH*. The header is 4 x IHL bytes,
   options included. A packet with the more-fragments flag set or a nonzero fragment offset is an
   *IPv4 fragment*. Otherwise protocol 17 selects UDP and protocol 47 GRE, and any other protocol
   gives *no NSH*. The IPv4 header checksum is not checked.
5. IPv6: version 6 is required. The header is 40 bytes with no extension header. Next header 17
   selects UDP and 47 GRE, and any other value gives *no NSH*.
6. UDP: destination port 4790 selects VXLAN-GPE, any other port gives *no NSH*. The 8-byte
   VXLAN-GPE header follows the 8-byte UDP header. It must have the P flag (0x04 in its first
   byte) set and next protocol 0x04 in its fourth byte, else *no NSH*. NSH follows it.
7. GRE: the version (low three bits of byte 1) must be 0 and the routing flag (0x40 in byte 0)
   clear, else *no NSH*. The header is 4 bytes plus 4 for each of the flags C (0x80), K (0x20)
   and S (0x10). Protocol type 0x894F selects NSH, any other gives *no NSH*. C set means a GRE
   checksum is present.

The NSH offset ``N`` found this way is even and lies between 14 and 114. The walk reads fields that
may lie beyond the end of a short packet. Such a packet still gets a deterministic outcome,
because it then ends before ``N + 8`` (see *Exceptions*).

NSH
~~~

The NSH at ``N`` has a 4-byte base header and a 4-byte service path header, followed by the
context headers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Fields
   * - ``N``
     - version (bits 7:6), O (5), U (4), TTL bits 5:2 (3:0)
   * - ``N+1``
     - TTL bits 1:0 (7:6), length in 4-byte words (5:0)
   * - ``N+2``
     - unused (7:4), MD type (3:0)
   * - ``N+3``
     - next protocol
   * - ``N+4`` to ``N+6``
     - service path identifier (SPI)
   * - ``N+7``
     - service index (SI)

Only version 0 and MD type 2 are supported. The NSH header ends at ``H = N + 4 x length``. The
context headers are MD type 2 TLVs, packed from ``N + 8`` to ``H``. A TLV has a 2-byte class, a
1-byte type and a byte whose low 7 bits give the value length ``v`` in bytes (bit 7 is ignored).
The TLV occupies ``4 + 4 x ceil(v / 4)`` bytes, from 4 to 132.

The TLV walk starts at ``N + 8`` and steps over one TLV at a time. It stops with:

- the TLV count ``c``, when the position reaches ``H`` exactly after ``c`` TLVs (``c`` = 0 when
  length is 2);
- a *TLV chain error*, when length is below 2 or a TLV ends beyond ``H``;
- *too many TLVs*, when ``TLV_MAX`` TLVs end before ``H``.

``TLV_MAX`` is 4 in this implementation. The TLV ends are measured from ``N + 8``: ``s_i`` is the
number of bytes that the first ``i`` TLVs occupy.

Path lookup
~~~~~~~~~~~

The path table has four banks of 256 entries. Bank ``b`` is addressed by its own hash ``h_b`` of
the 24-bit SPI. With ``x`` = SPI[23:16], ``y`` = SPI[15:8], ``z`` = SPI[7:0] and ``rol(v, n)`` an
8-bit left rotation:

.. list-table::
   :header-rows: 1

   * - Bank
     - Address
   * - 0
     - ``z ^ y ^ x``
   * - 1
     - ``z ^ rol(y, 1) ^ rol(x, 2)``
   * - 2
     - ``z ^ rol(y, 3) ^ rol(x, 5)``
   * - 3
     - ``z ^ rol(y, 4) ^ rol(x, 7)``

Path entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:39
     - SPI
   * - 38:31
     - SI maximum
   * - 30:23
     - SI minimum
   * - 22:11
     - hop base
   * - 10:0
     - reserved

A bank hits when its entry is valid and holds the packet's SPI. The lowest-numbered bank that hits
is used. The packet's SI must lie between SI minimum and SI maximum, inclusive. The hop index is
``(hop base + SI maximum - SI) mod 4096``.

Hop table
~~~~~~~~~

The hop table has 4,096 entries in two banks. Bit 11 of the hop index selects the bank.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 38:36
     - next function: 0 forward, 1 exception, 2 to 7 reserved
   * - 35:28
     - egress port
   * - 27:24
     - strip count ``k`` (0 to 15)
   * - 23:20
     - template length ``w`` in 4-byte words (0 to 8)
   * - 19:12
     - template pointer
   * - 11:0
     - reserved

Template table
~~~~~~~~~~~~~~

The template table has 256 entries of 32 bytes. The template pointer selects the entry, and its
first ``4w`` bytes are inserted.

Exceptions
~~~~~~~~~~

A packet that is not a configuration command is checked in the order below. The first cause that
applies makes it an exception. Release 1.3 adds the TTL cause after the SI check, and the causes
below it move down by one. The lookup is *reached* when the hop entry has been read, that is, for
causes 8 to 15 in release 1.2 and 9 to 16 in release 1.3, and an exception packet then goes to the
hop entry's egress port. For every earlier cause it goes to port 255, the CPU port.

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 16

   * - # in 1.2
     - # in 1.3
     - Cause
     - ``out_eg_port``
   * - 1
     - 1
     - the enable bit is clear
     - 255
   * - 2
     - 2
     - *no NSH* or *IPv4 fragment* by the parse graph
     - 255
   * - 3
     - 3
     - the packet ends before ``N + 8`` (``L < N + 8``)
     - 255
   * - 4
     - 4
     - NSH version is not 0, or MD type is not 2
     - 255
   * - 5
     - 5
     - SI is 0
     - 255
   * -
     - 6
     - TTL is 1
     - 255
   * - 6
     - 7
     - no bank hits (path miss)
     - 255
   * - 7
     - 8
     - SI outside the entry's range
     - 255
   * - 8
     - 9
     - next function 1
     - hop
   * - 9
     - 10
     - next function 2 to 7
     - hop
   * - 10
     - 11
     - the header ends after the packet (``H > L``)
     - hop
   * - 11
     - 12
     - TLV chain error
     - hop
   * - 12
     - 13
     - too many TLVs
     - hop
   * - 13
     - 14
     - ``k`` greater than the TLV count
     - hop
   * - 14
     - 15
     - new length (``length - s_k / 4 + w``) above 63 words
     - hop
   * - 15
     - 16
     - GRE with its checksum present, and ``k`` or ``w`` nonzero
     - hop

In release 1.2 a packet with TTL 1 is checked on through the lookup like any other.

Edit
~~~~

A packet that passes every check is forwarded with these changes. ``E = N + 8`` is the edit
point and ``d = 4w - s_k`` the change of length, from -244 to +32 bytes.

- Bytes ``E`` to ``E + s_k - 1`` (the first ``k`` TLVs) are removed and the first ``4w`` bytes of
  the template are inserted at ``E``. Every byte from ``E + s_k`` on moves by ``d``. The packet is
  ``L + d`` bytes long.
- SI is decremented by one.
- The NSH length becomes ``length - s_k / 4 + w``.
- TTL: release 1.2 keeps it. Release 1.3 decrements it, as RFC 8300 "Network Service Header
  (NSH)", section 2.2, requires of a service function forwarder. A packet that arrives with TTL
  ``t`` leaves with ``(t - 1) mod 64``, so TTL 0 leaves as 63, and TTL 1 never reaches the edit
  (cause 6). The halfword at ``N`` (bytes ``N`` and ``N+1``) then changes by the TTL step, which
  is -0x40 for an incoming TTL from 2 to 63 and +0xFC0 for an incoming TTL of 0, in addition to
  any change of the length.
- Version, O, U, MD type, next protocol and SPI are kept.
- IPv4 on the parse path: total length increases by ``d``, and the header checksum is updated
  incrementally for it (RFC 1624, equation 3).
- UDP over IPv4: the UDP length increases by ``d`` and the UDP checksum is set to zero.
- UDP over IPv6: the UDP length increases by ``d``. A zero UDP checksum is kept. A nonzero one is
  updated incrementally for the UDP length in the header and in the pseudo-header, the halfword at
  ``N`` (with the length change and, in release 1.3, the TTL step), the halfword that holds SI
  (bytes ``N+6``, ``N+7``), the removed bytes and the inserted bytes, and a result of 0x0000 is
  sent as 0xFFFF.
  Because ``N`` and the UDP header start at even offsets and ``d`` is a multiple of 4, moving the
  payload does not change the checksum. A packet whose received checksum is correct leaves with a
  correct one.
- IPv6: the payload length increases by ``d``.
- GRE with its checksum present (only with ``k`` = ``w`` = 0): the GRE checksum is updated
  incrementally (RFC 1624, equation 3) for the halfword that holds SI and, in release 1.3, for the halfword at ``N``,
  whose only change is then the TTL step.

The IPv4 header checksum and the GRE checksum are updated on every forwarded packet, also when
``d`` is zero, and 0x0000 is not replaced there. The IPv4 header checksum does not cover the NSH,
so the TTL never changes it. Every length field wraps modulo 65536. A packet whose true IPv4 total
length, IPv6 payload length or UDP length would pass 65,535 after the edit is not a supported
input. All changed fields lie before ``E``, so the bytes ahead of the edit point keep their places.

As an example in release 1.3, an IPv6 packet with UDP checksum 0x1234 and VXLAN-GPE has its NSH at
byte 70, SI 5 and a hop entry with ``k`` = ``w`` = 0. With bytes 70 and 71 at 0x0F 0xC6 (TTL 63,
length 6) the halfword at 70 leaves as 0x0F86 and the UDP checksum as 0x1275. With 0x00 0x06
(TTL 0) they leave as 0x0FC6 and 0x0275. Release 1.2 sends both packets with checksum 0x1235.

Configuration commands
----------------------

A one-beat packet with ``in_src_port`` = 255 and EtherType 0x88B5 at offset 12 is a configuration
command. A packet shorter than 14 bytes has no EtherType and is never a command. Any other packet,
including a longer one with that EtherType, is handled as data.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0 to 13
     - Ethernet header, returned unchanged
   * - 14
     - opcode: 0x01 read, 0x02 write. The reply sets bit 7.
   * - 15
     - table: 0 control, 1 path, 2 hop, 3 template
   * - 16
     - path bank (0 to 3). Must be 0 for the other tables.
   * - 17
     - status, written in the reply
   * - 18, 19
     - index, big-endian
   * - 20 to 51
     - data

The entry occupies the first bytes of the data field, big-endian: control 1 byte (bit 0 is the
enable bit, bits 7:1 read as zero), path 8 bytes, hop 5 bytes (the 40-bit value whose bits 38:0 are
the entry; bit 39 is ignored on a write and zero on a read), template 32 bytes in order.

.. list-table::
   :header-rows: 1

   * - Table
     - Valid index
   * - control
     - 0
   * - path
     - 0 to 255, bank 0 to 3
   * - hop
     - 0 to 4095
   * - template
     - 0 to 255

The reply is one beat of the same length, presented in the request's own slot (14 cycles after it),
with ``out_eg_port`` = 255, ``out_src_port`` = 255 and ``out_exception`` low. It carries the
request's bytes, except byte 14 (opcode with bit 7 set), byte 17 (status) and, for a successful
read, the entry bytes of the data field. A write writes the whole entry, reserved bits included,
and reserved bits read back as written.

The status is the first of these that applies. A command with a nonzero status changes nothing.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x05
     - shorter than 52 bytes
   * - 0x01
     - opcode not 0x01 or 0x02
   * - 0x02
     - table above 3
   * - 0x03
     - bank or index out of range
   * - 0x04
     - hop write with template length above 8
   * - 0x00
     - done

Ordering
~~~~~~~~

Every packet, command or data, accesses each table at one fixed cycle after its first beat: the
control register and the path table at edge ``t + 4``, the hop table at ``t + 6`` and the template
table at ``t + 8``. Accesses therefore happen in packet order. A packet that arrives after a write
command sees the new entry and one that arrives before it sees the old one, and a read command sees
every write that arrived before it. Commands never collide with lookups, because only one packet is
at each stage in a cycle.

The enable bit
~~~~~~~~~~~~~~

The control register holds the enable bit. Reset clears it, and a write command sets or clears it.
While it is clear, every data packet is an exception to port 255, so that no packet is forwarded
through table contents that are still unknown after power-on. Reset leaves the tables as they are.

Reset
-----

``rst_n`` passes a two-flop synchronizer and a two-level fan-out, so the block acts on it four
edges late: the block is *in reset* at edge ``e`` when ``rst_n`` was low at edge ``e - 4``. At
each edge in reset:

- the ingress takes no beat, and a packet that was open at the ingress is closed, so that its later
  beats are dropped;
- every packet inside the block is discarded, and no table is written. A command whose table edge
  came before the first edge in reset has taken effect, although its reply is lost;
- the enable bit is cleared;
- the egress presents an idle cycle, except at the first edge in reset when an output packet is
  open (its first beat has left and its last has not). The egress then presents one closing beat
  with ``out_valid``, ``out_end`` and ``out_exception`` high, ``out_start`` low, ``out_empty`` zero
  and the packet's ``out_src_port`` and ``out_eg_port``. It replaces the beat that was due.

No packet state is defined at power-on, so the beat after the first edge in reset that follows
power-on may be a closing beat. From the second edge in reset on, every output is defined.

If ``rst_n`` is high at edge ``m`` after a reset, the first beat that can be taken is the one
sampled at edge ``m + 4``, and it starts a packet only with ``in_start``. Its output follows at the
usual latency.

With ``test_mode`` high the synchronizer is bypassed and the block is in reset at edge ``e`` when
``rst_n`` was low at edge ``e - 2``, and the first beat that can be taken is the one sampled at
edge ``m + 2``. ``test_mode`` must then be steady from four edges before a
change of ``rst_n`` to four edges after it.

Scan
----

``scan_en`` high shifts the scan chains. While it is high, no table is read or written. Scan chains
are inserted during implementation, so ``scan_out`` is low in the RTL. In the implemented block
each ``scan_out`` is its chain's last flop gated by ``scan_en``, so it is low whenever ``scan_en``
is low. When shift ends every register holds scan data, so the block is reset before traffic.
Shift leaves the tables unchanged.
