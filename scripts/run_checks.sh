#!/usr/bin/env bash
# Project checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named check and count it
check() {
  local name="$1"
  shift
  echo "=== check $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== check $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== check $name FAILED in $((SECONDS - start)) s"
  fi
}

set_name=${1:-ci}
case "$set_name" in
  ci|signoff) ;;
  *) echo "usage: scripts/run_checks.sh [ci|signoff]"; exit 1 ;;
esac

# checks that CI runs on every change
ci_checks() {
  # reference model and unit benches
  check model python3 -m unittest tests.test_model
  check unit_store bash tests/unit/store/run_tests.sh
  check unit_front bash tests/unit/front/run_tests.sh
  check unit_back python3 tests/unit/back/run_tests.py
  check unit_ctrl bash tests/unit/ctrl/run.sh
  check lint bash tests/unit/ctrl/lint.sh

  # sign-off on the sources: lock, design, testbench, coverage and mutants
  check signoff_function signoff run signoff/dms.toml -j 8 --out build/signoff/function --only lock,design,bench,coverage,mutants

  # flow through placement, then the early sign-off and the floorplan check
  check flow_place make place
  check flow_early make flow-early
  check flow_floorplan make flow-check
  check flow_floorplan_faults make flow-check-faults
  check eco_lock make check-eco-lock

  # own checks: four-state reset on RTL and netlist, threshold flavors, and their bad inputs
  check fourstate make check-fourstate
  check fourstate_netlist make check-fourstate-netlist
  check vt make check-vt
  check own_faults make check-faults-own

  # kit update: derived kit, its damaged inputs and the banned-cell check
  check kit_faults make check-kit-faults
}

# Start one named check beside the others, with its output in a log.
declare -A background_pids
background() {
  local name="$1"
  shift
  mkdir -p build/checks
  echo "=== check $name started beside the others: $* (output in build/checks/$name.log)"
  ( start=$SECONDS; "$@" >"build/checks/$name.log" 2>&1; echo "$? $((SECONDS - start))" >"build/checks/$name.rc" ) &
  background_pids[$name]=$!
}

# Wait for a check started by background and count it.
collect() {
  local name="$1"
  wait "${background_pids[$name]}"
  tail -20 "build/checks/$name.log"
  local rc=1 took=0
  [ -s "build/checks/$name.rc" ] && read -r rc took <"build/checks/$name.rc"
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== check $name passed in $took s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== check $name FAILED in $took s"
  fi
}

# the whole block rebuilt to the GDS, then the kit-update ECO on its final
# database, then sign-off in full and the own checks of both
# The thread counts are those of runs 20 and 21 (the block's build and the
# ECO's route at 14), since a stage's result can follow its thread count. The
# ECO's sign-off runs at 8 threads beside the block's at 6.
signoff_checks() {
  check flow_gds make gds pictures FLOW_THREADS=14
  check eco_kit make eco-kit eco-gds ECO_THREADS=14
  background eco_signoff make eco-kit-signoff ECO_THREADS=8
  check signoff signoff run signoff/dms.toml -j 6 --record --out build/signoff/dms
  check flow_floorplan make flow-check
  check clock_final make check-clock-final
  check vt_final make check-vt CHECK_NETLIST=build/flow/6_final.v CHECK_PLACED=build/flow/6_final.odb
  check scan make check-scan
  check scan_faults make check-scan-faults
  check fourstate make check-fourstate
  check fourstate_netlist make check-fourstate-netlist CHECK_NETLIST=build/flow/6_final.v
  check own_faults make check-faults-own
  check views make views check-views

  # sign-off and own checks of the ECO
  collect eco_signoff
  check eco_clock make eco-kit-clock
  check eco_vt make check-vt CHECK_NETLIST=build/eco/6_final.v CHECK_PLACED=build/eco/6_final.odb
  check eco_scan make check-scan SCAN_DB=build/eco/6_final.odb SCAN_DIR=build/scan_eco
  check eco_fourstate make check-fourstate-netlist CHECK_NETLIST=build/eco/6_final.v
  check eco_views make eco-views
}

"${set_name}_checks"

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
