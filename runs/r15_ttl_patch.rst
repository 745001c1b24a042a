Release 1.3 patch on release 1.2's database, r14 and r15
========================================================

Run r14 rebuilt release 1.2: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 6017c98
with an empty build folder, on this 15-core machine. It ended ``SIGNOFF PASS terryn_spp: 27
passed`` with every own check passing, and its figures equal r13's (setup +4.34 ps at SS, wire
869,220 um, 56.19 mW, drop 1.15%, idle 9.43%); its ECO database has r13's MD5. The make took
3 h 25 min: 25 minutes to the clock tree, 2 h in the route stage (1 h 29 min of it in the detailed
router, 37.5 GB at its peak), 4 minutes in the ECO stage, the final GDS at 2 h 46 min, and 39
minutes for the views, the sign-off and the own checks. Its final database, SPEF and
netlist are the start of the change.

Run r15 is the change's first pass over that database, ``make ttl-patch`` and ``make ttl-route``
at 374c799 in the working checkout, with r14's build folder copied under it (the content stamps of
every release stage agree, so make reran none of them).

Patch
-----

The comparison of the two netlists passed (``build/ttl/compare/report.txt``)::

  compare_registers: 13423 of 16078 endpoints of identical structure (1 s)
  compare_registers: 2429 proven equal by SAT sweeping, 8 by a miter each, 218 changed, 0 undecided (39 s)
  PASS: every unlisted register keeps its name, clock gate and next-state function

Its first run stopped on 15 findings. Seven were the flops of edit lane 17 that synthesis renamed
by their inferred kind, seven were bits of the rewrite's stage-1 register that the register list
lacked, and one was the renamed flop that keeps its function (design review T6). The comparison
now takes a flop renamed by its kind alone as the same register, and the list gained the eight
missing lines with their reasons.

A cone copy by structure alone would have added 2,423 cells, because only 98 of the 2,489 gates in
the cones matched a released gate. With nets matched by their simulated words (design review T7)
the derivation wrote::

  derive_patch: 799 new cells (32 registers), 799 new nets, 808 nets of the release used, 224 registers rewired

and the patch stage::

  patch: 799 cells created (32 registers), 213 registers rewired
  patch: 430 gates without loads removed, 430 nets with them
  patch: 16 chains, lengths 894 895
  patch: 817 new cells legalized, 138048 fill cells restored, 1020 under new cells
  patch: 1731 nets touched

Eleven of the 224 rewires found the register's D pin already on the right net. The 32 new flops
went into the chains as design review T3 gives, 9 of them on links over 30 um with a scan buffer
at each end (18 buffers). The anchor's and the clock branch's distances from a new flop added up
to 1 to 160 um, because the shortest chains are columns away from the edit control. No released cell moved.

Held route
----------

``make ttl-route`` routed the 1,731 touched nets with the other 80,019 nets held as 1,499,400
fixed shapes. The detailed router fell from 10,390 markers after its first pass to 164 after its
17th, jumped to 985 in its 18th and ended its 24th with 216::

  Viol/Layer          M2     V2     M3     M4     V4     M5
  EOL                 17      0      6      0      0      0
  Metal Spacing       12      0      8      0      0      0
  Short               84      1     12      0      0      3
  eolKeepOut          87      0     16      3      0      0
  FLOW ERROR: route: the held route left 216 markers

157 markers lay between a routed net and one of 85 held nets, and 59 between two routed nets. The
held wires cannot move, so the router had no room at the new cells' pins (design review T8). The
stage took 35 minutes and wrote no database.

The route stage now works in rounds: the held nets of a round's markers are routed with the
patch in the next round, three rounds at most, 20 passes each. That run is r16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r14)
     - r15 after the patch stage
   * - Cells added
     - 
     - 817 (799 from the patch, 18 scan buffers)
   * - Cells removed
     - 
     - 430 gates and 1,020 fill cells
   * - Cells resized, moved
     - 
     - 0, 0
   * - Nets rerouted
     - 
     - 1,731 to route (held route failed)
   * - Setup WNS, TNS at SS (func)
     - +4.34 ps, 0
     - not measured
   * - Hold WNS at FF (func, shift)
     - +4.45 ps, sign-off passes shift
     - not measured
   * - Scan chains
     - 9 of 895, 7 of 894
     - 9 of 897, 7 of 896
   * - Idle power
     - 9.43%
     - not measured
   * - Minutes
     - 166 to the GDS
     - 3 (patch), 35 (route, failed)

Not run in r15: extraction, timing, repair, fill, the router's checker, GDS, views and both
sign-offs of the change.

Held route in rounds, r16
-------------------------

``make ttl-route`` at 374c799 (three rounds of 20 passes at most) on r15's patch database. Round 1
repeated r15's route at 20 passes and ended with 263 markers. Its markers named 92 held nets,
which round 2 routed with the patch, 1,823 nets in all::

  route: round 1 routed 1731 nets and left 263 markers
  route: round 2 routed 1823 nets and left 11 markers

Round 2's count fell from 10,550 after the first pass to 292 after the 7th (508 in round 1) and 11
after the 14th, and stayed between 11 and 14 to the 20th. Ten of the eleven were M2, M3 or M5
shorts: eight between a routed net and a net still held (six held nets, which round 3 takes),
and two between two of the patch's nets. One was an M3 spacing marker between a patch net and the
VDD grid. Round 3 took the
seven held nets of these markers and routed 1,830 nets; its count fell to 13 by the 16th pass and
ended at 12::

  route: round 3 routed 1830 nets and left 12 markers
  route: held route of 1841 nets left 12 router markers, 5849 s
  FLOW ERROR: route: the held route left 12 markers, see the held logs in build/ttl/flow/reports

Eleven were M2 and M3 shorts and one an M3 spacing marker against VDD. They lie in two small areas,
x 22 to 25 um and y 180 to 193 um near the west edge, and x 132 to 135 um and y 79 to 117 um, where
the same places came back in every round with other nets. Adding the held neighbours stopped
helping after round 2. The two areas are where the patch's cells sit densest
(``reports/patch.cells.rpt``): 190 new cells in the strip x 131 to 137 um, y 77 to 119 um, and 89
in x 20 to 27 um, y 178 to 195 um, of 817 in all, because each new cell goes to the mean place of
its neighbours and the edit control's byte-``N`` cells share theirs. The next attempt spreads the
new cells before legalization rather than routing more nets. The three rounds took 97 minutes at 12 threads, and the stage wrote no database.
