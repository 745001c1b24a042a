source $::env(PROJECT_DIR)/flow/backend.tcl

# one round a session, reading the previous round's database and SPEF
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
read_corners
read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# the incremental router keeps the route stage's layers and reserves
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layers adjustment} {M2 0.6 M3 0.45 M4-M7 0.2} {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_placement_padding -global -left $detail_padding -right $detail_padding

proc extract_and_report {label} {
  global flow_dir platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$label.spef
  }
  report_round $label
}

# timing, and the slew misses that a round also mends
proc report_round {label} {
  global report_dir
  report_timing_summary $label
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$label.electrical.rpt
  set out [open $report_dir/$label.timing.rpt a]
  puts $out "max_slew_violations [sta::max_slew_violation_count]"
  close $out
}

# cells, masters and connections before a round
proc snapshot {} {
  global block placement connections wired
  array unset placement
  array unset connections
  array unset wired
  foreach inst [$block getInsts] {
    set placement([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set wired([$net getName]) 1
    }
    set connections([$net getName]) [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
}

# RVT cells on the worst setup paths take their LVT twin, pass by pass, until
# the paths reach the target or hold no RVT cell, and no swap may take hold
# below its floor. The wires stay, and so do their extracted parasitics.
proc swap_to_lvt {target hold_floor passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # the cells first, since a swap retimes the design and frees the paths
    # (reading a freed path crashed the session)
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend cells [$pin instance]
        }
      }
    }
    set count 0
    foreach inst [lsort -unique $cells] {
      set cell [[$inst liberty_cell] name]
      if {![regexp {^(.*)_ASAP7_75t_R$} $cell -> base] || [regexp {^(ICG|SDF|DFF|TAP|FILL|DECAP)} $base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
      if {![llength $twin]} continue
      replace_cell $inst [lindex $twin 0]
      if {[sta::worst_slack -min -scene fast] < $hold_floor} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        continue
      }
      incr count
    }
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# A cell whose load misses the slew limit takes the smallest stronger size of
# its family that leaves a quarter of the limit to the rerouted wire, unless
# that takes hold below its floor. In run r07 the scan_en delay buffer of the
# shift stage (BUFx2 into 51 pins) was one of four such drivers.
proc upsize_slew_drivers {hold_floor reroute} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      fail "slew miss on $name, a pin that the timer cannot find again"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [$driver instance]
      dict set drivers [get_full_name $inst] [list $inst $net $limit]
    }
  }
  set upsized 0
  dict for {name entry} $drivers {
    lassign $entry inst net limit
    set master [get_property $inst ref_name]
    if {![regexp {^(.*x)(p?[0-9]+(p[0-9]+)?)f?_ASAP7_75t_([LR])$} $master -> family drive - flavour]} {
      fail "slew miss on [get_full_name $net], driven by $name ($master), a cell without sizes"
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$reroute} {
      set sizes [stronger_sizes $master $family [drive_strength $drive] $flavour]
    } else {
      set sizes [get_lib_cells -quiet */[regsub {_R$} $master _L]]
      if {$flavour ne "R" || ![llength $sizes]} {
        puts "eco: slew miss on [get_full_name $net], driven by $name ($master), needs a new size and so a reroute"
        continue
      }
    }
    foreach cell [lrange $sizes 0 end] {
      replace_cell $inst $cell
      set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
      if {$worst <= 0.75 * $limit} break
    }
    if {[sta::worst_slack -min -scene fast] < $hold_floor} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      puts "eco: [get_full_name $net] keeps $name as $master, a stronger size takes hold below [format %.1f $hold_floor] ps"
      continue
    }
    puts "eco: [get_full_name $net] driven by $name, $master to [get_property $inst ref_name], worst slew [format %.1f $worst] ps"
    incr upsized
  }
  return $upsized
}

# sizes are written 2, p5 or 1p5
proc drive_strength {size} {
  return [string map {p .} [regsub {^p} $size 0p]]
}

