Clock-flavour ECO, r11 (closing run)
====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone on the 15-core machine at 3b95b5e,
with the RTL of c419d0e unchanged. The clone's build folder started as a copy of run r10's, so
the content stamps reused every stage up to the route stage; the change to the ECO script reran
ECO, finish, views and sign-off. The routed database and its wires are r10's.

.. image:: r11_layout.png
   :width: 300

.. image:: r11_congestion.png
   :width: 300

The pictures are ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

The sign-off run ended::

  FAIL  electrical   13 of 14 items passed, 383 s
          fail pending/*: nothing fails under the pending row terryn_spp:electrical: remove the row
  PASS  slack        33 of 33 items passed, 388 s
  FAIL  routing      6 of 7 items passed, 1578 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net22083 at 73.539 258.183 um
  SIGNOFF FAIL terryn_spp (not signed off): 25 passed; failed: routing, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The electrical check failed only on the clone's stale pending row (r09's slew row): every slew
and capacitance item passed. The pending list now holds the routing marker alone. The lock check
read N/A because the clone has no lock folder beside it.

Class, cause and fix
--------------------

**Setup, the checksum endpoint.** r10 missed by 0.35 ps at SS on
``u_csum.u_partial_p10.q[43]``, from ``u_edit_control.u_csum_mask_p9.g_lane[1].lane_q[11]``.
Read with the clock expanded on r10's ECO database: every data cell was LVT; the launch
register's clock passed ``clkbuf_leaf_24`` and the RVT clock gate of mask lane 1 and arrived at
451.4 ps, the capture register's passed ``delaybuf_39``, ``delaybuf_38``, ``clkbuf_leaf_62`` and
the gate of partial lane 0 and arrived at 375.4 ps. The ECO round now ends, where a miss is
left with an all-LVT data path, by giving the LVT clock buffer that drives the capturing
register (or the one above it) its RVT twin, kept only if total negative setup slack improves,
worst setup gets no worse and hold keeps its floor. The log of the round::

  eco round 1: 31 cells swapped from RVT to LVT
  eco: clock of u_csum.u_partial_p10.q[43]$_DFF_P_ later,
    clkbuf_3_5_0_u_csum.u_partial_p10.g_lane[0].gated_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
  eco round 1: 1 clock cells swapped from LVT to RVT
  timing eco.round1: setup_wns_ss 4.34, setup_tns_ss 0.00, hold_wns_ff 4.45, hold_wns_ss 18.15

The swap moves the clock of seven partial-sum registers; the setup of the paths that they
launch and the hold of the paths that they capture were within the round's timing, which reads
the whole design. The worst setup endpoint is now ``u_csum.u_partial_p10.q[44]`` at +4.34 ps.

**Routing.** The same marker as r10, since no wire changed: one M2 corner-spacing marker on
``net22083``, a ``scan_en`` tree net into 44 scan-enable pins. Not fixed: it needs that net
routed again, and the rerouting ECO round was not run.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - setup at SS, func
     - -0.35 ps
     - +4.34 ps
   * - setup at TT and FF, func
     - +330 and +414 ps
     - +330 and +414 ps
   * - setup at SS, shift
     - +279 ps
     - +279 ps
   * - hold at FF, TT and SS, func and shift
     - +4.45, +12.3 and +18.1 ps
     - +4.45, +12.3 and +18.1 ps
   * - signal slew at SS, worst pin
     - 277.1 ps
     - 277.1 ps
   * - clock slew at TT
     - 45.4 ps
     - 45.4 ps
   * - port registers from the mean, SS
     - 31.0 ps (func), 33.3 ps (shift)
     - 31.0 ps (func), 33.3 ps (shift)
   * - power, workload at TT
     - 56.19 mW
     - 56.19 mW, 21.75 mW of it in the macros
   * - static drop, VDD and VSS
     - 1.15% and 0.75%
     - 1.15% and 0.75%
   * - routing
     - 1 corner-spacing marker
     - 1 corner-spacing marker
   * - wire, placed cells, utilization
     - 869,218 um, 81,638, 53.5%
     - 869,218 um, 81,638, 53.5%
   * - mutants, overall and control
     - 96.7% and 90%
     - 100% and 90%

Clock figures
-------------

``scripts/integration_figures.sh`` on r11's final database and SPEF, one corner a session
(mean early / late, ps): SS 383.9 / 439.9, earliest 330.2, latest 486.0; TT 277.7 / 317.7,
236.4, 357.4; FF 219.2 / 250.4, 184.9, 286.7. The integration notes give the full table. The
script traced 16 chains of 894 or 895 flops, 14,313 flops on chains out of 14,313.

Own checks and release run
--------------------------

The own checks of ``scripts/signoff_all.sh`` after sign-off passed on r11's final netlist and
database: scan shift through all 16 chains (and the cut-chain test fails on chain 5 only, as
it should), the four-state reset, the SLVT count (0 in every netlist and database, ``eco.odb``
with 88,247 instances and ``final.odb`` included), the floorplan check and the views check
(setup and hold within 0.01 ps, clock to output within 2 ps). The bad views and idle power were
still running when this record was committed, as was ``signoff run signoff/terryn_spp.toml
--release`` (same clone, its own output folder); their results are not in this record. On r10,
whose netlist differs by one clock buffer's flavour, the bad views failed as they should and
idle power read 9.43% (standard cells 2.589 mW idle against 27.446 mW busy).

Not run or not checked
----------------------

- The rerouting ECO round was not run; the routing marker stays.
- The checksum path still has no structural fix; it passes by an LVT data path and one later
  capture clock.
