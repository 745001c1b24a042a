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

# The held route's wire files (flow/router_markers.tcl, splice_wires): a good
# file gives both nets their wires, opcode by opcode; a line of no known kind,
# a patch short of an offset, an unknown via, a junction to no known point, a
# net that was not asked for, a net left out, a file cut off inside a net and
# one without the router's count stop it.
tech_lef=${PLATFORM_COPY:-$PROJECT_DIR/build/platform/asap7}/lef/asap7_tech_1x_201209.lef
[ -r "$tech_lef" ] || { echo "router_markers: no technology LEF $tech_lef"; exit 1; }

splice() {
  TECH_LEF=$tech_lef WIRES=$1 DEF_OUT=$out/splice.def ODB_OUT=$out/splice.odb openroad -no_init -no_splash -exit "$here/splice.tcl" > "$out/log" 2>&1
}

expect_splice() {
  local name=$1 want=$2 message=$3
  rm -f "$out/splice.def" "$out/splice.odb"
  if splice "$here/wires/$name.wires"; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "router_markers: wires $name $got, expected $want"; cat "$out/log"; failed=1
  elif [ -n "$message" ] && ! grep -qF -- "$message" "$out/log"; then
    echo "router_markers: wires $name failed without '$message'"; cat "$out/log"; failed=1
  else
    echo "router_markers: wires $name $got as expected"
  fi
}

expect_splice good pass ""
sed -n '/^NETS/,/^END NETS/p' "$out/splice.def" > "$out/nets.def"
if ! diff -u "$here/wires/good.nets.def" "$out/nets.def"; then
  echo "router_markers: wires good: the nets' DEF differs"; failed=1
fi
expect_splice unparsed fail "line 10 not understood: wobble 1 2"
expect_splice short_patch fail "not a patch"
expect_splice unknown_via fail "an unknown technology via"
expect_splice bad_junction fail "a junction to no known point"
expect_splice other_net fail "names net n3, which was not asked for"
expect_splice one_net fail "has no wire for net n2"
expect_splice cut fail "ends inside net n2"
expect_splice no_count fail "does not start with the router's marker count"

# The checker's own session (flow/router_check.tcl) reads the database's
# wires as they stand: two nets spliced onto one M2 track give one short
# between them, and the same nets a track apart give none. It stops on a
# missing database and on a missing setting.
check() {
  CHECK_DB=$1 CHECK_REPORT=$out/check.rpt CHECK_SIGNAL_LAYERS=M2-M7 CHECK_CLOCK_LAYERS=M4-M7 \
    openroad -no_init -no_splash -exit "$PROJECT_DIR/flow/router_check.tcl" > "$out/check.log" 2>&1
}
for case in short:1 apart:0; do
  name=${case%:*} want=${case#*:}
  rm -f "$out/check.rpt"
  if splice "$here/wires/$name.wires" && check "$out/splice.odb" && parse "$out/check.rpt"; then
    if grep -qx "markers $want" "$out/log" &&
       { [ "$want" = 0 ] || { grep -qF 'marker Short | M2 | ' "$out/log" && grep -qF '| n1 n2 |' "$out/log"; }; }; then
      echo "router_markers: checker on $name: $want markers as expected"
    else
      echo "router_markers: checker on $name: not $want markers"; cat "$out/log"; failed=1
    fi
  else
    echo "router_markers: checker on $name did not run"; cat "$out/log" "$out/check.log"; failed=1
  fi
done
if check "$out/no_such.odb"; then
  echo "router_markers: checker passed on a missing database"; failed=1
elif ! grep -qF 'no database' "$out/check.log"; then
  echo "router_markers: checker failed on a missing database without saying so"; cat "$out/check.log"; failed=1
else
  echo "router_markers: checker on a missing database fail as expected"
fi
if CHECK_DB=$out/splice.odb CHECK_REPORT=$out/check.rpt CHECK_SIGNAL_LAYERS=M2-M7 \
    openroad -no_init -no_splash -exit "$PROJECT_DIR/flow/router_check.tcl" > "$out/check.log" 2>&1; then
  echo "router_markers: checker passed without its clock layers"; failed=1
elif ! grep -qF 'CHECK_CLOCK_LAYERS is not set' "$out/check.log"; then
  echo "router_markers: checker failed without its clock layers without saying so"; cat "$out/check.log"; failed=1
else
  echo "router_markers: checker without its clock layers fail as expected"
fi

# The held route's own session stops, with its status, on a net that the
# design lacks and on an empty list
held() {
  openroad -no_init -no_splash -exit -python "$PROJECT_DIR/flow/held_route.py" "$(dirname "$(dirname "$tech_lef")")" \
    "$out/splice.def" "$1" "$out/held.wires" 1 M2-M7 M4-M7 "M2 0.6" 1 > "$out/log" 2>&1
}
expect_held() {
  local name=$1 list=$2 message=$3
  if held "$list"; then
    echo "router_markers: held route $name passed, expected to fail"; cat "$out/log"; failed=1
  elif ! grep -qF -- "$message" "$out/log"; then
    echo "router_markers: held route $name failed without '$message'"; cat "$out/log"; failed=1
  else
    echo "router_markers: held route $name fail as expected"
  fi
}
splice "$here/wires/good.wires" || { echo "router_markers: no DEF for the held route's tests"; failed=1; }
echo n9 > "$out/missing.nets"
expect_held missing_net "$out/missing.nets" "net n9 is not in"
: > "$out/empty.nets"
expect_held no_net "$out/empty.nets" "no net named in"

rm -rf "$out"
if [ "$failed" -ne 0 ]; then
  echo "router_markers: FAIL"
  exit 1
fi
echo "router_markers: PASS"