# the family's larger sizes of one flavour, weakest first. A size that the
# flow bars is taken only under a bar that holds the driver too (SDF*).
proc stronger_sizes {master family drive flavour} {
  global dont_use_cells
  set sizes {}
  foreach name [lsort -unique [lmap cell [get_lib_cells -quiet */${family}*_ASAP7_75t_$flavour] {get_property $cell name}]] {
    if {![regexp "^[string map {. \\.} $family](p?\[0-9\]+(p\[0-9\]+)?)f?_ASAP7_75t_$flavour\$" $name -> size]} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name] && ![string match $pattern $master]} {
        set barred 1
      }
    }
    set strength [drive_strength $size]
    if {!$barred && $strength > $drive} {
      lappend sizes [list $strength [lindex [get_lib_cells */$name] 0]]
    }
  }
  return [lmap entry [lsort -real -index 0 $sizes] {lindex $entry 1}]
}

# Hold by flavour: LVT cells on the worst hold paths, the launching register
# included and the capturing one left out, take their RVT twin, pass by pass,
# and no swap may take setup below its floor.
proc swap_to_rvt {target setup_floor passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set cells {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $target] {
      foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend cells [$pin instance]
        }
      }
    }
    set count 0
    foreach inst [lsort -unique $cells] {
      set cell [[$inst liberty_cell] name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base] || [regexp {^(ICG|TAP|FILL|DECAP)} $base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      if {![llength $twin]} continue
      replace_cell $inst [lindex $twin 0]
      if {[sta::worst_slack -max -scene slow] < $setup_floor} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        continue
      }
      incr count
    }
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# Setup by clock flavour: where a setup miss is left once its data path is
# all LVT, the LVT clock buffer that drives the capturing register (or the one
# above it) takes its RVT twin, which delays that register's clock by a few ps.
# A swap stays only if the total negative setup slack improves, the worst
# setup slack gets no worse and hold stays at or above its floor. In run r10
# the checksum path missed by 0.35 ps with every data cell LVT and its launch
# clock 76 ps after its capture clock. Same layout, so no wire changes.
proc delay_capture_clocks {target hold_floor passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    if {[sta::worst_slack -max -scene slow] >= $target} break
    set registers {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
        -endpoint_path_count 1 -slack_max $target] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      lappend registers [get_full_name [$pin instance]]
    }
    set count 0
    foreach name [lsort -unique $registers] {
      set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
      if {[llength $clock_pin] != 1} continue
      for {set level 0} {$level < 2} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set inst [$driver instance]
        set cell [get_property $inst ref_name]
        set input [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
        if {![regexp {^((BUF|ICG)[^_]*)_ASAP7_75t_L$} $cell -> base]} {
          set clock_pin $input
          continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
        if {![llength $twin]} break
        set wns [sta::worst_slack -max -scene slow]
        set tns [sta::total_negative_slack -max -scene slow]
        replace_cell $inst [lindex $twin 0]
        if {[sta::total_negative_slack -max -scene slow] > $tns + 1e-3 &&
            [sta::worst_slack -max -scene slow] >= $wns &&
            [sta::worst_slack -min -scene fast] >= $hold_floor} {
          puts "eco: clock of $name later, [get_full_name $inst] $cell to ${base}_ASAP7_75t_R"
          incr count
          break
        }
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        if {[regexp {^ICG} $base]} {
          set clock_pin [get_pins [string map {[ \\[ ] \\]} [get_full_name $inst]]/CLK]
        } else {
          set clock_pin $input
        }
      }
    }
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# masters of one layout, the flavour left out
proc layout_of {master} {
  return [regsub {_ASAP7_75t_[LR]$} $master {}]
}

# a net is routed again when a pin was added or removed, or a cell on it
# moved or changed size, since a resized cell's pins lie elsewhere
proc touched_nets {} {
  global block placement connections
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set changed [expr {![info exists connections($name)] || $connections($name) ne $pins}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set now [list [$inst getLocation] [$inst getOrient] [layout_of [[$inst getMaster] getName]]]
      set changed [expr {![info exists placement([$inst getName])] ||
                         [lreplace $placement([$inst getName]) 2 2 [layout_of [lindex $placement([$inst getName]) 2]]] ne $now}]
    }
    if {$changed} {
      lappend nets $net
    }
  }
  return $nets
}

