#!/usr/bin/env bash
set -euo pipefail

# usage: scripts/scan_shift.sh [NETLIST [CHAIN_LIST]]
# paths on the command line are taken from the caller's directory
arguments=()
for path in "$@"; do
  [[ "$path" = /* ]] || path=$PWD/$path
  arguments+=("$path")
done
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

netlist=${arguments[0]:-}
if [ -z "$netlist" ]; then
  netlist=build/flow/final.v
  [ -f "$netlist" ] || netlist=build/flow/scan.v
fi
chain_list=${arguments[1]:-build/flow/reports/scan.chains.rpt}
[ -f "$netlist" ] || fail "missing $netlist"
[ -f "$chain_list" ] || fail "missing $chain_list"

# tools
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
IVERILOG=${IVERILOG:-$(command -v iverilog || true)}
[ -n "$IVERILOG" ] || fail "iverilog not found"
VVP=$(dirname "$IVERILOG")/vvp
[ -x "$VVP" ] || fail "no vvp next to $IVERILOG"

# kit models
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
STDCELL=$KIT_VERILOG/stdcell
RAMS=("$KIT_VERILOG/fakeram_256x64.v" "$KIT_VERILOG/fakeram7_2048x39.v" "$KIT_VERILOG/fakeram_256x128.v")
RVT_MODELS=("$STDCELL"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${RAMS[@]}" "${RVT_MODELS[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done
bench=tests/scan_shift/scan_shift_tb.sv
[ -f "$bench" ] || fail "missing $bench"

work=build/scan_shift/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"

# The models switch with no delay, so a flop behind more buffers of the
# clock tree would take its neighbour's new value. The flops' outputs get
# 50 ps to avoid that race.
models=$work/asap7sc7p5t_models.v
sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "${RVT_MODELS[@]}" > "$work/rvt.v"
delayed=$(grep -c 'buf #0.05' "$work/rvt.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit models"
cp "$work/rvt.v" "$models"
# the kit has RVT models only, and LVT cells have the same function
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/rvt.v" >> "$models"

# physical cells have no model
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LR]\b' "$netlist" | sort -u); do
  echo "module $cell; endmodule" >> "$models"
done

# chains: balanced, and every scan flop of the netlist on one
python3 - "$netlist" "$chain_list" "$work/chains.svh" <<'PYTHON' || fail "chain list does not match $netlist"
import re, sys
netlist, chain_list, header = sys.argv[1:]
flops = len(re.findall(r'^\s*SDFH\w+\s', open(netlist).read(), re.M))
rows = [line.split() for line in open(chain_list) if line.strip() and line.split()[0].isdigit()]
lengths = {int(r[0]): int(r[1]) for r in rows}
inverting = {int(r[0]): int(r[2]) for r in rows}
count = len(lengths)
problems = []
if sorted(lengths) != list(range(count)) or count == 0:
    problems.append(f"chain indices {sorted(lengths)}")
if sum(lengths.values()) != flops:
    problems.append(f"{sum(lengths.values())} flops on chains, {flops} SDFH cells in the netlist")
if lengths and max(lengths.values()) - min(lengths.values()) > 1:
    problems.append(f"lengths from {min(lengths.values())} to {max(lengths.values())}")
for index, length in lengths.items():
    if inverting[index] != length % 2:
        problems.append(f"chain {index} of {length} flops listed with inversion {inverting[index]}")
if problems:
    print("scan_shift: " + "; ".join(problems))
    sys.exit(1)
with open(header, "w") as out:
    out.write(f"localparam int CHAINS = {count};\n")
    out.write("function automatic int chain_length(int chain);\n  case (chain)\n")
    for index in sorted(lengths):
        out.write(f"    {index}: return {lengths[index]};\n")
    out.write("    default: return 0;\n  endcase\nendfunction\n")
    bits = "".join(str(inverting.get(i, 0)) for i in reversed(range(16)))
    out.write(f"localparam logic [15:0] INVERTING = 16'b{bits};\n")
print(f"scan_shift: {count} chains, {flops} flops, lengths {min(lengths.values())} to {max(lengths.values())}")
PYTHON

# build and run
# Icarus cannot parse the edge-sensitive path delays in the fakeram
# specify blocks, so the blocks are dropped as the kit files are read.
if ! "$IVERILOG" -g2012 -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" "$bench" "$netlist" "$models" \
    <(sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' "${RAMS[@]}") \
    > "$work/compile.log" 2>&1; then
  grep -iE 'error|unknown module' "$work/compile.log" | head -20
  fail "compile error, see $work/compile.log"
fi

log=$work/scan_shift.log
status=0
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" "$VVP" -n "$work/scan_shift.vvp" > "$log" 2>&1 || status=$?
grep '^scan_shift:' "$log" || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $log"
result=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' "$log" | tail -1)
[ -n "$result" ] || fail "no result line in $log"
case "$result" in
  "SCAN_SHIFT PASS"*) echo "scan_shift $netlist: PASS ${result#SCAN_SHIFT PASS }" ;;
  *) echo "scan_shift $netlist: FAIL ${result#SCAN_SHIFT FAIL }"; exit 1 ;;
esac
