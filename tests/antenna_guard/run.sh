#!/usr/bin/env bash
set -uo pipefail

# The antenna guard of the route and finish stages (flow/antenna_guard.tcl):
# a clean report of check_antennas passes; a net or pin finding, a report
# without the counts (repair_antennas' own output on this kit), a repeated
# count and a missing report stop it.
here=$(cd "$(dirname "$0")" && pwd)
export PROJECT_DIR=$(cd "$here/../.." && pwd)
command -v tclsh >/dev/null || { echo "antenna_guard: tclsh missing"; exit 1; }
out=$(mktemp -d)
failed=0

expect() {
  local name=$1 file=$2 want=$3 says=$4
  if tclsh "$here/guard.tcl" "$file" > "$out/log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && grep -qF "$says" "$out/log"; then
    echo "antenna_guard: $name $got as expected"
  else
    echo "antenna_guard: $name $got, expected $want with '$says'"; cat "$out/log"; failed=1
  fi
}

expect good "$here/good.rpt" pass "0 net and 0 pin violations"
expect net_finding "$here/net_finding.rpt" fail "1 net violations"
expect pin_finding "$here/pin_finding.rpt" fail "2 pin violations"
expect no_count "$here/no_count.rpt" fail "holds 0 counts of net violations"
expect repeated "$here/repeated.rpt" fail "holds 2 counts of net violations"
expect missing "$out/none.rpt" fail "missing"
rm -rf "$out"
if [ "$failed" -eq 0 ]; then echo "antenna_guard: all cases as expected"; else echo "antenna_guard: FAILED"; fi
exit "$failed"
