#!/usr/bin/env bash
set -euo pipefail

# A copy of the netlist with the scan input of one flop in the middle of a
# chain tied low must fail the shift test on exactly that chain.
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/scan.v}
order=${2:-build/flow/reports/scan.order.rpt}
chain=${CUT_CHAIN:-5}
[ -f "$netlist" ] || { echo "cut_chain: FAIL missing $netlist"; exit 1; }
[ -f "$order" ] || { echo "cut_chain: FAIL missing $order"; exit 1; }

work=build/scan_shift/cut
mkdir -p "$work"
cut=$work/cut_chain.v
python3 - "$netlist" "$order" "$chain" "$cut" <<'PYTHON'
import re, sys
netlist, order, chain, cut = sys.argv[1:]
flops = [line.split(None, 1)[1].strip() for line in open(order) if line.split()[0] == chain]
victim = re.sub(r"\\(.)", r"\1", flops[len(flops) // 2])
text = open(netlist).read()
escaped = "\\" + victim + " "
start = text.find(escaped)
if start < 0:
    start = text.find(" " + victim + " (")
if start < 0:
    sys.exit(f"cut_chain: {victim} not in {netlist}")
end = text.index(";", start)
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"cut_chain: no single SI pin on {victim}")
open(cut, "w").write(text[:start] + statement + text[end:])
print(f"cut_chain: SI of {victim} (chain {chain}, flop {len(flops) // 2}) tied low in {cut}")
PYTHON

status=0
scripts/scan_shift.sh "$cut" | tee "$work/result.txt" || status=$?
[ "$status" -ne 0 ] || { echo "cut_chain: FAIL the shift test passed a cut chain"; exit 1; }
grep -q "^scan_shift: chain $chain length .* errors [1-9]" "$work/result.txt" \
  || { echo "cut_chain: FAIL chain $chain not reported broken"; exit 1; }
broken=$(grep -cE '^scan_shift: chain [0-9]+ length .* errors [1-9]' "$work/result.txt" || true)
[ "$broken" -eq 1 ] || { echo "cut_chain: FAIL $broken chains reported broken, expected 1"; exit 1; }
echo "cut_chain: PASS the shift test fails on chain $chain only"
