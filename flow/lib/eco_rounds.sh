#!/bin/bash
# Runs the ECO route's rounds and its last step. The arguments are the variant's results folder
# and the make command that runs a script of the flow for that variant.
set -euo pipefail
results=$1
shift
rounds=${ECO_ROUNDS:-4}
logs=${results/\/results\//\/logs\/}
here=$(cd "$(dirname "$0")" && pwd)

for round in $(seq 1 "$rounds"); do
  echo "eco route round $round: start $(date -u +%FT%TZ)"
  "$@" ECO_ROUND="$round" do-script SCRIPT="$here/eco_route.tcl"
  # The round's markers are counted again on the whole layout (flow/lib/eco_check.py).
  ECO_ROUND=$round RESULTS_DIR=$results \
    openroad -python -no_init -exit "$here/eco_check.py" > "$logs/eco_check_r$round.log" 2>&1 \
    || { tail -20 "$logs/eco_check_r$round.log"; exit 1; }
  ECO_ROUND=$round RESULTS_DIR=$results REPORTS_DIR=${results/\/results\//\/reports\/} \
    openroad -no_init -no_splash -threads "${ECO_CHECK_THREADS:-8}" -exit "$here/eco_check.tcl" \
    >> "$logs/eco_check_r$round.log" 2>&1 || { tail -20 "$logs/eco_check_r$round.log"; exit 1; }
  tail -1 "$logs/eco_check_r$round.log"
  violations=$(cat "$results/eco_r$round.violations")
  echo "eco route round $round: end $(date -u +%FT%TZ), $violations markers"
  if [ "$violations" = 0 ] || [ "$round" = "$rounds" ]; then
    break
  fi
  ECO_ROUND=$round RESULTS_DIR=$results REPORTS_DIR=${results/\/results\//\/reports\/} \
    openroad -python -no_init -exit "$here/eco_release.py" > "$logs/eco_release_r$round.log" 2>&1 \
    || { tail -20 "$logs/eco_release_r$round.log"; exit 1; }
  tail -1 "$logs/eco_release_r$round.log"
done

"$@" ECO_ROUND="$round" do-script SCRIPT="$here/eco_finish.tcl"
