# hold_buffer_report FILE: the resizer's hold buffers by class, with the
# mean clock arrival difference (capture minus launch, fast corner, earliest
# arrivals) that each class covers. Needs a timed design and clock_report.tcl.

proc hold_buffer_inst {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc hold_unit {name} {
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    append unit .[lindex $parts 1]
  }
  return [regsub -all {\\?\[[0-9]+\\?\]} $unit {[]}]
}

# the register or port behind a net, through buffers and inverters
proc hold_launch {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match SDFH* [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
      return [list inst $driver]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "" || [llength [$driver getITerms]] > 4} {
      return [list logic $driver]
    }
    set net [$input getNet]
  }
  return {}
}

proc hold_clock_time {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set arrivals [clock_arrivals [sta::find_pin "[$inst getName]/CLK"]]
  foreach {key time} $arrivals {
    if {[lindex $key 1] eq "fast" && [lindex $key 2] eq "min"} {
      return $time
    }
  }
  return ""
}

proc hold_buffer_report {file} {
  set block [ord::get_db_block]
  sta::worst_slack -min -scene fast
  set total 0
  array set count {}
  array set spread {}
  array set timed {}
  foreach inst [$block getInsts] {
    if {![hold_buffer_inst $inst]} continue
    incr total
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # one entry a chain, at its first buffer
    if {$driver ne "" && [hold_buffer_inst $driver]} continue

    set length 0
    set ends {}
    set pending [list $inst]
    while {[llength $pending]} {
      set pending [lassign $pending buffer]
      incr length
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[hold_buffer_inst [$load getInst]]} {
          lappend pending [$load getInst]
        } else {
          lappend ends $load
        }
      }
    }
    lassign [hold_launch $net] kind launch
    foreach end $ends {
      set capture [$end getInst]
      set pin [[$end getMTerm] getName]
      set register [string match SDFH* [[$capture getMaster] getName]]
      if {$pin eq "SI"} {
        set class "scan input"
      } elseif {$pin eq "SE"} {
        set class "scan enable"
      } elseif {$kind eq "port"} {
        set class "input port"
      } else {
        set from [expr {$kind eq "inst" ? [hold_unit [$launch getName]] : "logic"}]
        set to [expr {$register ? [hold_unit [$capture getName]] : "logic"}]
        set class "$from to $to"
      }
      if {![info exists count($class)]} {
        set count($class) 0
        set spread($class) 0.0
        set timed($class) 0
      }
      set count($class) [expr {$count($class) + $length / double([llength $ends])}]
      if {$kind eq "inst" && $register} {
        set late [hold_clock_time $capture]
        set early [hold_clock_time $launch]
        if {$late ne "" && $early ne ""} {
          set spread($class) [expr {$spread($class) + $late - $early}]
          incr timed($class)
        }
      }
    }
  }

  set rows {}
  foreach class [array names count] {
    lappend rows [list $class [expr {round($count($class))}] \
      [expr {$timed($class) ? [format %.1f [expr {$spread($class) / $timed($class)}]] : "-"}]]
  }
  set out [open $file w]
  puts $out "hold_buffers $total"
  puts $out [format "%-60s %8s %10s" class buffers capture_minus_launch_ps]
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts $out [format "%-60s %8d %10s" {*}$row]
  }
  close $out
  puts "hold buffers: $total, by class in $file"
}
