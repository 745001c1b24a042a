# Flavour swaps for the change's repair, as the release's ECO stage
# (flow/eco.tcl) makes them: an LVT and an RVT cell of one size share their
# layout, so a swap moves no cell and needs no new wire. Copied here, since the
# release's flow scripts stay as release 1.2 built them.

# RVT cells on the worst setup paths take their LVT twin, pass by pass, until
# the paths reach the target or hold no RVT cell, and no swap may take hold
# below its floor. The wires stay, and so do their extracted parasitics.
proc swap_to_lvt {target hold_floor passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # the cells first, since a swap retimes the design and frees the paths
    # (reading a freed path crashed the session)
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend cells [$pin instance]
        }
      }
    }
    set count 0
    foreach inst [lsort -unique $cells] {
      set cell [[$inst liberty_cell] name]
      if {![regexp {^(.*)_ASAP7_75t_R$} $cell -> base] || [regexp {^(ICG|SDF|DFF|TAP|FILL|DECAP)} $base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
      if {![llength $twin]} continue
      replace_cell $inst [lindex $twin 0]
      if {[sta::worst_slack -min -scene fast] < $hold_floor} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        continue
      }
      incr count
    }
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# Hold by flavour: LVT cells on the worst hold paths, the launching register
# included and the capturing one left out, take their RVT twin, pass by pass,
# and no swap may take setup below its floor.
proc swap_to_rvt {target setup_floor passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set cells {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $target] {
      foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend cells [$pin instance]
        }
      }
    }
    set count 0
    foreach inst [lsort -unique $cells] {
      set cell [[$inst liberty_cell] name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base] || [regexp {^(ICG|TAP|FILL|DECAP)} $base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      if {![llength $twin]} continue
      replace_cell $inst [lindex $twin 0]
      if {[sta::worst_slack -max -scene slow] < $setup_floor} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        continue
      }
      incr count
    }
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}
