#!/usr/bin/env bash
set -uo pipefail

# the whole sign-off of the routed design: every check of the signoff
# command, and beside it the project's own checks on the final netlist and database
cd "$(dirname "$0")/.."

config=signoff/terryn_spp.toml
pending=signoff/pending
out=build/signoff/own
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

for file in build/flow/final.odb build/flow/final.v build/flow/final.gds build/synth/terryn_spp.v; do
  [ -f "$file" ] || { echo "signoff_all: FAIL missing $file"; exit 1; }
done

# own checks, each with its row name in the pending list; they read only the
# final files, so they run beside the command, one after another
own_check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name PASS" >> "$out/own_summary.txt"
  elif grep -q "^$name " "$pending"; then
    echo "$name FAIL (pending)" >> "$out/own_summary.txt"
  else
    echo "$name FAIL" >> "$out/own_summary.txt"
  fi
}

own_checks() {
  : > "$out/own_summary.txt"
  own_check scan_shift scripts/scan_shift.sh build/flow/final.v build/flow/reports/scan.chains.rpt
  own_check reset_x scripts/reset_x.sh netlist build/flow/final.v
  own_check slvt_count python3 scripts/count_slvt.py build/synth/terryn_spp.v build/flow/scan.v build/flow/final.v \
    build/flow/floorplan.odb build/flow/pdn.odb build/flow/global_place.odb build/flow/place.odb build/flow/scan.odb \
    build/flow/cts.odb build/flow/route.odb build/flow/eco.odb build/flow/final.odb
  own_check floorplan python3 scripts/check_floorplan.py --odb build/flow/final.odb
  own_check views python3 scripts/check_views.py
  own_check views_faults python3 tests/views/bad_views.py
  own_check idle_power scripts/idle_power.sh build/flow/final.v build/flow/final.odb
  echo done >> "$out/own_summary.txt"
}
own_checks &
own_pid=$!

# the command's own verdict; SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff run "$config" ${SIGNOFF_ARGS:-} 2>&1 | tee "$out/signoff.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR)' "$out/signoff.log" | tail -1)
[ -n "$verdict" ] || verdict="SIGNOFF ERROR (no verdict line)"
echo "signoff $verdict (exit $status)" >> "$summary"

wait "$own_pid"
for name in scan_shift reset_x slvt_count floorplan views views_faults idle_power; do
  echo "=== $name"
  tail -3 "$out/$name.log" 2>/dev/null
  grep -E "^$name " "$out/own_summary.txt" >> "$summary" || echo "$name FAIL (no result)" >> "$summary"
done
grep -qx done "$out/own_summary.txt" || echo "own_checks FAIL (did not finish)" >> "$summary"

echo "=== summary"
cat "$summary"
if [ "$status" -ne 0 ] || grep -qE ' FAIL$' "$summary"; then
  echo "signoff_all: FAIL"
  exit 1
fi
echo "signoff_all: done, $verdict"
