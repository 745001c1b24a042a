# The antenna guard of the route and finish stages: the report of
# check_antennas must hold exactly one count of net violations and one of pin
# violations, both 0. A finding, a missing count, a repeated count or a
# missing report stops the stage through fail, which the stage defines.
proc antenna_guard {report} {
  if {![file readable $report]} {
    fail "antenna guard: report $report missing"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  foreach kind {net pin} {
    set counts [regexp -all -inline -line "^\\\[INFO ANT-000\[12\]\\\] Found (\[0-9\]+) $kind violations\\.\$" $text]
    if {[llength $counts] != 2} {
      fail "antenna guard: $report holds [expr {[llength $counts] / 2}] counts of $kind violations, not one"
    }
    set found [lindex $counts 1]
    if {$found != 0} {
      fail "antenna guard: $report: $found $kind violations"
    }
  }
  puts "antenna guard: $report: 0 net and 0 pin violations"
}
