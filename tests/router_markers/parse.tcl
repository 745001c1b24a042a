# reads one report of the router's checker with the flow's parser and prints
# what it found; the flow's fail stops with exit 1
proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}
source $::env(PROJECT_DIR)/flow/router_markers.tcl
set markers [read_router_markers $::env(MARKERS)]
puts "markers [llength $markers]"
foreach marker $markers {
  puts "marker [dict get $marker type] | [dict get $marker layer] | [dict get $marker bbox] | [join [dict get $marker nets]] | [join [dict get $marker others]]"
}
