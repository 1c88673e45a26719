#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# close_rounds.sh  The closing repair of the top after its repair rounds
# ---------------------------------------------------------------------------
# Usage: close_rounds.sh CONFIG LEVEL_DIR COMMON_DIR LEVEL_TCL MODES... -- ORFS_MAKE...
# Runs flow/common/eco.tcl once more for each of MODES (an ECO_TIMING_REPAIR
# value: size, design, 1 or 0), with LEVEL_TCL as ECO_LEVEL_TCL, on the
# database that the last repair round wrote (CONFIG's ECO_ROUNDS). The
# passes are numbered on from the rounds, so that their parasitics and
# antenna reports are named as a round's (ecoN_slow.spef,
# ecoN_antennas.log); their databases are 5_route_closeK.odb, and the last
# becomes 5_route.odb. Each pass starts with its own extraction, whose
# RESULT line is printed, and one more extraction after the last pass gives
# the stage's closing figure. The two calls of a pass follow those of
# flow/common/eco_rounds.sh, which is left as the partition's signed-off
# rounds ran it.
set -euo pipefail

config=$1 level_dir=$2 common_dir=$3 level_tcl=$4
shift 4
modes=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do modes+=("$1"); shift; done
[ $# -gt 0 ] && [ ${#modes[@]} -gt 0 ] ||
  { echo "close_rounds.sh: usage: CONFIG LEVEL_DIR COMMON_DIR LEVEL_TCL MODES... -- ORFS_MAKE..." >&2; exit 2; }
shift

rounds=$(sed -n 's/^export ECO_ROUNDS *= *//p' "$config")
rounds=${rounds:-1}
results=$level_dir/results reports=$level_dir/reports logs=$level_dir/logs

input=5_route_eco$rounds.odb antennas=eco${rounds}_antennas.log
[ -s "$results/$input" ] && [ -f "$reports/$antennas" ] ||
  { echo "close_rounds.sh: $input or $antennas of the last round is missing" >&2; exit 1; }

stage=$rounds
pass=0
for mode in "${modes[@]}"; do
  stage=$((stage + 1)) pass=$((pass + 1))
  echo "close_rounds.sh: pass $pass (eco$stage, repair $mode) from $input"
  "$@" run TOP_AFTER_TREE=1 RUN_SCRIPT="$common_dir/eco_extract.tcl" \
    RUN_LOG_NAME_STEM="5_5_eco${stage}_extract" ECO_ODB="$input" ECO_STAGE="eco$stage" > /dev/null
  grep -E '^RESULT' "$logs/5_5_eco${stage}_extract.log"
  "$@" run TOP_AFTER_TREE=1 RUN_SCRIPT="$common_dir/eco.tcl" \
    RUN_LOG_NAME_STEM="5_5_eco$stage" ECO_ODB="$input" ECO_STAGE="eco$stage" \
    ECO_ANTENNA_REPORT="$reports/$antennas" ECO_TIMING_REPAIR="$mode" ECO_LEVEL_TCL="$level_tcl" \
    ECO_OUTPUT="5_route_close$pass.odb" > /dev/null
  grep -E '^eco:' "$logs/5_5_eco$stage.log"
  input=5_route_close$pass.odb antennas=eco${stage}_antennas.log
done

# The closing figure: extraction of the last pass's database
stage=$((stage + 1))
"$@" run TOP_AFTER_TREE=1 RUN_SCRIPT="$common_dir/eco_extract.tcl" \
  RUN_LOG_NAME_STEM="5_5_eco${stage}_extract" ECO_ODB="$input" ECO_STAGE="eco$stage" > /dev/null
grep -E '^RESULT' "$logs/5_5_eco${stage}_extract.log"
echo "close_rounds.sh: antenna nets left: $(grep -c '^Net:' "$reports/$antennas" || true) ($antennas)"
cp "$results/$input" "$results/5_route.odb"
