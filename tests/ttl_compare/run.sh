#!/usr/bin/env bash
set -uo pipefail

# The plan register's ttl_bits field is widened on top of the release 1.3
# patches, so every field above it moves up four bits and the comparison must
# stop on the moved and renamed registers.
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
: "${OLD_NETLIST:?}" "${REGISTERS:?}" "${LIBERTY:?}"
MAKE=${MAKE:-make}
PYTHON=${PYTHON:-python3}
out=build/ttl_compare_test
failed=0

compare() {
  local new=$1 registers=$2 work=$3
  mkdir -p "$work"
  $PYTHON eco/ttl/compare_registers.py --old "$OLD_NETLIST" --new "$new" --registers "$registers" \
    --liberty $LIBERTY --work "$work" --report "$work/report.txt" > "$work/log" 2>&1
}

expect() {
  local name=$1 want=$2 got=$3 work=$4
  if [ "$got" = "$want" ]; then
    echo "ttl_compare: $name exit $got as expected"
  else
    echo "ttl_compare: $name exit $got, expected $want"; tail -20 "$work/log"; failed=1
  fi
}

# the widened copy, synthesized like release 1.3 in its own folder
$MAKE --no-print-directory ttl-synth TTL_DIR=$out \
  TTL_PATCHES="${PATCHES:-} tests/ttl_compare/widen_ttl_bits.patch" > "$out.synth.log" 2>&1 ||
  { echo "ttl_compare: synthesis of the widened copy failed ($out.synth.log)"; tail -20 "$out.synth.log"; exit 1; }
grep -q 'logic \[5:0\] *ttl_bits;' $out/src/rtl/spp_edit_control.sv ||
  { echo "ttl_compare: the widened field is not in $out/src"; exit 1; }

compare $out/synth/terryn_spp.v "$REGISTERS" $out/compare
expect widened 1 $? $out/compare
report=$out/compare/report.txt
if [ -f $report ]; then
  findings=$(sed -n '/^STOP/,/^Run time/p' $report)
  plan=$(grep -c 'u_edit_control\.u_plan_p8\.' <<< "$findings")
  if [ "$plan" -gt 0 ]; then
    echo "ttl_compare: widened: $plan of $(grep -c '^  ' <<< "$findings") findings name plan register bits"
  else
    echo "ttl_compare: widened: no finding names a plan register bit"; failed=1
  fi
  grep 'u_plan_p8.* removed' <<< "$findings" | head -4
  grep 'u_plan_p8.*logic of old' <<< "$findings" | head -4
  echo "  (plan register: $(grep -c 'u_plan_p8.* removed' <<< "$findings") removed," \
    "$(grep -c 'u_plan_p8.*logic of old' <<< "$findings") moved; report $report)"
else
  echo "ttl_compare: widened: no report"; failed=1
fi

# release 1.2's netlist with three edits: a flop on another clock gate, a flop
# renamed, and an AND gate turned into an OR
edited=$out/edited
mkdir -p $edited
$PYTHON - "$OLD_NETLIST" $edited/edited.v <<'EDIT' || { echo "ttl_compare: netlist edits did not apply"; exit 1; }
import sys
text = open(sys.argv[1]).read()
edits = [
    (".CLK(\\u_csum.u_field_p11.g_lane[0].gated_clk ),\n    .D(\\u_csum.field[0] )",
     ".CLK(\\u_csum.u_partial_p10.g_lane[0].gated_clk ),\n    .D(\\u_csum.field[0] )"),
    ("\\u_csum.u_field_p11.q[1]$_DFF_P_ ", "\\u_csum.u_field_p11.q[1]$_DFFE_PP_ "),
    ("  AND2x2_ASAP7_75t_R _", "  OR2x2_ASAP7_75t_R _"),
]
for old, new in edits:
    if old not in text:
        sys.exit(f"no {old!r}")
    text = text.replace(old, new, 1)
open(sys.argv[2], "w").write(text)
EDIT
printf 'u_csum.u_field_p11.q[0]*  # the field register bit whose clock moved\n' > $edited/registers.txt
compare $edited/edited.v $edited/registers.txt $edited
expect edited 1 $? $edited
for want in 'u_csum.u_field_p11.q[0]$_DFF_P_: clock from u_csum.u_partial_p10.g_lane[0].u_cg.u_icg' \
            'register u_csum.u_field_p11.q[1]$_DFF_P_ renamed u_csum.u_field_p11.q[1]$_DFFE_PP_ (equal) and not listed' \
            'next-state function changed and not listed'; do
  if grep -qF "$want" $edited/report.txt 2>/dev/null; then
    echo "ttl_compare: edited: found '$want'"
  else
    echo "ttl_compare: edited: no '$want'"; failed=1
  fi
done

# inputs that must stop the comparison before any verdict
bad=$out/bad
mkdir -p $bad
printf 'u_edit_control.u_plan_p8.*\n' > $bad/no_reason.txt
compare $out/synth/terryn_spp.v $bad/no_reason.txt $bad/no_reason
expect "list without a reason" 2 $? $bad/no_reason
compare $bad/no_such.v "$REGISTERS" $bad/missing
expect "missing netlist" 2 $? $bad/missing
head -n 20000 $out/synth/terryn_spp.v > $bad/cut.v
compare $bad/cut.v "$REGISTERS" $bad/cut
expect "cut-off netlist" 2 $? $bad/cut

exit $failed
