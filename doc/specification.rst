Terryn-SPP specification
========================

Terryn-SPP is the NSH service-path processor of one 200 Gb/s port group of a service-chaining
router. It is one flat block on ASAP7 with RVT and LVT cells only, clocked at 850 MHz
(1.176 ns), in about 50,000 standard cells and eight SRAM macros. Its behaviour at the ports is
given in the interface document (*Terryn-SPP interface*). This document gives the structure that
implements it: the pipeline, the memories, the clocks and reset, and the floorplan.

Pipeline
--------

The data beats travel down a fixed delay line while the control path parses the header, walks the
TLVs and reads the three tables. Every stage is valid-qualified, and wide registers are
clock-gated by their valid bit. Cycle ``c`` of a packet is the cycle that ends at edge ``t + c``,
where ``t`` is the edge that samples its first beat. A register written at edge ``t + c`` is
called stage ``Pc``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Stage
     - Unit
     - Work
   * - P0
     - ingress
     - port registers, framing, reset gating
   * - P1 to P3
     - parser
     - Ethernet, VLAN and MPLS (beat 0), IP and UDP/GRE (beats 0 and 1), NSH fields and the
       four path bank addresses
   * - P4, P5
     - path lookup
     - four path banks read at edge ``t + 4``, read data registered at P5
   * - P6, P7
     - hop read
     - way compare and hop index in cycle 6, hop bank read at ``t + 6``, entry at P7
   * - P8, P9
     - template read
     - both template banks read at ``t + 8``, 32 bytes at P9
   * - P4 to P9
     - TLV walker
     - up to two TLVs a stage, beside the lookups
   * - P10
     - edit control
     - exceptions, shift amount, template and header-field overlay
   * - P11, P12
     - rewrite
     - beat pair select, byte shift and merge; removed-byte checksum
   * - P13
     - egress
     - port registers

The latency is 14 cycles against the limit of 15. The spare cycle is left for timing.

Delay line
~~~~~~~~~~

Tap ``D[0]`` is the ingress port register. Taps ``D[1]`` to ``D[11]`` are registers, each
holding valid, start, end, empty and the 512 data bits of one beat. In cycle ``c`` of a packet, tap
``D[k]`` holds its beat ``c - 1 - k``, so beat ``b`` can first be read in cycle ``b + 1`` from
``D[0]``. Data and empty bits are loaded only when the beat behind them is valid, so an idle tap
keeps stale bytes and every reader qualifies a tap by its valid bit and by the packet's length.
The valid, start and end bits are reset and run free.

TLV walker
~~~~~~~~~~

A legal NSH header ends at byte 366 at most (offset 114 plus 63 words), inside the first six
beats. In cycle ``c`` the walker can read bytes below ``64c``, and from cycle 6 every header
byte. It runs in stages in cycles 4 to 9. A step whose length byte is not yet readable waits for
the next stage. The first length byte lies below byte 126 and the second below byte 258, so the
steps of cycles 4 and 5 never wait longer than one stage, and a walk still open after cycle ``c``
(``c`` of 5 or more) has taken at least ``2c - 8`` TLVs. Two steps a stage in cycles 4 to 8 are
therefore enough for eight TLVs, and cycle 9 only registers the result. ``TLV_MAX`` above 8 would
need steps beyond the latency, so the RTL accepts 4 to 8. Each step selects the length byte of its
word with an AND-OR multiplexer driven by sum-addressed lines, so no adder precedes the
selection, and adds ``1 + ceil(v / 4)`` words.

Rewrite and shifter
~~~~~~~~~~~~~~~~~~~

Output byte ``P`` (from the packet start, at or after ``E + 4w``) is input byte ``P + u``, where
``u = s_k - 4w`` lies between -32 and 244. With ``u + 64 = 64a + b``, output beat ``j`` is formed
from the 128-byte pair of input beats ``j - 1 + a`` and ``j + a``, taking pair byte ``b + p`` for
output byte ``p``. In cycle ``11 + j`` those beats sit in taps ``D[11 - a]`` and ``D[10 - a]``, so
stage one selects the pair with a 5:1 multiplexer and stage two shifts it by ``b`` bytes.
Bytes before the edit point come from beat ``j`` in ``D[10]``. Inserted template bytes and every
changed header field come from an overlay of the first three output beats, prepared at P10.
Output beat ``j`` is the last when the pair's upper beat ends with ``empty + b >= 64``, or its
lower beat (inside the packet) ends with ``empty + b < 64``. ``out_empty`` is then
``(empty + b) mod 64``. Exceptions and replies use ``u = 0``.

The UDP checksum over IPv6 needs the one's-complement sum of the removed bytes, a region of up to
244 bytes anywhere in bytes 22 to 365. It is summed in cycle 11 from the taps with a mask built
from ``E`` and ``s_k``, and joined with the rest of the update in cycle 12, when the field is
merged into its output beat.

Ordering and collisions
~~~~~~~~~~~~~~~~~~~~~~~

Packets start at most every second cycle, so each stage holds at most one packet in a cycle, and
each table is read and written by one stage only. Commands and lookups therefore take turns in
packet order, with no arbitration. Per-packet state at the rewrite is loaded with the first beat
and held until the next packet's first beat, which comes at least one cycle after the last output
beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Entries x bits
     - Macros
     - Address
   * - path
     - 1024 x 64, four ways
     - 4 x fakeram_256x64 (16.7 x 42 um)
     - each bank by its own hash of the SPI
   * - hop
     - 4096 x 39
     - 2 x fakeram7_2048x39 (20.3 x 166.6 um)
     - hop index bit 11 selects the bank
   * - template
     - 256 x 256
     - 2 x fakeram_256x128 (16.7 x 84 um)
     - both banks at one address

Each macro type has its own wrapper. Only the addressed hop bank is enabled. Chip enable and write
enable are held low while ``scan_en`` is high. Read data is registered next to the macro. The
macros have a typical timing view only, so they carry a 10% derate, and every figure that rests on
them is an estimate.

Clocks, reset and test
----------------------

The block has one clock root, the ``core_clk`` pin at the middle of the north edge. In scan shift
mode the chip drives the 100 MHz scan clock on the same pin, so there is no clock multiplexer.
Clock gates (an ICG cell behind one wrapper, its test enable on ``scan_en``) are instantiated for
each 64-bit lane group of every gated register, so no gate drives more than 64 flops. Every gate's
enable includes the internal reset. The SRAM clock pins join the register tree after clock tree
synthesis, and the port registers are balanced to the mean arrival.

``rst_n`` passes a two-flop synchronizer (``spp_sync2``) and two register levels, so the internal
reset acts four edges after the pin. Control flops (valid bits, framing, counters, the enable bit
and every egress output but ``out_data``) have a synchronous reset. Data registers have none. With
``test_mode`` high the synchronizer is bypassed.

Scan is full scan in 16 chains of balanced length. The ASAP7 scan flop has only an inverted output,
so the chains invert. No chain ends on the synchronizer's first stage.
