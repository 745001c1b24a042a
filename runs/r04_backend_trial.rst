Scan, clock tree and routing trial, r04
=======================================

The placed database of r03 went through the back-end stages on 8 threads: scan stitching, the
clock tree with setup and hold repair at both corners, global routing and detailed routing. The
detailed router was stopped in its second iteration, so there is no routed database yet.

Scan
----

14,313 flops in 16 chains of 894 or 895, stitched by location, each running down one half of a
column and back up, so that both ends lie near the north edge. The 14,313 tie cells on the scan
inputs went away. Chains 0 to 8 invert and 9 to 15 do not. Chain 7 starts on the reset
synchronizer's first stage, and no chain ends on it. The shift simulation of the scan stage's
netlist (``make scan-shift``, Icarus, 3.5 minutes) passes on all 16 chains with the expected
length and inversion, and fails on chain 5 alone in a copy where that chain is cut.

Clock tree
----------

The SRAM clock pins were disconnected before the tree and then hung on the tree net whose arrival
at the fast corner lies closest to 40 ps ahead of the flops' mean. Hanging each on its nearest
leaf clocked it about 90 ps after the flops that feed it and missed hold by 35 ps.

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins
     - Mean insertion, fast / slow (ps)
     - Spread, fast / slow (ps)
   * - free-running
     - 713
     - 271 / 471
     - 110 / 136
   * - gated
     - 13,600
     - 260 / 464
     - 69 / 131
   * - SRAM
     - 8
     - 266 / 447
     - 44 / 49

The builder put the 263 clock gates on a tree of their own, apart from the free-running flops,
and most of the spread comes from there. The port registers will probably miss sign-off's limit
of 30 ps around the mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement (r03)
     - after the tree
     - global route
   * - Setup WNS at SS (ps)
     - +54.3
     - +4.97
     - -5.24
   * - Setup TNS at SS (ns)
     - 0
     - 0
     - -0.005
   * - Hold WNS at FF (ps)
     - not timed
     - +7.94
     - -11.47
   * - Area (um2)
     - 23,864
     - 24,880
     - 24,880

Hold repair added 12,838 buffers in the func mode and 419 in the shift mode. After the tree the
worst setup path runs from edit control's removed-region mask into the checksum unit's first
stage (+5.0 ps), then from the path lookup's key register to the hop SRAM (+7.1 ps).

Routing
-------

Global routing on M2 to M7 left no overflow (M2 34.5%, M3 45.2%, M4 21.7%, M5 25.2%, M6 13.7%,
M7 6.9%; 999,921 um over 85,960 nets). Its worst hold paths come from ``in_data`` into the
ingress port registers. Detailed routing took 28 minutes for its first iteration and ended it
with 30,861 violations, mostly end-of-line keep-out on M2 (9,159), M2 shorts (3,023) and M3
spacing, at 30 GB of memory::

   [INFO DRT-0199]   Number of violations = 30861.

Next: check M2 pin access and the global-route layer adjustment before the next detailed route,
repair setup and hold after global routing, and balance the gated and free-running branches.
Not run: the finish stage, the GDS, antenna repair on a finished route and the sign-off run.
