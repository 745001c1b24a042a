Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and again later from the requirements and the plan alone. Each finding below is a concrete case
that failed on the plan as first written. The table gives the fix and the test or run that covers
it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - NSH at 14, one 128-byte TLV stripped from a 250-byte packet: output beat 0 needs input beats
       0 and 2, which a shifter carrying one beat cannot form.
     - serious
     - Shift from -244 to +32 bytes, beat offset and byte shift registered per packet, the rewrite
       reads delay line taps for input beats ``j - 1`` to ``j + 4``.
     - ``strips``: strips of 4, 60, 64, 68, 128 and 244 bytes at NSH offsets 14, 50 and 114
   * - R2
     - IPv4, UDP and VXLAN-GPE (NSH at 50) with eight 28-byte TLVs ends at byte 282, beyond a
       256-byte header window, and was made an exception.
     - serious
     - Six-beat header window (384 bytes). The walker takes one TLV a stage in cycles 4 to 7,
       when each length byte it needs has already arrived.
     - ``strips``: headers ending at bytes 254, 258, 282 and 366
   * - R3
     - NSH behind one MPLS label, or behind a VLAN tag, was parsed as *no NSH*.
     - serious
     - The parse graph of the interface document.
     - ``encaps``: every encapsulation forwarded with SI decremented
   * - R4
     - SPIs 0x000401 and 0x000801 share an entry when SPI[9:0] indexes the table.
     - moderate
     - Four ways, each bank addressed by its own hash, the full SPI stored and compared.
     - ``lookup``: SPIs that collide in one bank, both forwarded
   * - R5
     - A 200-byte IPv4/UDP/VXLAN-GPE packet with a 32-byte insert kept its old IPv4 total length
       and UDP length.
     - moderate
     - The rewrite updates IPv4 total length and checksum, UDP length and IPv6 payload length.
     - ``outer``: insert and strip over IPv4, IPv6 and GRE
   * - R6
     - A reset after beat 2 of an 8-beat packet left the traffic manager with a start and no end.
     - moderate
     - The egress ends an open packet with one closing beat on the first reset edge.
     - ``reset_egress``: reset at every egress beat and at a grown packet's extra beat
   * - R7
     - A clock-gated control flop never sees a synchronous reset once its valid has cleared.
     - moderate
     - Only control flops are reset, and every clock gate's enable includes the internal reset.
     - every run checks all egress control outputs from the first edge in reset; four-state
       reset simulation
   * - R8
     - A packet right after power-on read a random path entry and could be forwarded.
     - moderate
     - An enable bit, cleared by reset and set by command; until then every data packet is an
       exception to port 255.
     - ``exceptions`` and ``config``: packets before and after the enable command
   * - R9
     - The plan said that the hop macros cannot turn, although their LEF allows R90.
     - minor
     - Macros stay R0 or MY because their pins are on horizontal M4.
     - floorplan check: every macro R0 or MY
   * - S1
     - Forwarded IPv6/UDP/VXLAN-GPE packets left with the UDP checksum cleared, which an IPv6
       receiver discards.
     - serious
     - Over IPv6 a nonzero UDP checksum is updated incrementally for the lengths, SI, NSH length,
       removed and inserted bytes, with 0x0000 sent as 0xFFFF. A zero checksum is kept.
     - ``outer`` and ``workload``: the model recomputes every forwarded IPv6 checksum
   * - S2
     - Editing the first fragment of an IPv4 datagram made its reassembly impossible.
     - moderate
     - An IPv4 fragment (more-fragments set or nonzero offset) is an exception to port 255.
     - ``outer``: first and later fragments
   * - S3
     - A GRE packet with its checksum present, forwarded with only SI changed, kept a wrong GRE
       checksum.
     - moderate
     - The GRE checksum is updated for the SI halfword. A strip or insert behind it stays an
       exception.
     - ``outer``: GRE with checksum and no strip or insert
   * - S4
     - A packet ending inside the NSH base header looked up stale bytes and could leave on another
       path's egress port.
     - moderate
     - A packet that ends before ``N + 8`` is an exception to port 255 whatever the lookup found.
     - ``exceptions``: truncated packet whose unused bytes hold an installed SPI
   * - P1
     - The plan let the walker take up to three TLVs a stage. At placement two TLV steps in one
       cycle missed setup by 443 ps (run r01).
     - serious
     - ``TLV_MAX`` 4, one TLV a stage in cycles 4 to 7, result at P8. The strip length and the
       removed-region mask move to cycle 9 and the checksum sum to cycles 10 and 11.
     - runs r01 and r03 (placed WNS +54.3 ps); ``walks``
   * - P2
     - The plan expected about 50,000 cells, with the size set mostly by ``TLV_MAX``. Synthesis
       gave 76,464 cells at ``TLV_MAX`` 8 and 70,648 at 4: the 12-tap delay line (5,700 flops,
       each with an inverter behind its inverted output), the shifter and the removed-byte
       checksum dominate.
     - moderate
     - ``TLV_MAX`` 4, the accepted value nearest the plan. The remaining gap stays open; the
       function is not cut to close it.
     - runs r01 to r03 (68,019 cells in r03)
   * - P3
     - The plan expected the tree builder to balance gated and free-running branches under one
       tree and the port registers to land at the mean arrival. In run r04 one branch of the
       free-running tree clocked 120 input port registers 78 ps after the mean, the spread at the
       fast corner was 110 ps, and hold repair added 12,838 buffers.
     - serious
     - A balancing step after the tree moves clock gates and leaf buffers between nets of their
       own branch, with a tighter tolerance for port registers. Hold repair keeps a 5 ps margin.
     - run r05: the clock report of the ``cts`` stage, port registers apart
   * - P4
     - The plan hangs the SRAM clock pins on the register tree, so the eight macros are clocked in
       every cycle. Their Liberty charges each clock edge, and in run r05 the macros drew 19.3 mW
       of clock power with the port idle. The idle check of run r05 also counted the macros and
       the sign-off configuration's fixed macro power, and read 58.9% against 15%, although the
       requirement is on standard-cell power.
     - serious
     - Each SRAM wrapper clocks its macro through a clock gate enabled by its chip enable. No
       output changes, because read data is loaded only in the cycle after a read. The clock
       tree stage hangs the gates on the register tree in place of the macro pins. The idle
       check takes the macros' Liberty power out of both windows.
     - bench and sign-off equivalence on the gated RTL; ``make idle-power`` on run r06 (9.3%);
       sign-off clock slew on run r06 (44.2 ps at TT after the gates were sized to ICGx5)
   * - P5
     - The planned bump grid (one VDD and one VSS bump every 50 um, straps of 1.6 um on M8 and M9)
       left a static drop of 4.82% on VDD and 4.14% on VSS in run r05, against 3%. The drop is
       spread over the die (19 to 34 mV on VDD), and VDD has three M9 straps to VSS's four.
     - serious
     - Straps in bundles of 1.8 um, since the deck allows no M8 or M9 wider than 2 um: four under
       each bump column on M9 and three every 25 um for each rail on M8. Both rails get three M9
       bundles. The bumps stay on the planned 50 um grid.
     - sign-off ``ir`` on run r06 (1.15%)
   * - P6
     - Each scan chain ends on the flop that stitching places last, often a data register without
       reset, so ``scan_out`` is unknown after reset in the final netlist of run r05 and toggles
       in functional operation.
     - minor
     - The scan stage puts an AND with ``scan_en`` ahead of each ``scan_out`` port buffer.
     - ``scripts/reset_x.sh netlist`` on the final netlist (137 edges with ``scan_out`` unknown
       in run r05, none in run r06)
   * - P7
     - The plan stitches the scan chains by location before the clock tree exists. Neighbours on
       a chain then sit behind different clock gates, up to 70 ps apart at FF, and in run r06
       the cts stage took 7,705 hold buffers on the scan inputs and some 1,700 on the input
       ports and the ``scan_en`` tree, of 11,417 in all.
     - serious
     - The cts stage reorders each chain on the built tree, keeping its flops and ends, and
       prefers a neighbour on the same clock net. The shift session mends ``scan_en`` hold with
       a delay buffer at its root.
     - ``reports/cts.scan_order.rpt`` and ``reports/finish.hold_buffers.rpt``; run r07 (4,586
       hold buffers at the cts stage, 1,174 of them on scan inputs)
   * - P8
     - The delay buffer that P7 puts at the ``scan_en`` root is a ``BUFx2``, and it drives the
       whole tree below the port buffer (51 pins, four ``BUFx24`` repeaters among them). Sign-off
       read 455 ps of slew there at SS in run r07 and 373 ps in run r08, against 320 ps. No slew
       repair runs after the shift session, and the func mode holds ``scan_en`` constant, so the
       functional repairs pass over that net.
     - serious
     - The shift session puts a ``BUFx12f`` on the root net first and the delay buffers ahead of
       it, each driving only the next, and checks that chain. A rerouting ECO round, which gave
       the driver a stronger size on r07's database, did not complete its detailed routing in
       run r08 and is now opt-in.
     - ``reports/cts.shift.electrical.rpt`` (0 slew misses on placement estimates in run r09)
       and the ``shift:`` lines of the cts stage's shift log; sign-off ``electrical`` of run r09
   * - P9
     - The chain reordering of P7 can join flops far apart where its window holds no near one, and
       a scan flop (``SDFHx1``) is the weakest driver on the die. In run r08 one drove a hop of
       101 um at 354 ps of slew on extracted wires, against 320, while its placement estimate
       read 253 ps, so no repair took it.
     - moderate
     - After the reordering, the cts stage puts a ``BUFx2`` half way on every flop-to-flop scan
       link over 60 um, on the scan input alone.
     - ``reports/cts.scan_hops.rpt`` (41 of 14,297 links in run r09); sign-off ``electrical`` of
       run r09
   * - P10
     - The route stage repaired signal slew from 272 ps (a 15% margin on global-route estimates),
       a margin taken from run r05, where extraction read 11% above. On run r09's routed
       database the pins over 250 ps on extracted wires read 1.15 times their global-route
       estimate at the median and up to 1.75 times, and three pins signed off at 323.6 to
       346.5 ps, against 320, after reading 239 to 267 ps at the stage.
     - moderate
     - The route stage repairs slew from 192 ps (40%): each of the 19 pins that extracted over
       300 ps in r09 read at least 206 ps on global-route estimates. Capacitance keeps 15%.
     - ``scripts/slew_estimates.tcl`` and ``scripts/slew_estimates.py`` on a routed database
       (run r09's table is in the record of run r10); sign-off ``electrical`` of run r10
   * - P11
     - The clock tree puts the checksum mask registers of edit stage 9 late and the partial-sum
       registers of P10 early: in run r10 one path between them read its launch clock at
       451.4 ps and its capture clock at 375.4 ps at SS, and missed setup by 0.35 ps with every
       data cell LVT.
     - moderate
     - The ECO round gives the LVT clock buffer of a capturing register that still misses its
       RVT twin, kept only if total negative setup slack improves, worst setup gets no worse and
       hold keeps its floor. One ``BUFx12`` changed in run r11, and setup read +4.34 ps.
     - ``eco:`` lines of the ECO log and ``reports/eco.rounds.rpt``; sign-off ``slack`` of run
       r11
   * - P12
     - The detailed router's count of its markers at its last pass is not the checker's count
       afresh: in runs r10 to r12 the router counted none, and sign-off's routing check found one
       M2 corner-spacing marker on ``net22083``, a ``scan_en`` tree net, where a via's M2
       enclosure ends 8 nm beside and 18 nm above the corner of the net's own M2 pin.
     - moderate
     - The finish stage runs the router's checker over the die before and after the fill, each
       time in a session of its own on the database as it stands, and sets aside markers within
       0.05 um of the checker's tile edges (1,147 of 1,148 on the ECO database of r12 and r13).
       The nets of the markers inside are routed again in a scratch session in which every other
       net's wires are fixed special shapes, and only their new wires are put back: the router
       over the whole reloaded die had counted about 1,570 markers of its own (1,563 when given
       nothing to route) and not converged. A second finding came with it: the checker keeps the
       wires of its first call in a session, so a check after the splice in the same session
       still reported the old via. In run r13 the held route of ``net22083`` took 33 s and the
       checks after it found 1,147 markers, all at tile edges.
     - ``reports/finish.routed.markers.rpt``, ``reports/finish.filled.markers.rpt`` and ``make
       router-markers-test``; sign-off ``routing`` of run r13
   * - P13
     - The hand-off views gave chip integration no shift-mode timing. Both Liberty models were
       written from the func SDC, which holds ``scan_en`` and ``test_mode`` at 0, so no
       ``scan_out`` pin had a clock-to-output arc and ``scan_en`` no arc at all; the shift SDC
       was handed over as the project's file, which sources the sign-off installation's
       ``sdc.tcl`` and does not read without it; and the views check skipped a port without
       arcs and read only the func mode. A shift model written with ``scan_en`` held at 1, as
       sign-off's shift mode holds it, was no answer either: OpenSTA passes no clock edge through
       a clock gate whose SE pin is held at 1, and in a trial on the clock tree database of run
       r21, without wire parasitics, such a model gave 15 of the 16 ``scan_out`` pins no clock-to-output arc.
     - moderate
     - ``flow/views.tcl`` writes a shift model at each corner (``terryn_spp_shift_slow.lib``,
       ``terryn_spp_shift_fast.lib``), one corner and one mode a session, with ``scan_en`` free
       and budgeted like ``scan_in``, and writes both SDC files resolved by ``write_sdc``. The
       views check reads both modes against flat timing, compares the combinational arc from
       ``scan_en`` to each ``scan_out``, fails on a statement that is not an SDC command, and
       fails on a port with no arc in either the model or flat timing unless the mode holds it
       constant. Release 1.3's view rules write its views the same way; they have not run, since
       release 1.3's ECO has not reached its views.
     - ``make views-check`` and the bad views ``func_model_as_shift`` (the func models handed
       over as the shift models, as release 1.2's views were) and ``unresolved_shift_sdc`` (the
       shift SDC as committed) of ``make views-check-faults``; in run r21 the check passed on the
       views and failed on both
   * - P14
     - The route stage's comment said that an antenna finding stops it, but the stage only wrote
       the output of ``repair_antennas`` to a report, and nothing read that report or the finish
       stages' ``check_antennas`` reports. On this kit ``repair_antennas`` prints no count at all
       (only that no diode cell exists). Nothing was lost, since the kit has no antenna rules,
       but the guard did not exist for a reuse of the stages.
     - minor
     - The route stage runs ``check_antennas`` on the global route after the repair, and the
       route and both finish stages stop unless their ``check_antennas`` report holds exactly
       one count of net and one of pin violations, both 0 (``flow/antenna_guard.tcl``).
     - ``make antenna-guard-test``: a clean report passes; a net finding, a pin finding, a report
       without counts, a repeated count and a missing report stop it; run r21's route and finish
       logs show the guard passing on 0 net and 0 pin violations
   * - P15
     - The flow notes said that the scan paths were timed only in the flow's own shift session,
       which leaves ``scan_en`` free, and that OpenSTA passes no clock edge through a clock gate
       whose SE pin is held at 1. Read together, they said that sign-off's shift mode, which
       holds ``scan_en`` at 1, leaves untimed every ``scan_out`` whose chain ends behind a gate,
       and the skew of its launch flop. A small netlist of the kit's cells (a clock gate, two
       scan flops, the ``scan_out`` AND gate) in OpenSTA with the kit's FF Liberty and SE held at
       1 gave "No paths found" for the gated flop's scan input and for the output. The flow's
       own session only reports these slacks on the final database.
     - minor
     - No design change. The case holds for the kit's Liberty, whose clock gates carry a
       condition on their CLK to GCLK arc; sign-off reads that Liberty with the condition
       removed, and its shift mode gives every ``scan_out`` a setup and a hold check at each
       corner, with the launch flops in its port skew check. The flow notes and the integration
       notes now say which timer leaves these paths untimed and which times them, and give
       sign-off's figures.
     - sign-off ``slack`` and ``clocks`` of run r22: 16 of 16 ``scan_out`` ports with setup and
       hold slack at SS, TT and FF; the ``scan_out[14]`` flop sets the shift mode's worst port
       register figure (33.3 ps at SS)

