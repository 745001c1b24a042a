source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/flow/scan_order.tcl
source $::env(PROJECT_DIR)/eco/ttl/scan_links.tcl
source $::env(PROJECT_DIR)/eco/ttl/placement.tcl

clear_reports patch
read_corners
read_db $::env(TTL_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# clock arrivals of the release's scan flops, earliest, on its extracted wires
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
if {[info exists ::env(TTL_START_SPEF)] && $::env(TTL_START_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TTL_START_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
array set arrival {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $pin] != 1} {
    fail "patch: no clock pin found for [$inst getName]"
  }
  set arrival([$inst getName]) [get_property $pin arrival_min_rise]
}
puts "patch: clock arrivals of [array size arrival] scan flops"

# the release as it stands
snapshot
array set released [array get placed]

# reading the patch
proc net_of {words line} {
  set block [ord::get_db_block]
  switch -- [lindex $words 0] {
    new {
      set net [$block findNet [lindex $words 1]]
    }
    inst {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        fail "patch: no instance [lindex $words 1] in the release ($line)"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "patch: [lindex $words 1]/[lindex $words 2] has no net in the release ($line)"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "patch: no port [lindex $words 1] ($line)"
      }
      set net [$bterm getNet]
    }
    default {
      fail "patch: not a net reference: $line"
    }
  }
  if {$net eq "NULL"} {
    fail "patch: net not found: $line"
  }
  return $net
}

set in [open $::env(TTL_PATCH)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set new_cells {}
set new_registers {}
set rewired {}
set old_d_nets {}
array set clock_gate {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        fail "patch: net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    cell - register {
      lassign $words kind name master
      if {[$block findInst $name] ne "NULL"} {
        fail "patch: instance $name exists already"
      }
      # new registers are scan flops of like drive and flavour
      if {$kind eq "register"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
          fail "patch: register $name is a $master"
        }
        set master SDFHx${drive}_ASAP7_75t_$flavour
      }
      set lib_master [$db findMaster $master]
      if {$lib_master eq "NULL" || [string match *SL* [regsub {_ASAP7_75t_} $master _]]} {
        fail "patch: no master $master for $name"
      }
      set inst [odb::dbInst_create $block $lib_master $name]
      lappend new_cells $inst
      if {$kind eq "register"} {
        lappend new_registers $inst
      }
    }
    pin {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        fail "patch: pin of an instance not created: $line"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} {
        fail "patch: no pin [lindex $words 2] on [lindex $words 1]"
      }
      $iterm connect [net_of [lrange $words 3 end] $line]
    }
    rewire {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL" || ![info exists released([lindex $words 1])]} {
        fail "patch: rewired register [lindex $words 1] is not in the release"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      set net [net_of [lrange $words 3 end] $line]
      set old [$iterm getNet]
      if {$old ne $net} {
        $iterm disconnect
        $iterm connect $net
        lappend old_d_nets $old
        lappend rewired $inst
      }
    }
    clock {
      set clock_gate([lindex $words 1]) [lindex $words 2]
    }
    default {
      fail "patch: unknown line: $line"
    }
  }
}
puts "patch: [llength $new_cells] cells created ([llength $new_registers] registers), [llength $rewired] registers rewired"

# gates left without loads, swept back to their inputs
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
set pending $old_d_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[has_loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|TAP|fakeram)} $master] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set outputs_used 1
      }
    }
    if {$outputs_used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "patch: [llength $removed] gates without loads removed, $nets_removed nets with them"

# Placement targets: the mean of the released cells that each new cell
# connects to, then of its new neighbours too, a few passes over the patch.
array set target {}
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists target([$neighbour getName])]} {
          lassign $target([$neighbour getName]) x y
        } elseif {[info exists released([$neighbour getName])]} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set target([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![info exists target([$inst getName])]} {
    fail "patch: [$inst getName] connects to nothing placed"
  }
}
# In run r16 the held route's last markers lay where 66 to 93 new cells had
# gone into 100 um2, in the release's two most crowded areas; at most 5 new
# cells a 5 um bin is 20 in 100 um2.
set spread_move [spread_targets $new_cells target 5 5 0.4]

