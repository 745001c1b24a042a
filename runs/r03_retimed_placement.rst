Retimed RTL placed, r03
=======================

RTL b8bb722 (walker one TLV a stage, checksum over two cycles) with the flow of cad5193. The func
constraints hold ``scan_en`` and ``test_mode`` at 0. The place stage repairs slew, capacitance
and fanout, and buffers the ``scan_en`` net itself: ``repair_design`` skipped that net of 14,580
pins, which left slews near 150 ns and a WNS of -3.2 ns in the run before this one. Timing is at
SS with placement parasitics and an ideal clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells
     - 68,962
     - 68,019
   * - Setup WNS (ps)
     - -186.0
     - +54.3
   * - Setup TNS (ns)
     - -349.8
     - 0
   * - Hold WNS (ps)
     - +18.8
     - +18.9
   * - Placed instances
     - 97,170
     - 90,077
   * - Placed area (um2)
     - 24,531
     - 23,864

The worst endpoints are now the checksum unit's first stage, behind the removed-region mask::

   u_csum.u_partial_p10.q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1109.54 1055.25   54.29 (MET)
   u_csum.u_partial_p10.q[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1102.37 1044.87   57.50 (MET)

The next are the path lookup's key register to the hop macro address pins (+72 ps), which carry
the 10% macro derate and will take hold buffers, and edit control's P10 registers into rewrite
stage 1 (+96 ps). These three have the least margin for the clock tree and routing.

The placed design holds 14,329 tie cells on the scan inputs of the swapped flops. They go away
when the chains are stitched. ``scripts/check_floorplan.py`` passes (aspect 1.499, 47.88%
utilization, macros R0 or MY, pins by side) and notes that no chain is stitched yet.
``scripts/count_slvt.py`` finds no SLVT instance. ``signoff run --early`` passes lock, placement,
exceptions, constrained and sdc.

Not checked: the clock tree, hold at FF, routing and the shift mode after stitching.
