# The signal nets of the cells within margin_um of a marker, clock and supply
# nets and nets of more than 30 pins left out
proc marker_neighbour_nets {markers block margin_um} {
  set boxes {}
  foreach marker $markers {
    lassign [dict get $marker bbox] x1 y1 x2 y2
    lappend boxes [list [dbu [expr {$x1 - $margin_um}]] [dbu [expr {$y1 - $margin_um}]] \
      [dbu [expr {$x2 + $margin_um}]] [dbu [expr {$y2 + $margin_um}]]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 30} continue
      set clocked 0
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# places and pins of every cell, and pins of every net, before a change
proc snapshot {} {
  global placed pins_before
  array unset placed
  array unset pins_before
  foreach inst [[ord::get_db_block] getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells go to their targets and are legalized with every other cell
# locked. The fill goes first, and every filler that no new cell covers then
# returns under its own name and place, so that only the fill under new cells
# counts as removed. Returns the removed fill as name and master pairs.
proc legalize_new {cells targets label} {
  global placed detail_padding
  upvar $targets target
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers

  array set new {}
  foreach inst $cells {
    set new([$inst getName]) 1
    lassign $target([$inst getName]) x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set lost {}
  set restored 0
  array set spans {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  foreach entry $fill {
    lassign $entry name master location orient
    set lib_master [$db findMaster $master]
    lassign $location x y
    set covered 0
    if {[info exists spans($y)]} {
      foreach span $spans($y) {
        if {$x < [lindex $span 1] && $x + [$lib_master getWidth] > [lindex $span 0]} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      lappend lost [list $name $master]
      continue
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "$label: [llength $cells] new cells legalized, $restored fill cells restored, [llength $lost] under new cells"
  global_connect
  check_supply_pins
  if {[catch {check_placement -verbose} message]} {
    fail "$label: check_placement: $message"
  }

  # no cell of the snapshot may have moved
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed($name)] || [info exists new($name)]} continue
    if {[lrange $placed($name) 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    fail "$label: [llength $moved] cells moved, first [lrange $moved 0 4]"
  }
  return $lost
}

# signal nets whose pins changed since the snapshot, new nets among them
proc touched_nets {} {
  global pins_before
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      lappend touched $name
    }
  }
  return [lsort $touched]
}

# The held route of a change's nets, in rounds: the held nets that a round's
# markers name join the nets routed in the next, since their fixed wires left
# the router no room at the new pins, and so do the nets of the cells beside
# each marker. In run r16 the marker nets alone took round 2 from 263 markers
# to 11, and round 3 from 11 to 12 with seven nets added: the nets beside a
# marker hold the tracks that its own nets would need. Returns the last round's marker count
# and the nets routed.
proc route_in_rounds {nets passes label rounds} {
  global flow_dir
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [route_held $nets $passes $label.$round]
    puts "$label: round $round routed [dict size $nets] nets and left $markers markers"
    if {$markers == 0} break
    set added 0
    set markers_read [read_router_markers $flow_dir/$label.$round.held.wires.drc.rpt]
    set named [marker_nets $markers_read $block]
    dict for {name net} [dict merge $named [marker_neighbour_nets $markers_read $block 1.0]] {
      if {![dict exists $nets $name]} {
        dict set nets $name 1
        incr added
      }
    }
    puts "$label: round $round adds $added nets for round [expr {$round + 1}]"
    if {!$added} break
  }
  return [list $markers $nets]
}

# Targets spread over bins of the core, so that no small area takes more new
# cells than its free sites and held wires leave room for. In run r16 the held
# route's last markers lay where 49 to 93 new cells had gone into 100 um2 of
# core, each cell at the mean place of its neighbours. Each cell, in order of
# name, takes the bin nearest its target that has room: at most max_cells new
# cells a bin, and new cell area at most free_share of the bin's fill area.
# The target then moves to the nearest point of that bin a fifth of a bin
# inside its edges. Returns the largest
# distance that a target moved, in um.
proc spread_targets {cells targets bin_um max_cells free_share} {
  upvar $targets target
  set block [ord::get_db_block]
  set bin [dbu $bin_um]
  # a target a fifth of a bin inside its edge, so that legalization keeps the
  # cell in its bin
  set inset [expr {$bin / 5}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
  set rows [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]
  array set room {}
  array set count {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] - $x0) / $bin}],[expr {([$box yMin] - $y0) / $bin}]
    if {![info exists room($key)]} {
      set room($key) 0.0
    }
    set room($key) [expr {$room($key) + $free_share * [$box getDX] * double([$box getDY])}]
  }
  set largest 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    lassign $target($name) x y
    set column [expr {max(0, min($columns - 1, ($x - $x0) / $bin))}]
    set row [expr {max(0, min($rows - 1, ($y - $y0) / $bin))}]
    set best {}
    for {set radius 0} {$radius < max($columns, $rows)} {incr radius} {
      # a bin found at this radius may still lose to one a ring further out
      if {[llength $best] && [lindex $best 0] < ($radius - 1) * $bin} break
      for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
        for {set j [expr {$row - $radius}]} {$j <= $row + $radius} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $radius} continue
          if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows} continue
          set key $i,$j
          if {![info exists room($key)] || $room($key) < $area} continue
          if {[info exists count($key)] && $count($key) >= $max_cells} continue
          set nx [expr {max($x0 + $i * $bin + $inset, min($x0 + ($i + 1) * $bin - $inset, $x))}]
          set ny [expr {max($y0 + $j * $bin + $inset, min($y0 + ($j + 1) * $bin - $inset, $y))}]
          set distance [expr {abs($nx - $x) + abs($ny - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $key $nx $ny]
          }
        }
      }
    }
    if {![llength $best]} {
      fail "spread: no bin has room for $name"
    }
    lassign $best distance key nx ny
    set room($key) [expr {$room($key) - $area}]
    incr count($key)
    set target($name) [list $nx $ny]
    set largest [expr {max($largest, $distance)}]
  }
  set crowded [lsort -integer -decreasing [lmap key [array names count] {set count($key)}]]
  puts "spread: [llength $cells] targets in [array size count] bins of $bin_um um, at most [lindex $crowded 0] a bin, largest move [format %.1f [microns $largest]] um"
  return [microns $largest]
}
