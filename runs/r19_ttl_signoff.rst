Release 1.3 first sign-off of the change, r19
==============================================

Run r19 takes r18's finish stage to its end and runs the change's whole sign-off for the first
time: ``make ttl-signoff`` in the working checkout at 8ed562d with the finish stage cut to one
round (the commit that carries this record keeps that cut), 12 threads for the ECO stages. The
patch, route, repair and swap stages are r17's (their content stamps agreed), and the finish
stage's round 0 reused r18's held route through its key. Beside it, two trials on the
held route's form were run by hand in ``/var/cache`` and are recorded here because they decided
the finish stage's round count.

Finish stage
------------

::

  router markers: round 0, 2782 markers, 1329 of them at tile edges; 1453 inside naming 1751 signal nets, checked in 166 s
  router markers: round 0 routed 1751 nets again in 5 s, the router counting 92 markers
  router markers: round 1, 2301 markers, 1311 of them at tile edges; 990 inside naming 1464 signal nets, checked in 171 s
  finish: 990 router markers inside the tiles before fill
  finish: 990 router markers inside the tiles with the fill
  timing finish: setup_wns_ss -14.19, setup_tns_ss -20.79, hold_wns_ff -6.32, hold_wns_ss 21.19

The swap stage had left setup at +3.52 ps (SS) and hold at +5.13 ps (FF). The finish stage's
round 0 routed 56 clock nets again with the signal nets, among them ``delaynet_29_core_clk``
ahead of the clock gate of ``u_lookup.u_tmpl_bank0``'s memory: the gate's output reached the
memory 14.2 ps later at FF (212.91 ps in the swap database, 227.14 ps here, the net's load 22.04
fF before and 23.86 fF after), and hold into its write data from ``u_lookup.u_p7_command``
lane 2 read -6.32 ps over 27 endpoints. Setup's worst path is the edit control's shift copy into
``u_edit_p10`` lane 12, on signal nets of the round.

Sign-off of the change
----------------------

``eco/ttl/signoff_all.sh`` (the signoff command and the project's own checks side by side,
about 20 minutes for the command):

::

  SIGNOFF FAIL terryn_spp_ttl (not signed off): 18 passed; failed: gatesim, equiv, rtl, routing,
  power, ir, drc, lvs, slack, electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - equiv, rtl
     - 18 of 14,353 registers' next states differ from the patched synthesis (and from the RTL):
       ``u_delay_line.g_tap[4].u_beat.g_lane[2].lane_q[62]``, ``g_lane[4].lane_q[30]`` and 16
       checksum-term bits of ``u_edit_control.u_header_p4`` lane 0
     - two scan links taken at a hold buffer shared with a functional load (design review
       T11); the patch derivation's even-bias words (T12)
   * - gatesim, power, ir
     - 12 of 24 simulations fail (every test, first mismatch at cycle 36 to 260); power and IR
       cannot run, since the workload fails on the final netlist
     - as above
   * - routing
     - corner spacing 279 on M2, 724 on M3, 28 on M4, 4 on M5, 1 on M6; 12 end-of-line
       keep-out on M2; 2 cut spacing; shorts among the rest (5 of 26 items passed)
     - T10: the held route's scratch router does not judge corner spacing against held wires
   * - drc
     - M2.S.6 132 and M3.S.6 321 corner-to-corner markers in 98 of 486 windows
     - the same
   * - lvs
     - 23 shorts, among them ``_006810_`` to ``_006869_``
     - the checker's short markers left by the held route (T10)
   * - slack
     - setup -14.19 ps (3 endpoints, SS), hold -6.32 ps (27 endpoints, FF)
     - the finish stage's reroute of clock and signal nets (T13)
   * - electrical
     - 75 pins over 320 ps at SS, worst ``ttl_105787/B`` 356.7 ps; SE pins of new registers
       up to 352.8 ps
     - slew repaired to the limit itself before the finish stage (T14)
   * - goals
     - nets rerouted 4,729 against at most 3,462
     - the finish stage's round adds the nets of the checker's markers
   * - record
     - no row of ``terryn_spp_ttl`` in ``runs/signoff.csv``
     - the run was not made with ``--record``

