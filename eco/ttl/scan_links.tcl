# The patch stage's scan links: where a new register goes into the shift
# path after its anchor flop, and the check that the links leave every
# anchor's functional loads on that anchor (eco/ttl/patch.tcl; tested by
# make ttl-scan-link-test).

# The first pin on the shift path out of a flop that the shift path alone
# uses: the next flop's scan input or the scan_out gate's, or the first delay
# buffer ahead of either whose output drives nothing else. A buffer whose
# output also feeds logic belongs to the flop's function too: in run r17 the
# link was taken at such a (hold) buffer, which moved the released flop's
# functional loads behind the new register, and sign-off's equivalence check
# of run r19 found 18 released registers with another next state.
proc scan_link {inst} {
  global next chain_of
  set block [ord::get_db_block]
  if {[info exists next([$inst getName])]} {
    set pin [$next([$inst getName]) findITerm SI]
  } else {
    set gate [$block findInst scan_out_gate_$chain_of([$inst getName])]
    if {$gate eq "NULL"} {
      fail "patch: no scan_out gate after [$inst getName]"
    }
    set pin [$gate findITerm A]
  }
  set qn [[$inst findITerm QN] getNet]
  while {[$pin getNet] ne $qn} {
    if {[llength [[$pin getNet] getBTerms]] || [llength [net_loads [$pin getNet]]] > 1} {
      break
    }
    set driver {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      fail "patch: the shift path after [$inst getName] is not buffers alone"
    }
    set pin [$driver findITerm A]
  }
  return $pin
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A check of the stitching: each anchor's functional loads, the input pins
# that its QN reaches through buffers alone, other than scan inputs and the
# scan_out gates, are recorded before any link changes and must still reach
# back to that QN after the last one. It stops the stage on a link that takes
# a functional load with it.
proc buffer_root {pin} {
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set pin [$inst findITerm A]
  }
}
proc functional_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$load getName]]} continue
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
proc check_functional_loads {recorded} {
  set block [ord::get_db_block]
  set moved {}
  dict for {anchor pins} $recorded {
    set inst [$block findInst $anchor]
    foreach pin $pins {
      lassign $pin load term
      set iterm [[$block findInst $load] findITerm $term]
      if {[buffer_root $iterm] ne "$anchor/QN"} {
        lappend moved "$load/$term (of $anchor, now from [buffer_root $iterm])"
      }
    }
  }
  if {[llength $moved]} {
    fail "patch: the scan links took [llength $moved] functional loads off their flops, first [lrange $moved 0 2]"
  }
}