Release 1.3
-----------

The TTL change of release 1.3 is made as a functional ECO on release 1.2's final database. Its
plan was reviewed in the same way before the patch was written (T1 to T5), and the ECO's own
runs showed nine more faults of the plan (T6 to T14).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - IPv6, UDP checksum 0x1234, VXLAN-GPE, NSH at byte 70 with bytes 0x0F 0xC6 (TTL 63, length
       6), SI 5, ``k`` = ``w`` = 0. A header stage that forms the UDP term from the SI step alone
       sends 0x1235, where the halfword's change from 0x0FC6 to 0x0F86 makes it 0x1275 (0x0275
       from TTL 0).
     - serious
     - Every checksum that covers the halfword at ``N`` counts the TTL step (-0x40, or +0xFC0
       from TTL 0) beside the SI step. The header stage selects the constant 0xFFBE or 0x0FBF
       for the UDP-over-IPv6 and GRE terms, so no adder level is added.
     - ``encaps``, ``strips`` and ``exceptions`` with TTL 0, 1, 2 and 63 (the worked example
       among them); the bench's receiver checks every output checksum by a full sum
   * - T2
     - Widening the plan stage's 2-bit TTL field to 6 bits moves the 56 bits above it by four,
       so flops keep their names but hold other signals, and some move to another lane's clock
       gate. A cone copy by register name then rewires hundreds of registers.
     - serious
     - New fields go at the top of each struct, in the free bits of its top lane, and no field
       changes width. The patch derivation compares the two netlists register by register
       (name, clock gate, next-state cone) and stops on any change that
       ``eco/ttl/registers.txt`` does not list with its reason.
     - ``make ttl-compare``; ``make ttl-compare-test`` stops on a widened ``ttl_bits`` (57
       findings name plan register bits) and on an edited netlist
   * - T3
     - Two new header-stage flops stitched to their nearest neighbours land in one chain, which
       then holds 896 flops against 894; stitching by place also ignores the clock net.
     - serious
     - New flops join the shortest chains one at a time, each after an anchor flop of that chain
       on a branch of its own clock gate, or one clocked at most 10 ps later at FF, and take that
       branch as their clock. A link over 30 um gets a scan buffer at each end.
     - ``reports/patch.scan.rpt`` and ``reports/scan.chains.rpt`` of the ECO (chains of 896 and
       897 flops in run r15); the scan shift simulation of the ECO's netlist
   * - T4
     - Release 1.2 never reads the byte-``N`` half of the parser's NSH halfword, so its parser
       registers are not in the released netlist, while the plan counted on them.
     - minor
     - The patch makes them live again; they are among the 32 new registers, which the
       comparison lists and the derivation places.
     - ``build/ttl/compare/report.txt``, section New registers
   * - T5
     - A released driver resized from BUFx2 (0.270 um) to BUFx4 (0.378 um) cannot be legalized
       between neighbours that may not move.
     - minor
     - Only the patch's cells are resized; released cells are held by the resizer, and where
       they need more a new buffer is added. Every stage checks that no released cell moved.
     - ``patch`` and ``repair`` stages (``legalize_new``); sign-off ``frozen``
   * - T6
     - Synthesis names a flop after the kind that it inferred. In the patched netlist six flops
       of edit lane 17 changed from ``$_SDFF_PN0_`` to ``$_DFF_P_`` and one the other way, so a
       match by full name loses seven released flops. A check of ``spp_edit_control`` alone
       also missed seven bits of the rewrite's stage-1 register whose logic reads the byte-14
       overlay that release 1.2 never wrote.
     - moderate
     - A flop renamed by its kind alone, on the same clock gate and cell, is the same register
       and stands in the list with its reason; the layout keeps its released name. The
       comparison runs over the whole netlist, and the rewrite bits are listed.
     - ``make ttl-compare`` (section Registers renamed by synthesis) and the edited netlist of
       ``make ttl-compare-test``
   * - T7
     - Copying each changed register's fan-in cone whole takes 2,489 gates, 1,677 of which also
       feed unchanged registers, because the new synthesis maps even unchanged logic
       differently: only 98 of the cone's gates matched a released gate by structure.
     - moderate
     - The derivation stops a cone at every net whose 2,048 random words equal those of a net of
       the release that the final database still drives, and uses that net. The patch is then
       767 gates and 32 registers on 808 released nets, and sign-off's equivalence check proves
       the result against the patched netlist.
     - ``reports/patch_file.rpt``; sign-off ``equiv`` of the change's level
   * - T8
     - Routing the patch's 1,731 nets with every other net's wires held left 216 router markers
       after 24 passes (run r15): 157 between a routed net and one of 85 held nets, mostly M2
       shorts and end-of-line keep-outs at the new cells' pins, and the count had stopped
       falling.
     - moderate
     - The held route runs in rounds. In run r16, with the held nets that a round's markers name
       routed with the patch in the next, the count went from 263 to 11 and then 12, in the two
       areas where the new cells sat densest (190 and 89 of 817), which are also among the
       release's most used: 39% to 49% of their M3 tracks taken, against a median of 31%. The
       patch stage now spreads the new cells over 5 um bins, at most five a bin and 40% of its
       fill, and each round also routes the nets of the cells within 1 um of a marker. In run
       r17 the route stage's three rounds left 90, 1 and 0 markers.
     - ``reports/route.*.held.log`` of runs r16 and r17
   * - T9
     - The patch joins a new gate to the release's net of the same function, and synthesis leaves
       the buffering of such nets to the back end. In run r17 the QN net of the released flop
       ``u_edit_control.u_outcome_p9.g_lane[3].lane_q[44]`` (SDFHx1) took 79 new loads: 1,583 ps
       of slew and setup at -1,165 ps on the extracted wires. A repair that holds every released
       cell ``dont_touch`` cannot buffer such a net (RSZ-3006), since the buffer changes the
       released driver's or load's connection.
     - serious
     - The repair stage lets the resizer work on every net, without removing buffers, cloning
       gates or swapping pins, and after its last command puts each released cell that it sized
       back to its own size; flavour swaps then mend what is left. In r17: 120 buffers, 2
       released cells put back, setup +3.57 ps and hold +8.03 ps at FF on estimated wires.
     - ``reports/repair.*.timing.rpt`` of run r17
   * - T10
     - The held route's scratch router counts 0 markers where the router's checker over the
       die finds many. In run r17, after the route and repair stages' rounds had each ended at
       0, the finish stage's checker found 2,782 markers, 1,329 at its tile edges (1,147 on
       release 1.2) and 1,453 inside them, naming 1,751 nets: 1,225 corner-spacing and 1,130
       end-of-line keep-out markers, 1,300 of all between a held and a routed net. The cause:
       the held route turns each held net's wire into fixed boxes by the wire's path
       iterator, which gives its segments and vias but not the router's patches (the wire's
       RECT opcodes). On r17's swap database 55,805 nets carry patches; on the first 3,000 of
       them, with 6,939 patches, the iterator gave as many shapes as each net has segments
       and vias. The scratch router thus
       laid the routed nets beside held wires shorter than the database's.
     - serious
     - The ECO's held route (``eco/ttl/held_route.py``, through ``eco/ttl/held.tcl``) adds
       each held net's patches as fixed boxes too. With them, a held route of the 454 nets
       of 382 inside markers in one cluster (x below 45 um, y 150 to 260 um) of r17's swap
       database counted 4,402 router markers after its first pass and 20 in its 23rd, when
       the trial's time limit of 50 minutes stopped it. The finish stage's rounds use it and are
       judged by the checker's markers inside its tiles. Run r18's first finish attempt
       then stopped on a clock net, whose non-default rule neither the release's held route
       wrote by a name that the database holds nor its splice handed to the wire encoder in
       the form that the encoder takes; both are mended in the ECO's held route. The route and repair stages still
       use the release's held route (their stamped results of r17 were kept), so their own
       marker counts are not a judgement; the finish stage's checker is. Still open: after
       r18's round 0 (1,751 nets routed again, the scratch router counting 92) the checker
       found 990 markers inside its tiles, 933 of them corner spacing between a routed and a
       held net and one only between two routed nets. End-of-line keep-out against held wires
       fell from 1,130 to 15, so that part was the patches; corner spacing against held
       (special) wires is not counted by the scratch router at all. Run r19 showed why, with
       the router's checker over a 15 um box around one such marker (M3, at 11.754 um, 180.557
       um, between the held ``_006721_`` and the routed ``_006810_``) on the database after
       round 0: with every net regular it reports the marker among 36; with every net but
       ``_006810_`` held as special boxes, as the held route holds them, it reports none; with
       the held vias written as their layers' boxes too, still none, and four end-of-line
       markers of its own. The checker, and with it the scratch router, does not judge corner
       spacing between a regular wire and special shapes. Holding the nets instead as regular
       wiring marked FIXED (which the router may not rip up) was tried on 437 nets of one
       cluster: the first pass took 26 minutes at 40 GB and ended with 5,002 markers of the
       router's own (2,079 shorts among them, where the checker finds 31 on that database),
       and the trial was stopped. The third attempt thus did not close the markers either;
       the finish stage keeps one round, and sign-off's routing and DRC checks stay open
       (``signoff/pending``).
     - ``reports/finish.routed.markers0.rpt`` of run r17 (cause); ``reports/finish.routed.markers.rpt``
       of runs r18 and r19; run r19's record (the checker and FIXED-wiring trials)
   * - T11
     - A new register's scan link was taken at a buffer on the anchor flop's shift path that
       also drives the anchor's functional load. In run r17's patch, the shift path out of
       ``u_delay_line.g_tap[3].u_beat.g_lane[2].lane_q[62]`` leaves through the hold buffer
       ``hold28185``, which also drives the inverter of ``tap_data[1726]``; the link at
       ``hold28185/A`` put the new register ``u_edit_control.u_header_p4.g_lane[1].lane_q[42]``
       ahead of that tap data, and the same happened at ``g_lane[4].lane_q[30]``. Run r19's
       sign-off: equivalence found 18 registers with another next state (two of them these),
       and the gate-level simulation failed 12 of its 24 runs.
     - serious
     - The link is the first pin on the shift path whose net drives the shift path alone
       (``eco/ttl/scan_links.tcl``). The patch stage records each anchor's functional loads
       (the input pins that its QN reaches through buffers, scan inputs and scan_out gates
       aside) before its link, and stops if any of them reaches another driver after the
       last link.
     - ``make ttl-scan-link-test``: the check passes the stage's link on release 1.2's
       database and stops on r17's form (one functional load moved). Read on r17's patch
       database: 139 functional loads of the 32 anchors, 2 moved.
   * - T12
     - The patch derivation reuses a release net wherever its words equal a patched net's,
       and 2,048 words of even bias cannot tell apart nets that differ only where a field is
       all zeros or all ones. Run r19's sign-off equivalence found 16 checksum-term registers
       of ``u_header_p4`` lane 0 with another next state, which no scan link explains (T11
       accounts for the other two). Words of uneven bias show six nets of r17's patch, in a
       borrow chain over the parser's ``u_p3`` lane-0 bits 34 to 37, that differ from the
       release nets they were matched with; that these six account for all 16 registers is
       shown only by the next sign-off.
     - serious
     - Each source's words come in nine segments of 1,024 bits, of bias 1/2, 1/4 and 3/4,
       1/8 and 7/8, 1/32 and 31/32, 1/128 and 127/128. The derivation then keeps those six
       nets in the patch: 808 cells on 802 release nets (799 on 808 before). Sign-off's
       equivalence check remains the proof.
     - ``reports/patch_file.rpt``; sign-off ``equiv`` and ``rtl`` of the change's level on the
       next full run
   * - T13
     - The finish stage's held route rerouted the clock nets that the checker's markers named:
       56 in run r19, among them ``delaynet_29_core_clk`` ahead of the clock gate of
       ``u_lookup.u_tmpl_bank0``'s memory, whose clock then came 14.2 ps later at FF; hold
       into its write data read -6.32 ps (27 endpoints). Its signal reroutes took setup at SS
       from +3.52 ps to -14.19 ps.
     - serious
     - Clock nets named by markers keep their wires in the finish stage; their signal partners
       are routed again. A close stage after the finish swaps flavours on the extracted
       database, hold first and then setup, and writes the final database.
     - ``reports/close.*.timing.rpt`` of the next full run
   * - T14
     - The repair stage repaired slew to the limit itself, on nets that it saw estimated or
       before the finish stage's routing: run r19's sign-off found 75 pins over 320 ps at SS,
       up to 356.7 ps (``ttl_105787/B``), and new registers' SE pins at 352.8 ps.
     - moderate
     - The repair stage repairs slew to 12% under the limit (281.6 ps at SS), above release
       1.2's worst extracted slew at sign-off (277.1 ps), so that the release's own nets are
       left alone.
     - sign-off ``electrical`` of the change's level on the next full run