# Hold is repaired past zero because sign-off's fast corner read 3.3 ps below
# the flow's own extraction in run r06. Setup keeps a little in hand for the
# rerouted nets, which the repair sees only as global routes.
set eco_setup_margin 3
set eco_hold_margin 8
set route_passes 24

# Rerouting rounds are off unless ECO_REROUTE is 1. In run r08 the detailed
# router took a round's 108 changed nets over the whole die, kept 1,657
# markers (M1 and M2 spacing) after its second pass and stopped in its third
# with DRT-1231 on an untouched scan enable pin, 92 minutes in. Without it a
# round changes flavours only: hold and setup swaps, and slew drivers take
# their LVT twin.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "1"}]

# Repair on the extracted wires. Only a rerouting round opens the global
# router's incremental mode: its end removed the detailed wires of every net
# on a swapped cell in run r08 (85 nets), which read as faster paths.
if {$reroute} {
  global_route -start_incremental
  estimate_parasitics -global_routing
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$input.spef
}
report_round eco.round$round.before
snapshot
set count_before [llength [$block getInsts]]

# An LVT and an RVT cell of one size share their layout, so a flavour swap
# needs no new wires. Setup tries that first, and other moves only if it
# falls short. Hold is repaired only while it misses the stage's target.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
# Hold goes first, through the resizer. Slew drivers and setup then change
# cells in place, which leaves the estimator's view of their pins stale
# (EST-0104 in run r07), so no resizer command may follow.
if {$reroute && [sta::worst_slack -min -scene fast] < $hold_target} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set slowed [swap_to_rvt $hold_target [expr {min($setup_target, [sta::worst_slack -max -scene slow])}] 20]
puts "eco round $round: $slowed cells swapped from LVT to RVT"
set upsized [upsize_slew_drivers [expr {min($hold_target, [sta::worst_slack -min -scene fast])}] $reroute]
puts "eco round $round: $upsized slew drivers upsized"
set swapped [swap_to_lvt [expr {$setup_target + $eco_setup_margin}] [expr {min($hold_target, [sta::worst_slack -min -scene fast])}] 20]
puts "eco round $round: $swapped cells swapped from RVT to LVT"
set delayed [delay_capture_clocks $setup_target [expr {min($hold_target, [sta::worst_slack -min -scene fast])}] 5]
puts "eco round $round: $delayed clock cells swapped from LVT to RVT"

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placement($name)] && [layout_of [lindex $placement($name) 2]] eq [layout_of [[$inst getMaster] getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# wires of the touched nets go, and the router lays them again
set nets [touched_nets]
if {!$reroute && [llength $nets]} {
  fail "eco round $round: [llength $nets] nets changed in a round without rerouting"
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placement($name)] && [lindex $placement($name) 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - $count_before}]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco round $round: $added cells added, $resized resized, wires of [llength $nets] nets removed"
if {$reroute} {
  global_route -end_incremental -congestion_report_file $report_dir/eco.round$round.congestion.rpt
}
global_connect
check_supply_pins

# flavour swaps alone leave every wire in place
set violations 0
if {[llength $nets]} {
  detailed_route -output_drc $report_dir/eco.round$round.drc.rpt -droute_end_iter $route_passes -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    fail "eco round $round: $violations DRC violations, see $report_dir/eco.round$round.drc.rpt"
  }
}

# every net that had a wire keeps one
set lost {}
foreach net [$block getNets] {
  if {[info exists wired([$net getName])] && [$net getWire] eq "NULL"} {
    lappend lost [$net getName]
  }
}
if {[llength $lost]} {
  fail "eco round $round: [llength $lost] nets lost their wires, [lrange $lost 0 4]"
}

# the database is written ahead of extraction, which drops the router's patches
write_db $flow_dir/eco.round$round.odb.new
extract_and_report eco.round$round
set out [open $report_dir/eco.round$round.changes.rpt w]
puts $out "cells_added $added"
puts $out "cells_resized $resized"
puts $out "nets_rerouted [llength $nets]"
puts $out "drc_violations $violations"
close $out
file rename -force $flow_dir/eco.round$round.odb.new $flow_dir/eco.round$round.odb
