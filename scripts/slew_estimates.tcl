# Signal slew of every pin of a routed database, three ways: on placement
# estimates, on global-route estimates (the global router run again with the
# route stage's layer settings) and on the extracted wires of its SPEF, each
# at the slow corner. scripts/slew_estimates.py compares them; the route
# stage's slew margin rests on that comparison.
# usage: env PROJECT_DIR PLATFORM_COPY FLOW_DIR FLOW_THREADS FUNC_SDC
#        ODB=<route.odb> SPEF=<route.spef> OUT=<folder>
#        openroad -no_init -exit slew_estimates.tcl
source $::env(PROJECT_DIR)/flow/backend.tcl
read_corners
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set_propagated_clock [all_clocks]
# a limit below every slew lists every pin as a violator, with its slew
set_max_transition 0.001 [current_design]
file mkdir $::env(OUT)

estimate_parasitics -placement
report_check_types -max_slew -violators > $::env(OUT)/placement.rpt

# the route stage's layers and adjustments
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layers adjustment} {M2 0.6 M3 0.45 M4-M7 0.2} {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_check_types -max_slew -violators > $::env(OUT)/global_route.rpt

read_spef -corner slow $::env(SPEF)
report_check_types -max_slew -violators > $::env(OUT)/extracted.rpt
