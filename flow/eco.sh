#!/usr/bin/env bash
set -euo pipefail

# ECO rounds on the routed database, each an openroad session of flow/eco.tcl.
# The first round always runs, since the route stage reports no slew. Later
# rounds run while setup or hold misses its target or a slew miss is left,
# and stop at the first that improves nothing. The best round's database and
# SPEF become eco.odb and eco.spef.
flow_dir=${FLOW_DIR:?}
report_dir=$flow_dir/reports
rounds=${ECO_ROUNDS:-2}
setup_target=${ECO_SETUP_TARGET:-0}
hold_target=${ECO_HOLD_TARGET:-4}

figure() {
  local value
  value=$(awk -v key="$2" '$1 == key {print $2}' "$1")
  [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "eco: no $2 in $1" >&2; exit 1; }
  echo "$value"
}

met() {
  awk -v s="$1" -v h="$2" -v v="$3" -v st="$setup_target" -v ht="$hold_target" 'BEGIN {exit !(s >= st && h >= ht && v == 0)}'
}

# a round is better when the worse of its two shortfalls is smaller
shortfall() {
  awk -v s="$1" -v h="$2" -v st="$setup_target" -v ht="$hold_target" \
    'BEGIN {a = st - s; b = ht - h; m = a > b ? a : b; print (m > 0 ? m : 0)}'
}

rm -f "$flow_dir"/eco.round*.odb "$flow_dir"/eco.round*.spef "$report_dir"/eco.*
best=route
setup=$(figure "$report_dir/route.timing.rpt" setup_wns_ss)
hold=$(figure "$report_dir/route.timing.rpt" hold_wns_ff)
best_shortfall=$(shortfall "$setup" "$hold")
best_slew=
slew=
summary=$report_dir/eco.rounds.rpt
echo "round setup_wns_ss hold_wns_ff shortfall max_slew_violations" > "$summary"

for ((round = 1; round <= rounds; round++)); do
  if ((round > 1)) && met "$setup" "$hold" "$slew"; then
    break
  fi
  ECO_ROUND=$round ECO_INPUT=$best ECO_SETUP_TARGET=$setup_target ECO_HOLD_TARGET=$hold_target "$@" 2>&1 | tee "$flow_dir/logs/eco.round$round.log"
  if ((round == 1)); then
    best_slew=$(figure "$report_dir/eco.round1.before.timing.rpt" max_slew_violations)
    echo "0 $setup $hold $best_shortfall $best_slew" >> "$summary"
  fi
  setup=$(figure "$report_dir/eco.round$round.timing.rpt" setup_wns_ss)
  hold=$(figure "$report_dir/eco.round$round.timing.rpt" hold_wns_ff)
  slew=$(figure "$report_dir/eco.round$round.timing.rpt" max_slew_violations)
  now=$(shortfall "$setup" "$hold")
  echo "$round $setup $hold $now $slew" >> "$summary"
  # better: neither figure worse and one of them smaller
  if awk -v a="$now" -v b="$best_shortfall" -v x="$slew" -v y="$best_slew" \
      'BEGIN {exit !(a <= b && x <= y && (a < b || x < y))}'; then
    best=eco.round$round
    best_shortfall=$now
    best_slew=$slew
  else
    echo "eco: round $round did not improve, the rounds stop"
    break
  fi
done

echo "best $best" >> "$summary"
cat "$summary"
cp "$flow_dir/$best.odb" "$flow_dir/eco.odb.new"
cp "$flow_dir/$best.spef" "$flow_dir/eco.spef"
rm -f "$flow_dir"/eco.round*.odb "$flow_dir"/eco.round*.spef
mv "$flow_dir/eco.odb.new" "$flow_dir/eco.odb"
