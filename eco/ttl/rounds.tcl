# The held route of the repair stage's nets, in rounds. The first routes them
# all; each later round routes again only the nets that the last round's
# markers name and the nets of the cells within 1 um of each marker, with
# every other net's wires held, the earlier rounds' among them. In run r17
# the route stage's form (eco/ttl/placement.tcl), which routes the whole
# growing set again in every round, took the repair's 239 nets to 7, 8 and 1
# markers in three rounds of 17 to 20 minutes, the last between two held
# neighbours that round 3 had taken. Returns the last round's marker count
# and every net routed.
proc route_markers_in_rounds {nets passes label rounds} {
  global flow_dir
  set block [ord::get_db_block]
  set all $nets
  set round_nets $nets
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [route_held $round_nets $passes $label.$round]
    puts "$label: round $round routed [dict size $round_nets] nets and left $markers markers"
    if {$markers == 0} break
    set markers_read [read_router_markers $flow_dir/$label.$round.held.wires.drc.rpt]
    set found [dict merge [marker_nets $markers_read $block] [marker_neighbour_nets $markers_read $block 1.0]]
    set round_nets {}
    set added 0
    foreach name [dict keys $found] {
      dict set round_nets $name 1
      if {![dict exists $all $name]} {
        dict set all $name 1
        incr added
      }
    }
    puts "$label: round [expr {$round + 1}] takes [dict size $round_nets] nets, $added of them not routed before"
    if {![dict size $round_nets]} break
  }
  return [list $markers $all]
}
