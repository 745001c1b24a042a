# Markers of the detailed router's checker, run afresh over the whole die, and
# a repair that routes the nets they name again: held, in a scratch session in
# which every other net's wires are fixed (route_held, flow/held_route.py), or
# whole, by the detailed router over this database (route_again).
#
# The detailed router counts its markers inside its own workers. In runs r10
# and r11 its last pass counted none, while the checker run afresh on the
# final database found one M2 corner-spacing marker on a scan_en tree net.
# On ORFS's gcd example on this kit the checker finds five markers, all at
# tile edges (below), and routing their three nets again left none, in
# 25 to 34 seconds; that example tried the reroute, not the cause.
#
# A whole-die check also reports false markers at the edges of its tiles,
# which are 7 global-routing cells square from the cell grid's origin. On run
# r12's ECO database it reported 1,148 markers: 1,147 lay within 0.05 um of a
# tile edge, and the one that did not was the marker that sign-off's routing
# check had found in r10 and r11. Routing the 392 nets of all 1,148 again
# left the router with 2,035 markers six tenths through its first pass, so
# markers at tile edges are counted and listed but their nets are not routed
# again. Sign-off's routing check, which leaves such markers out, judges
# them.
set marker_tile_cells 7
set marker_tile_tolerance 0.05

# One marker per entry: a dict with type, layer, bbox (um) and the names of
# the nets and other sources that the marker lists. Any line that is not one
# of the report's three kinds stops the flow.
proc read_router_markers {file} {
  if {![file readable $file]} {
    fail "router markers: no report $file"
  }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set markers {}
  set marker {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $marker]} {
        fail "router markers: $file line $number starts a marker before the last one has its bbox"
      }
      set marker [dict create type [string trim $type] nets {} others {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources] && [llength $marker]} {
      # names keep their escapes, so the line is split on blanks, not as a list
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict lappend marker nets [string range $source 4 end]
        } else {
          dict lappend marker others $source
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
                $line -> x1 y1 x2 y2 layer] && [llength $marker]} {
      dict set marker bbox [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      fail "router markers: $file line $number not understood: $line"
    }
  }
  if {[llength $marker]} {
    fail "router markers: $file ends inside a marker"
  }
  return $markers
}

# whether the span from low to high (um) comes within the tolerance of a tile
# edge, on tiles of the given size from the origin
proc span_at_tile_edge {origin tile tolerance low high} {
  set first [expr {int(floor(($low - $tolerance - $origin) / $tile))}]
  for {set k $first} {$k <= $first + 2} {incr k} {
    set edge [expr {$origin + $k * $tile}]
    if {$edge >= $low - $tolerance && $edge <= $high + $tolerance} {
      return 1
    }
  }
  return 0
}

# whether a marker's box lies within the tolerance of a tile edge
proc marker_at_tile_edge {marker block} {
  global marker_tile_cells marker_tile_tolerance
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "router markers: the database has no global-routing cell grid"
  }
  lassign [dict get $marker bbox] x1 y1 x2 y2
  foreach cells [list [$grid getGridX] [$grid getGridY]] low [list $x1 $y1] high [list $x2 $y2] {
    if {[llength $cells] < 2} {
      fail "router markers: the global-routing cell grid has fewer than two lines"
    }
    set origin [expr {[lindex $cells 0] / double($dbu)}]
    set tile [expr {([lindex $cells 1] - [lindex $cells 0]) * $marker_tile_cells / double($dbu)}]
    if {[span_at_tile_edge $origin $tile $marker_tile_tolerance $low $high]} {
      return 1
    }
  }
  return 0
}

# the signal nets that the markers name; supply nets and sources that are no
# net (cells, pins, obstructions) cannot be routed again and are listed
proc marker_nets {markers block} {
  set nets {}
  foreach marker $markers {
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "router markers: the marker names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      dict set nets $name $net
    }
  }
  return $nets
}

# The detailed router, kept from the nets whose wires stay. On a routed
# database it can stop with DRT-1231 (a pin without an access point) on a net
# that was not touched; that net then loses its wire too and the router runs
# again, at most three times.
proc route_again {nets passes drc_report log} {
  set block [ord::get_db_block]
  foreach name [dict keys $nets] {
    set net [dict get $nets $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    # the error's own text holds only its number, so the pin is read from
    # the router's log; tee runs the command at the global level
    if {![catch {tee -file $log.$attempt [list detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1]} \
            message]} {
      return [detailed_route_num_drvs]
    }
    set in [open $log.$attempt]
    set text [read $in]
    close $in
    if {$message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+) does not have} $text -> pin]} {
      fail "router markers: detailed_route stopped: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "router markers: detailed_route stopped on pin $pin, which has no net: $message"
    }
    set net [$iterm getNet]
    puts "router markers: DRT-1231 on $pin, net [$net getName] is routed again too"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  fail "router markers: detailed_route stopped with DRT-1231 three times"
}

