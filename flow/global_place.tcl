source $::env(PROJECT_DIR)/flow/common.tcl

clear_reports global_place
read_database pdn
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# odb's swapMaster refuses a master with more pins (ODB-0045), so each
# DFFHQN is rebuilt under its own name as the SDFH of like drive and flavour.
# SE goes to scan_en and SI to a tie-low until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_vt]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    fail "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  fail "$left DFFHQN flops left after the scan swap"
}
puts "scan swap: $swapped flops to SDFH"

read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells

foreach {cell pin} [list TIELOx1_ASAP7_75t_$primary_vt L TIEHIx1_ASAP7_75t_$primary_vt H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ports get a buffer each, placed by the global placer
buffer_ports

# buffer_ports leaves some inputs out (scan_en and test_mode, seen in the
# log), so every input that still drives cells gets its buffer here
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "core_clk"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name input_[regsub -all {\W} [$bterm getName] _]
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement
check_constraints global_place
report_wns > $report_dir/global_place.timing.rpt
report_tns >> $report_dir/global_place.timing.rpt

# supplies of the new cells
global_connect
check_supply_pins

write_stage global_place

