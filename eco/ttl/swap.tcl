source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/eco/ttl/flavour.tcl

# Flavour swaps on the repair stage's routed and extracted database. In run
# r17 the repair's resizer read setup at +3.57 ps with the nets that it had
# changed estimated from their placement, and -61.6 ps once the held route's
# wires were extracted: released paths of the edit control's byte-N shift,
# whose buffer trees took the patch's new loads. An LVT and an RVT cell of one
# size share their layout, so these swaps move no cell and change no wire.
clear_reports swap
read_stage repair
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/repair.spef
}
set_propagated_clock [all_clocks]
report_timing_summary swap.before

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# setup to the repair's margin, hold kept at or above the lower of its
# present figure and 4 ps, the release's sign-off figure at FF less a margin
set swap_setup_target 3
set swap_hold_floor [expr {min(4.0, [sta::worst_slack -min -scene fast])}]
set swapped [swap_to_lvt $swap_setup_target $swap_hold_floor 20]
puts "swap: $swapped cells swapped from RVT to LVT, hold floor [format %.2f $swap_hold_floor] ps"
report_timing_summary swap.after

proc layout_of {master} {
  return [regsub {_ASAP7_75t_[LR]$} $master {}]
}
set out [open $report_dir/swap.cells.rpt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {$master_before($name) eq $now} continue
  if {[layout_of $master_before($name)] ne [layout_of $now]} {
    fail "swap: $name changed from $master_before($name) to $now, another layout"
  }
  puts $out "swapped $name $master_before($name) $now"
  incr count
}
close $out
set out [open $report_dir/swap.summary.rpt w]
puts $out "cells_swapped $count"
close $out
write_stage swap
