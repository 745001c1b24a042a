Runs
====

Each row is one run of the flow on the full design, all eight macros included. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the func constraints, 5% derates and 35 ps setup
uncertainty, on estimated wires and an ideal clock unless the stage says otherwise. Area is the
placed design with macros, taps and repair buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 7f319ee, ``TLV_MAX`` 8
     - placement
     - -443.6
     - -190.1
     - +18.6
     - not routed
     - not routed
     - 24,943
     - :doc:`r01_r02_trial_placement`
   * - r02
     - 48c0f45, ``TLV_MAX`` 4
     - placement
     - -186.0
     - -349.8
     - +18.8
     - not routed
     - not routed
     - 24,531
     - :doc:`r01_r02_trial_placement`
   * - r03
     - b8bb722, ``TLV_MAX`` 4
     - placement
     - +54.3
     - 0
     - +18.9
     - not routed
     - not routed
     - 23,864
     - :doc:`r03_retimed_placement`
   * - r04
     - b8bb722, ``TLV_MAX`` 4
     - detailed route, stopped in its second iteration
     - -5.24 (global route)
     - -0.005
     - -11.47 at FF (global route)
     - 0
     - 30,861 after the first iteration
     - 24,880
     - :doc:`r04_backend_trial`
   * - r05
     - b8bb722, ``TLV_MAX`` 4
     - GDS and whole sign-off, from a clean clone
     - +3.99 (extracted, sign-off)
     - 0
     - -5.97 at FF (sign-off)
     - 0
     - 0 router markers
     - 24,843
     - :doc:`r05_first_full_pass`
   * - r06
     - c419d0e, ``TLV_MAX`` 4, SRAM clock gates
     - GDS and whole sign-off, from a clean clone
     - -10.61 (extracted, sign-off)
     - -0.023
     - -9.08 at FF (sign-off)
     - 0
     - 0 router markers
     - 24,971
     - :doc:`r06_second_full_pass`
   * - r07
     - c419d0e, ``TLV_MAX`` 4, scan reorder, ECO stage
     - GDS and whole sign-off, from a clean clone
     - -4.74 (extracted, sign-off)
     - -0.014
     - -2.81 at FF (sign-off)
     - 0
     - 0 router markers
     - 24,552
     - :doc:`r07_closure_pass`
   * - r08
     - c419d0e, ``TLV_MAX`` 4, r07's routed database, flavour-only ECO
     - ECO, GDS and whole sign-off, in a clean clone with r07's stages reused
     - +3.29 (extracted, sign-off)
     - 0
     - +4.44 at FF (sign-off)
     - 0
     - 0 router markers
     - 24,552
     - :doc:`r08_eco_closure`
   * - r09
     - c419d0e, ``TLV_MAX`` 4, flow 4781449
     - scan to sign-off in a clean clone, earlier stages reused
     - +5.59 (extracted, sign-off)
     - 0
     - +4.53 at FF (sign-off)
     - 0
     - 0 router markers
     - 24,357
     - :doc:`r09_slew_causes`
   * - r10
     - c419d0e, ``TLV_MAX`` 4, flow 6a465e3
     - route to sign-off in a clean clone, earlier stages reused; own checks: scan shift, reset,
       SLVT count, floorplan, views and bad views
     - -0.35 (extracted, sign-off)
     - -0.000346
     - +4.45 at FF (sign-off)
     - 0
     - 0 router markers; 1 corner-spacing marker in sign-off
     - 24,453
     - :doc:`r10_route_slew_margin`
   * - r11
     - c419d0e, ``TLV_MAX`` 4, flow 3b95b5e
     - ECO to sign-off in a clean clone on r10's routed database, earlier stages reused
     - +4.34 (extracted, sign-off)
     - 0
     - +4.45 at FF (sign-off)
     - 0
     - 0 router markers; 1 corner-spacing marker in sign-off
     - 24,453
     - :doc:`r11_clock_flavour_eco`
   * - r12
     - c419d0e, ``TLV_MAX`` 4, flow 72a3d7d
     - synthesis to sign-off in a clean clone with an empty build, on a new machine; ``SIGNOFF
       OPEN`` on the routing marker
     - +4.34 (extracted, sign-off)
     - 0
     - +4.45 at FF (sign-off)
     - 0
     - 0 router markers; 1 corner-spacing marker in sign-off, 1,147 more at the checker's tile
       edges
     - 24,453
     - :doc:`r12_router_markers`
   * - r13
     - c419d0e, ``TLV_MAX`` 4, flow 8606e85
     - synthesis to sign-off in a clean clone with an empty build (ECO database equal to r12's),
       finish stage with the held reroute; ``SIGNOFF PASS``
     - +4.34 (extracted, sign-off)
     - 0
     - +4.45 at FF (sign-off)
     - 0
     - 0 router markers; 0 in sign-off, 1,147 at the checker's tile edges
     - 24,453
     - :doc:`r13_held_reroute`
   * - r14
     - c419d0e
     - release 1.2 rebuilt from an empty build folder to ``SIGNOFF PASS``
     - +4.34 (extracted, sign-off)
     - 0
     - +4.45 at FF (sign-off)
     - 0
     - 0 in sign-off
     - 24,453
     - :doc:`r15_ttl_patch`
   * - r15
     - c419d0e with the release 1.3 patch
     - release 1.3 patch stage on r14's final database; its held route failed
     - not measured
     - not measured
     - not measured
     - not reported
     - 216 router markers in the held route
     - not measured
     - :doc:`r15_ttl_patch`
   * - r16
     - c419d0e with the release 1.3 patch
     - release 1.3 held route in rounds; failed with 12 markers after round 3
     - not measured
     - not measured
     - not measured
     - not reported
     - 263, 11 and 12 router markers after rounds 1 to 3
     - not measured
     - :doc:`r15_ttl_patch`
   * - r17
     - c419d0e with the release 1.3 patch
     - release 1.3 ECO with spread cells: route and repair stages passed by the held route's own count; the finish stage's checker found 80,007 markers (repair database changed by its extraction), then 2,782 after that fix; stopped in finish
     - +3.52 (swap, extracted, flow)
     - 0
     - +5.13 at FF (swap, extracted, flow)
     - not reported
     - 2,782 checker markers (1,329 at tile edges)
     - not measured
     - :doc:`r17_ttl_eco`
   * - r18
     - c419d0e with the release 1.3 patch
     - release 1.3 finish stage from r17's swap database with the ECO's held route (held patches kept) and checker-judged rounds; two attempts stopped on a clock net's non-default rule (writer, then splice); the third was in round 1 at the record
     - +3.52 (r17 swap, extracted, flow)
     - 0
     - +5.13 at FF (r17 swap, extracted, flow)
     - not reported
     - 990 checker markers inside the tiles after round 0 (1,453 before), 933 of them corner spacing against held wires
     - not measured
     - :doc:`r18_ttl_finish`
   * - r19
     - c419d0e with the release 1.3 patch
     - release 1.3 finish stage (one round, r18's round 0 reused) and the change's first sign-off: SIGNOFF FAIL, 18 passed; equivalence found 18 registers changed by the patch (scan links, derivation words), routing, DRC and LVS the held route's corner-spacing and short markers; trials of the checker and of FIXED held wiring
     - -14.19 (sign-off, SS)
     - -0.021
     - -6.32 at FF (sign-off)
     - not reported
     - 990 checker markers inside the tiles; sign-off routing 1,036 corner spacing
     - 12,130 (cells)
     - :doc:`r19_ttl_signoff`
   * - r20
     - c419d0e with the release 1.3 patch (biased derivation words)
     - release 1.3 rebuilt from the patch stage with T11 to T14 fixed; route stage passed in four rounds (the first start stopped at three with one marker); the repair stage stopped after six held-route rounds with 24 markers (35, 14, 63, 1, 75, 24)
     - +3.68 (repair, estimated, flow)
     - 0
     - +8.02 at FF (repair, estimated, flow)
     - not reported
     - route stage: 0 router markers after round 4; repair 24 after round 6
     - not measured
     - :doc:`r20_ttl_rebuild`
   * - r21
     - c419d0e, ``TLV_MAX`` 4, flow 78b3a3b to e0aea6b
     - release 1.2 from an empty build folder on a replaced machine, with the antenna guard and the shift-mode hand-off views; route and finish repeated r12 and r13; views check and its nine bad views pass; ``SIGNOFF PASS``, 28 passed
     - +4.34 (extracted, sign-off)
     - 0
     - +4.45 at FF (sign-off)
     - 0
     - 0 router markers; 0 in sign-off, 1,147 at the checker's tile edges
     - 24,453
     - :doc:`r21_views_antenna`
   * - r22
     - c419d0e, ``TLV_MAX`` 4, at 1883967
     - sign-off again on r21's final database, read for the shift mode's ``scan_out`` timing: 16 of 16 timed at SS, TT and FF; ``SIGNOFF PASS``, 29 passed
     - +4.34 (extracted, sign-off)
     - 0
     - +4.45 at FF (sign-off)
     - 0
     - 0 in sign-off
     - 24,453
     - :doc:`r22_shift_scan_out`
