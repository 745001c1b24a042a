# Test of the patch stage's scan links (eco/ttl/scan_links.tcl) on release
# 1.2's final database: a new flop is linked after the delay-line flop whose
# shift path leaves through a hold buffer that also drives its functional
# load (the link that run r17's patch stage took). With the stage's link the
# check passes; with the release-1.2-era link, which walks back through any
# buffer, it must stop the session. Run by make ttl-scan-link-test, once per
# form: SCAN_LINK_FORM=stage or shared.
source $::env(PROJECT_DIR)/flow/backend.tcl
source $::env(PROJECT_DIR)/eco/ttl/scan_links.tcl

read_corners
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set anchor_name {u_delay_line.g_tap\[3\].u_beat.g_lane\[2\].lane_q\[62\]$_DFF_P_}
set anchor [$block findInst $anchor_name]
if {$anchor eq "NULL"} {
  fail "scan link test: no flop $anchor_name in $::env(RELEASE_DB)"
}

# the next flop of the chain: the scan input that the anchor's QN reaches
# through buffers
proc next_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  fail "scan link test: no scan input after [$inst getName]"
}
array set next {}
array set chain_of {}
set next($anchor_name) [next_flop $anchor]
set chain_of($anchor_name) 0

if {$::env(SCAN_LINK_FORM) eq "shared"} {
  # the bad input: the link of run r17, back through every buffer
  proc scan_link {inst} {
    global next
    set pin [$next([$inst getName]) findITerm SI]
    set qn [[$inst findITerm QN] getNet]
    while {[$pin getNet] ne $qn} {
      set driver {}
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set pin [$driver findITerm A]
    }
    return $pin
  }
} elseif {$::env(SCAN_LINK_FORM) ne "stage"} {
  fail "scan link test: SCAN_LINK_FORM is stage or shared"
}

set loads [functional_loads $anchor]
if {![llength $loads]} {
  fail "scan link test: $anchor_name has no functional load"
}
set recorded [dict create $anchor_name [lmap iterm $loads {
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]]

# the link, as the patch stage makes it for a near register
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] scan_link_test_flop]
set qn [odb::dbNet_create $block scan_link_test_qn]
[$flop findITerm QN] connect $qn
set link [scan_link $anchor]
puts "scan link test ($::env(SCAN_LINK_FORM)): the link is [[$link getInst] getName]/[[$link getMTerm] getName]\
      on [[$link getNet] getName]; [llength $loads] functional loads recorded"
$link disconnect
[$flop findITerm SI] connect [[$anchor findITerm QN] getNet]
$link connect $qn
check_functional_loads $recorded
puts "scan link test ($::env(SCAN_LINK_FORM)): PASS, the functional loads of $anchor_name keep their driver"
