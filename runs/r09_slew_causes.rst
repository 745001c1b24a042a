Slew at its causes, r09
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone on the 15-core machine at 4781449,
with the RTL of c419d0e unchanged. The clone's build folder started as a copy of run r08's. The
content stamps reused synthesis, floorplan, power grid and placement, whose inputs were
unchanged; the change to the shift session (a back-end input) reran every stage from scan.
Two earlier starts in the same clone were stopped: at 12ce2a4 the hop buffers sat in the scan
stage, where the chain reordering of the cts stage drops them, and at 7c36f9e the shift
session's cts log showed the delay buffer still driving the ``scan_en`` root net (52 slew
misses on placement estimates). Both are described below.

.. image:: r09_layout.png
   :width: 300

.. image:: r09_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

The sign-off run ended::

  OPEN  electrical   11 of 13 items passed, 352 s
          fail slew/func/SS: 3 pins over; worst place18735/A 0.3465 ns (at most 0.32),
          _107827_/A 0.3454 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; the same pins
  PASS  slack        33 of 33 items passed, 361 s
  SIGNOFF OPEN terryn_spp (not signed off): 26 passed; open: electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record

The bracketed pending text that sign-off printed after each failing line was r08's row; the row
now describes the three pins of this run. The lock check read N/A because the clone has no lock
folder beside it.

Classes
-------

**Signal slew, the scan_en root.** In r08, 52 of the 55 pins over 320 ps sat behind the
``BUFx2`` delay buffer that the shift session put after the ``scan_en`` port buffer: it drove
the tree's root net of 51 pins (373 ps). The func mode holds ``scan_en`` constant, so the
functional repairs pass over that net, and no repair ran after the shift session. The shift
session now puts a ``BUFx12f`` on the root net first and the delay buffers ahead of it. Its
first form (7c36f9e) inserted the delay buffer on the root net after the strong driver, and
``insert_buffer -net`` keeps the loads on the net that it is given, so the ``BUFx2`` again
drove the 51 pins; the session's new slew report showed 52 misses on placement estimates, and
the run was stopped in the route stage. At 4781449 every buffer goes on the port buffer's
output net, and the session checks and logs the chain::

  shift: scan_en hold -3.6 ps with 0 delay buffers
  shift: scan_en hold 10.1 ps with 1 delay buffers
  shift: scan_en from its port buffer through BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R, the last driving 51 pins
  shift: 0 slew misses on placement estimates, see build/flow/reports/cts.shift.electrical.rpt

Sign-off reads no slew miss on the ``scan_en`` tree in this run.

**Signal slew, long scan hops.** The other three r08 pins lay on a 101 um hop from the scan
flop ``u_edit_control.u_edit_p10.g_lane[7].lane_q[7]`` (``SDFHx1``) into the scan input of
``u_rewrite.u_stage1.g_lane[2].lane_q[11]``. Read on r08's routed database, the placement
estimate of that net was 253 ps at the SI pin and the extracted figure 362 ps. The hop was made
by the chain reordering of the cts stage, not by the stitching, which had put the flop next to
another. A first form (12ce2a4) buffered hops at the scan stage (3 over 60 um); the reordering
reconnects every moved link straight to the previous flop and removes the buffers left without
a load, so those buffers were lost. At 7c36f9e the cts stage buffers the hops after the
reordering: 41 of 14,297 flop-to-flop links over 60 um took a ``BUFx2`` half way
(``reports/cts.scan_hops.rpt``), r08's hop among them. None of the remaining misses is on a scan
hop. Setup before the cts repair read -97.2 ps at SS, against -166.5 ps in r08; the hop
buffers take long scan wires off flop outputs that also feed logic, which may be why, but the
paths were not traced.

**Signal slew, what is left.** Three pins over 320 ps at SS, on two logic nets, both x1
drivers on long wires, read in the final DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Wire
     - Pins over
   * - ``u_parser.nsh_c3[7]``
     - ``_092424_``, ``OR4x1`` (LVT since the ECO)
     - 109 um
     - ``place18735/A`` 346.5 ps, ``_107827_/A`` 345.4 ps
   * - ``tap_data[1269]``
     - ``_087663_``, ``INVx1`` (LVT)
     - 103 um
     - ``place19911/A`` 323.6 ps

