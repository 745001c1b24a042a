source $::env(PROJECT_DIR)/flow/backend.tcl

# Extraction of a stage's routed database in a session of its own, which
# writes the SPEF and no database: extraction drops the router's patches from
# the wires that it reads (as the finish stage notes), and in run r17 the
# repair stage, which extracted the route stage's database in its own session
# and then wrote that database, carried the dropped patches into every later
# stage; the router's checker then found 80,007 markers.
set stage $::env(TTL_STAGE)
read_stage $stage
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage.spef.new
file rename -force $flow_dir/$stage.spef.new $flow_dir/$stage.spef
