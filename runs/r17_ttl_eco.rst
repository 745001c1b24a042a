Release 1.3 ECO with spread cells, r17
======================================

Run r17 is the change's second pass over release 1.2's final database (r14's, kept under the
build folder): ``make ttl-patch``, ``ttl-route``, ``ttl-repair``, ``ttl-finish``, ``ttl-views`` and
``ttl-signoff`` in the working checkout, at 12 threads for the ECO stages. The commit of each
stage is given with it.

Cause taken from r16
--------------------

Run r16's held route kept 11 to 12 markers in two small areas where the new cells sat densest
(design review T8). Reading the release's wires in 5 um bins (M2 and M3 wire length against the
track length) showed those areas to be among the most used of the core: the bins that held r17's
first-round markers below had 39% to 49% of their M3 tracks taken, where the median bin of the
core has 31% and the 90th percentile 43%. The new cells go near their neighbours, the edit
control's header and outcome lanes, which sit in those areas.

Two changes went into r17 (1e4e513):

- Before legalization each new cell takes the 5 um bin nearest its target that has room: at
  most five new cells a bin (20 in 100 um2, where r16's markers lay at 66 to 93) and new cell area
  at most 40% of the bin's fill. The largest move was 39.3 um.
- Each round of the held route also routes the nets of the cells within 1 um of a marker, and not
  only the nets that the marker names: in r16 the seven nets that round 3 added stopped helping,
  because the nets beside a marker hold the tracks that its own nets need.

Patch
-----

::

  spread: 799 targets in 193 bins of 5 um, at most 5 a bin, largest move 39.3 um
  patch: 16 chains, lengths 894 895
  patch: 829 new cells legalized, 137972 fill cells restored, 1096 under new cells
  patch: 1754 nets touched

A first try at eight cells a bin and half the fill (not kept) put up to 50 new cells in
100 um2; five cells a bin put at most 40 there. The spread moved some new registers away from
their anchors, so 15 scan links (r15: 9) went over 30 um and got a scan buffer at each end:
829 cells in all (799 from the patch, 30 scan buffers).

Held route
----------

``make ttl-route`` at 1e4e513, three rounds of 20 passes at most. The markers fell per pass:

- round 1, 1,754 nets: 10,474, 2,987, 2,598, 580, 254, 175, 132 ... 59, 56, 132, 96, 90, 90
  (46 minutes, 37.1 GB at its peak). r16's round 1 ended at 263.
- round 2, 3,362 nets (1,608 added by the 90 markers and the cells beside them): 11,693,
  4,179, 3,532, 461, 88, 34 ... 1 (26 minutes, 23.3 GB).
- round 3, 3,366 nets (the four nets of the last marker added): 12,189, 4,111, 3,432, 447,
  88, 29, 23, 17, 17, 0 (23 minutes).

::

  route: round 1 routed 1754 nets and left 90 markers
  route: round 2 routed 3362 nets and left 1 markers
  route: round 3 routed 3366 nets and left 0 markers
  route: held route of 3366 nets left 0 router markers, 5738 s

Round 1's 90 markers lay in the same two areas as r16's, now spread over more bins (12 in the
10 um square at x 130, y 70, the most of any): 50 shorts, 30 end-of-line keep-outs and 7
end-of-line spacings, nearly all on M2.

Repair
------

The first ``make ttl-repair`` stopped at ``global_route -start_incremental`` and
``estimate_parasitics -global_routing`` (EST-0005: the incremental global router holds no routes
on a database read from disk). The resizer now estimates the nets that it changes from their
placement, and every other net keeps its extracted values.

On the extracted wires of the held route, before any repair::

  timing repair.before: setup_wns_ss -1165.21, setup_tns_ss -235578.88, hold_wns_ff -12.22

The worst paths start at ``u_edit_control.u_outcome_p9.g_lane[3].lane_q[44]``, a released flop
(SDFHx1) whose QN net took 79 new loads from the patch directly: the patch derivation joins a new
gate to the release's net of the same function, and synthesis leaves the buffering of such a net
to the back end. The slew on the net was 1,583 ps.

The second try held every released cell ``dont_touch`` and stopped on RSZ-3006 ("Failed to
insert buffer before loads for net ttl_net_766"): a buffer on a net with a released load or
driver changes that cell's connection, which ``dont_touch`` forbids. The repair now works on
every net without removing buffers, cloning gates or swapping pins, and after the last resizer
command puts every released cell that it sized back to its own size, in the flavour chosen
(a wider cell cannot be legalized between locked neighbours). At d885ee9::

  repair_design: 106 buffers, 1 cell resized
  repair_timing -setup: 2 cells resized; -hold: 14 buffers
  timing repair.resizer: setup_wns_ss 3.57, setup_tns_ss 0.00, hold_wns_ff 8.03, hold_wns_ss 20.47
  repair: resizer: 2 released cells back to their own size
  repair: 157 new cells legalized, 137779 fill cells restored, 193 under new cells
  repair: round 1 routed 239 nets and left 7 markers

The worst setup path after repair is the release's own, ``u_csum.u_partial_p10.q[60]``.

That repair's held route used the route stage's rounds, each routing the whole growing set
again, and stopped after three::

  repair: round 1 routed 239 nets and left 7 markers
  repair: round 2 routed 630 nets and left 8 markers
  repair: round 3 routed 910 nets and left 1 markers
  FLOW ERROR: repair: the held route left 1 markers

Round 1 fell 1,229, 295, 192, 52 ... 7 in 20 passes (17 minutes); round 2 4,912, 1,700 ... 8
(20 minutes); round 3 6,439, 2,356 ... 1 (22 minutes). The last marker was an M3 short between
two released nets, ``_006408_`` and ``_006497_``, at x 23.8, y 193.0 um, both taken by round 3
as neighbours of round 2's markers: each round's new neighbours made conflicts of their own in the
crowded area at the west edge. The repair's rounds now route, after the first, only the last
round's marker nets and their neighbours, with every other wire held, the earlier rounds' among
them, up to six rounds (``eco/ttl/rounds.tcl``, dfd4d61).

At dfd4d61 the repair repeated its resizer figures exactly (157 new buffers, 2 released cells
put back, one of them ``_080685_`` as INVx1 in RVT where it was LVT) and its held route ended::

  repair: round 1 routed 239 nets and left 7 markers
  repair: round 2 takes 414 nets, 391 of them not routed before
  repair: round 2 routed 414 nets and left 5 markers
  repair: round 3 takes 134 nets, 127 of them not routed before
  repair: round 3 routed 134 nets and left 0 markers
  timing repair.after: setup_wns_ss -61.63, setup_tns_ss -361.07, hold_wns_ff 5.13, hold_wns_ss 21.02

Round 1 took 18 minutes, round 2 14 and round 3 8; round 3 reached 0 only in its 20th pass. The
stage routed 757 nets in all.

Swap
----

On the extracted wires the worst setup paths start at
``u_edit_control.g_shift_copy[0].u_shift.q[2]`` and run through the release's own buffer trees
of the byte-``N`` shift (``place19945``, ``place19943``, 42 and 56 loads) into edit stage 10. The
resizer had read them at +3.57 ps with the nets that it changed estimated from their placement;
extracted, they read -61.6 ps. A swap stage now follows the repair (``eco/ttl/swap.tcl``,
03cb421): RVT cells on the worst setup paths take their LVT twin, pass by pass, with hold kept
at 4 ps or more at FF. No cell moves and no wire changes::

  timing swap.before: setup_wns_ss -61.63, setup_tns_ss -361.07, hold_wns_ff 5.13, hold_wns_ss 21.02
  swap: 63 cells swapped from RVT to LVT, hold floor 4.00 ps
  timing swap.after: setup_wns_ss 3.52, setup_tns_ss 0.00, hold_wns_ff 5.13, hold_wns_ss 21.02

Six of the 63 are the patch's cells; 57 are released cells (13 AO22x1, 11 AND2x2, 9 AO21x1, 8
BUFx2 and others).

Finish: the repair's database was not the router's
--------------------------------------------------

``make ttl-signoff`` at 03cb421 started the finish stage on the swap database. The router's
checker, in a session of its own, found 80,007 markers (each kind capped at 10,000), 74,505 of
them inside its tiles and naming 15,945 signal nets; on release 1.2's final database the same
check found 1,148, all but one at its tile edges. The stage began a held route of the 15,945
nets and was stopped.

The markers named nets that no stage of the change had routed (``net22065``, ``net22052``,
``clknet_3_6_0_core_clk_regs``): shorts to the M2 rails, enclosures on M5 and M7, minimum areas.
Their wires were equal to release 1.2's in the patch and route databases and differed in the
repair database (``net22065``: 204 shapes, then 217, one M2 segment cut in two at the same pins).
The repair stage had extracted the route stage's database in its own session and then written
that session's database; extraction drops the router's patches from the wires that it reads,
which the finish stage notes and avoids by writing its database first. Every later stage carried
the changed wires. The routed patch is now extracted by a session of its own that writes only
the SPEF (``eco/ttl/extract.tcl``, 9c9b7cc), and the repair reads that SPEF; its own extraction
at the end already comes after its database is written.

The route database itself is the router's: its wires for the two nets above equal release
1.2's. The repair, swap, finish, views and the change's sign-off were started again from it at
9c9b7cc.

Figures
-------

Flow figures from the stage reports; no sign-off run of the change exists yet. The repair and
swap columns are those of the repair database whose wires its extraction had changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r14)
     - r17 patch and route
     - r17 repair and swap
   * - Cells added
     - 
     - 829 (799 from the patch, 30 scan buffers)
     - 157 buffers more
   * - Cells removed
     - 
     - 430 gates (and 1,096 fill cells, which the frozen check does not count)
     - none (193 fill cells more)
   * - Cells resized, moved
     - 
     - 0, 0
     - 2 released cells in flavour by the repair, 63 by the swap; 0 moved
   * - Nets rerouted
     - 
     - 3,366
     - 757 in the repair's rounds
   * - Setup WNS, TNS at SS (func)
     - +4.34 ps, 0 (sign-off)
     - -1,165 ps, -235.6 ns (extracted, flow)
     - +3.52 ps, 0 (extracted, flow)
   * - Hold WNS at FF (func)
     - +4.45 ps (sign-off)
     - -12.2 ps (extracted, flow)
     - +5.13 ps (extracted, flow)
   * - Scan chains
     - 9 of 895, 7 of 894
     - 9 of 897, 7 of 896
     - unchanged
   * - Idle power
     - 9.43%
     - not measured
     - not measured
   * - Minutes at 12 threads
     - 166 to the GDS
     - 4 (patch), 96 (route)
     - 52 (repair), 3 (swap)

