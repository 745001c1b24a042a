# Markers of the detailed router's checker, run afresh over the whole die, and
# a repair that routes the nets they name again.
#
# The detailed router counts its markers inside its own workers. In runs r10
# and r11 its last pass counted none, while the checker run afresh on the
# final database found one M2 corner-spacing marker on a scan_en tree net.
# ORFS's gcd example on this kit shows the same: the checker finds five
# markers on its final database (M2 corner spacing, M3 spacing and
# end-of-line keep-out), and routing their three nets again left none, in
# 27 seconds.
#
# A whole-die check also reports false markers at the checker's tile edges.
# They are not told apart here: their nets are routed again too, which costs
# router time only.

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

# Rounds of check and reroute, at most $rounds reroutes. The summary report
# gives each round's markers and nets, and the markers left at the end; the
# sign-off's routing check judges the result.
proc repair_router_markers {label rounds passes} {
  global report_dir
  set block [ord::get_db_block]
  set summary [open $report_dir/$label.markers.rpt w]
  puts $summary "round markers nets_named nets_rerouted router_drvs"
  for {set round 0} {1} {incr round} {
    set file $report_dir/$label.markers$round.rpt
    set start [clock seconds]
    drt::check_drc -output_file $file
    set markers [read_router_markers $file]
    set nets [marker_nets $markers $block]
    puts "router markers: round $round, [llength $markers] markers naming [dict size $nets] signal nets,\
          checked in [expr {[clock seconds] - $start}] s"
    foreach marker $markers {
      puts "  [dict get $marker type] on [dict get $marker layer] at [dict get $marker bbox]:\
            [join [dict get $marker nets]] [join [dict get $marker others]]"
    }
    if {![llength $markers] || $round >= $rounds || ![dict size $nets]} {
      puts $summary "$round [llength $markers] [dict size $nets] 0 -"
      break
    }
    set start [clock seconds]
    set drvs [route_again $nets $passes $report_dir/$label.reroute$round.drc.rpt $report_dir/$label.reroute$round.log]
    puts "router markers: round $round routed [dict size $nets] nets again in\
          [expr {[clock seconds] - $start}] s, the router counting $drvs markers"
    puts $summary "$round [llength $markers] [dict size $nets] [dict size $nets] $drvs"
  }
  puts $summary "markers_left [llength $markers]"
  close $summary
  return [llength $markers]
}
