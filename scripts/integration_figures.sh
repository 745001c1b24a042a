#!/usr/bin/env bash
set -euo pipefail

# insertion delay and scan chains of a final database
# usage: scripts/integration_figures.sh [PROJECT_DIR [BUILD_DIR [OUT_DIR]]]
project=$(realpath "${1:-$(dirname "$0")/..}")
build=$(realpath "${2:-$project/build}")
out=${3:-$build/integration}
mkdir -p "$out"

export PROJECT_DIR=$project
export PLATFORM_COPY=$build/platform/asap7
export FLOW_DIR=$build/flow
export FUNC_SDC=$project/constraints/terryn_spp_func.sdc
export OUT_DIR=$out

# session scripts
cat > "$out/clock_figures.tcl" <<'TCL'
# core_clk insertion delay of the final database at one corner, loaded as
# flow/finish.tcl loads it
set corner $::env(CORNER)
set platform $::env(PLATFORM_COPY)
set flow_dir $::env(FLOW_DIR)
set_thread_count 2
source $::env(PROJECT_DIR)/scripts/clock_report.tcl

# libraries of the corner, the same releases as the back end's
source $platform/liberty_suppressions.tcl
define_corners $corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}
# the fakeram views are typical only and stand in at every corner
foreach name {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$name.lef
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $flow_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $flow_dir/final.spef
set_propagated_clock [all_clocks]
# the ideal view drops the SDC's driver at the pin and its derate, as the
# Liberty models of the hand-off views do
if {$::env(VIEW) eq "ideal"} {
  unset_timing_derate
}
clock_report $::env(OUT_DIR)/clock_${corner}_$::env(VIEW).rpt [port_registers]
TCL

cat > "$out/scan_chains.tcl" <<'TCL'
# scan chains of the final database, traced from each scan_in port through
# repeaters to the SI pins and on to scan_out
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]

proc follow {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverters
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inverters]
      } elseif {$pin eq "A" && ([regexp {^(BUF|HB)} $master] || [string match scan_out_gate_* [$inst getName]])} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverters]
      } elseif {$pin eq "A" && [string match INV* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
      }
    }
  }
  return $found
}

set out [open $::env(OUT_DIR)/scan_chains.rpt w]
puts $out "chain length inversions first last end"
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set ends [follow [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set finish "broken"
  while {[llength $ends] == 1} {
    lassign [lindex $ends 0] kind object inverters
    incr inversions $inverters
    if {$kind eq "port"} {
      set finish $object
      break
    }
    if {$first eq ""} {
      set first [$object getName]
    }
    set last [$object getName]
    incr length
    # each scan flop gives its scan input back inverted on QN
    incr inversions
    set ends [follow [[$object findITerm QN] getNet]]
  }
  incr total $length
  puts $out "$chain $length [expr {$inversions % 2}] $first $last $finish"
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts $out "flops on chains $total, scan flops $flops"
close $out
TCL

grep -v '^set_driving_cell ' "$FUNC_SDC" > "$out/func_ideal_clock.sdc"

# one corner and one view a session
for corner in SS TT FF; do
  CORNER=$corner VIEW=sdc SDC=$FUNC_SDC openroad -no_init -no_splash -exit -threads 2 \
    "$out/clock_figures.tcl" > "$out/clock_${corner}_sdc.log" 2>&1
  CORNER=$corner VIEW=ideal SDC=$out/func_ideal_clock.sdc openroad -no_init -no_splash -exit -threads 2 \
    "$out/clock_figures.tcl" > "$out/clock_${corner}_ideal.log" 2>&1
done

openroad -no_init -no_splash -exit -threads 2 "$out/scan_chains.tcl" > "$out/scan_chains.log" 2>&1

# all registers, the macros apart: mean, earliest (early analysis) and latest (late analysis)
for view in sdc ideal; do
  for corner in SS TT FF; do
    awk -v corner=$corner -v view=$view '
      $2 ~ /^(free|gated)$/ && $4 == "min" { if (early == "" || $6 < early) early = $6 }
      $2 ~ /^(free|gated)$/ && $4 == "max" { if ($8 > late) late = $8 }
      $2 == "macro" { macro[$4] = $6 " to " $8 }
      $1 == "core_clk" && $4 == "mean" { mean[$3] = $5; farthest[$3] = $7 }
      END { printf "%s %s mean %.1f early / %.1f late, earliest %.1f, latest %.1f, sram %s early / %s late, port registers within %.1f / %.1f of the mean\n",
              view, corner, mean["min"], mean["max"], early, late, macro["min"], macro["max"], farthest["min"], farthest["max"] }
    ' "$out/clock_${corner}_$view.rpt"
  done
done | tee "$out/clock_summary.txt"
cat "$out/scan_chains.rpt"
