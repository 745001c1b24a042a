ECO closure, r08
================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone on the 15-core machine, with the
RTL of c419d0e unchanged. The clone's build folder started as a copy of run r07's. The inputs of
every stage up to route were unchanged since r07 (c263bce), so the content stamps reused r07's
synthesis, placement, scan, clock tree and routed database, and the run began at the ECO stage.
Two earlier ECO forms ran in the same clone first, at 2d989fa and 5b15e28, and both are
described below. Their databases were discarded. The final form ran at 78bf70a through finish,
the views and the sign-off run, which failed only because the pending row of the slack check had
nothing left under it. The pending list was brought up to date at 5e67c49, and ``make signoff``
ran again: every stage was up to date, so it repeated the cut-chain shift test and then ran
``scripts/signoff_all.sh``, whose sign-off run and own checks are the ones reported here.

.. image:: r08_layout.png
   :width: 300

.. image:: r08_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

The sign-off run at 5e67c49 ended::

  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 55 pins over; worst load_slew22082/A 0.3729 ns (at most 0.32)
  PASS  slack        33 of 33 items passed
  SIGNOFF OPEN terryn_spp (not signed off): 26 passed; open: electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read N/A because the clone has no lock folder beside it. ``signoff lock`` in the
working checkout passed.

The project's own checks ran after it in ``scripts/signoff_all.sh``. The scan shift through all
16 chains of the final netlist, the four-state reset simulation, the SLVT count (0 in every
netlist and database, ``eco.odb`` and ``final.odb`` included), the floorplan check, the views
check (clock-to-output within 1.86 ps of flat timing, limit 2 ps) and its bad views passed.
Idle power failed: the Verilator build of the final netlist was still compiling when the
check's 1,200 s deadline ran out, with nothing else running on the machine. The deadline is now
3,000 s (a935f0e). Run again at a935f0e on the same final netlist and database, beside the
release run below, the check passed in 1,943 s (1,643 s of it in the build)::

  idle_power: standard cells busy 27.298 mW, idle 2.588 mW; macros busy 7.728 mW, idle 1.031 mW
  idle_power: PASS ratio 0.0948, see build/idle_power/final/report.txt

Classes
-------

**Setup, the checksum path.** r07's routed database missed setup by 4.74 ps at SS on 6
endpoints, the checksum mask of edit stage 9 into ``u_csum.u_partial_p10``. The ECO round gave
29 RVT logic cells on those paths their LVT twin, which has the same layout, and setup read
+3.29 ps on the extracted wires of the final database. The fix is still margin, not structure.
The cts database is r07's, in which 64 of the 100 worst endpoints are P10 partial sums.

**Hold.** r07 missed hold by 2.81 ps at FF on one scan input, the path from
``u_lookup.u_hop_bank0.u_rd_data.q[5]`` (QN) straight into the SI pin of
``u_edit_control.u_edit_p10.g_lane[20].lane_q[7]``, 45 ps of clock skew against 39.5 ps of
clock-to-output and 4.6 ps of wire. The round gave the launching register its RVT twin, which
took that path to +7.06 ps, and the worst hold of the design read +4.44 ps on extracted wires.
The capturing register keeps its flavour.

**Signal slew.** Sign-off counted 59 pins over 320 ps at SS in r07. Read from the flow's
extraction, 52 sit behind the ``BUFx2`` delay buffer that the shift session of the cts stage
puts after the ``scan_en`` port buffer, which drives 51 pins (four ``BUFx24`` repeaters among
them) at 455 ps. The other seven lie on three nets of 322 to 362 ps, driven by a scan flop
(``SDFHx1``), an ``AND2x2`` and an ``INVx1``. The round gave the three RVT drivers their LVT
twin: the ``scan_en`` net fell to 373 ps and the two logic nets to 281 and 266 ps, which leaves
55 pins over in the flow's count. A stronger size needs new wires, and the rerouting round below
did not complete.

**ECO stage.** The stage went through three forms in this run.

