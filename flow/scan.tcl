source $::env(PROJECT_DIR)/flow/backend.tcl

clear_reports scan
read_stage place
set block [ord::get_db_block]
set chain_count 16

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  fail "only $flop_count scan flops"
}

# SI ties from the scan swap
set ties_removed 0
foreach entry $flops {
  set si [[lindex $entry 0] findITerm SI]
  set net [$si getNet]
  $si disconnect
  if {$net eq "NULL"} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  foreach driver $drivers {
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      fail "SI net [$net getName] is driven by [$driver getName]"
    }
    odb::dbInst_destroy $driver
    incr ties_removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $ties_removed SI ties removed"

# chains of balanced length, each a column of flops: down its left half and
# up its right half, so that both ends are near the pins on the north edge
set flops [lsort -integer -index 1 $flops]
set columns {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $column $half end]]
  set order {}
  foreach entry [concat $down $up] {
    lappend order [lindex $entry 0]
  }
  # the synchronizer's first stage may not end a chain
  if {[string match {u_reset.u_sync.stage1*} [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend columns $order
}

# chain i takes the i-th scan_in pin from the west
proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$index\]"
  }
  lappend ports [list $index [pin_x $bterm]]
}
set ports [lsort -integer -index 1 $ports]

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[regsub -all {\W} [$inst getName] _]]
    $qn connect $net
  }
  return $net
}

# stitching
set db [ord::get_db]
set scan_out_gate_cell AND2x2_ASAP7_75t_R
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_enable [[$port_buffer findITerm Y] getNet]
  }
}
set chain_report [open $report_dir/scan.chains.rpt w]
set order_report [open $report_dir/scan.order.rpt w]
puts $chain_report "chain length inverting first last"
foreach order $columns port $ports {
  set index [lindex $port 0]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $order_report "$index [$inst getName]"
  }

  # the RTL ties scan_out low ahead of its port buffer
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    fail "scan_out\[$index\] has no port buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {$tie_net ne "NULL"} {
    set others {}
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend others $iterm
      }
    }
    if {![llength $others]} {
      foreach iterm [$tie_net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          fail "scan_out\[$index\] was driven by [[$iterm getInst] getName]"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # scan_out is held low outside shift, so that it is known after reset
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate_cell] scan_out_gate_$index]
  set gate_net [odb::dbNet_create $block scan_out_gated_$index]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gate_net
  $input connect $gate_net

  set length [llength $order]
  puts $chain_report "$index $length [expr {$length % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $chain_report
close $order_report

# every scan flop on exactly one chain
foreach entry $flops {
  if {[[[lindex $entry 0] findITerm SI] getNet] eq "NULL"} {
    fail "[[lindex $entry 0] getName] is on no chain"
  }
}

# a buffer at every scan_in
for {set index 0} {$index < $chain_count} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net "scan_in\[$index\]" -buffer_name input_scan_in_$index
}

read_constraints $::env(FUNC_SDC)
set_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# slew and load of the new scan nets
repair_design
estimate_parasitics -placement

# detailed placement
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -placement

global_connect
check_supply_pins

check_constraints scan
report_timing_summary scan

write_stage scan
