# The ECO's held route. The release flow's markers and held-route procedures
# (flow/router_markers.tcl), with two of them replaced here; the release flow
# itself is left as it is.
#
# - route_held runs the ECO's scratch session (eco/ttl/held_route.py), which
#   keeps each held net's patches as fixed boxes; the release's session drops
#   them (design review, T10). A session's wires are kept beside a key, the
#   SHA-256 of the DEF, the net list, the script and the session's settings,
#   and a later run whose key is the same splices them without routing again,
#   since the session is repeatable at a fixed thread count.
# - splice_wires gives a wire's non-default rule to the encoder as the rule
#   of the path's layer. The release's splice passed the whole rule, which the
#   encoder does not take: in run r18 the finish stage stopped there on the
#   first clock net that it routed again.
source $::env(PROJECT_DIR)/flow/router_markers.tcl

proc held_route_key {files settings} {
  if {[catch {exec sha256sum {*}$files} sums]} {
    fail "held route: cannot hash $files: $sums"
  }
  set lines [lmap line [split $sums \n] {lindex $line 0}]
  return [join [concat $lines [list $settings]] \n]
}

proc route_held {nets passes label} {
  global flow_dir report_dir platform min_signal_layer max_signal_layer min_clock_layer held_route_adjustments
  # clock nets stay as the release routed them: a marker that names one
  # routes its other nets again. In run r19 the finish stage's round 0 routed
  # 56 clock nets again, among them the trunk net ahead of the clock gate of
  # u_lookup.u_tmpl_bank0's memory, whose clock came 14 ps later at FF, and
  # hold into its write data read -6.32 ps.
  # The finish stage asks for this (held_route_keeps_clocks); the route and
  # repair stages route the clock nets that take the new registers' pins.
  set block [ord::get_db_block]
  set clocks {}
  foreach name [expr {[info exists ::held_route_keeps_clocks] && $::held_route_keeps_clocks ? [dict keys $nets] : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "held route: $label: net $name is not in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks $name
      set nets [dict remove $nets $name]
    }
  }
  if {[llength $clocks]} {
    puts "held route: $label: [llength $clocks] clock nets named by markers keep their wires"
  }
  if {![dict size $nets]} {
    return 0
  }
  set def $flow_dir/$label.held.def
  set list $report_dir/$label.held.nets
  set wires $flow_dir/$label.held.wires
  set log $report_dir/$label.held.log
  set script $::env(PROJECT_DIR)/eco/ttl/held_route.py
  write_def $def
  set out [open $list w]
  puts $out [join [lsort [dict keys $nets]] \n]
  close $out
  set threads $::env(FLOW_THREADS)
  set settings [list $platform $threads $min_signal_layer-$max_signal_layer $min_clock_layer-$max_signal_layer \
    $held_route_adjustments $passes]
  set key [held_route_key [list $def $list $script] $settings]
  set kept ""
  if {[file readable $wires] && [file readable $wires.key] && [file readable $wires.log]} {
    set in [open $wires.key]
    set kept [read -nonewline $in]
    close $in
  }
  if {$kept eq $key} {
    puts "held route: $label: the wires of a session with the same DEF, nets, script and settings are\
          spliced ($wires, its log $wires.log)"
    file copy -force $wires.log $log
  } else {
    file delete -force $wires $wires.key $wires.log
    set command [list [info nameofexecutable] -no_init -no_splash -exit -threads $threads -python \
      $script $platform $def $list $wires $threads \
      $min_signal_layer-$max_signal_layer $min_clock_layer-$max_signal_layer $held_route_adjustments $passes]
    if {[catch {exec {*}$command >& $log} message]} {
      fail "router markers: the held route's session failed ($message); its log is $log"
    }
    if {![file readable $wires]} {
      fail "router markers: the held route's session wrote no wires ($wires); its log is $log"
    }
    file copy -force $log $wires.log
    set out [open $wires.key w]
    puts $out $key
    close $out
  }
  set drvs [splice_wires $wires $nets]
  file delete -force $def
  return $drvs
}

# the release's splice, with each rule given as the rule of its path's layer
proc eco_splice_body {} {
  set body [info body splice_wires]
  set edits {
    {set pending_path [list $layer [lindex $words 2]]}
    {set pending_path [list $layer [lindex $words 2]]; set pending_layer $layer}
    {set pending_path [list $junction([lindex $words 1]) [lindex $words 3]]}
    {set pending_path [list $junction([lindex $words 1]) [lindex $words 3]]; set pending_layer [$tech findLayer [lindex $words 2]]}
    {$encoder newPath {*}$pending_path $rule}
    {set layer_rule [expr {$pending_layer eq "NULL" ? "NULL" : [$rule getLayerRule $pending_layer]}]
        if {$layer_rule eq "NULL"} {
          fail "router markers: $file line $number: rule [lindex $words 1] has no rule on the path's layer"
        }
        $encoder newPath {*}$pending_path $layer_rule}
  }
  foreach {from to} $edits {
    set first [string first $from $body]
    if {$first < 0 || $first != [string last $from $body]} {
      fail "held route: splice_wires in flow/router_markers.tcl no longer holds once: $from"
    }
    set body [string map [list $from $to] $body]
  }
  return $body
}
proc splice_wires [info args splice_wires] [eco_splice_body]