1. At 2d989fa a round repaired hold with 48 buffers (8 ps margin), upsized the four slew
   drivers (``BUFx2`` to ``BUFx5``, ``SDFHx1`` to ``SDFHx2``, ``AND2x2`` to ``AND2x4``,
   ``INVx1`` to ``INVx2``, which took the timer's slew misses from 59 to 0), swapped 29 cells for
   setup and removed the wires of 108 nets. The detailed router then worked over the whole die:
   its first pass took 40 minutes and ended with 2,248 markers, the second 42 minutes with
   1,657 (558 M1 and 1,079 M2 spacing), and four minutes into the third it stopped with
   ``[ERROR DRT-1231] Pin u_lookup.u_p5_command.g_lane\[4\].lane_q\[14\]$_DFF_P_/SE does not
   have access point``, a pin whose net the round had not changed. The peak was 38.3 GB.
   Rerouting rounds now run only with ``ECO_REROUTE=1``.
2. At 5b15e28 a round changed flavours only and read setup +3.40 ps and hold -2.80 ps. Its
   database had lost the detailed wires of all 85 nets on the swapped cells: the round still
   opened the global router's incremental mode, whose end removes them. The run was stopped
   in the finish stage. The same loss explains two earlier readings. The swaps of r06 (setup
   -10.61 to +3.22 ps) and of r07 (+3.33 ps) were read on such a database, and r07's hold of
   -17.62 ps at the swapped register was a net with no wire, not a fault of the register.
3. At 78bf70a a flavour-only round no longer opens that mode, and fails when a net that had a
   wire has none. Run on r07's routed database with the mode forced open, the check stopped the
   round with ``FLOW ERROR: eco round 1: 90 nets lost their wires``. In this run the round kept
   every wire, and a second round found nothing more to change.

.. list-table:: ECO rounds of the final form (``reports/eco.rounds.rpt``)
   :header-rows: 1

   * - Round
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
     - Changes
   * - 0, routed database
     - -4.74
     - -2.81
     - 59
     -
   * - 1
     - +3.29
     - +4.44
     - 55
     - 1 cell to RVT, 3 slew drivers and 29 setup cells to LVT, no wire changed
   * - 2
     - +3.29
     - +4.44
     - 55
     - none, so the rounds stopped

**Hold buffers.** The run adds none, so the count stays at r07's 7,041 against r06's 12,854
(45% fewer, short of half). By class on the final database, scan inputs take 2,409, input
ports and the ``scan_en`` tree 2,162, and delay-line tap to tap 130. The clock tree and its
spreads are r07's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - synthesis to route
     -
     - 0
     - reused from r07 by content stamps
   * - ECO, rerouting form (2d989fa)
     - 12
     - 96
     - stopped by DRT-1231 in the third router pass
   * - ECO, flavour form with the incremental mode (5b15e28)
     - 12
     - 9
     - wires of 85 nets lost; stopped in finish
   * - ECO, final form (78bf70a)
     - 12
     - 12
     - two rounds, the first kept
   * - finish and GDS
     - 8
     - 12
     - 53% utilization, 24,552 um2 of cells and macros; setup +3.29 ps, hold +4.44 ps
   * - scan shift with a cut chain, pictures and views
     - 8
     - 14
     - the cut chain fails the shift simulation as it should; views at SS and FF
   * - sign-off run (5e67c49)
     -
     - 24
     - ``SIGNOFF OPEN``, see below
   * - own checks
     -
     - 41
     - all pass but idle power, which timed out at 1,200 s in its Verilator build

Release run
-----------

``signoff run signoff/terryn_spp.toml --release`` ran in the same clone after the record run,
at a935f0e, which differs from 5e67c49 only in the idle-power deadline::

  FAIL  electrical   11 of 13 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF FAIL terryn_spp (not signed off): 27 passed; failed: electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults

The release bars allow no pending item, so the open slew check fails there. It took 24 minutes,
beside the idle-power measurement below.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup at SS, func
     - -4.74 ps
     - +3.29 ps
   * - hold at FF, func and shift
     - -2.81 ps
     - +4.44 ps
   * - hold at TT and SS
     - +9.3 and +19.1 ps
     - +10.3 and +19.1 ps
   * - signal slew at SS, pins over 320 ps
     - 59, worst 455 ps
     - 55, worst 373 ps
   * - clock slew at TT
     - 46.7 ps
     - 46.7 ps
   * - port registers from the mean, SS
     - 32.9 ps
     - 32.9 ps
   * - power, workload at TT
     - 56.05 mW
     - 56.05 mW
   * - static drop, VDD and VSS
     - 1.15% and 0.74%
     - 1.15% and 0.74%
   * - nets open, router markers, DRC
     - 0, 0, pass
     - 0 of 80,576, 0, pass
   * - wire
     - 869,396 um
     - 869,396 um

The worst setup path is still the checksum (``u_csum_mask_p9`` lane 0 bit 39 into
``u_csum.u_partial_p10.q[29]``). The worst hold path at FF is now
``u_lookup.u_path_bank3.u_rd_data.q[61]`` into the scan input of ``u_ingress.beat_empty[4]``.

Not run or not checked
----------------------

- The rerouting ECO did not complete, so no hold buffer, upsizing or reroute of this run reached
  the database.
- The shift session's ``scan_en`` delay buffer was not changed, since a change there reruns
  every stage from scan.
- No structural fix of the checksum path was made, and the RTL is unchanged.
