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
# the router no room at the new pins. Returns the last round's marker count
# and the nets routed.
proc route_in_rounds {nets passes label rounds} {
  global flow_dir
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [route_held $nets $passes $label.$round]
    puts "$label: round $round routed [dict size $nets] nets and left $markers markers"
    if {$markers == 0} break
    set added 0
    dict for {name net} [marker_nets [read_router_markers $flow_dir/$label.$round.held.wires.drc.rpt] $block] {
      if {![dict exists $nets $name]} {
        dict set nets $name 1
        incr added
      }
    }
    if {!$added} break
  }
  return [list $markers $nets]
}
