Route-stage slew margin, r10
============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone on the 15-core machine at 6a465e3,
with the RTL of c419d0e unchanged. The clone's build folder started as a copy of run r09's. The
content stamps reused every stage up to the clock tree; the change to the route stage's script
reran route, ECO, finish, views and sign-off.

.. image:: r10_layout.png
   :width: 300

.. image:: r10_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

The sign-off run ended::

  FAIL  electrical   13 of 14 items passed, 414 s
          fail pending/*: nothing fails under the pending row terryn_spp:electrical: remove the row
  FAIL  slack        32 of 33 items passed, 422 s
          fail setup/func/SS: -0.000346 ns (at least 0),
          u_edit_control.u_csum_mask_p9.g_lane[1].lane_q[11]$_DFF_P_/QN to
          u_csum.u_partial_p10.q[43]$_DFF_P_/D; 1 of 29574 endpoints miss, by 0.000346 ns in all
  FAIL  routing      6 of 7 items passed, 1735 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net22083 at 73.539 258.183 um
  SIGNOFF FAIL terryn_spp (not signed off): 24 passed; failed: routing, slack, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Signal slew passed at every corner in both modes: the electrical check failed only because the
clone's pending list still held r09's slew row, which the tool asks to remove once nothing fails
under it. Two classes are new in this run. Setup missed by 0.35 ps on one checksum endpoint
(below). Sign-off's router-rule check found one M2 corner-spacing marker on ``net22083``, a
net of the ``scan_en`` tree into 44 scan-enable pins, after the detailed router had counted 0
markers at its last pass; r09's routing had none there. The lock check read N/A because the clone has no lock folder
beside it.

Cause and fix
-------------

Run r09 left three pins over the 320 ps slew limit at SS (346.5 ps at worst), on two x1
drivers with about 105 um of wire. The route stage repaired slew from 272 ps, a 15% margin on
global-route estimates that came from run r05, where extraction read 11% above them.
``scripts/slew_estimates.tcl`` read every pin's slew of r09's route database three ways at SS:
on placement estimates, on global-route estimates (the global router run again with the route
stage's layer settings) and on the extracted SPEF; ``scripts/slew_estimates.py`` compared them:

.. list-table:: r09's route database, SS (``scripts/slew_estimates.py``)
   :header-rows: 1

   * - Estimate
     - Extracted / estimate, pins over 250 ps extracted (187)
     - 19 pins over 300 ps extracted read
     - Pins over the target at a margin of 30%, 35%, 40%
     - Of the 19, left under the target
   * - placement
     - median 1.34, highest 1.73
     - 183.3 to 269.3 ps
     - 152, 518, 1,622
     - 10, 9, 6
   * - global route
     - median 1.15, highest 1.75
     - 205.8 to 267.4 ps
     - 341, 1,325, 3,949
     - 3, 3, 0

The pins that signed off over the limit read 239.5 ps (``place18735/A``), 238.9 ps
(``_107827_/A``) and 267.4 ps (``place19911/A``) on global-route estimates, under the 272 ps
target. At a 40% margin (192 ps) none of the 19 pins over 300 ps is left under the target, so
the route stage now repairs slew from 192 ps, before and after its hold repair. The capacitance
margin stays at 15%. The summary script was seen to stop on an unparsed line added to a report.

The same scripts on r10's route database (before the ECO) read no pin over 300 ps; the worst
extracted pin is ``u_parser.u_p3.g_lane[2].lane_q[29]$_DFF_P_/D`` at 277.1 ps, and 20 pins
read over 250 ps (187 in r09). The global route that the script runs again is not the one
that the stage repaired on, so its estimates are not the stage's own: 36 pins read over 192 ps
on them.

Route stage
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - r09
     - r10
   * - global route, before repair
     - setup -38.4 ps, hold -4.3 ps
     - setup -38.41 ps, hold -4.30 ps
   * - first slew repair
     - from 272 ps: 6 slew misses, 12 buffers in 6 nets
     - from 192 ps: 450 slew misses, 47 cells resized, 800 buffers in 403 nets
   * - setup repair
     - 35 buffers in, 9 out, 33 cells resized (28 flavour)
     - 29 buffers in, 9 out, 34 cells resized (27 flavour)
   * - hold repair
     - 2,405 buffers
     - 2,444 buffers
   * - second slew repair
     - no miss
     - 2 misses, 3 buffers in 2 nets
   * - global route, after repair
     - setup +10.24 ps, hold +11.39 ps
     - setup +7.88 ps, hold +11.43 ps
   * - detailed route
     - 144 minutes, 37.4 GB; markers 23,478, 2,779, 1,674, 41, 1, 1, 0
     - 154 minutes, 37.9 GB; markers 23,843, 2,803, 1,691, 45, 2, 2, 0
   * - extracted, routed database
     - setup -42.53 ps (TNS -42.53 ps), hold +3.12 ps, 8 slew misses
     - setup -20.21 ps (TNS -32.84 ps), hold +3.14 ps, 0 slew misses
   * - wire
     - 868,773 um
     - 869,218 um

ECO
---

.. list-table:: ECO rounds (``reports/eco.rounds.rpt``)
   :header-rows: 1

   * - Round
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
     - Changes
   * - 0, routed database
     - -20.21
     - +3.14
     - 0
     -
   * - 1
     - -0.35
     - +4.45
     - 0
     - 1 cell to RVT, 31 setup cells to LVT, no wire changed
   * - 2
     - -0.35
     - +4.45
     - 0
     - none, so the rounds stopped

The one endpoint left is the checksum path, ``u_edit_control.u_csum_mask_p9.g_lane[1].
lane_q[11]`` into ``u_csum.u_partial_p10.q[43]`` (``reports/eco.round1.worst_paths.rpt``):
every cell on it is LVT after the round, and the launch clock arrives at 451.4 ps against the
capture's 375.4 ps (16.1 ps of it given back as reconvergence pessimism), so about 60 ps of the
period goes to clock skew between the mask register and the partial-sum register. A flavour
swap has nothing left to give there; a stronger size needs new wires, and the ECO's rerouting
round was not run.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - setup at SS, func
     - +5.59 ps
     - -0.35 ps, one endpoint
   * - hold at FF, func and shift
     - +4.53 ps
     - +4.45 ps
   * - hold at TT and SS
     - +11.7 and +18.0 ps
     - +12.3 and +18.1 ps
   * - setup at TT and FF
     - +339 and +405 ps
     - +330 and +414 ps
   * - signal slew at SS, worst pin
     - 346.5 ps, 3 pins over 320
     - 277.1 ps, none over
   * - clock slew at TT
     - 44.1 ps
     - 45.4 ps
   * - port registers from the mean, SS
     - 33.3 ps
     - 31.0 ps (func), 33.3 ps (shift)
   * - power, workload at TT
     - 56.04 mW
     - 56.19 mW
   * - static drop, VDD and VSS
     - 1.15% and 0.74%
     - 1.15% and 0.75%
   * - router markers, sign-off routing rules
     - 0, pass
     - 0 at the router's last pass; 1 corner-spacing marker in sign-off
   * - wire
     - 868,773 um
     - 869,218 um
   * - placed cells, utilization
     - 80,814, 53.3%
     - 81,638, 53.5%
   * - hold buffers
     - 6,991
     - 7,030 (cts 4,514, route 2,444, shift 72)

The own checks of ``scripts/signoff_all.sh`` that ran after sign-off are listed in the run
table's row of this run.

Not run or not checked
----------------------

- The rerouting ECO round was not run, so neither the checksum endpoint's cells nor the
  marked wire changed.
- The checksum path still has no structural fix; the RTL is unchanged. On r09's clock tree
  stage database (the same in r10), 64 of the 100 worst setup endpoints at SS are
  ``u_csum.u_partial_p10`` registers (``report_checks -group_path_count 100 -endpoint_path_count
  1`` on placement estimates, as in r07, which read 64).
