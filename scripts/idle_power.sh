#!/usr/bin/env bash
set -euo pipefail

# usage: scripts/idle_power.sh [NETLIST ODB]
# paths on the command line are taken from the caller's directory
[ $# -eq 0 ] || [ $# -eq 2 ] || { echo "usage: $0 [NETLIST ODB]"; exit 2; }
arguments=()
for path in "$@"; do
  [[ "$path" = /* ]] || path=$PWD/$path
  arguments+=("$(realpath -m -s --relative-to="$(dirname "$0")/.." "$path")")
done
cd "$(dirname "$0")/.."

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

netlist=${arguments[0]:-build/flow/final.v}
odb=${arguments[1]:-build/flow/final.odb}
[ -f "$netlist" ] || fail "missing $netlist"
[ -f "$odb" ] || fail "missing $odb"

# IDLE_POWER_FAULT=busy_as_idle measures the busy window in place of the
# idle one, for the fault case
fault=${IDLE_POWER_FAULT:-}
case "$fault" in
  "" | busy_as_idle) ;;
  *) fail "unknown IDLE_POWER_FAULT $fault" ;;
esac

# The whole check runs against one deadline. The C++ build of the final
# netlist alone took over 20 minutes on 4 threads in run r08.
started=$SECONDS
deadline=$((started + ${IDLE_POWER_TIMEOUT:-3000}))
run_step() {
  local step=$1 log=$2 status=0 left=$((deadline - SECONDS))
  shift 2
  [ "$left" -gt 0 ] || fail "time-out before $step"
  timeout "$left" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "time-out in $step, see $log"
  if [ "$status" -ne 0 ]; then
    grep -h '^idle_power: FAIL' "$log" || true
    fail "$step exited with status $status, see $log"
  fi
  echo "idle_power: $step done after $((SECONDS - started)) s"
}

# tools
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
VERILATOR=${VERILATOR:-verilator}
OPENROAD=${OPENROAD:-openroad}
for tool in "$VERILATOR" "$OPENROAD" python3 sha256sum timeout flock; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$("$VERILATOR" --version 2>/dev/null | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p' || true)
[ "${version:-0}" -ge 5 ] 2>/dev/null || fail "$VERILATOR is not Verilator 5 or later"
threads=4

# inputs
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
STDCELL=$KIT_VERILOG/stdcell
RAMS=("$KIT_VERILOG/fakeram_256x64.v" "$KIT_VERILOG/fakeram7_2048x39.v" "$KIT_VERILOG/fakeram_256x128.v")
RVT_MODELS=("$STDCELL"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v")
# IDLE_POWER_SOURCE names a patched copy of the bench and its cases (release 1.3)
source_dir=${IDLE_POWER_SOURCE:-.}
bench=$source_dir/tb/terryn_spp_tb.sv
dump=tests/idle_power/idle_power_dump.sv
platform=build/platform/asap7
sdc=constraints/terryn_spp_func.sdc
for file in "${RAMS[@]}" "${RVT_MODELS[@]}" "$bench" "$dump" "$sdc" scripts/idle_power.tcl scripts/vcd_window.py \
    "$source_dir"/tests/cases/workload.{len,stim,exp}.hex; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$platform" ] || fail "missing $platform, run make platform"

name=$(basename "$netlist" .v)
work=build/idle_power/$name
rm -rf "$work"
mkdir -p "$work"

# cell models
# The models switch with no delay, so a flop behind more buffers of the
# clock tree would take its neighbour's new value. The flops' outputs get
# 50 ps to avoid that race, as in the other netlist simulations.
models=$work/asap7sc7p5t_models.v
sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "${RVT_MODELS[@]}" > "$work/rvt.v"
delayed=$(grep -c 'buf #0.05' "$work/rvt.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit models"

# The kit has RVT models only, and LVT cells have the same function. The
# internals of every cell are kept out of the dump, which leaves the pins,
# and physical cells get empty modules.
{
  cat "$work/rvt.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/rvt.v"
} | awk '
  /^module / { ports = 1; print; next }
  ports && !/^[[:space:]]*(input|output|inout)[[:space:];]/ { print "/*verilator tracing_off*/"; ports = 0 }
  /^endmodule/ { print; print "/*verilator tracing_on*/"; next }
  { print }
' > "$models"
rm "$work/rvt.v"
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LR]\b' "$netlist" | sort -u); do
  echo "module $cell; endmodule" >> "$models"
done

# Icarus cannot compile the bench, so Verilator builds the simulation. A
# build takes many minutes, so the binary is kept for the content of its
# inputs. The specify blocks of the fakeram models are dropped as in the
# other netlist simulations. Synthesis names most cells and nets with a
# leading underscore, which Verilator leaves out of a dump unless told.
rams=$work/fakeram_models.v
sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' "${RAMS[@]}" > "$rams"
verilator_options=(--binary --timing --trace --trace-underscore --no-sched-zero-delay
  -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
key=$( { "$VERILATOR" --version; echo "${verilator_options[*]}"; cat "$bench" "$dump" "$netlist" "$models" "$rams"; } \
  | sha256sum | cut -c1-16)
cache=build/idle_power/models/$key
simulation=$cache/terryn_spp_tb
mkdir -p build/idle_power/models
exec 9> build/idle_power/models/lock
flock -w "$((deadline > SECONDS ? deadline - SECONDS : 1))" 9 || fail "time-out waiting for another build"
if [ ! -x "$simulation" ]; then
  echo "idle_power: building the simulation of $netlist"
  rm -rf "$cache"
  mkdir -p "$cache"
  run_step "verilator" "$work/verilator.log" "$VERILATOR" "${verilator_options[@]}" \
    -Mdir "$cache/obj" -o terryn_spp_tb "$bench" "$dump" "$netlist" "$models" "$rams"
  mv "$cache/obj/terryn_spp_tb" "$simulation"
  rm -rf "$cache/obj"
  # the three newest builds are kept
  ls -dt build/idle_power/models/*/ | tail -n +4 | xargs -r rm -rf
fi
flock -u 9

# workload
vcd=$work/workload.vcd
run_step "simulation" "$work/workload.log" "$simulation" +test=workload +vcd="$vcd"
grep -q '^BENCH PASS' "$work/workload.log" || fail "the workload does not pass on $netlist, see $work/workload.log"
[ -s "$vcd" ] || fail "no dump in $vcd"

declare -A figures
for figure in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  value=$(sed -n "s/^FIGURE $figure \([0-9][0-9.]*\)\$/\1/p" "$work/workload.log" | tail -1)
  [ -n "$value" ] || fail "no FIGURE $figure in $work/workload.log"
  figures[$figure]=$value
done
busy_start=${figures[busy_start_ns]}
busy_end=${figures[busy_end_ns]}
idle_start=${figures[idle_start_ns]}
idle_end=${figures[idle_end_ns]}

if [ "$fault" = busy_as_idle ]; then
  idle_start=$busy_start
  idle_end=$busy_end
fi

# windows
run_step "vcd_window" "$work/vcd_window.log" python3 scripts/vcd_window.py "$vcd" \
  --window "$busy_start" "$busy_end" "$work/busy.vcd" \
  --window "$idle_start" "$idle_end" "$work/idle.vcd"
cat "$work/vcd_window.log"
rm "$vcd"

# power
run_step "openroad" "$work/openroad.log" env PLATFORM_COPY="$platform" FUNC_SDC="$sdc" \
  IDLE_POWER_ODB="$odb" IDLE_POWER_WORK="$work" IDLE_POWER_SCOPE=terryn_spp_tb/dut \
  "$OPENROAD" -no_init -no_splash -exit -threads "$threads" scripts/idle_power.tcl
rm "$work/busy.vcd" "$work/idle.vcd"

# report
python3 - "$work/power.txt" "$work/report.txt" "$netlist" "$odb" \
    "$busy_start" "$busy_end" "$idle_start" "$idle_end" "$((SECONDS - started))" <<'PYTHON'
import sys

summary, report, netlist, odb = sys.argv[1:5]
busy_start, busy_end, idle_start, idle_end = map(float, sys.argv[5:9])
elapsed = int(sys.argv[9])
LIMIT = 0.15
MIN_ANNOTATED = 0.90


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


pins = None
parasitics = None
windows = {}
for line in open(summary):
    words = line.split()
    if not words:
        continue
    try:
        if words[0] == "pins":
            pins = int(words[1])
        elif words[0] == "parasitics":
            parasitics = " ".join(words[1:])
        elif words[0] == "window":
            fields = dict(zip(words[2::2], words[3::2]))
            windows[words[1]] = {key: float(value) for key, value in fields.items()}
        else:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"cannot read the line {line.strip()!r} of {summary}")
if pins is None or parasitics is None or set(windows) != {"busy", "idle"}:
    fail(f"{summary} is incomplete")
if pins == 0:
    fail("no signal pins in the database")

# the target is on standard-cell power: the macros' own Liberty power is
# reported beside it
rows = []
for name, start, end in (("busy", busy_start, busy_end), ("idle", idle_start, idle_end)):
    window = windows[name]
    for field in ("annotated", "total_w", "macro_liberty_w"):
        if field not in window:
            fail(f"no {field} for the {name} window in {summary}")
    if end <= start:
        fail(f"the {name} window from {start:.3f} to {end:.3f} ns is empty")
    share = window["annotated"] / pins
    if share < MIN_ANNOTATED:
        fail(f"the {name} dump annotates {int(window['annotated'])} of {pins} pins ({share:.1%})")
    total_mw = window["total_w"] * 1e3
    macro_mw = window["macro_liberty_w"] * 1e3
    rows.append((name, start, end, share, total_mw, macro_mw, total_mw - macro_mw))

busy_mw = rows[0][-1]
idle_mw = rows[1][-1]
if busy_mw <= 0:
    fail(f"busy standard-cell power is {busy_mw:.3f} mW")
ratio = idle_mw / busy_mw
verdict = "PASS" if ratio <= LIMIT else "FAIL"

with open(report, "w") as out:
    out.write(f"netlist {netlist}\ndatabase {odb}\nparasitics {parasitics}\n")
    out.write("libraries TT NLDM of the LVT and RVT cells, fakeram Liberty\n")
    out.write(f"signal pins {pins}\n\n")
    out.write(f"{'window':8}{'start ns':>11}{'end ns':>11}{'annotated':>11}{'total mW':>10}"
              f"{'fakeram mW':>12}{'cells mW':>10}\n")
    for name, start, end, share, total_mw, macro_mw, cells_mw in rows:
        out.write(f"{name:8}{start:11.3f}{end:11.3f}{share:11.1%}{total_mw:10.3f}"
                  f"{macro_mw:12.3f}{cells_mw:10.3f}\n")
    out.write("\ntotal: report_power total; cells: total less the fakeram Liberty power\n\n")
    out.write(f"ratio of cells {ratio:.4f}, limit {LIMIT}\nrun time {elapsed} s\nresult {verdict}\n")

print(f"idle_power: standard cells busy {busy_mw:.3f} mW, idle {idle_mw:.3f} mW; "
      f"macros busy {rows[0][5]:.3f} mW, idle {rows[1][5]:.3f} mW")
if verdict == "FAIL":
    fail(f"ratio {ratio:.4f} above {LIMIT}, see {report}")
print(f"idle_power: PASS ratio {ratio:.4f}, see {report}")
PYTHON
