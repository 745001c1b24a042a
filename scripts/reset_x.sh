#!/usr/bin/env bash
set -euo pipefail

# paths on the command line are taken from the caller's directory
path_argument=${2:-}
[ -z "$path_argument" ] || [[ "$path_argument" = /* ]] || path_argument=$PWD/$path_argument
cd "$(dirname "$0")/.."
[ -z "$path_argument" ] || path_argument=$(realpath -m -s --relative-to=. "$path_argument")

fail() {
  echo "reset_x ${mode:-}: FAIL $*"
  exit 1
}

mode=${1:-}
case "$mode" in
  rtl) source_root=${path_argument:-.} ;;
  netlist) netlist=$path_argument ; [ -n "$netlist" ] || fail "no netlist given" ;;
  *) echo "usage: $0 rtl [source_root] | $0 netlist NETLIST"; exit 2 ;;
esac

# tools
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
IVERILOG=${IVERILOG:-$(command -v iverilog || true)}
[ -n "$IVERILOG" ] || fail "iverilog not found"
VVP=$(dirname "$IVERILOG")/vvp
[ -x "$VVP" ] || fail "no vvp next to $IVERILOG"
version=$("$IVERILOG" -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] 2>/dev/null || fail "$IVERILOG is not Icarus Verilog 13 or later"
command -v python3 >/dev/null || fail "python3 not found"

# kit models
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog
STDCELL=$KIT_VERILOG/stdcell
RAMS=("$KIT_VERILOG/fakeram_256x64.v" "$KIT_VERILOG/fakeram7_2048x39.v" "$KIT_VERILOG/fakeram_256x128.v")
RVT_MODELS=("$STDCELL"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${RAMS[@]}" "${RVT_MODELS[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

bench=tests/reset_x/reset_x_tb.sv
[ -f "$bench" ] || fail "missing $bench"
work=build/reset_x/$mode
rm -rf "$work"
mkdir -p "$work"

if [ "$mode" = rtl ]; then
  [ -f design.json ] || fail "missing design.json"
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  [ "${#sources[@]}" -gt 0 ] || fail "design.json lists no files"
  design=()
  for file in "${sources[@]}"; do
    [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
    design+=("$source_root/$file")
  done

  # Icarus 13 cannot elaborate parts of the RTL (mixed drivers on one vector,
  # variable selects into packed and struct arrays), so yosys-slang elaborates
  # it first. proc alone keeps X as it is, except that an if or case becomes a
  # mux that passes an X select on, which is more pessimistic than Icarus.
  command -v yosys >/dev/null || fail "yosys not found"
  LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
  liberty=("$LIBERTY/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$LIBERTY"/{fakeram_256x64,fakeram7_2048x39,fakeram_256x128}.lib)
  for file in "${liberty[@]}"; do
    [ -f "$file" ] || fail "missing kit Liberty $file"
  done
  if ! yosys -q -l "$work/elaborate.log" -p "read_liberty -lib ${liberty[*]}; read_slang --top terryn_spp ${design[*]};
      hierarchy -top terryn_spp; proc; write_verilog -noattr $work/terryn_spp_rtl.v" > /dev/null 2>&1; then
    grep -iE 'error' "$work/elaborate.log" | head -20
    fail "elaboration error, see $work/elaborate.log"
  fi
  design=("$work/terryn_spp_rtl.v")
  models=("$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  [ -f "$netlist" ] || fail "missing $netlist"
  design=("$netlist")
  models=("${RVT_MODELS[@]}")

  # flavours in use
  mapfile -t flavours < <(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
  [ "${#flavours[@]}" -gt 0 ] || fail "no ASAP7 cell in $netlist"
  for flavour in "${flavours[@]}"; do
    case "$flavour" in
      R) ;;
      L)
        # The kit ships behavioural models for RVT only. LVT cells have the
        # same function, so their modules are renamed copies of the RVT ones.
        lvt_models=$work/asap7sc7p5t_LVT_from_RVT.v
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "${RVT_MODELS[@]}" > "$lvt_models"
        models+=("$lvt_models")
        ;;
      *) fail "no models for the $flavour cells in $netlist" ;;
    esac
  done
fi

# build and run
# Icarus 13 cannot parse the edge-sensitive path delays in the fakeram
# specify blocks, so the blocks are dropped as the kit files are read.
log=$work/reset_x.log
if ! "$IVERILOG" -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "$bench" "${design[@]}" "${models[@]}" \
    <(sed '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' "${RAMS[@]}") \
    > "$work/compile.log" 2>&1; then
  grep -iE 'error|unknown module' "$work/compile.log" | head -20
  fail "compile error, see $work/compile.log"
fi

status=0
timeout 60 "$VVP" -n "$work/reset_x.vvp" > "$log" 2>&1 || status=$?
grep '^reset_x:' "$log" || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $log"
result=$(grep -E '^RESET_X (PASS|FAIL)' "$log" | tail -1)
[ -n "$result" ] || fail "no result line in $log"

label=$mode
[ "$mode" = netlist ] && label="netlist $netlist"
[ "$mode" = rtl ] && [ "$source_root" != . ] && label="rtl $source_root"
case "$result" in
  "RESET_X PASS"*) echo "reset_x $label: PASS ${result#RESET_X PASS }" ;;
  *) echo "reset_x $label: FAIL ${result#RESET_X FAIL }"; exit 1 ;;
esac