# clock branches below a clock gate: every net of its tree that clocks a
# scan flop, with those flops
proc clock_leaves {gate} {
  set leaves {}
  set root [[$gate findITerm GCLK] getNet]
  if {$root eq "NULL"} {
    fail "patch: clock gate [$gate getName] drives nothing"
  }
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

# chains as they stand, each from its scan_in port
set heads {}
array set next {}
array set chain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
  set source [scan_source [$inst findITerm SI]]
  if {![llength $source]} {
    fail "patch: no scan source for [[$inst findITerm SI] getName]"
  }
  lassign $source kind from
  if {$kind eq "port"} {
    if {![regexp {^scan_in\[(\d+)\]$} $from -> index]} {
      fail "patch: chain head on port $from"
    }
    dict set heads $index $inst
  } else {
    set next([$from getName]) $inst
  }
}
array set length {}
dict for {index head} $heads {
  set count 0
  for {set inst $head} {1} {set inst $next([$inst getName])} {
    set chain_of([$inst getName]) $index
    incr count
    if {![info exists next([$inst getName])]} break
  }
  set length($index) $count
}
set chain_count [dict size $heads]
puts "patch: $chain_count chains, lengths [lsort -integer -unique [lmap index [dict keys $heads] {set length($index)}]]"

# New registers are linked into the chains one at a time, always into one of
# the shortest, so that the chains stay within one flop of each other. Each
# is clocked by a branch of its own clock gate and shifts right after an
# anchor flop of that chain: one on the same branch, or one clocked at most
# 10 ps after it at the fast corner. Of all such pairs the one nearest the
# register's place goes first. The anchor's old link, with any delay buffers,
# then leaves the new register, from a clock no later than the anchor's.
set scan_clock_tolerance 10.0

