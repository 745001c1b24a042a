source $::env(PROJECT_DIR)/flow/common.tcl

# one corner and one mode a session: with both corners loaded the fast model
# took the slow corner's clock-to-output, and OpenSTA keeps one set of
# constraints a session here
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set process [dict get {slow SS fast FF} $corner]
set sdc_file [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set view_dir $::env(VIEW_DIR)
# the func models keep the names of the earlier releases
set model_name [dict get [list func terryn_spp_$corner shift terryn_spp_shift_$corner] $mode]

# The shift views leave scan_en free, with the scan ports' budget at the scan
# clock, as the flow's shift session does. OpenSTA passes no clock edge
# through a clock gate whose SE pin is held at 1, so with scan_en held by the
# shift SDC's case analysis every gated register would go untimed, and
# scan_en's own paths to the scan flops, the clock gates, the SRAM enables and
# the scan_out gates would carry no arc.
proc free_scan_en {} {
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 3000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# libraries of the corner, the same releases as the flow's
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty [string map [list _SS_ _${process}_] $lib]
  }
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $flow_dir/final.odb

# The model is written without the SDC's driving cell, which would count the
# port's driver into every input arc. The chip's own drivers replace it.
set sdc [read [set in [open $sdc_file]]]
close $in
set model_sdc $view_dir/model_${mode}_$corner.sdc
set out [open $model_sdc w]
puts $out [join [lsearch -all -inline -not -regexp [split $sdc \n] {^set_driving_cell }] \n]
close $out
set ::clock_tree_built 1
read_constraints $model_sdc
file delete $model_sdc
if {$mode eq "shift"} {
  free_scan_en
}
read_spef $flow_dir/final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name $model_name -cell_name terryn_spp $view_dir/$model_name.lib

# the corner-free views, once a mode: the SDC resolved by write_sdc, so that
# it reads without the sign-off installation's sdc.tcl
if {$corner eq "slow"} {
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/terryn_spp.lef
  }
  read_constraints $sdc_file
  if {$mode eq "shift"} {
    free_scan_en
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/terryn_spp_$mode.sdc
}
