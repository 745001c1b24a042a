# scan chains reordered on the built clock tree

# flop or scan_in port that feeds a scan input, through buffers
proc scan_source {si} {
  set net [$si getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Neighbours on a chain that sit on different gated branches were 70 ps apart
# at the fast corner in run r06, and their shift paths took most of the hold
# buffers. Each chain keeps its flops and both ends. From the first flop on,
# the next is the nearest one, within a window of the old order, on the same
# clock net, where the derates cost nothing. Failing that, it is the nearest
# whose clock arrives no later than the current one's plus the tolerance, and
# failing that the earliest clocked one of the window.
proc reorder_scan_chains {tolerance window report} {
  set block [ord::get_db_block]
  array set next {}
  set heads {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set source [scan_source [$inst findITerm SI]]
    if {![llength $source]} {
      fail "scan order: no source found for the scan input of [$inst getName]"
    }
    lassign $source kind from
    if {$kind eq "port"} {
      lappend heads $inst
    } elseif {[info exists next($from)]} {
      fail "scan order: [$from getName] feeds two scan inputs"
    } else {
      set next($from) $inst
    }
  }

  set out [open $report w]
  puts $out "chain length links_over_tolerance_before links_over_tolerance_after wire_before_um wire_after_um"
  set placed 0
  set changed 0
  foreach head $heads {
    set order [list $head]
    while {[info exists next([lindex $order end])]} {
      lappend order $next([lindex $order end])
    }
    incr placed [llength $order]

    # location and fast-corner arrival of each flop
    foreach inst $order {
      set location($inst) [$inst getLocation]
      set leaf($inst) [[[$inst findITerm CLK] getNet] getName]
      set arrivals [clock_arrivals [sta::find_pin "[$inst getName]/CLK"]]
      if {![dict exists $arrivals {core_clk fast min}]} {
        fail "scan order: no fast arrival at [$inst getName]/CLK"
      }
      set arrival($inst) [dict get $arrivals {core_clk fast min}]
    }

    set reordered [list [lindex $order 0]]
    set current [lindex $order 0]
    set middle [lrange $order 1 end-1]
    for {set start 0} {$start < [llength $middle]} {incr start $window} {
      set remaining [lrange $middle $start [expr {$start + $window - 1}]]
      while {[llength $remaining]} {
        lassign $location($current) x y
        set best ""
        set best_rank {}
        set earliest ""
        foreach inst $remaining {
          if {$earliest eq "" || $arrival($inst) < $arrival($earliest)} {
            set earliest $inst
          }
          set other [expr {$leaf($inst) ne $leaf($current)}]
          if {$other && $arrival($inst) > $arrival($current) + $tolerance} continue
          lassign $location($inst) u v
          set rank [list $other [expr {abs($u - $x) + abs($v - $y)}]]
          if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
              ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
            set best $inst
            set best_rank $rank
          }
        }
        if {$best eq ""} {
          set best $earliest
        }
        lappend reordered $best
        set remaining [lsearch -all -inline -not -exact $remaining $best]
        set current $best
      }
    }
    lappend reordered [lindex $order end]

    # figures of the chain before and after
    set figures {}
    foreach list [list $order $reordered] {
      set over 0
      set wire 0
      foreach from [lrange $list 0 end-1] to [lrange $list 1 end] {
        if {$arrival($to) > $arrival($from) + $tolerance} {
          incr over
        }
        lassign $location($from) x y
        lassign $location($to) u v
        set wire [expr {$wire + abs($u - $x) + abs($v - $y)}]
      }
      lappend figures $over [format %.1f [expr {$wire / 1000.0}]]
    }
    set index [string trim [string range [lindex [scan_source [$head findITerm SI]] 1] 8 end] \]]
    puts $out "$index [llength $order] [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3]"

    # new links: each scan input straight onto the previous flop's output
    foreach from [lrange $reordered 0 end-1] to [lrange $reordered 1 end] {
      if {[info exists next($from)] && $next($from) eq $to} continue
      set si [$to findITerm SI]
      $si disconnect
      $si connect [[$from findITerm QN] getNet]
      incr changed
    }
  }
  close $out
  if {$placed != [llength $flops]} {
    fail "scan order: [llength $flops] scan flops, [expr {$placed}] on chains from scan_in"
  }

  # buffers left without a load
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "scan order: [llength $heads] chains, $changed scan inputs moved, $removed buffers removed"
}

# A hop between neighbours of a chain that is longer than the limit gets a
# buffer half way, on the scan input alone. The scan flops (SDFHx1) are the
# weakest drivers on the die: in run r08 one of them drove a hop of 101 um
# that the reordering above had made (QN of u_edit_control.u_edit_p10.
# g_lane[7].lane_q[7] into the SI of u_rewrite.u_stage1.g_lane[2].
# lane_q[11]) at 354 ps on its extracted wires, against the limit of 320,
# while its placement estimate read 253 ps and so no repair took it.
proc buffer_long_hops {limit_um cell report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "scan hops: no master $cell"
  }
  set units [$block getDbUnitsPerMicron]
  set out [open $report w]
  puts $out "buffer from to length_um"
  set count 0
  set links 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set source [$si getNet]
    if {$source eq "NULL"} {
      fail "scan hops: [$inst getName] has no scan input"
    }
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" ||
        ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    incr links
    set from [$driver getInst]
    lassign [$from getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $limit_um * $units} continue
    set name scan_hop_$count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $si disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $si connect $net
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    puts $out "$name [$from getName] [$inst getName] [format %.1f [expr {double($length) / $units}]]"
    incr count
  }
  close $out
  if {!$links} {
    fail "scan hops: no scan input is fed straight by a scan flop"
  }
  puts "scan hops: $count of $links flop-to-flop links over $limit_um um buffered"
}
