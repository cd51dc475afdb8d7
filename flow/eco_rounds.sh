#!/usr/bin/env bash
# Routing ECO rounds on the routed chip, ending with the best round's database.
# flow/eco_rounds.sh INPUT_ODB INPUT_SPEF RESULTS LOGS ROUNDS HOLD_TARGET_NS, with the
# ECO settings of flow.mk in the environment.
set -euo pipefail

input=$1
spef=$2
results=$3
logs=$4
rounds=$5
hold_target=$6
mkdir -p "$results" "$logs"

# A round's margin is the lower of its setup slack and its hold slack over
# the hold target. A round gains when its margin rises by 5 ps or its
# electrical misses fall. The rounds stop at a clean round, at a round
# without gain or after the fixed count, and the best round, by margin and
# then by electrical misses, becomes eco_best.odb.
figures() {
  awk -v target="$hold_target" '
    /^hold/ { hold = $2 } /^setup/ { setup = $2 } /^electrical/ { over = $2 }
    END { margin = setup; if (hold - target < margin) margin = hold - target; printf "%.4f %d\n", margin, over }' "$1"
}

best=""
best_margin=""
best_over=""
previous_margin=""
previous_over=""
for round in $(seq 1 "$rounds"); do
  echo "ECO round $round starts at $(date '+%F %T')"
  output=$results/eco_round_$round.odb
  set +e
  ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$output \
    openroad -exit -no_init -threads "$NUM_CORES" flow/hooks/hold_eco.tcl 2>&1 | tee "$logs/eco_round_$round.log"
  status=${PIPESTATUS[0]}
  set -e
  test "$status" -eq 0
  if grep -q EST-0027 "$logs/eco_round_$round.log"; then
    echo "EST-0027 in ECO round $round"
    exit 1
  fi
  set +e
  ECO_ROUND=$round ECO_OUTPUT=$output \
    openroad -exit -no_init -threads "$NUM_CORES" flow/hooks/eco_extract.tcl 2>&1 | tee "$logs/eco_extract_$round.log"
  status=${PIPESTATUS[0]}
  set -e
  test "$status" -eq 0

  read -r margin over < <(figures "${output%.odb}.slack")
  echo "ECO round $round ends at $(date '+%F %T'): margin $margin ns, $over electrical misses"
  if [ -z "$best" ] || awk -v m="$margin" -v o="$over" -v bm="$best_margin" -v bo="$best_over" \
       'BEGIN { exit !(m > bm || (m == bm && o < bo)) }'; then
    best=$output
    best_margin=$margin
    best_over=$over
  fi
  input=$output
  spef=${output%.odb}.spef

  if awk -v m="$margin" -v o="$over" 'BEGIN { exit !(m >= 0 && o == 0) }'; then
    echo "ECO round $round is clean"
    break
  fi
  if [ -n "$previous_margin" ] && awk -v m="$margin" -v o="$over" -v pm="$previous_margin" -v po="$previous_over" \
       'BEGIN { exit !(m < pm + 0.005 && o >= po) }'; then
    echo "ECO round $round gained nothing on round $((round - 1))"
    break
  fi
  previous_margin=$margin
  previous_over=$over
done

# Best round and what it leaves
round=$(basename "$best" .odb)
round=${round#eco_round_}
echo "ECO ends with round $round: margin $best_margin ns, $best_over electrical misses"
cp "$best" "$results/eco_best.odb"
cp "${best%.odb}.sdc" "$results/eco_best.sdc"
for kind in setup hold electrical; do
  cp "$ECO_REPORTS/eco_${kind}_$round.rpt" "$ECO_REPORTS/eco_left_$kind.rpt"
done
echo "ECO leaves $(grep -c 'VIOLATED' "$ECO_REPORTS/eco_left_setup.rpt" || true) setup and" \
  "$(grep -c 'VIOLATED' "$ECO_REPORTS/eco_left_hold.rpt" || true) hold endpoints below zero, listed in $ECO_REPORTS/eco_left_*.rpt"
