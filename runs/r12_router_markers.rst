Router markers on a new machine, r12 (closing run)
==================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, on a new
15-core machine (Debian 13, OpenROAD 26Q2, Yosys 0.69), RTL c419d0e unchanged. Every stage was
rebuilt from the committed files. The clone started at eb290ac and was brought forward while
the run went on; each commit it took changed only stages that had not yet started, except the
finish stage, which was stopped three times and started again: twice to change the form of its
reroute (below) and once for a change of the marker script that kept its behaviour. The results are those
of the flow at 72a3d7d, whose content stamps the clone's build matches up to the finish stage.

.. image:: r12_layout.png
   :width: 300

.. image:: r12_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

The sign-off run ended::

  PASS  electrical   13 of 13 items passed, 150 s
  PASS  slack        33 of 33 items passed, 154 s
  OPEN  routing      6 of 7 items passed, 838 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net22083 at 73.539 258.183 um
          [open: ...]
  SIGNOFF OPEN terryn_spp (not signed off): 26 passed; open: routing;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Everything that fails is on the pending list, and only the routing marker fails. The lock check
read N/A because the clone has no lock folder beside it; ``signoff lock`` in the working
checkout passed on the same day (no locked file missing or changed).

The new machine repeats the old one
-----------------------------------

At the same thread counts, every stage up to the ECO gave the figures of runs r09 to r11: the
cts stage read setup +10.16 ps and hold +3.30 ps, global routing +7.88 and +11.43 ps after its
repair, the detailed router's markers by pass were 23,843, 2,803, 1,691, 45, 2, 2 and 0, the
extracted route database read setup -20.21 ps and hold +3.14 ps, and the ECO round swapped the
same cells (1 to RVT, 31 to LVT, one ``BUFx12`` clock buffer to RVT) to +4.34 ps and +4.45 ps.
The detailed router took 73 minutes (154 in r10, on the earlier machine) with a 37.7 GB peak;
synthesis to the end of the cts stage took about 25 minutes, the route stage 95 and the ECO
stage 4.

Class, cause and fix: the routing marker
----------------------------------------

**Cause.** The one marker inside the checker's tiles is the one of r10 and r11: M2 corner
spacing on ``net22083``, a ``scan_en`` tree net, at 73.539 258.183 um. Read from the ECO
database's DEF and the cell's abstract: the net's ``VIA23`` at 73.521 258.201 um has an M2
enclosure of 28 x 18 nm, whose lower right corner (73.535 258.192) lies 8 nm beside and 18 nm
above the upper left corner of the M2 ``SE`` pin of
``u_delay_line.g_tap[6].u_beat.g_lane[6].lane_q[58]`` (``SDFHx1_ASAP7_75t_L``, pin 73.543 to
74.561 by 258.156 to 258.174 um), which is on the same net. M2's ``LEF58_CORNERSPACING CONVEXCORNER`` asks 20 nm. A metal patch cannot
close the gap: M2 has ``RECTONLY`` and a width table of 18, 90, 162 nm and up, and the joined
shape would be neither a rectangle nor of a listed width.

**The finish stage's checker.** ``flow/router_markers.tcl`` runs the router's checker
(``drt::check_drc``) over the die before and after the fill. On r12's ECO database it reported
1,148 markers (799 end-of-line keep-out, 196 metal spacing, 76 end-of-line spacing, 55 corner
spacing, 22 minimum width; 579 on M2, 329 on M3). 1,147 of them lie within 0.05 um of an edge of
the checker's tiles, which are seven global-routing cells (3.99 um) square; the one that does
not is the marker above. Sign-off's routing check leaves tile-edge markers out. The check took
163 to 205 s a pass.

**Two attempts at routing again, both stopped:**

.. list-table::
   :header-rows: 1

   * - Form (commit)
     - Nets given to the router
     - What the detailed router did
   * - every net that a marker names (8d4e4b3)
     - 392
     - 2,035 markers six tenths through its first pass over the die, 11.6 minutes in, and still
       2,035 at seven tenths (14.1 minutes); stopped
   * - the nets of markers inside the tiles (22513dd)
     - 1, ``net22083``
     - first pass over the die 24.4 minutes, 1,570 markers; second 22.5 minutes, 1,566; in the
       third it stopped with ``DRT-1231`` on the ``D`` pin of
       ``u_delay_line.g_tap[2].u_beat.g_lane[3].lane_q[14]``, whose net (``tap_data[718]``) it
       had not been given, as in r08. The
       stage removed that net's wire too and started the router again; stopped two minutes in