# The routing layers' adjustments of the route stage, which the held form
# gives its global router
set held_route_adjustments {M2 0.6 M3 0.45 M4-M7 0.2}

# The held form: the named nets are routed again in a scratch session in which
# every other net's wires are fixed special shapes (flow/held_route.py), and
# their new wires then replace the old ones in this database. Nothing else of
# the scratch session comes back. Returns the scratch router's marker count.
proc route_held {nets passes label} {
  global flow_dir report_dir platform min_signal_layer max_signal_layer min_clock_layer held_route_adjustments
  set block [ord::get_db_block]
  set def $flow_dir/$label.held.def
  set list $report_dir/$label.held.nets
  set wires $flow_dir/$label.held.wires
  set log $report_dir/$label.held.log
  file delete -force $wires
  write_def $def
  set out [open $list w]
  puts $out [join [lsort [dict keys $nets]] \n]
  close $out
  set threads $::env(FLOW_THREADS)
  set command [list [info nameofexecutable] -no_init -no_splash -exit -threads $threads -python \
    $::env(PROJECT_DIR)/flow/held_route.py $platform $def $list $wires $threads \
    $min_signal_layer-$max_signal_layer $min_clock_layer-$max_signal_layer $held_route_adjustments $passes]
  if {[catch {exec {*}$command >& $log} message]} {
    fail "router markers: the held route's session failed ($message); its log is $log"
  }
  if {![file readable $wires]} {
    fail "router markers: the held route's session wrote no wires ($wires); its log is $log"
  }
  set drvs [splice_wires $wires $nets]
  file delete -force $def
  return $drvs
}

# Puts the wires of a held route's file into this database: each named net
# loses its wire and gets the file's, opcode by opcode. A net of the file that
# was not asked for, an asked-for net that the file lacks, or any line that is
# not one of the file's kinds stops the flow.
proc splice_wires {file nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set in [open $file]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  if {![regexp {^drvs ([0-9]+)$} [lindex $lines 0] -> drvs]} {
    fail "router markers: $file does not start with the router's marker count"
  }
  set done {}
  set encoder ""
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {$kind eq "net"} {
      if {$encoder ne "" || [llength $words] != 2} {
        fail "router markers: $file line $number: a net inside a net: $line"
      }
      set name [lindex $words 1]
      if {![dict exists $nets $name] || $name in $done} {
        fail "router markers: $file line $number names net $name, which was not asked for or comes twice"
      }
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      array unset junction
      set pending_path {}
      continue
    }
    if {$encoder eq ""} {
      fail "router markers: $file line $number: outside a net: $line"
    }
    # a path's rule follows it on a line of its own
    if {[llength $pending_path] && $kind ne "rule"} {
      $encoder newPath {*}$pending_path
      set pending_path {}
    }
    switch -- $kind {
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {[llength $words] != 3 || $layer eq "NULL"} {
          fail "router markers: $file line $number: not a path: $line"
        }
        set pending_path [list $layer [lindex $words 2]]
      }
      junction {
        if {[llength $words] != 4 || ![info exists junction([lindex $words 1])]} {
          fail "router markers: $file line $number: a junction to no known point: $line"
        }
        set pending_path [list $junction([lindex $words 1]) [lindex $words 3]]
      }
      rule {
        set rule [$block findNonDefaultRule [lindex $words 1]]
        if {![llength $pending_path] || $rule eq "NULL"} {
          fail "router markers: $file line $number: a rule without a path, or unknown: $line"
        }
        $encoder newPath {*}$pending_path $rule
        set pending_path {}
      }
      point {
        if {[llength $words] != 4} {
          fail "router markers: $file line $number: not a point: $line"
        }
        set junction([lindex $words 1]) [$encoder addPoint [lindex $words 2] [lindex $words 3]]
      }
      point_ext {
        if {[llength $words] != 5} {
          fail "router markers: $file line $number: not a point with extension: $line"
        }
        set junction([lindex $words 1]) [$encoder addPoint [lindex $words 2] [lindex $words 3] [lindex $words 4]]
      }
      tech_via {
        set via [$tech findVia [lindex $words 2]]
        if {[llength $words] != 3 || $via eq "NULL"} {
          fail "router markers: $file line $number: an unknown technology via: $line"
        }
        set junction([lindex $words 1]) [$encoder addTechVia $via]
      }
      via {
        set via [$block findVia [lindex $words 2]]
        if {[llength $words] != 3 || $via eq "NULL"} {
          fail "router markers: $file line $number: a via that this database lacks: $line"
        }
        set junction([lindex $words 1]) [$encoder addVia $via]
      }
      rect {
        if {[llength $words] != 5} {
          fail "router markers: $file line $number: not a patch: $line"
        }
        $encoder addRect {*}[lrange $words 1 4]
      }
      iterm {
        set inst [$block findInst [lindex $words 1]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $words 2]]}]
        if {[llength $words] != 3 || $iterm eq "NULL"} {
          fail "router markers: $file line $number: an unknown pin: $line"
        }
        $encoder addITerm $iterm
      }
      bterm {
        set bterm [$block findBTerm [lindex $words 1]]
        if {[llength $words] != 2 || $bterm eq "NULL"} {
          fail "router markers: $file line $number: an unknown port: $line"
        }
        $encoder addBTerm $bterm
      }
      end {
        $encoder end
        set encoder ""
        lappend done $name
      }
      default {
        fail "router markers: $file line $number not understood: $line"
      }
    }
  }
  if {$encoder ne ""} {
    fail "router markers: $file ends inside net $name"
  }
  foreach name [dict keys $nets] {
    if {$name ni $done} {
      fail "router markers: $file has no wire for net $name"
    }
  }
  return $drvs
}