# each branch of a gate, with the mean clock arrival and place of its flops
proc clock_branches {gate} {
  global arrival
  set branches {}
  foreach leaf [clock_leaves $gate] {
    lassign $leaf net flops
    set sum 0.0
    set sum_x 0
    set sum_y 0
    set count 0
    foreach flop $flops {
      if {![info exists arrival([$flop getName])]} continue
      set sum [expr {$sum + $arrival([$flop getName])}]
      lassign [centre $flop] fx fy
      incr sum_x $fx
      incr sum_y $fy
      incr count
    }
    if {$count} {
      lappend branches [list $net [expr {$sum / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $branches
}

# For each new register and chain, the nearest allowed anchor and branch:
# the cost adds the anchor's distance from the register and the branch's.
array set choice {}
foreach inst $new_registers {
  set name [$inst getName]
  set gate [$block findInst $clock_gate($name)]
  if {$gate eq "NULL"} {
    fail "patch: clock gate $clock_gate($name) of $name is not in the release"
  }
  set branches [clock_branches $gate]
  if {![llength $branches]} {
    fail "patch: clock gate $clock_gate($name) of $name clocks no scan flop"
  }
  lassign $target($name) x y
  foreach flop_name [array names chain_of] {
    set chain $chain_of($flop_name)
    set flop [$block findInst $flop_name]
    lassign [centre $flop] fx fy
    set flop_net [[$flop findITerm CLK] getNet]
    foreach branch $branches {
      lassign $branch net branch_arrival bx by
      set late [expr {$arrival($flop_name) - $branch_arrival}]
      if {$net ne $flop_net && ($late < 0 || $late > $scan_clock_tolerance)} continue
      set cost [expr {abs($fx - $x) + abs($fy - $y) + abs($bx - $x) + abs($by - $y)}]
      if {![info exists choice($name,$chain)] || $cost < [lindex $choice($name,$chain) 0]} {
        set choice($name,$chain) [list $cost $flop $net $late]
      }
    }
  }
}

set scan_link_limit 30
set scan_buffer_cell BUFx2_ASAP7_75t_R
proc scan_buffer {from to place} {
  global scan_buffer_cell target
  set block [ord::get_db_block]
  set name ttl_scan_buffer_[llength [array names target ttl_scan_buffer_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $to connect $net
  set target($name) $place
  return $buffer
}

set anchor_loads [dict create]
set scan_report [open $report_dir/patch.scan.rpt w]
puts $scan_report "register chain after clock_net late_ps cost_um"
set waiting [lmap inst $new_registers {$inst getName}]
while {[llength $waiting]} {
  set shortest [tcl::mathfunc::min {*}[lmap index [dict keys $heads] {set length($index)}]]
  set best {}
  foreach name $waiting {
    dict for {chain head} $heads {
      if {$length($chain) != $shortest || ![info exists choice($name,$chain)]} continue
      if {![llength $best] || [lindex $choice($name,$chain) 0] < [lindex $best 0]} {
        set best [list {*}$choice($name,$chain) $name $chain]
      }
    }
  }
  if {![llength $best]} {
    fail "patch: no allowed anchor on a chain of $shortest flops for any of [llength $waiting] registers, first [lindex $waiting 0]"
  }
  lassign $best cost anchor clock_net late name chain
  if {![dict exists $anchor_loads [$anchor getName]]} {
    dict set anchor_loads [$anchor getName] [lmap iterm [functional_loads $anchor] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
  }
  set inst [$block findInst $name]
  set waiting [lsearch -all -inline -not -exact $waiting $name]

  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
  set link [scan_link $anchor]
  $link disconnect
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block ttl_scan_[regsub -all {\W} $name _]]
  }

  # A link longer than the limit gets a buffer at each end, so that the long
  # wires hang on scan buffers and not on the two flops' functional outputs.
  lassign [centre $anchor] ax ay
  lassign $target($name) x y
  if {abs($ax - $x) + abs($ay - $y) > [dbu $scan_link_limit]} {
    set into [scan_buffer [[$anchor findITerm QN] getNet] [$inst findITerm SI] [list $ax $ay]]
    set out_of [scan_buffer [$qn getNet] $link [list $x $y]]
    lappend new_cells $into $out_of
    puts $scan_report "buffers [$into getName] [$out_of getName]"
  } else {
    [$inst findITerm SI] connect [[$anchor findITerm QN] getNet]
    $link connect [$qn getNet]
  }
  if {[info exists next([$anchor getName])]} {
    set next($name) $next([$anchor getName])
  }
  set next([$anchor getName]) $inst
  set chain_of($name) $chain
  incr length($chain)
  puts $scan_report "$name $chain [$anchor getName] [$clock_net getName] [format %.1f $late] [format %.1f [microns $cost]]"
}
close $scan_report
check_functional_loads $anchor_loads
puts "patch: the functional loads of [dict size $anchor_loads] anchor flops keep their drivers after the scan links"

# new cells at their targets, legalized with every released cell locked
set lost_fill [legalize_new $new_cells target patch]

# nets whose pins changed, to be routed again or for the first time
set touched [touched_nets]
set out [open $report_dir/patch.nets.rpt w]
puts $out [join $touched \n]
close $out

set out [open $report_dir/patch.cells.rpt w]
foreach inst $new_cells {
  puts $out "added [$inst getName] [[$inst getMaster] getName] [format %.3f [microns [lindex [centre $inst] 0]]] [format %.3f [microns [lindex [centre $inst] 1]]]"
}
foreach entry $removed {
  puts $out "removed [join $entry]"
}
foreach entry $lost_fill {
  puts $out "removed_fill [join $entry]"
}
close $out

set out [open $report_dir/patch.summary.rpt w]
puts $out "cells_added [llength $new_cells]"
puts $out "registers_added [llength $new_registers]"
puts $out "registers_rewired [llength $rewired]"
puts $out "gates_removed [llength $removed]"
puts $out "fill_removed [llength $lost_fill]"
puts $out "nets_touched [llength $touched]"
close $out
puts "patch: [llength $touched] nets touched"

# chain lengths for the scan shift check
set out [open $report_dir/scan.chains.rpt w]
puts $out "chain length inverting first last"
foreach index [lsort -integer [dict keys $heads]] {
  set head [dict get $heads $index]
  set last $head
  while {[info exists next([$last getName])]} {
    set last $next([$last getName])
  }
  puts $out "$index $length($index) [expr {$length($index) % 2}] [$head getName] [$last getName]"
}
close $out

write_stage patch
