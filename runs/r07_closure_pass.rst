Closure pass, r07
=================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty build folder, on the
15-core machine, with the RTL of c419d0e unchanged. Synthesis to the scan stage ran at 5910541,
and the clock tree and route stages at 0893f0d. The ECO stage first ran at a4d7eea and was
stopped when it began to repair hold with buffers. It ran again at c263bce, and the rest of the
run continued from there. Commits between them changed only the ECO stage, the finish reports,
the views check and documents, and the content stamps reran only the stages whose inputs
changed. The ECO stage has changed again since the run, as described below, so a clean build
of a later commit runs a different ECO round on the same routed database.

.. image:: r07_layout.png
   :width: 300

.. image:: r07_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Changes since r06
-----------------

- The outline is fixed at the RTL-freeze figures (core 175.284 x 262.98 um). The limits take
  the goals ``bench_latency_cycles`` and ``die_area_um2``. In r06 the goals check reported the
  old name, ``bench_max_latency_cycles``, as 14 cycles against at most 15, and the
  ``bench_latency_cycles`` figure of that run was 14 too.
- Scan chains are reordered on the built tree, and the ``scan_en`` hold of the shift view is
  mended at its root.
- Setup is repaired with 10 ps in hand at the cts and route stages, and input-port hold against
  a minimum input delay of -8 ps there.
- An ECO stage runs between route and finish.
- ``make views-check`` and its bad views run inside ``make signoff``.

Classes
-------

**Hold buffers.** ``scripts/hold_report.tcl`` classes each chain of hold buffers by what launches
and captures it. On the cts database of r06 it gave 7,705 of the 11,417 buffers on scan inputs
and 1,720 on the input ports and the ``scan_en`` tree. Neighbours on a chain had been stitched
by location before the tree existed, so they often sat behind different clock gates. In the
shift session, the ``scan_en`` paths to the 14,313 scan enable pins missed hold by up to
10.9 ps and were mended pin by pin. Shift-register paths between delay-line taps took only 73.
The fix is in the flow. The cts stage reorders each chain on the built tree and prefers a
neighbour on the same clock net (``reports/cts.scan_order.rpt``: 1,613 links more than 10 ps
late before, 47 after, and 33.2 mm of chain wire became 49.1 mm). The shift session puts one
``BUFx2`` after the ``scan_en`` port buffer, which took its worst hold from -10.9 to +43.5 ps,
and repairs the rest at the cts stage's 5 ps margin. The clock tree itself is the one of r06,
so its spreads are unchanged: 45.8 ps free-running and 56.4 ps gated at FF (earliest
arrivals), 65.7 and 81.1 ps at SS.

.. list-table:: Hold buffers of the cts database, by class (a chain that feeds several
   classes is shared among them, so rows may not add up to the total exactly)
   :header-rows: 1

   * - Class
     - r06
     - r07
   * - scan inputs
     - 7,705
     - 1,174
   * - input ports and the ``scan_en`` tree
     - 1,720
     - 1,964
   * - into or out of gates, all units
     - 1,730
     - 1,034
   * - delay-line tap to tap
     - 73
     - 126
   * - other register to register
     - 192
     - 290
   * - all, functional and shift
     - 11,417
     - 4,586

The input-port class grew by the 8 ps of extra margin. The route stage then added 2,455 hold
buffers (1,437 in r06), against 12 ps of margin and the 8 ps extra at input ports on
global-route parasitics, so the final count is 7,041 against 12,854. The detailed route took
134 minutes with a 37.0 GB peak (130 and 37.7 in r06), and its markers fell from 24,156 to
2,901, 1,712, 29, 1, 1 and 0. The chain wire that the reorder added and the CPU that other runs
took at the time left the route no faster.

**Input port hold.** ``in_empty[4]`` missed hold by 9.08 ps at FF in r06. Sign-off's report
shows the port budget's reference pin at 219.6 ps early and the port register at 252.9 ps late.
The early and late derates alone cost some 24 ps of that, and the port buffer and wire gave
37.3 ps. With the repair run against a -8 ps minimum delay at the input ports, the route stage of
r07 read +4.4 ps on this endpoint on extracted wires, and no input port is among the hold
misses.

