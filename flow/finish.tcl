source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(PROJECT_DIR)/scripts/hold_report.tcl
source $::env(PROJECT_DIR)/flow/router_markers.tcl

clear_reports finish
read_stage eco
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# the router's checker over the die, ahead of the fill as in the route stage
# (flow/router_markers.tcl), and rounds that route the nets of the markers
# inside the tiles again. The held form, the default, routes them in a scratch
# session with every other net's wires fixed (flow/held_route.py) and puts
# only their new wires back. The whole form (FINISH_REROUTE_FORM=whole) gives
# them to the detailed router over this database: in run r12, given the one
# net of the one marker inside the tiles, it counted 1,570 markers after its
# first pass over the die (24 minutes) and 1,566 after its second, and
# stopped in its third with DRT-1231 on the D pin of a delay-line flop whose
# net it had not been given, as in run r08.
set reroute_rounds [expr {[info exists ::env(FINISH_REROUTE_ROUNDS)] ? $::env(FINISH_REROUTE_ROUNDS) : 2}]
if {![string is integer -strict $reroute_rounds] || $reroute_rounds < 0} {
  fail "FINISH_REROUTE_ROUNDS is not a count: $reroute_rounds"
}
set reroute_form [expr {[info exists ::env(FINISH_REROUTE_FORM)] ? $::env(FINISH_REROUTE_FORM) : "held"}]
if {$reroute_form ni {held whole}} {
  fail "FINISH_REROUTE_FORM is neither held nor whole: $reroute_form"
}
set markers_left [repair_router_markers finish.routed $reroute_rounds 24 $reroute_form]
puts "finish: $markers_left router markers inside the tiles before fill"

# fill of both flavours, since the placer fills each gap with the implant of
# its neighbours
set fillers {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_supply_pins
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# the checker again with the fill in place, which sign-off reads, and with
# rerouting allowed one more round where the fill brought markers
set markers_left [repair_router_markers finish.filled [expr {min(1, $reroute_rounds)}] 24 $reroute_form]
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

# final views, written ahead of extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [physical_masters] $flow_dir/final.v
write_db $flow_dir/finish.odb.new

# timing on extracted wires
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# extraction alone leaves the timer on estimated wires: the SPEF is read back
# for each corner
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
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
