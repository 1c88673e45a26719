#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_flow.sh  quad_fit flow through global placement with its checks
# ---------------------------------------------------------------------------
# Usage: scripts/ci_flow.sh             flow and checks, exit 1 on any failure
#        scripts/ci_flow.sh --selftest  the checks on broken inputs, each of
#                                       which must be caught
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=quad_fit
build=$root/build/$level
results=$build/results
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
session_limit=900

# One check session on a database and an SDC; prints the CHECK lines and
# returns 1 when a check fails, the session fails or the SDC raised a warning.
run_checks() {
  local odb=$1 sdc=$2 mode=$3 out=$4 grid=${5:-floorplan}
  mkdir -p "$out"
  local log=$out/checks_$mode.log
  env LEVEL=$level MODE="$mode" ODB_FILE="$odb" GRID_CHECK="$grid" SDC_FILE="$sdc" REPORT_DIR="$out" \
      LIB_FILES="$lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib" \
      COMMON_TCL_DIR="$root/flow/common" PLATFORM_DIR="$flow_home/platforms/sky130hd" \
      timeout $session_limit openroad -no_init -no_splash -threads 4 -exit \
      "$root/flow/common/ci_checks.tcl" > "$log" 2>&1
  local status=$?
  local failed=0

  grep '^CHECK ' "$log" | sed "s/^/  $mode: /"
  if [ $status -ne 0 ]; then
    echo "  $mode: FAIL session ended with status $status ($log)"
    failed=1
  fi
  if ! grep -q '^CHECKS PASS' "$log"; then
    failed=1
  fi

  local warnings
  warnings=$(sed -n '/^SDC-READ-BEGIN/,/^SDC-READ-END/p' "$log" | grep -E '^\[(WARNING|ERROR)' || true)
  if ! grep -q '^SDC-READ-END' "$log"; then
    echo "  $mode: FAIL the SDC was not read to its end"
    failed=1
  elif [ -n "$warnings" ]; then
    echo "  $mode: FAIL warnings while reading $sdc:"
    echo "$warnings" | head -20 | sed 's/^/    /'
    failed=1
  else
    echo "  $mode: PASS no warning while reading $sdc"
  fi
  return $failed
}

# The flow's own reading of the SDC, at synthesis, must not miss a name.
check_flow_logs() {
  local log=$build/logs/1_synth.log
  if [ ! -f "$log" ]; then
    echo "  flow: FAIL $log is missing"
    return 1
  fi
  local missed
  missed=$(grep -E '^\[WARNING STA-[0-9]+\]' "$log" || true)
  if [ -n "$missed" ]; then
    echo "  flow: FAIL STA warnings in $log:"
    echo "$missed" | head -20 | sed 's/^/    /'
    return 1
  fi
  echo "  flow: PASS no STA warning in $log"
}

# ---------------------------------------------------------------------------
# Flow and checks
# ---------------------------------------------------------------------------

flow_and_checks() {
  local failed=0
  local start=$SECONDS
  echo "ci_flow: $level through global placement"
  mkdir -p "$build/ci"
  if ! make -C "$root" -f flow/flow.mk gp-$level > "$build/ci/make.log" 2>&1; then
    tail -30 "$build/ci/make.log"
    echo "ci_flow: FAIL the flow stopped ($build/ci/make.log)"
    return 1
  fi
  echo "ci_flow: flow took $((SECONDS - start)) s"

  check_flow_logs || failed=1
  for mode in flow func shift; do
    run_checks "$results/3_3_place_gp.odb" "$root/constraints/$level/$mode.sdc" $mode "$build/ci" || failed=1
  done

  if [ $failed -ne 0 ]; then
    echo "ci_flow: FAIL"
    return 1
  fi
  echo "ci_flow: PASS"
}

# ---------------------------------------------------------------------------
# Self-test on broken inputs
# ---------------------------------------------------------------------------

# Runs the checks on one broken input and expects the named check to fail.
expect_caught() {
  local name=$1 odb=$2 sdc=$3 pattern=$4
  local out=$build/ci_selftest/$name
  echo "selftest: $name"
  if run_checks "$odb" "$sdc" func "$out"; then
    echo "selftest: NOT CAUGHT $name"
    return 1
  fi
  if ! grep -qE "$pattern" "$out/checks_func.log"; then
    echo "selftest: CAUGHT FOR ANOTHER REASON $name (expected /$pattern/)"
    return 1
  fi
  echo "selftest: caught $name"
}

selftest() {
  local odb=$results/3_3_place_gp.odb
  local sdc=$root/constraints/$level/func.sdc
  local cases=$build/ci_selftest
  if [ ! -f "$odb" ]; then
    echo "selftest: FAIL $odb is missing; run make gp-$level first"
    return 1
  fi
  rm -rf "$cases"
  mkdir -p "$cases"
  local failed=0

  # A port name that matches nothing
  sed 's/get_ports seg\*/get_ports segment*/' "$sdc" > "$cases/misnamed.sdc"
  expect_caught misnamed "$odb" "$cases/misnamed.sdc" 'WARNING STA-[0-9]+.*not found' || failed=1

  # Outputs without a budget
  grep -v 'cand\*' "$sdc" > "$cases/unbudgeted.sdc"
  expect_caught unbudgeted "$odb" "$cases/unbudgeted.sdc" '^CHECK unconstrained FAIL' || failed=1

  # A cell taken off its supply
  cat > "$cases/break_supply.tcl" <<TCL
read_db $odb
set inst [lindex [[ord::get_db_block] getInsts] 100]
[\$inst findITerm VPWR] disconnect
puts "disconnected VPWR of [\$inst getName]"
write_db $cases/broken_supply.odb
TCL
  openroad -no_init -no_splash -exit "$cases/break_supply.tcl" > "$cases/break_supply.log" 2>&1
  expect_caught unsupplied "$cases/broken_supply.odb" "$sdc" '^CHECK supply_pins FAIL' || failed=1

  # A macro half outside the core
  local sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
  cat > "$cases/break_macro.tcl" <<TCL
read_db $odb
read_lef $sram
set master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set inst [odb::dbInst_create [ord::get_db_block] \$master u_misplaced]
\$inst setLocation [ord::microns_to_dbu 500] [ord::microns_to_dbu 400]
\$inst setPlacementStatus PLACED
write_db $cases/broken_macro.odb
TCL
  openroad -no_init -no_splash -exit "$cases/break_macro.tcl" > "$cases/break_macro.log" 2>&1
  expect_caught misplaced "$cases/broken_macro.odb" "$sdc" '^CHECK macros FAIL.*outside the core' || failed=1

  if [ $failed -ne 0 ]; then
    echo "selftest: FAIL"
    return 1
  fi
  echo "selftest: PASS every broken input was caught"
}

case ${1:-} in
  --selftest) selftest ;;
  "") flow_and_checks ;;
  *) echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac
