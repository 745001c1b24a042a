source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(PROJECT_DIR)/scripts/hold_report.tcl
source $::env(PROJECT_DIR)/eco/ttl/held.tcl

clear_reports finish
read_stage swap
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# the router's checker over the die in a session of its own, and a held
# reroute of the nets of any marker inside its tiles (flow/router_markers.tcl),
# in the ECO's held route, which keeps the held nets' patches
# (eco/ttl/held.tcl). Each round is judged by the checker, not by the scratch
# router's count: in run r17 the route and repair stages' rounds, in the
# release's held route, ended at 0 and the checker found 1,453 markers inside
# its tiles (design review, T10). One round: in run r18 round 0 took the
# markers inside the tiles from 1,453 to 990, almost all of them corner
# spacing against held wires, which the scratch router does not judge; round
# 1's scratch router still counted 904 markers at its tenth pass (36 min), and
# in run r19 a held route with the held nets kept as fixed regular wiring
# counted 5,002 markers of its own after its first pass (26 min, 40 GB).
set reroute_rounds 1
set held_route_keeps_clocks 1
set reroute_form held
set markers_left [repair_router_markers finish.routed $reroute_rounds 24 $reroute_form]
puts "finish: $markers_left router markers inside the tiles before fill"

# fill of both flavours in the gaps that the patch left, under names of
# their own beside the release's fill
set fillers {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ttl_fill_ $fillers
global_connect
check_supply_pins
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# the checker again with the fill in place, which sign-off reads; the nets
# of its markers are not routed again, for the reason above
set markers_left [repair_router_markers finish.filled 0 24 $reroute_form]
puts "finish: $markers_left router markers inside the tiles with the fill"
global_connect
check_supply_pins

# final checks
tee -file $report_dir/finish.antenna.rpt {check_antennas -verbose}
antenna_guard $report_dir/finish.antenna.rpt
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/finish.$net.rpt} message]} {
    fail "supply $net: $message"
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets without wires, first [lrange $unrouted 0 4]"
}

# the database, written ahead of extraction, which drops the router's
# patches; the close stage (eco/ttl/close.tcl) takes it and its SPEF
write_db $flow_dir/finish.odb.new

# timing on extracted wires
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# extraction alone leaves the timer on estimated wires: the SPEF is read back
# for each corner
write_spef $flow_dir/finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/finish.spef
}
set_propagated_clock [all_clocks]
check_constraints finish
report_timing_summary finish
clock_report $report_dir/finish.clock.rpt [port_registers]
hold_buffer_report $report_dir/finish.hold_buffers.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish.electrical.rpt
tee -file $report_dir/finish.area.rpt -quiet {report_design_area}
tee -file $report_dir/finish.cells.rpt -quiet {report_cell_usage}

file rename -force $flow_dir/finish.odb.new $flow_dir/finish.odb
