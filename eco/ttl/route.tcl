source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/eco/ttl/held.tcl
source $::env(PROJECT_DIR)/eco/ttl/placement.tcl

# the nets of a stage's change, routed with every other net's wires held
set stage $::env(TTL_STAGE)
set input $::env(TTL_INPUT)
clear_reports $stage
read_stage $input
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set nets {}
set in [open $report_dir/$input.nets.rpt]
foreach name [split [string trim [read $in]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$stage: net $name of $input.nets.rpt is not in the database"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  dict set nets $name 1
}
close $in
puts "$stage: [dict size $nets] nets to route"

# In run r15 the first round left 216 markers, 157 of them between a routed
# net and one of 85 held nets, and the router's count had stopped falling.
# Up to five rounds: in run r20 (the patch of 808 cells) rounds 1 to 3 left
# 108, 31 and 1 markers, the last a short between a clock leaf net and a
# patch net that round 3 had both routed; r17's patch had needed three.
set started [clock seconds]
lassign [route_in_rounds $nets 20 $stage 5] markers nets
puts "$stage: held route of [dict size $nets] nets left $markers router markers, [expr {[clock seconds] - $started}] s"
if {$markers > 0} {
  fail "$stage: the held route left $markers markers, see the held logs in $report_dir"
}
set out [open $report_dir/$stage.routed.rpt w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out

# every net with two pins or more has a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "$stage: [llength $unrouted] nets without wires, first [lrange $unrouted 0 4]"
}
set out [open $report_dir/$stage.summary.rpt w]
puts $out "nets_routed [dict size $nets]"
puts $out "router_markers $markers"
close $out

write_stage $stage