# The checker over the die of this database as it stands, in a session of
# its own (flow/router_check.tcl), since the checker in this session would
# keep the wires of its first call. The report is removed first, so that a
# session that fails cannot leave an old one to be read.
proc run_checker {file label} {
  global flow_dir report_dir min_signal_layer max_signal_layer min_clock_layer
  set db $flow_dir/$label.check.odb
  set log $report_dir/$label.check.log
  file delete -force $file
  write_db $db
  set ::env(CHECK_DB) $db
  set ::env(CHECK_REPORT) $file
  set ::env(CHECK_SIGNAL_LAYERS) $min_signal_layer-$max_signal_layer
  set ::env(CHECK_CLOCK_LAYERS) $min_clock_layer-$max_signal_layer
  set command [list [info nameofexecutable] -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    $::env(PROJECT_DIR)/flow/router_check.tcl]
  if {[catch {exec {*}$command >& $log} message]} {
    fail "router markers: the checker's session failed ($message); its log is $log"
  }
  file delete -force $db
}

# Rounds of check and reroute, at most $rounds reroutes, each in the given form:
# held (route_held) or whole (route_again). The summary report gives each
# round's markers and nets, and the markers left at the end; the sign-off's
# routing check judges the result.
proc repair_router_markers {label rounds passes {form held}} {
  global report_dir
  set block [ord::get_db_block]
  set summary [open $report_dir/$label.markers.rpt w]
  puts $summary "round markers at_tile_edges inside nets_named nets_rerouted router_drvs"
  for {set round 0} {1} {incr round} {
    set file $report_dir/$label.markers$round.rpt
    set start [clock seconds]
    run_checker $file $label.round$round
    set found [read_router_markers $file]
    set markers {}
    set edges 0
    foreach marker $found {
      if {[marker_at_tile_edge $marker $block]} {
        incr edges
      } else {
        lappend markers $marker
      }
    }
    set nets [marker_nets $markers $block]
    puts "router markers: round $round, [llength $found] markers, $edges of them at tile edges;\
          [llength $markers] inside naming [dict size $nets] signal nets, checked in [expr {[clock seconds] - $start}] s"
    foreach marker $markers {
      puts "  [dict get $marker type] on [dict get $marker layer] at [dict get $marker bbox]:\
            [join [dict get $marker nets]] [join [dict get $marker others]]"
    }
    set counts "$round [llength $found] $edges [llength $markers] [dict size $nets]"
    if {![llength $markers] || $round >= $rounds || ![dict size $nets]} {
      puts $summary "$counts 0 -"
      break
    }
    set start [clock seconds]
    if {$form eq "held"} {
      set drvs [route_held $nets $passes $label.reroute$round]
    } elseif {$form eq "whole"} {
      set drvs [route_again $nets $passes $report_dir/$label.reroute$round.drc.rpt $report_dir/$label.reroute$round.log]
    } else {
      fail "router markers: no reroute form $form"
    }
    puts "router markers: round $round routed [dict size $nets] nets again in\
          [expr {[clock seconds] - $start}] s, the router counting $drvs markers"
    puts $summary "$counts [dict size $nets] $drvs"
  }
  puts $summary "markers_left_inside [llength $markers]"
  puts $summary "markers_left_at_tile_edges $edges"
  close $summary
  return [llength $markers]
}