The router's own count on the reloaded database does not depend on what it is given: in an
analysis session after the run, ``detailed_route -droute_end_iter 1`` on r12's ECO database with
no wire removed counted 1,563 markers after its one pass over the die (about 25 minutes at 10
threads), against 1,570 with ``net22083`` removed. The router thus finds its own markers on any
reload of the routed database and does not converge on them. With the ECO's rerouting round of r08 these are three
attempts that have not closed the class, so it stays in ``signoff/pending`` with its figure and
cause. The finish stage now runs the checker and lists its markers in
``reports/finish.routed.markers.rpt`` and ``reports/finish.filled.markers.rpt``; routing their
nets again runs only with ``FINISH_REROUTE_ROUNDS`` above 0. The final database's wires are the
route stage's.

Not tried: running the route stage again with the via or pin-access settings of the detailed
router changed, so that no via lands beside an M2 pin corner; ``detailed_route
-save_guide_updates`` in the route stage, so that a later reroute reads the guides that the
router last used (why the router counts about 1,560 markers of its own on any reload of the routed
database was not found, and this is only one guess at it).

Sign-off figures
----------------

The figures equal r11's: as far as the stage logs show, every stage repeated r11's steps, and the finish stage changed no wire
(``runs/signoff.csv``, written by this run's ``--record``, did not change).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
   * - setup at SS, TT and FF, func
     - +4.34, +330 and +414 ps
   * - setup at SS, shift
     - +279 ps
   * - hold at FF, TT and SS, func and shift
     - +4.45, +12.3 and +18.1 ps
   * - signal slew at SS, worst pin
     - 277.1 ps (``u_parser.u_p3.g_lane[2].lane_q[29]`` D), no pin over 320
   * - clock slew at TT
     - 45.4 ps
   * - port registers from the mean, SS
     - 33.3 ps at most (limit 58.8)
   * - power, workload at TT
     - 56.19 mW, 21.75 mW of it in the macros
   * - static drop, VDD
     - 1.15% (8.06 mV)
   * - routing
     - 1 corner-spacing marker; 869,218 um of wire, 867,277 vias
   * - placed cells, cell area, utilization
     - 81,638, 12,061 um2 without macros, 53.5%
   * - hold buffers (``reports/finish.hold_buffers.rpt``)
     - 7,030: scan inputs 2,416, input ports 2,139, delay-line taps into logic 766, tap to tap 127
   * - mutants, overall and control
     - 100% and 90%

The hand-off views of ``make views``: the slow Liberty model gives ``core_clk`` 18.9 fF and
clock tree paths (rise) from 265.4 to 388.4 ps, the fast one 19.4 fF and 163.9 to 248.4 ps.

Own checks and release run
--------------------------

``scripts/signoff_all.sh`` now runs the own checks beside the signoff command. All passed on
r12's final netlist and database: scan shift through all 16 chains (894 or 895 flops, 14,313 in
all; the cut-chain test fails on chain 5 only, as it should), the four-state reset, the SLVT count
(0 in every netlist and database, ``eco.odb`` and ``final.odb`` included), the floorplan check,
the views check (setup and hold within 0.01 ps of flat timing, clock to output within 2 ps) and
its bad views, which failed as they should, and idle power: standard cells 2.589 mW idle against
27.446 mW busy, 9.43% (limit 15%), with the macros at 1.031 and 7.728 mW taken out.

``scripts/integration_figures.sh`` on r12's final database and SPEF, one corner a session, gave
r11's clock figures to the tenth of a picosecond (mean early / late at SS 383.9 / 439.9 ps, TT
277.7 / 317.7, FF 219.2 / 250.4) and traced 16 chains, 14,313 flops on chains of 14,313.

``signoff run signoff/terryn_spp.toml --release --out`` a folder of its own, on the same clone
after the run, with the pending list of this commit, ended::

  PASS  record       22 of 22 items passed, 0 s
  FAIL  routing      6 of 7 items passed, 981 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net22083 at 73.539 258.183 um
  SIGNOFF FAIL terryn_spp (not signed off): 27 passed; failed: routing;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release admits no open item, so the pending row does not hold there.

Not run or not checked
----------------------

- The routing marker is open (above).
- The checksum path still has no structural fix: at the cts stage 64 of the 100 worst setup
  endpoints are ``u_csum.u_partial_p10``, read in an analysis session on r12's cts database that
  is not part of the repository. On that database the worst path's launch clock (mask lane 1, through its
  clock gate and two gated buffers) arrives 78 ps after the capture clock at SS. Moving launch
  clock gates one tree level up on that database, after its repair, left setup at the repair's
  10 ps margin and took hold at FF from +4.76 to -14.10 ps over 26 endpoints, so it was not put
  into the flow.
- Hold buffers are short of half of r06's (see the figures).
