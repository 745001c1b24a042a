source $::env(PROJECT_DIR)/flow/settings.tcl

set platform $::env(PLATFORM_COPY)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

set primary_vt L
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

source $::env(PROJECT_DIR)/flow/antenna_guard.tcl

# standard cells are read ahead of the macros, whose Liberty is in ns: the
# first library read sets the units of the SDC.
proc read_technology {} {
  global platform macro_names
  source $platform/liberty_suppressions.tcl
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
    read_liberty $platform/lib/NLDM/$name.lib
  }
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    fail "library units are not ps and fF"
  }
}

proc clear_reports {stage} {
  global report_dir
  file delete {*}[glob -nocomplain $report_dir/$stage.*]
}

proc read_database {stage} {
  global flow_dir
  read_technology
  read_db $flow_dir/$stage.odb
}

# every object query in the SDC must match something. The sta queries are
# wrapped while the file is read, and an empty result stops the flow.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    fail "$sdc: $message"
  }
}

proc check_constraints {label} {
  global report_dir
  if {![check_setup -verbose > $report_dir/$label.check_setup.rpt]} {
    fail "check_setup found problems, see $report_dir/$label.check_setup.rpt"
  }
  puts "check_setup: clean"
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # the platform's clock wire RC is a mix of layers, and the tree runs on M5
  set_wire_rc -clock -layer M5
  # the platform gives M8 and M9 no resistance, which stops the grid checks
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# every instance's supply pins on VDD and VSS
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] supply pins are not on their supply, first [lrange $loose 0 4]"
  }
}

# a file of extra commands for one stage, for experiments and fault cases
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    puts "hook: $::env(FLOW_HOOKS)/$name.tcl"
    uplevel #0 source $::env(FLOW_HOOKS)/$name.tcl
  }
}

proc find_insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb.new
  file rename -force $flow_dir/$stage.odb.new $flow_dir/$stage.odb
}