The route stage repairs slew from 272 ps (15% margin) on global-route estimates, before and now
also after its hold repair, and these nets read at least 27% more once extracted. The ECO's
default round gives an RVT driver its LVT twin (it did so for two other drivers, taking the
flow's count from 8 to 3) but has no stronger size without new wires. Not attempted in this
run: a rerouting ECO round, or a wire-length bound on the route stage's slew repair.

**Setup.** The routed database read -42.53 ps at SS on one endpoint, a TLV walker path from
``u_tlv_walker.g_stage[5].u_walk.q[21]`` (an ``SDFHx1`` at 18.4 fF and 235 ps of slew) into
stage 6; global-route parasitics had read +10.24 ps. The ECO round gave 23 RVT cells their LVT
twin and setup read +5.59 ps at SS on the extracted wires. The worst setup path is again the
checksum (``u_csum_mask_p9`` lane 1 bit 11 into ``u_csum.u_partial_p10.q[43]``).

**Hold.** The routed database read +3.12 ps at FF; the round gave 2 LVT cells their RVT twin
and hold read +4.53 ps. The worst hold path at FF is ``u_lookup.u_p4_command.g_lane[2].
lane_q[34]`` into the scan input of ``u_delay_line.g_tap[3].u_beat.g_lane[2].lane_q[57]``, a
link that took a hop buffer.

**Hold buffers.** 6,991 on the final database (cts 4,514, route 2,405, shift 72), against
r08's 7,041 and r06's 12,854: 46% fewer than r06, short of half. Scan inputs take 2,385, input
ports and the ``scan_en`` tree 2,139, and delay-line tap to tap 126
(``reports/finish.hold_buffers.rpt``).

.. list-table:: ECO rounds (``reports/eco.rounds.rpt``)
   :header-rows: 1

   * - Round
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
     - Changes
   * - 0, routed database
     - -42.53
     - +3.12
     - 8
     -
   * - 1
     - +5.59
     - +4.53
     - 3
     - 2 cells to RVT, 2 slew drivers and 23 setup cells to LVT, no wire changed
   * - 2
     - +5.59
     - +4.53
     - 3
     - none, so the rounds stopped

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - synthesis to placement
     -
     - 0
     - reused from r08 by content stamps
   * - scan, cts with its shift session
     - 8
     - 15
     - 41 hop buffers; setup +10.16 ps, hold +3.30 ps on placement estimates
   * - route
     - 12
     - about 170
     - global route without overflow; detailed route 144 minutes, 37.4 GB peak, markers by pass
       23,478, 2,779, 1,674, 41, 1, 1, 0
   * - ECO
     - 12
     - 10
     - two rounds, the first kept
   * - finish, GDS, pictures and views
     - 8
     - about 25
     - 53.3% utilization, 80,814 placed cells
   * - sign-off run
     -
     - 19
     - ``SIGNOFF OPEN``
   * - own checks
     -
     - about 45
     - scan shift through all 16 chains, four-state reset, SLVT count (0 in every netlist and
       database, ``eco.odb`` and ``final.odb`` included), floorplan, views (clock to output
       within 2 ps) and bad views pass; idle power below

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup at SS, func
     - +3.29 ps
     - +5.59 ps
   * - hold at FF, func and shift
     - +4.44 ps
     - +4.53 ps
   * - hold at TT and SS
     - +10.3 and +19.1 ps
     - +11.7 and +18.0 ps
   * - setup at TT and FF
     - +331 and +492 ps
     - +339 and +405 ps
   * - signal slew at SS, pins over 320 ps
     - 55, worst 373 ps
     - 3, worst 346.5 ps
   * - clock slew at TT
     - 46.7 ps
     - 44.1 ps
   * - port registers from the mean, SS
     - 32.9 ps
     - 33.3 ps
   * - mean clock arrival, SS and FF
     - 411.4 and 234.7 ps
     - 411.5 and 234.6 ps
   * - power, workload at TT
     - 56.05 mW
     - 56.04 mW
   * - static drop, VDD and VSS
     - 1.15% and 0.74%
     - 1.15% and 0.74%
   * - router markers, DRC
     - 0, pass
     - 0, pass
   * - wire
     - 869,396 um
     - 868,773 um
   * - placed cells, utilization
     - 53%
     - 80,814, 53.3%

Idle power and release run
--------------------------

Idle power (``scripts/idle_power.sh`` on the final netlist and database) and
``signoff run signoff/terryn_spp.toml --release`` (in the same clone, its own output folder)
were still running when this record was committed. The release run had by then printed
``FAIL  electrical   11 of 13 items passed``, since the release bars allow no open item; its
final verdict line and the idle-power figure are not in this record.

Clock figures
-------------

``scripts/integration_figures.sh`` on r09's final database and SPEF, one corner a session
(propagated clock with the func constraints' latency and derates, mean early / late):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest register
     - Latest register
     - SRAM clock pins, early
     - Port registers from the mean
   * - SS
     - 383.5 / 439.4
     - 330.1
     - 486.9
     - 321.0 to 345.6
     - 24.6 / 31.3
   * - TT
     - 277.4 / 317.4
     - 236.4
     - 358.0
     - 230.4 to 245.8
     - 14.7 / 19.1
   * - FF
     - 219.0 / 250.2
     - 185.0
     - 287.1
     - 178.7 to 192.1
     - 13.3 / 16.7

The same script traced 16 chains of 894 or 895 flops, 14,313 flops on chains out of 14,313
scan flops.

Not run or not checked
----------------------

- The rerouting ECO was not run, so the two x1 drivers keep their size.
- No structural fix of the checksum path was made, and the RTL is unchanged. Whether the
  checksum path left the 100 worst endpoints at the cts stage was not counted in this run.
