# The detailed router's checker over the whole die of a database, in a session
# of its own (flow/router_markers.tcl, run_checker). The checker keeps the
# router's copy of the design from its first call in a session and does not
# read wires changed after it: in a test on run r12's ECO database, a second
# check in the same session, after the held route had given net22083 new
# wires, still reported the marker of its old via, which a check in a new
# session on the same database no longer found.
#
# Environment: CHECK_DB, the database; CHECK_REPORT, the report to write;
# CHECK_SIGNAL_LAYERS and CHECK_CLOCK_LAYERS, as the route stage sets them.
foreach name {CHECK_DB CHECK_REPORT CHECK_SIGNAL_LAYERS CHECK_CLOCK_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "FLOW ERROR: router check: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DB)]} {
  puts stderr "FLOW ERROR: router check: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set_routing_layers -signal $::env(CHECK_SIGNAL_LAYERS) -clock $::env(CHECK_CLOCK_LAYERS)
drt::check_drc -output_file $::env(CHECK_REPORT).new
file rename -force $::env(CHECK_REPORT).new $::env(CHECK_REPORT)
