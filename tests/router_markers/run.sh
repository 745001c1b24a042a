#!/usr/bin/env bash
set -uo pipefail

# The parser of the router's checker reports (flow/router_markers.tcl): a
# well-formed report gives each marker with its nets, and an unparsed line, a
# marker cut off before its bbox or a missing file stops it. The tile-edge
# test sets aside the markers on the checker's tile edges and keeps the one
# that sign-off found in runs r10 and r11.
here=$(cd "$(dirname "$0")" && pwd)
export PROJECT_DIR=$(cd "$here/../.." && pwd)
out=$(mktemp -d)
failed=0

parse() {
  MARKERS=$1 openroad -no_init -no_splash -exit "$here/parse.tcl" > "$out/log" 2>&1
}

expect() {
  local name=$1 file=$2 want=$3
  if parse "$file"; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "router_markers: $name $got as expected"
  else
    echo "router_markers: $name $got, expected $want"; cat "$out/log"; failed=1
  fi
}

expect good "$here/good.rpt" pass
grep -qx 'markers 3' "$out/log" || { echo "router_markers: good: not 3 markers"; failed=1; }
grep -qF 'marker Corner Spacing | M2 | 73.5390 258.1830 73.5470 258.2010 | u_a.n_12 u_b.data\[3\] | ' "$out/log" ||
  { echo "router_markers: good: first marker misread"; cat "$out/log"; failed=1; }
grep -qF 'marker Metal Spacing | M3 | 3.9600 1.5170 3.9780 1.5250 | n_77 | inst:u_c.reg_q\[0\]$_DFF_P_' "$out/log" ||
  { echo "router_markers: good: second marker misread"; cat "$out/log"; failed=1; }
for want in "edge inside_x 0" "edge inside_y 0" "edge edge_y 1" "edge edge_x 1" "edge below 1"; do
  grep -qx "$want" "$out/log" || { echo "router_markers: tile edges: not '$want'"; grep '^edge' "$out/log"; failed=1; }
done
expect empty "$here/empty.rpt" pass
grep -qx 'markers 0' "$out/log" || { echo "router_markers: empty: not 0 markers"; failed=1; }
expect unparsed "$here/unparsed.rpt" fail
grep -q 'line 3 not understood' "$out/log" || { echo "router_markers: unparsed: no line number"; failed=1; }
expect truncated "$here/truncated.rpt" fail
expect missing "$here/no_such.rpt" fail

rm -rf "$out"
if [ "$failed" -ne 0 ]; then
  echo "router_markers: FAIL"
  exit 1
fi
echo "router_markers: PASS"