**Checksum path.** ``csum_mask_p9`` into ``u_csum.u_partial_p10`` was the worst setup path in r05
and r06. In r06 the 1,059 ps of data path split into about 185 ps of mask fan-out (a BUFx5 with
13 loads over 51 ps of wire, and a slow OA22 behind it), 735 ps of the 4:2 tree, and 75 ps of
wire and buffer into the P10 register. The fix in this run is margin only: setup is repaired
with 10 ps in hand at the cts and route stages. At the cts stage 64 of the 100 worst endpoints
are still P10 partial sums (63 in r06), and on extracted wires the path missed by 4.74 ps. A
structural fix (mask register copies by tap group, or the checksum placed beside the taps it
reads) needs an RTL or floorplan change and a new run, and was not made.

**ECO.** The stage reads the routed database and its SPEF. Its first form repaired setup with
``repair_timing``. On the route database of r06 that sized one cell up, so the round rerouted
three nets, and the detailed router then worked over the whole die (34 GB, about 50 minutes for
its first pass). It now swaps RVT cells on the worst setup paths for their LVT twins, which have
the same layout. On r06's database 40 swaps took setup from -10.61 to +3.22 ps on extracted
wires without rerouting.

In r07 the route stage left setup at -4.74 ps and hold at -2.81 ps on its extracted wires. The
ECO round of the run swapped 29 RVT gates to LVT for setup and, in the stage's form of that
time, the launching scan flop of the one hold miss from LVT to RVT. Extracted again, setup read
+3.33 ps, but hold at that scan input read -17.62 ps: the swapped flop showed no wire delay on
its output. The round improved neither figure together, so ``flow/eco.sh`` kept the routed
database, and finish, the views and sign-off were built from it. Registers now keep their
flavour in the ECO.

Run r08 later found the cause. The round ran inside the global router's incremental mode, whose
end removed the detailed wires of every net on a swapped cell, so the -17.62 ps was a net with
no wire, and the swap figures above (+3.22 and +3.33 ps) were read on such databases. See
:doc:`r08_eco_closure`.

