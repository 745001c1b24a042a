# puts a held route's wire file into a small database of two nets with the
# flow's splice_wires and writes the nets as DEF and, with tracks and a
# global-routing grid for the router's checker, as a database; the flow's
# fail stops with exit 1
proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}
source $::env(PROJECT_DIR)/flow/router_markers.tcl
read_lef $::env(TECH_LEF)
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech] top]
set block [odb::dbBlock_create $chip top]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 10000 10000]
set nets {}
foreach name {n1 n2} {
  dict set nets $name [odb::dbNet_create $block $name]
}
puts "drvs [splice_wires $::env(WIRES) $nets]"
write_def $::env(DEF_OUT)
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set grid [odb::dbTrackGrid_create $block $layer]
  set pitch [$layer getPitch]
  $grid addGridPatternX 0 [expr {10000 / $pitch}] $pitch
  $grid addGridPatternY 0 [expr {10000 / $pitch}] $pitch
}
set gcells [odb::dbGCellGrid_create $block]
$gcells addGridPatternX 0 17 570
$gcells addGridPatternY 0 17 570
write_db $::env(ODB_OUT)
