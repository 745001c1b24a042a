Held reroute of the routing marker, r13 (closing run)
=====================================================

``make eco`` in a fresh clone of 7be7fd1 with an empty build folder, then, in the same clone
brought forward, ``make signoff SIGNOFF_ARGS=--record`` at 5f56f8a and again at 8606e85. RTL
c419d0e unchanged. The commits between 7be7fd1 and 8606e85 change only the finish stage
(``flow/finish.tcl``, ``flow/router_markers.tcl``, ``flow/router_check.tcl``,
``flow/held_route.py``), its tests, the documents and the pending list, so every stage up to the
ECO stage ran from an empty build folder on inputs whose content equals 8606e85's (the content
stamps agree, and make reran only the finish stage and what follows it). The ECO database is
byte for byte r12's (same MD5), so every stage up to it repeated r12 at the pinned thread counts.

.. image:: r13_layout.png
   :width: 300

.. image:: r13_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

The first ``make signoff`` (5f56f8a) ended::

  PASS  slack        33 of 33 items passed, 147 s
  FAIL  routing      7 of 8 items passed, 537 s
          fail pending/*: nothing fails under the pending row terryn_spp:routing: remove the row
  SIGNOFF FAIL terryn_spp (not signed off): 26 passed; failed: routing

Routing's rules item read 0 violations; the check failed only because its pending row had nothing
left under it. With the row removed (8606e85), the second ``make signoff SIGNOFF_ARGS=--record``
reran no stage and ended::

  PASS  routing      7 of 7 items passed
  SIGNOFF PASS terryn_spp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record

and ``scripts/signoff_all.sh`` ended ``signoff_all: done, SIGNOFF PASS``, with every own check
passing (below). The lock check read N/A because the clone has no lock folder beside it;
``signoff lock`` in the working checkout passed at 8606e85.

``signoff run signoff/terryn_spp.toml --release --out`` a folder of its own, on the same clone and
database after the run, ended::

  PASS  drc          3 of 3 items passed, 488 s
  PASS  routing      7 of 7 items passed, 502 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS terryn_spp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults

``scripts/integration_figures.sh`` on r13's final database and SPEF, one corner a session, gave
r12's clock summary and scan-chain report unchanged (``diff`` of the two outputs empty).

Class, cause and fix: the routing marker
----------------------------------------

**Cause (r12).** M2 corner spacing on ``net22083``, a ``scan_en`` tree net: the M2 enclosure of
its ``VIA23`` at 73.521 258.201 um ended 8 nm beside and 18 nm above the corner of the same net's
M2 ``SE`` pin on the ``SDFHx1`` ``u_delay_line.g_tap[6].u_beat.g_lane[6].lane_q[58]``, against
20 nm. Routing the net again failed in r08 and twice in r12, because the detailed router, over
the whole reloaded database, counted about 1,570 markers of its own (1,563 given nothing to
route) and did not converge.

**Fix.** The finish stage routes the nets of the markers inside the checker's tiles in a scratch
session in which every other net's wires are fixed special shapes (``flow/held_route.py``), and
puts only their new wires back into its database (``splice_wires`` in
``flow/router_markers.tcl``). A trial on r12's ECO database showed a second trap: the checker
keeps the wires of its first call in a session, and a second check after the splice still
reported the old via, which a check in a new session on the spliced database did not. Each check
therefore runs in a session of its own (``flow/router_check.tcl``).

**Result in r13.** From ``reports/finish.routed.markers.rpt`` and
``reports/finish.filled.markers.rpt``:

.. list-table::
   :header-rows: 1

   * - Check
     - Markers
     - At tile edges
     - Inside the tiles
     - Nets routed again
   * - before the fill, round 0
     - 1,148
     - 1,147
     - 1 (``net22083``)
     - 1, held: 9 s to hold 81,362 nets as 1,552,967 fixed boxes, 31 s in all, 0 router markers
   * - before the fill, round 1
     - 1,147
     - 1,147
     - 0
     - none
   * - with the fill
     - 1,147
     - 1,147
     - 0
     - none

Each check took 131 to 137 s in its own session. The new route of ``net22083`` runs on M3 past
the pin with no via beside its corner; the net's wire grew from 37.76 to 39.23 um. Sign-off's
routing check then found 0 rule violations, 0 shorts and 0 opens of 81,363 signal nets. The
finish stage took about 10 minutes (r12: its finish stage, stopped and restarted, is not
comparable).

Sign-off figures
----------------

Every figure but the wire length equals r12's; ``runs/signoff.csv`` changed only in
``wire_length_um`` (869,219 to 869,220).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
   * - setup at SS, TT and FF, func
     - +4.34, +330 and +414 ps, the worse of register and output paths (at FF an output path)
   * - setup at SS, shift
     - +279 ps
   * - hold at FF, TT and SS, func and shift
     - +4.45, +12.3 and +18.1 ps
   * - signal slew at SS, worst pin
     - 277.1 ps (``u_parser.u_p3.g_lane[2].lane_q[29]`` D), no pin over 320
   * - clock slew at TT
     - 45.4 ps
   * - port registers from the mean, SS
     - 31.0 ps in func, 33.3 ps in shift (limit 58.8)
   * - power, workload at TT
     - 56.19 mW
   * - static drop
     - 1.15% (8.06 mV) on VDD, 0.75% on VSS
   * - routing
     - 0 rule violations; 869,220 um of wire, 867,277 vias
   * - placed cells, cell area, utilization
     - 81,638, 12,061 um2 without macros, 53.5%
   * - hold buffers (``reports/finish.hold_buffers.rpt``)
     - 7,030: scan inputs 2,416, input ports 2,139, delay-line taps into logic 766, tap to tap 127
   * - mutants, overall and control
     - 100% and 90%
   * - goals
     - latency 14 cycles, 500 packets per 1,000 cycles, die 48,008 um2

The hand-off views of ``make views``: the Liberty models' clock tree paths (rise) run from 265.4
to 388.4 ps slow and 163.9 to 248.4 ps fast, and ``core_clk`` presents 18.9 and 19.4 fF, as in
r12; port arcs moved by less than 0.01 ps.

Own checks
----------

On r13's final netlist and database: scan shift through all 16 chains (894 or 895 flops, 14,313
in all; the cut-chain test fails on chain 5 only, as it should), the four-state reset, the SLVT
count (0 in every netlist and database, ``eco.odb`` and ``final.odb`` included), the floorplan
check, the views check and its seven bad views, which failed as they should, and idle power:
standard cells 2.589 mW idle against 27.446 mW busy, 9.43% (limit 15%), with the macros at
1.031 and 7.728 mW taken out.

Run times
---------

Synthesis to the end of the cts stage took about 20 minutes. The route stage ran from 06:32 to
08:23, but was stopped twice, for about 25 minutes in all, while the trials of the held reroute
used the memory beside it, and shared the cores with a CI run for 11 minutes; its figures equal
r12's, whose route stage took 95 minutes. The ECO stage took 2 minutes, the finish stage, GDS
and views about 15, and ``scripts/signoff_all.sh`` 25 (the signoff command about 9).

Not run or not checked
----------------------

- The checksum path still has no structural fix: the worst setup path at SS is still the mask of
  edit stage 9 into ``u_csum.u_partial_p10`` (+4.34 ps); see r12's record for the cts-stage
  reading and the trial that was not put into the flow.
- Hold buffers are 7,030, 45% fewer than r06's 12,854, short of half.
- The held reroute has been seen on one net of this design only; its trial and this run are the
  evidence for it.
