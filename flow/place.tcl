source $::env(PROJECT_DIR)/flow/common.tcl

clear_reports place
read_database global_place
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# electrical repair
repair_design

# repair_design passes over nets of thousands of pins (scan_en reaches every
# flop), so each of them is repaired on its own, the clock aside
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $large_net_pins} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
  }
  if {$clocked} continue
  puts "repair [$net getName], [llength [$net getITerms]] pins"
  rsz::repair_net_cmd [sta::find_net [$net getName]] 0 0 0
}
estimate_parasitics -placement

# detailed placement
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -placement

# supplies of the new cells
global_connect
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/place.$net.rpt} message]} {
    fail "supply $net: $message"
  }
}

# timing at SS, func mode
check_constraints place
report_worst_slack -max > $report_dir/place.wns.rpt
report_wns >> $report_dir/place.wns.rpt
report_tns > $report_dir/place.tns.rpt
report_worst_slack -min > $report_dir/place.hold.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $report_dir/place.worst_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $report_dir/place.worst_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place.electrical.rpt
tee -file $report_dir/place.area.rpt -quiet {report_design_area}
tee -file $report_dir/place.cells.rpt -quiet {report_cell_usage}

# picture of the cells, without rails and straps
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $report_dir/place.png

write_stage place