Not run in r17: the finish stage past its first check (below), GDS, views, the change's sign-off and the
own checks on its final database.

Second repair and finish
------------------------

At 9c9b7cc, with ``route.spef`` from its own session, the repair repeated its resizer figures
(157 buffers, 2 released cells put back) and its held route ended::

  repair: round 1 routed 239 nets and left 7 markers
  repair: round 2 takes 403 nets, 380 of them not routed before
  repair: round 2 routed 403 nets and left 4 markers
  repair: round 3 takes 36 nets, 34 of them not routed before
  repair: round 3 routed 36 nets and left 0 markers
  timing repair.after: setup_wns_ss -61.53, setup_tns_ss -379.64, hold_wns_ff 5.13, hold_wns_ss 21.02
  swap: 63 cells swapped from RVT to LVT, hold floor 4.00 ps
  timing swap.after: setup_wns_ss 3.52, setup_tns_ss 0.00, hold_wns_ff 5.13, hold_wns_ss 21.02

The repair took 44 minutes with its extraction and routed 653 nets in all. The finish stage's checker then found::

  router markers: round 0, 2782 markers, 1329 of them at tile edges; 1453 inside naming 1751 signal nets, checked in 190 s

against 1,148 on release 1.2's final database. Of the 2,782, 1,225 are corner-spacing and 1,130
end-of-line keep-out markers, on M3 (1,090), M2 (1,022) and M4 (462). 1,300 lie between a held
net and one that the change routed, 275 between two routed nets and 62 between two held nets;
993 name one held net alone and 152 one routed net alone. They cluster in the same crowded areas
(201 in the 20 um square at x 20, y 180). The scratch router had counted 0 in the last round of
each stage: held nets are special nets there, and it does not judge every rule against their
wires (design review T10, open). The finish stage's held reroute of the 1,751 nets was stopped,
since it would judge its result the same way. The next attempt judges each round by the
checker's own markers inside its tiles.
