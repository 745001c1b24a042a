#!/usr/bin/env bash
set -uo pipefail

# sign-off of release 1.3: every check of the signoff command on the change's
# level, and the project's own checks on the ECO's final netlist and database
cd "$(dirname "$0")/../.."

config=signoff/terryn_spp_ttl.toml
pending=signoff/pending
flow=build/ttl/flow
out=build/signoff/ttl_own
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

for file in $flow/final.odb $flow/final.v $flow/final.gds $flow/reports/scan.chains.rpt build/ttl/synth/terryn_spp.v \
    build/ttl/views/terryn_spp.lef; do
  [ -f "$file" ] || { echo "signoff_all ttl: FAIL missing $file"; exit 1; }
done

own_check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name PASS" >> "$out/own_summary.txt"
  elif grep -q "^ttl_$name " "$pending"; then
    echo "$name FAIL (pending)" >> "$out/own_summary.txt"
  else
    echo "$name FAIL" >> "$out/own_summary.txt"
  fi
}

own_checks() {
  : > "$out/own_summary.txt"
  own_check scan_shift scripts/scan_shift.sh $flow/final.v $flow/reports/scan.chains.rpt
  own_check reset_x scripts/reset_x.sh netlist $flow/final.v
  own_check slvt_count python3 scripts/count_slvt.py build/ttl/synth/terryn_spp.v $flow/final.v \
    $flow/patch.odb $flow/route.odb $flow/repair.odb $flow/final.odb
  own_check floorplan python3 scripts/check_floorplan.py --odb $flow/final.odb
  own_check views python3 scripts/check_views.py --views build/ttl/views --flow $flow \
    --platform build/platform/asap7 --work build/ttl/views_check
  own_check views_faults python3 tests/views/bad_views.py --views build/ttl/views --flow $flow \
    --platform build/platform/asap7 --work build/ttl/views_check/faults
  own_check idle_power env IDLE_POWER_SOURCE=build/ttl/src scripts/idle_power.sh $flow/final.v $flow/final.odb
  echo done >> "$out/own_summary.txt"
}
own_checks &
own_pid=$!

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
  echo "signoff_all ttl: FAIL"
  exit 1
fi
echo "signoff_all ttl: done, $verdict"
