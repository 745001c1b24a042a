Trial placement, r01 and r02
============================

Both runs took the full RTL through synthesis, floorplan, power grid, scan flop swap and placement
with repair of slew, capacitance and fanout, but no timing repair.

r01: TLV_MAX 8
--------------

Synthesis gave 76,464 cells (22,578 um2 with the macros). The placed design missed setup by
443.6 ps. The 200 worst endpoints were all in the TLV walker and the units behind it::

   u_tlv_walker.g_stage[6].g_walk.u_walk.q[14]$_DFF_P_/D   1118.06  1561.61  -443.55 (VIOLATED)
   u_tlv_walker.g_stage[5].g_walk.u_walk.q[17]$_DFF_P_/D   1116.73  1514.90  -398.17 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Worst path into
     - Slack (ps)
     - Cause
   * - TLV walker, stage 5 to 6
     - -443.6
     - two TLV steps in one cycle, 30 levels of logic
   * - edit control, P10
     - -184.5
     - template placement shifter behind the lookup's zeroing gate
   * - removed-byte checksum, P11
     - -149.2
     - halfword mask decode and the carry-save tree in one cycle
   * - rewrite output, P12
     - -104.7
     - one's-complement add of the checksum pair before the merge
   * - rewrite stage 1
     - +54.4
     - ``ec_valid`` fans out through five buffer levels to the hold multiplexers

r02: TLV_MAX 4
--------------

The planned size was about 50,000 cells. ``TLV_MAX`` 4 is the accepted value nearest to it
(70,648 cells in a trial synthesis, 68,962 in the flow). It also lets the walker take one TLV a
stage without waiting, since the first two length bytes are readable in cycles 4 and 5 and every
header byte from cycle 6. The placed WNS improved to -186.0 ps, but TNS grew to -349.8 ns:
``scan_en`` was timed as an ordinary input with 470 ps of input delay, and after the scan flop
swap it reaches the SE pin of every flop::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_delay_line.g_tap[8].u_beat.g_lane[7].lane_q[42]$_DFF_P_

Fixes that followed
-------------------

- The func constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis, since the chip
  ties them low in functional operation. Scan paths are timed in the shift mode.
- The walker takes one TLV a stage in cycles 4 to 7 and gives its result at P8. Edit control
  computes the strip length and the removed-region mask in cycle 9, the checksum unit sums over
  cycles 10 and 11 and delivers the finished field, and the rewrite only places it.

Not checked in these runs: hold after a clock tree, routing, and the shift mode.
