# usage: openroad -exit scripts/port_timing.tcl with PLATFORM_COPY, VIEW_CORNER,
# NETLIST, SPEF, SDC (without set_driving_cell), THREADS and OUT

proc fail {message} {
  puts "port_timing: FAIL $message"
  exit 1
}

set platform $::env(PLATFORM_COPY)
set process [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}
set_thread_count $::env(THREADS)

# libraries of the corner, read in the order of the flow
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT} {
  set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]]
  if {![llength $libs]} {
    fail "no $process Liberty of the $vt cells in $platform"
  }
  foreach lib $libs {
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

# design
read_verilog $::env(NETLIST)
link_design terryn_spp

# constraints, every object query matching something
set ::clock_tree_built 1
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
set failed [catch {read_sdc $::env(SDC)} message]
foreach query $queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}
if {$failed} {
  fail "$::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# write_timing_model sets the derates aside, so the flat figures go without them
unset_timing_derate

# parasitics, after the constraints as in the model's own session. A port
# load changed after read_spef gave wrong net loads in this OpenROAD build.
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no annotation count from report_parasitic_annotation"
}
# drivers listed as unannotated or partly annotated, less the clock tree's
# dummy loads, which drive no net
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [sta::Pin_net [sta::find_pin $name]]
  if {$net ne "NULL" && $net ne ""} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers lack parasitics in $::env(SPEF), first [lrange $unannotated 0 4]"
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  fail "[llength $clocks] clocks, the model is read against one"
}
set clock [lindex $clocks 0]
if {[lindex [sta::Clock_waveform $clock] 0] != 0} {
  fail "the rising edge of [get_name $clock] is not at 0"
}

set out [open $::env(OUT) w]
puts $out "units\tps\tfF"

proc ui {time} {
  return [format %.5f [sta::time_sta_ui $time]]
}

# Setup of an input is its data delay less the capture clock latency plus the
# library setup, and hold the reverse, which is what the model stores. The
# clock uncertainty stays out, as in the model. Every clocked end inside the
# block counts, so the set_max_delay end of rst_n is held to the clock as
# well; an end at an output port is a combinational path, reported below.
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} continue
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set worst {max {} min {}}
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
      if {[sta::PathEnd_target_clk_edge $end] eq "NULL"} continue
      if {[sta::Pin_is_top_level_port [sta::Path_pin [sta::PathEnd_path $end]]]} continue
      set start [sta::Path_start_path [sta::PathEnd_path $end]]
      set delay [expr {[sta::PathEnd_data_arrival_time $end] - [sta::Path_arrival $start]}]
      set latency [sta::PathEnd_target_clk_delay $end]
      set margin [sta::PathEnd_margin $end]
      set side [sta::PathEnd_min_max $end]
      if {$side eq "max"} {
        set figure [expr {$delay - $latency + $margin}]
      } else {
        set figure [expr {$latency - $delay + $margin}]
      }
      if {[dict get $worst $side] eq "" || $figure > [dict get $worst $side]} {
        dict set worst $side $figure
      }
    }
    foreach {kind side} {setup max hold min} {
      set figure [dict get $worst $side]
      puts $out [join [list $kind $name $rf [expr {$figure eq "" ? "none" : [ui $figure]}]] \t]
    }
  }
}

# Clock to output at the port's own load from the SDC, from the latest path
# that a register launches. A path from an input port (scan_en through the
# scan_out gates in the shift mode) is a combinational arc: its delay from the
# port, with the port's transition at 0 as the SDC less its driving cell
# gives it, the latest for each input. The paths to an output are taken in
# order of slack; where the latest starts at an input, the register's path
# lies among the first few behind it, and not finding one stops the run.
set path_count 20
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  foreach rf {rise fall} {
    set figure none
    set through {}
    set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1]
    foreach end $ends {
      if {[sta::Pin_is_top_level_port [sta::Path_pin [sta::Path_start_path [sta::PathEnd_path $end]]]]} {
        set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count $path_count \
          -endpoint_path_count $path_count]
      }
    }
    foreach end $ends {
      set start [sta::Path_start_path [sta::PathEnd_path $end]]
      set start_pin [sta::Path_pin $start]
      set arrival [sta::PathEnd_data_arrival_time $end]
      if {[sta::Pin_is_top_level_port $start_pin]} {
        set input [get_full_name $start_pin]
        set delay [expr {$arrival - [sta::Path_arrival $start]}]
        if {![dict exists $through $input] || $delay > [dict get $through $input]} {
          dict set through $input $delay
        }
      } elseif {$figure eq "none" || $arrival > $figure} {
        set figure $arrival
      }
    }
    if {$figure eq "none" && [llength $ends] >= $path_count} {
      fail "$name: no register path among the $path_count latest paths"
    }
    if {$figure ne "none"} {
      set figure [ui $figure]
    }
    puts $out [join [list clock_to_output $name $rf $figure $load] \t]
    dict for {input delay} $through {
      puts $out [join [list combinational $name $rf [ui $delay] $load $input] \t]
    }
  }
}

puts $out done
close $out
