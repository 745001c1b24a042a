source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/eco/ttl/held.tcl
source $::env(PROJECT_DIR)/eco/ttl/placement.tcl
source $::env(PROJECT_DIR)/eco/ttl/flavour.tcl
source $::env(PROJECT_DIR)/eco/ttl/rounds.tcl

clear_reports repair
read_stage route
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# the patch's cells, which alone may change size
array set patch_cell {}
set in [open $report_dir/patch.cells.rpt]
foreach line [split [string trim [read $in]] \n] {
  if {[lindex $line 0] eq "added"} {
    set patch_cell([lindex $line 1]) 1
  }
}
close $in
if {![array size patch_cell]} {
  fail "repair: no added cell in $report_dir/patch.cells.rpt"
}

# timing on the extracted wires of the routed patch
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
# the route stage's wires as extracted in a session of their own
# (eco/ttl/extract.tcl), since extraction here would change the wires that
# this stage writes back

# The resizer estimates the nets that it changes from their placement;
# every other net keeps its extracted values. (The global router's
# incremental mode holds no routes on a database read from disk: EST-0005.)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route.spef
}
set_propagated_clock [all_clocks]
check_constraints repair
report_timing_summary repair.before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair.before.electrical.rpt
snapshot

# The resizer works on every net, since a new buffer on a net with a
# released driver or load needs that cell's pin (with released cells
# dont_touch, run r17 stopped on RSZ-3006). It removes no buffer, clones no
# gate and swaps no pins. A released cell that it gave another size then goes
# back to its own, in the flavour that the resizer chose, since a wider cell
# cannot be legalized between neighbours that may not move.
# Hold is repaired past zero, as in the release's own rounds, because
# sign-off's fast corner read a few ps below the flow's extraction.
set repair_setup_margin 3
set repair_hold_margin 8
proc layout_of {master} {
  return [regsub {_ASAP7_75t_[LR]$} $master {}]
}
proc restore_released_sizes {label} {
  global placed patch_cell
  set block [ord::get_db_block]
  set restored 0
  set gone {}
  foreach name [array names placed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend gone $name
      continue
    }
    if {[info exists patch_cell($name)]} continue
    set before [lindex $placed($name) 2]
    set now [[$inst getMaster] getName]
    if {[layout_of $before] eq [layout_of $now]} continue
    regexp {_ASAP7_75t_([LR])$} $now -> flavour
    set back [get_lib_cells -quiet */[layout_of $before]_ASAP7_75t_$flavour]
    if {![llength $back]} {
      set back [get_lib_cells */$before]
    }
    # database names keep their escapes, which the timer's patterns read
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      fail "repair: the timer does not find released cell $name"
    }
    replace_cell $cell [lindex $back 0]
    incr restored
  }
  if {[llength $gone]} {
    fail "repair: $label removed [llength $gone] released cells, first [lrange $gone 0 4]"
  }
  puts "repair: $label: $restored released cells back to their own size"
  return $restored
}
# Slew is repaired to 12% under its limit (281.6 ps at SS), above release
# 1.2's worst extracted slew at sign-off (277.1 ps), so that the release's own
# nets are left alone: in run r19, repaired to the limit itself, 75 pins read
# over 320 ps at SS in sign-off, up to 356.7 ps, on nets that the patch had
# changed and the resizer had seen estimated or before the finish stage's
# routing.
set repair_slew_margin 12
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $repair_hold_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_timing_summary repair.resizer
# after the last resizer command, since a swap leaves the estimator's view of
# its pins stale (EST-0104 in the release's run r07)
set restored [restore_released_sizes resizer]
report_timing_summary repair.estimated

# What the resizer left is mended by flavour alone, on any cell, released
# ones too: setup by LVT twins, hold by RVT twins, each within the other's
# floor. No resizer command follows, since a swap leaves the estimator's view
# of its pins stale (EST-0104 in the release's run r07).
set slowed [swap_to_rvt 0 [expr {min(0, [sta::worst_slack -max -scene slow])}] 20]
set swapped [swap_to_lvt $repair_setup_margin [expr {min(0, [sta::worst_slack -min -scene fast])}] 20]
puts "repair: $slowed cells swapped from LVT to RVT, $swapped from RVT to LVT"
report_timing_summary repair.swapped

# New buffers and patch cells of a new size are legalized and their nets
# routed; a released cell may have changed flavour only.
set added {}
set new_count 0
set resized {}
array set target {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    lappend added $inst
    incr new_count
    continue
  }
  set before [lindex $placed($name) 2]
  set now [[$inst getMaster] getName]
  if {$before eq $now} continue
  lappend resized [list $name $before $now]
  if {[layout_of $before] eq [layout_of $now]} continue
  if {![info exists patch_cell($name)]} {
    fail "repair: released cell $name changed from $before to $now"
  }
  lappend added $inst
}
foreach inst $added {
  set target([$inst getName]) [centre $inst]
}
set lost_fill {}
if {[llength $added]} {
  set lost_fill [legalize_new $added target repair]
}
set nets [touched_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
set out [open $report_dir/repair.nets.rpt w]
puts $out [join $nets \n]
close $out

set markers 0
set routed {}
foreach name $nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set routed $name 1
  }
}
if {[dict size $routed]} {
  lassign [route_markers_in_rounds $routed 20 repair 6] markers routed
}
if {$markers > 0} {
  fail "repair: the held route left $markers markers, see $report_dir/repair.held.log"
}

set out [open $report_dir/repair.cells.rpt w]
foreach inst $added {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    puts $out "added $name [[$inst getMaster] getName] [format %.3f [microns [lindex [centre $inst] 0]]] [format %.3f [microns [lindex [centre $inst] 1]]]"
  }
}
foreach entry $resized {
  puts $out "resized [join $entry]"
}
foreach entry $lost_fill {
  puts $out "removed_fill [join $entry]"
}
close $out
set out [open $report_dir/repair.summary.rpt w]
puts $out "cells_added $new_count"
puts $out "cells_resized [llength $resized]"
puts $out "released_sizes_restored $restored"
puts $out "flavour_swaps_lvt_to_rvt $slowed"
puts $out "flavour_swaps_rvt_to_lvt $swapped"
puts $out "fill_removed [llength $lost_fill]"
puts $out "nets_routed [dict size $routed]"
close $out

write_db $flow_dir/repair.odb.new
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/repair.spef
}
report_timing_summary repair.after
file rename -force $flow_dir/repair.odb.new $flow_dir/repair.odb
