# puts a held route's wire file into a small database of two nets with the
# flow's splice_wires and writes the nets as DEF; the flow's fail stops with
# exit 1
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
