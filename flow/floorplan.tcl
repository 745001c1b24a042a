source $::env(PROJECT_DIR)/flow/common.tcl

clear_reports floorplan
read_technology
read_verilog $::env(SYNTH_NETLIST)
link_design terryn_spp
read_constraints $::env(FUNC_SDC)
check_constraints floorplan

# core size
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6 ||
    abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
  fail "core $core_width x $core_height um is not on the site grid"
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um" $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
$block setMinRoutingLayer [[[[ord::get_db] getTech] findLayer $min_signal_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer $max_signal_layer] getRoutingLevel]

# macros
# pins are on each macro's left edge, so MY faces them east and R0 west.
# no macro is turned: the hop table's pins are M4 stubs.
set path_banks [find_insts_of fakeram_256x64]
set hop_banks [find_insts_of fakeram7_2048x39]
set template_banks [find_insts_of fakeram_256x128]
if {[llength $path_banks] != 4 || [llength $hop_banks] != 2 || [llength $template_banks] != 2} {
  fail "expected 4 path, 2 hop and 2 template banks, found [llength $path_banks], [llength $hop_banks] and [llength $template_banks]"
}

# stacked macros start on multiples of 2.16 um, which keeps them on the row
# grid (0.27) and their M4 pins on the M4 tracks (0.048).
set stack_grid 2.16
proc stack_height {inst} {
  global stack_grid
  return [expr {ceil([microns [[$inst getMaster] getHeight]] / $stack_grid - 1e-9) * $stack_grid}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# path banks: a column against the west edge, first bank at the south
set y $core_y0
foreach inst $path_banks {
  place_at $inst $core_x0 $y MY
  set y [expr {$y + [stack_height $inst]}]
}

# hop banks: against the south edge, facing each other across the channel
set hop_width [microns [[[lindex $hop_banks 0] getMaster] getWidth]]
set middle [expr {($core_x0 + $core_x1) / 2}]
set left_x [expr {floor(($middle - $hop_channel / 2 - $hop_width) / $site_width) * $site_width}]
set right_x [expr {ceil(($middle + $hop_channel / 2) / $site_width) * $site_width}]
place_at [lindex $hop_banks 0] $left_x $core_y0 MY
place_at [lindex $hop_banks 1] $right_x $core_y0 R0

# template banks: a column against the east edge
set y $core_y0
foreach inst $template_banks {
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr {$core_x0 + floor(($core_width - $width) / $site_width) * $site_width}]
  place_at $inst $x $y R0
  set y [expr {$y + [stack_height $inst]}]
}

set macros [concat $path_banks $hop_banks $template_banks]
# an instance's halo box holds the widths of its keep-out on each side
foreach inst $macros {
  odb::dbBox_create $inst [dbu $macro_halo_x] [dbu $macro_halo_y] [dbu $macro_halo_x] [dbu $macro_halo_y]
}

run_hook post_macros

# macro legality
set core [$block getCoreArea]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend problems "$name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[llength $problems]} {
  fail "illegal macro placement: [join $problems {; }]"
}

# pins
suppress_message PPL 70
# data bit N enters on the west edge and leaves on the east edge at the same
# height, so the datapath runs straight across the band.
proc bit_order {ports} {
  set named {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend named [list $base $bit $name]
    } else {
      lappend named [list $name -1 $name]
    }
  }
  set sorted {}
  foreach item [lsort -index 1 -integer [lsort -index 0 $named]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

set west [concat \
  [bit_order [get_ports {in_valid in_start in_end in_empty[*] in_src_port[*]}]] \
  [bit_order [get_ports in_data[*]]]]
set east [concat \
  [bit_order [get_ports {out_valid out_start out_end out_empty[*] out_src_port[*]}]] \
  [bit_order [get_ports out_data[*]]] \
  [bit_order [get_ports {out_eg_port[*] out_exception}]]]
set side_pins [expr {max([llength $west], [llength $east])}]
set pin_top [expr {$core_y1 - 1.0}]
set pin_bottom [expr {$pin_top - ($side_pins - 1) * $pin_pitch}]
set die_x1 [microns [[$block getDieArea] xMax]]
set die_y1 [microns [[$block getDieArea] yMax]]

# M4 tracks lie at 0.012 + k * 0.048
proc on_track {y} {
  return [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
}

set index 0
foreach name $west {
  set y [on_track [expr {$pin_bottom + $index * $pin_pitch}]]
  place_pin -pin_name $name -layer $pin_layer_side -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  incr index
}
set index 0
foreach name $east {
  set y [on_track [expr {$pin_bottom + $index * $pin_pitch}]]
  place_pin -pin_name $name -layer $pin_layer_side -location [list $die_x1 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  incr index
}

# north edge: the clock in the middle, control beside it, scan inputs to the
# west and scan outputs to the east
proc on_column {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
set clock_x [on_column [expr {$die_x1 / 2}]]
place_pin -pin_name core_clk -layer $pin_layer_top -location [list $clock_x $die_y1] -pin_size {0.024 0.24} -force_to_die_boundary
set offset 1
foreach name [concat {rst_n test_mode scan_en} [lreverse [bit_order [get_ports scan_in[*]]]]] {
  set x [on_column [expr {$clock_x - $offset * 4 * $pin_pitch}]]
  place_pin -pin_name $name -layer $pin_layer_top -location [list $x $die_y1] -pin_size {0.024 0.24} -force_to_die_boundary
  incr offset
}
set offset 1
foreach name [bit_order [get_ports scan_out[*]]] {
  set x [on_column [expr {$clock_x + $offset * 4 * $pin_pitch}]]
  place_pin -pin_name $name -layer $pin_layer_top -location [list $x $die_y1] -pin_size {0.024 0.24} -force_to_die_boundary
  incr offset
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  fail "pins without a place: [lrange $unplaced 0 9]"
}

# ties
foreach {cell pin} [list TIELOx1_ASAP7_75t_$primary_vt L TIEHIx1_ASAP7_75t_$primary_vt H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# taps
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "floorplan utilization %.2f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]

set report [open $report_dir/floorplan.json w]
puts $report [format {{"core_um": [%.3f, %.3f, %.3f, %.3f], "cell_area_um2": %.2f, "macro_area_um2": %.2f, "used_area_um2": %.2f, "utilization": %.4f}} \
  $core_x0 $core_y0 $core_x1 $core_y1 $cell_area $macro_area $used $utilization]
close $report

write_stage floorplan
