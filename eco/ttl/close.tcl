source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(PROJECT_DIR)/scripts/hold_report.tcl
source $::env(PROJECT_DIR)/eco/ttl/flavour.tcl

# Flavour swaps on the finish stage's routed, filled and extracted database,
# and the change's final database. The finish stage routes the nets of the
# checker's markers again, which changes their delays: in run r19 setup read
# -14.19 ps at SS after it (the swap stage had left +3.52 ps). An LVT and an
# RVT cell of one size share their layout, so these swaps move no cell and
# change no wire; the database is written before extraction, which drops the
# router's patches, and extracted again for the final timing.
clear_reports close
read_stage finish
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/finish.spef
}
set_propagated_clock [all_clocks]
report_timing_summary close.before

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# hold first, to 4 ps at FF (the release's sign-off figure less a margin),
# with setup kept at or above the lower of its present figure and 0; then
# setup to 3 ps at SS, with hold kept at or above the lower of its figure
# after the first step and 4 ps
set setup_floor [expr {min(0.0, [sta::worst_slack -max -scene slow])}]
set to_rvt [swap_to_rvt 4 $setup_floor 20]
set hold_floor [expr {min(4.0, [sta::worst_slack -min -scene fast])}]
set to_lvt [swap_to_lvt 3 $hold_floor 20]
puts "close: $to_rvt cells swapped from LVT to RVT for hold (setup floor [format %.2f $setup_floor] ps),\
      $to_lvt from RVT to LVT for setup (hold floor [format %.2f $hold_floor] ps)"
report_timing_summary close.swapped

proc layout_of {master} {
  return [regsub {_ASAP7_75t_[LR]$} $master {}]
}
set out [open $report_dir/close.cells.rpt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {$master_before($name) eq $now} continue
  if {[layout_of $master_before($name)] ne [layout_of $now]} {
    fail "close: $name changed from $master_before($name) to $now, another layout"
  }
  puts $out "swapped $name $master_before($name) $now"
  incr count
}
close $out
set out [open $report_dir/close.summary.rpt w]
puts $out "cells_swapped $count"
close $out

# the final database and its netlist, ahead of extraction
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [physical_masters] $flow_dir/final.v
write_db $flow_dir/close.odb.new

# the final timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.spef
}
set_propagated_clock [all_clocks]
check_constraints close
report_timing_summary close
clock_report $report_dir/close.clock.rpt [port_registers]
hold_buffer_report $report_dir/close.hold_buffers.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/close.electrical.rpt
tee -file $report_dir/close.area.rpt -quiet {report_design_area}
tee -file $report_dir/close.cells_usage.rpt -quiet {report_cell_usage}

file rename -force $flow_dir/close.odb.new $flow_dir/close.odb