Passed: lock, size, structure, placement, grid, bench, crossings, macros, design, parasitics,
corners, coverage, mutants, frozen (cells moved 0, 430 removed, the clock tree's 32 new sinks
as excepted), exceptions, clocks, constrained, sdc. Own checks on the ECO's netlist and
database: scan shift, four-state reset, SLVT count, floorplan, views and bad views passed; the
idle-power check failed, since the workload does not pass on the ECO's netlist (the faults of
T11 and T12), after 941 s of build and simulation.

The layout of r19's final database (``r19_ttl_layout.png``, made by ``scripts/pictures.tcl``
as ``make ttl-pictures`` makes it, from ``build/ttl/flow/final.odb``) is release 1.2's with the
patch's cells and wires; the markers are too small to show at this scale.

.. image:: r19_ttl_layout.png
   :width: 600

Trials on the held route's form
-------------------------------

Both on the DEF of the finish stage's database after round 0 (r18's
``finish.routed.reroute1.held.def``), in sessions of their own.

- The router's checker over the box 5 to 20 um by 175 to 190 um, which holds the corner-spacing
  marker between ``_006721_`` (held in round 0) and ``_006810_`` (routed) at 11.754, 180.557 um
  on M3: 36 markers with every net regular, the marker among them; 0 with every net but
  ``_006810_`` held as special boxes, as the held route holds them; with the held vias written
  as their layers' boxes too, still no corner-spacing marker and four end-of-line markers of
  its own. The checker, and the scratch router with it, does not judge corner spacing between
  a regular wire and special shapes.
- The held nets kept as regular wiring marked FIXED, which the detailed router may not rip up,
  and the 437 round-1 nets of the cluster x 5 to 45 um, y 150 to 260 um routed: the router's
  first pass took 26 minutes (cpu 4 h 57 min at 12 threads), peaked at 40 GB and ended with
  5,002 markers (2,079 shorts, 1,342 end-of-line keep-out, 566 cut spacing), where the checker
  finds 31 shorts in the whole database. The trial was stopped in the second pass.

With round 1 of r18 still at 904 markers in its tenth pass, this is the third attempt that has
not closed the corner-spacing markers; the finish stage keeps one round, and the routing, DRC
and LVS findings of T10 stay open.

Close stage trial
-----------------

The new close stage (``eco/ttl/close.tcl``) was run once by hand on a copy of r19's finish
database and its SPEF, in a folder of its own, at 4 threads: 58 LVT cells went to RVT for hold
(setup floor -14.19 ps) and 23 RVT cells to LVT for setup (hold floor 0.47 ps). Setup went from
-14.19 ps to +5.83 ps at SS, hold from -6.32 ps to +0.47 ps at FF, both the same after the
stage's own extraction; the worst hold path is still ``u_lookup.u_p7_command`` lane 2 into the
memory of ``u_tmpl_bank0``, whose capture clock the rerouted clock net had delayed. The stage
took about 6 minutes.

Fixes taken into the next run
-----------------------------

Commits dee1a23 and 73b34d3: the scan links and their check (T11, ``make
ttl-scan-link-test``), the biased words of the patch derivation (T12; 808 patch cells on 802
release nets), the finish stage's clock nets kept and a close stage of flavour swaps (T13), the
repair's slew margin (T14), and the route and repair stages on the ECO's held route. They change
the patch, so the next run (r20) builds the change again from its patch stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 swap (flow)
     - r19 finish (flow)
     - r19 sign-off
   * - Cells added / removed / resized / moved
     - 799 + 64 scan + 157 repair / 430 / 63 / 0
     - as r17
     - within goals / 430 / within goals / 0
   * - Nets rerouted
     - 3,366 (route and repair)
     - 4,729
     - 4,729 (goal 3,462)
   * - Setup WNS, TNS at SS (func)
     - +3.52 ps, 0
     - -14.19 ps, -20.79 ps
     - -14.19 ps, 3 endpoints
   * - Hold WNS at FF (func)
     - +5.13 ps
     - -6.32 ps
     - -6.32 ps, 27 endpoints
   * - Chains
     - 9 of 897, 7 of 896
     - as r17
     - scan shift passed
   * - Checker markers inside the tiles
     - 1,453 (r17 finish)
     - 990
     - routing check: 1,036 corner spacing and others
   * - Minutes
     - route 97, repair about 45
     - finish 11 (round 0 reused)
     - sign-off about 20
