source $::env(PROJECT_DIR)/flow/backend.tcl

clear_reports route
read_stage cts
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells

# global route, M8 and M9 carry only the grid
# Most of the router's markers in run r04 were on M2 and M3 at a flat 0.25,
# while M6 and M7 stayed nearly empty, so the lower layers keep more room.
set routing_layer_adjustments {M2 0.6 M3 0.45 M4-M7 0.2}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[catch {tee -file $report_dir/route.global.rpt {global_route -congestion_iterations 30 \
    -congestion_report_file $report_dir/route.congestion.rpt -verbose}} message]} {
  fail "global route: $message, see $report_dir/route.congestion.rpt"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_timing_summary route.global.before_repair

# timing repair on global-route parasitics
# In run r05, hold on the extracted wires came out 11 ps below this stage's
# figure, so the hold repair keeps that much in hand. In run r06 the checksum
# paths lost another 11 ps of setup on extraction, and input ports keep the
# extra hold margin of the clock tree stage.
# Signal slew: on run r09's route database (scripts/slew_estimates.tcl), the
# pins that read over 250 ps on the extracted wires read 1.15 times their
# global-route estimate at the median and 1.75 times at most, and the three
# pins that signed off over the 320 ps limit read 239 to 267 ps here, under the
# 272 ps that a 15% margin repairs from. The 19 pins that extracted over
# 300 ps read 206 to 267 ps on these estimates, none under 192 ps, so slew is
# repaired from 192 ps (40%). Capacitance keeps its 15%.
set route_setup_margin 10
set route_hold_margin 12
set route_slew_margin 40
set route_cap_margin 15
set port_hold_margin 8
set_placement_padding -global -left $detail_padding -right $detail_padding
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_input_delay {*}$::outside -min -$port_hold_margin [get_ports {in_* scan_in[*]}]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
set_input_delay {*}$::outside -min 0 [get_ports {in_* scan_in[*]}]
# Hold buffers load the nets that they are put on, as at the clock tree
# stage, and in run r08 this stage's 2,455 hold buffers came after its only
# slew repair.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_timing_summary route.global

# antenna repair
# the kit has no antenna diode and its technology LEF no antenna ratio, so
# the repair is expected to find nothing. repair_antennas reports no count,
# so check_antennas counts on the global route after it, and the antenna
# guard stops the stage on any finding or on a report without its counts.
tee -file $report_dir/route.antenna_repair.rpt {repair_antennas -iterations 5}
tee -file $report_dir/route.antenna_global.rpt {check_antennas -verbose}
antenna_guard $report_dir/route.antenna_global.rpt
check_placement

# detailed route
# a bounded number of passes keeps the stage's time known; markers left over
# are counted below and listed in the report
set route_passes 24
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $route_passes \
  -drc_report_iter_step 4 -verbose 1
set violations [detailed_route_num_drvs]
set out [open $report_dir/route.drc_count.rpt w]
puts $out "drc_violations $violations"
close $out
puts "route: $violations DRC violations"

# the database is written ahead of extraction, which drops the router's patches
write_db $flow_dir/route.odb.new

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route.spef
}
report_timing_summary route

file rename -force $flow_dir/route.odb.new $flow_dir/route.odb
