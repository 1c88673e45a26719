#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_rounds.sh  The repair rounds on the routed database, each kept while
# its own inputs are unchanged
# ---------------------------------------------------------------------------
# Usage: eco_rounds.sh CONFIG LEVEL_DIR COMMON_DIR -- ORFS_MAKE...
# CONFIG is the level's config.mk, whose section "Repair after routing"
# gives ECO_ROUNDS, ECO_REPAIR_ROUNDS, ECO_SIZING_ROUNDS, ECO_DESIGN_ROUNDS
# and ECO_ESTIMATE_ROUNDS (flow.mk says what each means). LEVEL_DIR holds
# results, logs, reports and stamps; stamps/eco_base.hash is the stage's hash
# without those lists. Round N's key is the hash of that base, of round N's
# mode and of round N - 1's key, and is written to results/5_route_ecoN.key
# once the round has passed. A round whose key, database and antenna report
# are there already is kept, so that a round added at the end, or a change
# of mode from round N on, reruns only the rounds from there.
# ORFS_MAKE is the command that runs the flow's Makefile for the level.
set -euo pipefail

config=$1 level_dir=$2 common_dir=$3
shift 3
[ "$1" = -- ] || { echo "eco_rounds.sh: usage: CONFIG LEVEL_DIR COMMON_DIR -- ORFS_MAKE..." >&2; exit 2; }
shift

setting() { sed -n "s/^export $1 *= *//p" "$config"; }
rounds=$(setting ECO_ROUNDS); rounds=${rounds:-1}
repair_rounds=$(setting ECO_REPAIR_ROUNDS); repair_rounds=${repair_rounds:-$rounds}
sizing=" $(setting ECO_SIZING_ROUNDS) "
design=" $(setting ECO_DESIGN_ROUNDS) "
estimate_rounds=" $(setting ECO_ESTIMATE_ROUNDS) "

results=$level_dir/results reports=$level_dir/reports logs=$level_dir/logs
base=$level_dir/stamps/eco_base.hash
[ -s "$base" ] || { echo "eco_rounds.sh: $base is missing" >&2; exit 1; }

key=$(cat "$base")
for round in $(seq 1 "$rounds"); do
  input=5_route_eco$((round - 1)).odb antennas=eco$((round - 1))_antennas.log
  [ "$round" -gt 1 ] || { input=5_3_routed.odb; antennas=drt_antennas.log; }
  repair=1; [ "$round" -le "$repair_rounds" ] || repair=0
  case "$sizing" in (*" $round "*) repair=size ;; esac
  case "$design" in (*" $round "*) repair=design ;; esac
  estimate=; case "$estimate_rounds" in (*" $round "*) estimate=ECO_ESTIMATE=placement ;; esac
  key=$(printf '%s\nround %s repair %s estimate %s\n' "$key" "$round" "$repair" "$estimate" | sha256sum | cut -d' ' -f1)
  if [ -s "$results/5_route_eco$round.odb" ] && [ -f "$reports/eco${round}_antennas.log" ] &&
     [ "$(cat "$results/5_route_eco$round.key" 2>/dev/null)" = "$key" ]; then
    echo "eco_rounds.sh: round $round (repair $repair${estimate:+, $estimate}) unchanged, kept"
    continue
  fi
  rm -f "$results/5_route_eco$round.key"
  echo "eco_rounds.sh: round $round (repair $repair${estimate:+, $estimate}) from $input"
  "$@" run TOP_AFTER_TREE=1 RUN_SCRIPT="$common_dir/eco_extract.tcl" \
    RUN_LOG_NAME_STEM="5_4_eco${round}_extract" ECO_ODB="$input" ECO_STAGE="eco$round" > /dev/null
  grep -E '^RESULT' "$logs/5_4_eco${round}_extract.log"
  "$@" run TOP_AFTER_TREE=1 RUN_SCRIPT="$common_dir/eco.tcl" \
    RUN_LOG_NAME_STEM="5_4_eco$round" ECO_ODB="$input" ECO_STAGE="eco$round" \
    ECO_ANTENNA_REPORT="$reports/$antennas" ECO_TIMING_REPAIR="$repair" \
    ECO_OUTPUT="5_route_eco$round.odb" $estimate > /dev/null
  grep -E '^eco:' "$logs/5_4_eco$round.log"
  echo "$key" > "$results/5_route_eco$round.key"
done
cp "$results/5_route_eco$rounds.odb" "$results/5_route.odb"
