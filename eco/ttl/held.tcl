# The ECO's held route. The release flow's markers and held-route procedures
# (flow/router_markers.tcl), with route_held pointed at the ECO's scratch
# session (eco/ttl/held_route.py), which keeps each held net's patches as
# fixed boxes; the release's session drops them (design review, T10). The
# release flow itself is left as it is.
source $::env(PROJECT_DIR)/flow/router_markers.tcl

proc eco_held_route_body {} {
  set body [info body route_held]
  set from {$::env(PROJECT_DIR)/flow/held_route.py}
  set to {$::env(PROJECT_DIR)/eco/ttl/held_route.py}
  if {[string first $from $body] < 0} {
    fail "held route: route_held in flow/router_markers.tcl no longer names $from"
  }
  return [string map [list $from $to] $body]
}
proc route_held [info args route_held] [eco_held_route_body]
