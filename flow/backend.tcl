source $::env(PROJECT_DIR)/flow/common.tcl

# slow corner for setup and fast corner for hold. The fakeram cells have a
# typical view only, so it stands in at both corners, derated by the SDC.
proc read_corners {} {
  global platform macro_names
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
  # the fast corner takes the same releases as the slow one, since the kit
  # also holds a later FF view of the RVT gates with other arcs
  global slow_libs fast_libs
  set ss_libs {}
  foreach vt {LVT RVT} {
    lappend ss_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
  }
  foreach {corner process} {slow SS fast FF} {
    set ${corner}_libs {}
    foreach lib $ss_libs {
      set lib [string map [list _SS_ _${process}_] $lib]
      if {![file exists $lib]} {
        fail "no $lib"
      }
      lappend ${corner}_libs $lib
    }
    foreach name $macro_names {
      lappend ${corner}_libs $platform/lib/NLDM/$name.lib
    }
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    fail "library units are not ps and fF"
  }
}

proc read_stage {stage} {
  global flow_dir
  read_corners
  read_db $flow_dir/$stage.odb
}

proc report_timing_summary {label {slow slow} {fast fast}} {
  global report_dir
  set file $report_dir/$label.timing.rpt
  set out [open $file w]
  puts $out "setup_wns_ss [format %.2f [sta::worst_slack -max -scene $slow]]"
  puts $out "setup_tns_ss [format %.2f [sta::total_negative_slack -max -scene $slow]]"
  puts $out "hold_wns_ff [format %.2f [sta::worst_slack -min -scene $fast]]"
  puts $out "hold_wns_ss [format %.2f [sta::worst_slack -min -scene $slow]]"
  close $out
  report_checks -path_delay max -scenes $slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/$label.worst_paths.rpt
  report_checks -path_delay min -scenes $fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/$label.worst_hold.rpt
  puts "timing $label: [string map {\n {, }} [string trim [read [set in [open $file]]]]]"
  close $in
}

# masters without function, left out of the netlists
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
