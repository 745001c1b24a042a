source $::env(PROJECT_DIR)/flow/backend.tcl

# the shift mode of a stage's database, in a session of its own because
# OpenSTA keeps one set of constraints a session here
set stage $::env(SHIFT_STAGE)
clear_reports $stage.shift
read_stage $stage
set block [ord::get_db_block]
if {$stage ne "scan"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SHIFT_SDC)
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave every gated register untimed here. The flow's view of
# shift leaves scan_en free, so that it times both inputs of the scan flops.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] 0 [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/$stage.shift.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$stage.shift.spef
  }
} else {
  estimate_parasitics -placement
}
check_constraints $stage.shift
report_timing_summary $stage.shift

# the chains
set scan_inputs [get_pins -hierarchical */SI]
report_checks -path_delay max -scenes slow -to $scan_inputs -group_path_count 5 -format end \
  > $report_dir/$stage.shift.chains.rpt
report_checks -path_delay min -scenes fast -to $scan_inputs -group_path_count 5 -format end \
  >> $report_dir/$stage.shift.chains.rpt
report_checks -path_delay max -scenes slow -from [get_ports scan_in*] -group_path_count 5 -format end \
  >> $report_dir/$stage.shift.chains.rpt
report_checks -path_delay min -scenes fast -to [get_ports scan_out*] -group_path_count 5 -format end \
  >> $report_dir/$stage.shift.chains.rpt
set in [open $report_dir/$stage.shift.chains.rpt]
set chains [read $in]
close $in
if {[string first "No paths found" $chains] >= 0} {
  fail "a scan path is untimed in the shift mode, see $report_dir/$stage.shift.chains.rpt"
}

# netlist for the shift simulation
if {$stage eq "scan"} {
  write_verilog -remove_cells [physical_masters] $flow_dir/scan.v
}

# hold of the shift paths, which the functional mode leaves untimed
if {[info exists ::env(SHIFT_REPAIR)] && $::env(SHIFT_REPAIR) eq "1"} {
  # the functional mode times the scan inputs too and repairs them with the
  # clock tree stage's margin, so the same margin here adds nothing to them
  set shift_hold_margin 5

  # scan_en reaches every scan flop through one buffer tree, and in run r06
  # its hold took 3,400 buffers at the scan enable pins. Delay buffers after
  # the port buffer mend it once for all of them.
  set enable_net [[$block findBTerm scan_en] getNet]
  set port_loads [$enable_net getITerms]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    fail "scan_en has no port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set enable_pins [get_pins -hierarchical */SE]
  # The tree's root net (about 50 pins across the die) takes a strong driver
  # first, and the delay buffers go ahead of it, each driving only the next.
  # In run r08 the last delay buffer drove the root net itself, a BUFx2 into
  # 51 pins, and sign-off read 373 ps of slew there in shift mode; the
  # functional sessions' repairs left it alone, scan_en being a constant there.
  # insert_buffer keeps the loads on the net that it is given and hangs the
  # driver on a new net, so each buffer goes on the port buffer's output net.
  set root_cell BUFx12f_ASAP7_75t_R
  insert_buffer -buffer_cell $root_cell -net [[[$port_buffer findITerm Y] getNet] getName] -buffer_name scan_en_root
  estimate_parasitics -placement
  for {set count 0} {$count < 12} {incr count} {
    set path [find_timing_paths -path_delay min -to $enable_pins -group_path_count 1]
    set slack [get_property $path slack]
    puts "shift: scan_en hold [format %.1f $slack] ps with $count delay buffers"
    if {$slack >= $shift_hold_margin} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[[$port_buffer findITerm Y] getNet] getName] \
      -buffer_name scan_en_delay_$count
    estimate_parasitics -placement
  }

  # the chain from the port buffer: one load a net up to the root driver
  set inst $port_buffer
  set chain {}
  while {[[$inst getMaster] getName] ne $root_cell} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      fail "scan_en: [$inst getName] drives [llength $loads] loads ahead of the root driver"
    }
    set inst [lindex $loads 0]
    lappend chain [[$inst getMaster] getName]
  }
  set root_loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  puts "shift: scan_en from its port buffer through [join $chain { }], the last driving [expr {$root_loads - 1}] pins"

  repair_timing -hold -hold_margin $shift_hold_margin
  report_check_types -max_slew -violators > $report_dir/$stage.shift.electrical.rpt
  puts "shift: [sta::max_slew_violation_count] slew misses on placement estimates, see $report_dir/$stage.shift.electrical.rpt"
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  estimate_parasitics -placement
  global_connect
  check_supply_pins
  report_timing_summary $stage.shift.repaired
  write_stage $stage
}
