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

# tile edges on r12's grid (0.57 um cells, tiles of 7): the marker that
# sign-off found, and two that lay on tile edges
foreach {name low high} {
  inside_x 73.535 73.543 inside_y 258.174 258.192
  edge_y 211.4640 211.4820 edge_x 147.5970 147.6050 below 3.9400 3.9450
} {
  puts "edge $name [span_at_tile_edge 0.0 [expr {7 * 0.57}] $marker_tile_tolerance $low $high]"
}