The session also showed that ``repair_timing`` fails with EST-0104 ("inconsistent parasitics
state") after ``replace_cell``, and that a path object read after a timing update crashes the
session. The stage now repairs hold first with ``repair_timing`` and swaps setup afterwards,
collecting the cells before it swaps any. On r07's route database this form added 48 hold
buffers, swapped 29 gates and removed the wires of 96 nets, and went on to detailed routing. That
round had not ended when this record was written, so no ECO database of r07 has been extracted
or signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - synthesis to placement
     - 4
     - 23
     - 68,697 cells, 21,653 um2 with the macros; core 175.284 x 262.98 um, 47.78%
   * - scan
     - 8
     - 2
     - 16 chains of 894 or 895 flops
   * - clock tree and shift repair
     - 8
     - 14
     - setup +10.16 ps at SS, hold +3.30 ps at FF; 4,513 hold buffers, 72 and one delay buffer
       for shift
   * - route
     - 12
     - 165
     - 2,455 hold buffers on global-route parasitics; detailed route clean after 7 passes, 134
       minutes, 37.0 GB peak; 869,395 um of wire
   * - ECO
     - 12
     - 6
     - one round of flavour swaps; rejected, so ``eco.odb`` is the routed database
   * - finish, pictures and views
     - 8
     - 25
     - 53% utilization, 24,552 um2 of cells and macros
   * - sign-off run
     -
     - 20
     - ``SIGNOFF FAIL``, see below
   * - own checks
     -
     - 49
     - scan shift, reset, SLVT count, floorplan, views and bad views pass; idle power timed out

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, r06 (ps)
     - Hold at FF, r06 (ps)
     - Setup at SS, r07 (ps)
     - Hold at FF, r07 (ps)
   * - clock tree, before repair
     - -61.59
     - -45.07
     - -166.46
     - -45.07
   * - clock tree, placement parasitics
     - +1.75
     - -1.93
     - +10.16
     - +3.30
   * - route, global-route parasitics after repair
     - +0.72
     - +10.96
     - +10.02
     - +11.24
   * - route, extracted wires
     - -10.61
     - -5.81
     - -4.74
     - -2.81
   * - sign-off
     - -10.61
     - -9.08
     - -4.74
     - -2.81

Total negative setup slack at SS was -23.0 ps in r06 and -13.6 ps on r07's extracted wires. Before
repair at the cts stage r07 read -166 ps, because the reordered chains hung long scan wires on
checksum mask registers. The repair buffered them off and ended 8 ps better than r06.

Sign-off
--------

``SIGNOFF FAIL terryn_spp (not signed off): 25 passed; failed: electrical; open: slack``. The
tool's own lines for the two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 59 pins over; worst load_slew22082/A 0.4546 ns (at most 0.32)
   OPEN  slack        30 of 33 items passed
           fail setup/func/SS: -0.004735 ns, u_edit_control.u_csum_mask_p9.g_lane[1].lane_q[11]$_DFF_P_/QN
             to u_csum.u_partial_p10.q[43]$_DFF_P_/D; 6 of 29574 endpoints miss
           fail hold/func/FF: -0.002814 ns, u_lookup.u_hop_bank0.u_rd_data.q[5]$_DFF_P_/QN
             to u_edit_control.u_edit_p10.g_lane[20].lane_q[7]$_DFF_P_/SI; 1 of 29572 endpoints miss

Sign-off's slack equals the route stage's extracted figures, setup and hold both. The input
ports no longer miss hold, and hold at TT passes.

The electrical failure is new. The shift session's delay buffer after the ``scan_en`` port
buffer is a ``BUFx2``, and it drives all of the port buffer's loads, among them scan enable pins
directly. Its slew at SS is 455 ps against 320, on 59 pins, and 307 ps at TT. No slew repair
runs in the shift session after the insertion, and the func-mode repairs see ``scan_en`` as a
constant. The fix is a strong cell or a slew repair of that net in the shift session, for the
next run.

.. list-table::
   :header-rows: 1

   * - Check
     - r06
     - r07
   * - static drop, VDD / VSS
     - 1.15% / 0.76%
     - 1.15% / 0.74%
   * - clock pin slew at TT
     - 44.2 ps
     - 46.7 ps
   * - port registers from the mean, SS
     - 34.4 ps
     - 32.9 ps
   * - power, workload at TT
     - 56.4 mW (21.7 in the macros)
     - 56.1 mW (21.7 in the macros)
   * - wire
     - 854,202 um
     - 869,396 um
   * - die area goal (at most 48,100 um2)
     - 48,008 um2
     - 48,008 um2
   * - latency goal (at most 15 cycles)
     - 14
     - 14

DRC, LVS (metal traced to the cells' pins), routing, gate simulation, equivalence, coverage and
mutants (the same three survivors as in r06) passed.

Not done, or left open
----------------------

- Slack stays open. Setup on the checksum path has had two attempts, both by margin (none in
  r06, 10 ps at the cts and route stages in r07), and the ECO's swaps as a third means that
  closed it on the wires of r07 but did not reach sign-off. Its cause is not fixed: the path is
  still 64 of the 100 worst endpoints at the cts stage.
- The hold miss at one scan input needs the ECO's rerouting round. That round was started on
  r07's route database (48 buffers, 96 nets) in a separate folder and had not ended when this
  record was written.
- The ``scan_en`` slew failure is a class of its own and was not fixed in this run.
- Hold buffers: the aim was half of r06's functional ones. The cts stage took 4,586 in all
  against 11,417, but the route stage added 2,455 against 1,437, so the final count is 7,041
  against 12,854, 45% fewer rather than half. The input-port class grew with its extra margin
  (1,720 to 1,964 at the cts stage), and the route stage took as long as in r06.
- The ECO's first form (resizer setup repair, then flavour swaps of registers for hold) was
  stopped or rejected in this run and is described above. Its present form has run only to the
  start of detailed routing.
- ``signoff run --release`` was not run, since the block is not signed off.
- Idle power was not measured: the Verilator build of the final netlist hit the check's
  1,200 s time-out while the ECO round beside it used six cores, and the check failed, as a
  check that cannot run must. A second try with a 2,400 s limit and the cores free was still
  building after 23 minutes and was stopped. r06 read 9.3% on the same RTL.
- The ECO round on r07's route database was stopped at 40% of the router's first pass (818
  markers) to free the cores.
