source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/scan_order.tcl

clear_reports cts
read_stage scan
set block [ord::get_db_block]
read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# the SRAM clock gates leave the net for the tree, so that the builder puts
# no macro tree beside the register tree
set sram_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [$block findITerm [sta::get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ne "BLOCK" || [$iterm getNet] eq "NULL"} continue
  set gate ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set gate [$candidate getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    fail "the clock of [[$iterm getInst] getName] has no clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_clocks [list $gate_clock [[$gate_clock getNet] getName] $iterm]
  $gate_clock disconnect
}
if {![llength $sram_clocks]} {
  fail "no SRAM clock pin found"
}
puts "cts: [llength $sram_clocks] SRAM clock gates set aside"

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# each SRAM clock gate joins the tree net, among those driven within reach
# of it, that brings the SRAM clock pin closest to a lead on the registers'
# mean arrival at the fast corner. Clocked early, the SRAM inputs need fewer
# hold buffers for their 50 ps of hold, and the SRAM outputs gain the same
# time for setup.
set sram_lead 40
set sram_reach [dbu 80]

proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc fast_arrival {pin} {
  set arrivals [clock_arrivals $pin]
  foreach key [dict keys $arrivals] {
    if {[lrange $key 1 2] eq {fast max}} {
      return [dict get $arrivals $key]
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_times {}
foreach pin [sta::all_registers -clock_pins] {
  set time [fast_arrival $pin]
  if {$time ne ""} {
    lappend register_times $time
  }
}
if {![llength $register_times]} {
  fail "no register clock arrival after the tree"
}
set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $sram_lead}]
puts "cts: SRAM clock target [format %.1f $target] ps at the fast corner"

proc nearest_tree_net {iterm net_name target reach} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_time ""
  set best_error 1e9
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $reach} continue
    set time [fast_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$time eq ""} continue
    set error [expr {abs($time - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_time $time
    }
  }
  if {$best eq ""} {
    fail "no tree net within reach of [[$iterm getInst] getName]"
  }
  return [list $best $best_time]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# a first choice ignores the gate's own delay, which the second then takes off
foreach entry $sram_clocks {
  lassign $entry gate_clock net_name
  $gate_clock connect [lindex [nearest_tree_net $gate_clock $net_name $target $sram_reach] 0]
}
estimate_parasitics -placement
foreach entry $sram_clocks {
  lassign $entry gate_clock net_name sram_clock
  sta::worst_slack_cmd max
  set sram_time [fast_arrival [pin_of $sram_clock]]
  set gate_time [fast_arrival [pin_of $gate_clock]]
  if {$sram_time eq "" || $gate_time eq ""} {
    fail "no clock arrival at [[$sram_clock getInst] getName] or its clock gate"
  }
  set gate_delay [expr {$sram_time - $gate_time}]
  $gate_clock disconnect
  lassign [nearest_tree_net $gate_clock $net_name [expr {$target - $gate_delay}] $sram_reach] best best_time
  $gate_clock connect $best
  puts "cts: [[$gate_clock getInst] getName] on [$best getName], [format %.1f $best_time] ps at its driver and [format %.1f $gate_delay] ps through the gate"
}

set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
estimate_parasitics -placement

# branches moved towards the mean arrival, port registers closest. The clock
# buffers are legalized first, since that moved some leaves by up to 40 ps.
set clock_balance_tolerance 30
set clock_balance_port_tolerance 12
set clock_balance_reach 100
set clock_balance_fanout 24
set clock_balance_passes 3
set ports [port_registers]
clock_report $report_dir/cts.built.clock.rpt $ports
balance_clock_tree $clock_balance_tolerance $clock_balance_port_tolerance $clock_balance_reach \
  $clock_balance_fanout $clock_balance_passes $ports

# clock pin slew, held at the slow corner so that the typical corner keeps
# clear of its 60 ps with routed wires
set clock_slew_target 50
set clock_slew_passes 4
repair_clock_slew $clock_slew_target $clock_slew_passes
clock_report $report_dir/cts.balanced.clock.rpt $ports

# port budgets move to the mean arrival once the tree is built
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains follow the clock arrivals
set scan_order_tolerance 10
set scan_order_window 256
sta::worst_slack -max -scene slow
sta::worst_slack -min -scene fast
reorder_scan_chains $scan_order_tolerance $scan_order_window $report_dir/cts.scan_order.rpt
set scan_hop_limit 60
buffer_long_hops $scan_hop_limit BUFx2_ASAP7_75t_R $report_dir/cts.scan_hops.rpt
estimate_parasitics -placement
report_timing_summary cts.before_repair

# timing repair at both corners
# The checksum paths lost 11 ps from global routes to extracted wires in run
# r06, so setup is repaired with that much in hand. Input ports take a 0 ps
# minimum delay against a register near the mean, and the early and late
# derates alone cost them 24 ps at the fast corner, so their hold is repaired
# against a minimum delay below zero, put back once the repair is done.
set cts_setup_margin 10
set cts_hold_margin 5
set port_hold_margin 8
set_input_delay {*}$::outside -min -$port_hold_margin [get_ports {in_* scan_in[*]}]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
set_input_delay {*}$::outside -min 0 [get_ports {in_* scan_in[*]}]

# the hold buffers load the clock gates' enable nets past their slew limit
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -placement

global_connect
check_supply_pins

check_constraints cts
report_timing_summary cts
clock_report $report_dir/cts.clock.rpt $ports
report_clock_skew -setup > $report_dir/cts.skew.rpt
report_clock_skew -hold >> $report_dir/cts.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts.electrical.rpt
tee -file $report_dir/cts.area.rpt -quiet {report_design_area}
tee -file $report_dir/cts.cells.rpt -quiet {report_cell_usage}

write_stage cts
