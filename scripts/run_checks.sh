#!/usr/bin/env bash
# Project checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
results=()
declare -A background_pids

# run one named check and count it
check() {
  local name="$1"
  shift
  echo "=== check $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    results+=("$name passed $((SECONDS - start))")
    echo "=== check $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    results+=("$name FAILED $((SECONDS - start))")
    echo "=== check $name FAILED in $((SECONDS - start)) s"
  fi
}

set_name=${1:-ci}
case "$set_name" in
  ci|signoff) ;;
  *) echo "usage: scripts/run_checks.sh [ci|signoff]"; exit 1 ;;
esac

# run one named check into its log, with its status for collect
logged() {
  local name="$1"
  shift
  mkdir -p build/checks
  rm -f "build/checks/$name.rc"
  echo "=== check $name started: $* (log build/checks/$name.log)"
  local start=$SECONDS rc=0
  "$@" >"build/checks/$name.log" 2>&1 || rc=$?
  echo "$rc $((SECONDS - start))" >"build/checks/$name.rc"
  if [ "$rc" -eq 0 ]; then
    echo "=== check $name passed in $((SECONDS - start)) s"
  else
    echo "=== check $name FAILED in $((SECONDS - start)) s"
  fi
  return "$rc"
}

# fail a check that cannot run
not_run() {
  local name="$1"
  shift
  mkdir -p build/checks
  echo "not run: $*" >"build/checks/$name.log"
  echo "1 0" >"build/checks/$name.rc"
  echo "=== check $name FAILED: not run, $*"
}

# Start one named check beside the others, with its output in a log.
background() {
  local name="$1"
  shift
  logged "$name" "$@" &
  background_pids[$name]=$!
}

# Wait for a check that ran beside the others and count it.
collect() {
  local name="$1"
  local pid=${background_pids[$name]:-}
  [ -z "$pid" ] || wait "$pid" 2>/dev/null
  local rc=1 took=0
  [ -s "build/checks/$name.rc" ] && read -r rc took <"build/checks/$name.rc"
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    results+=("$name passed $took")
    echo "=== check $name passed in $took s: $(grep -v '^make\[[0-9]*\]: ' "build/checks/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    results+=("$name FAILED $took")
    echo "=== check $name FAILED in $took s, last lines of build/checks/$name.log:"
    if [ -f "build/checks/$name.log" ]; then
      tail -30 "build/checks/$name.log" | sed 's/^/  /'
    else
      echo "  no log: the check never started"
    fi
  fi
}

# reference model, unit benches, lint, four-state reset on RTL, kit faults
ci_unit_checks() {
  logged model python3 -m unittest tests.test_model
  logged unit_store bash tests/unit/store/run_tests.sh
  logged unit_front bash tests/unit/front/run_tests.sh
  logged unit_back python3 tests/unit/back/run_tests.py
  logged unit_ctrl bash tests/unit/ctrl/run.sh
  logged lint bash tests/unit/ctrl/lint.sh
  logged fourstate make check-fourstate
  logged kit_faults make check-kit-faults
  logged route_boundary make check-route-boundary
}

# flow through placement, then every check on its databases side by side
ci_flow_checks() {
  local placed=build/flow/5_place.odb
  local on_placed=(flow_early flow_floorplan flow_floorplan_faults eco_lock vt own_faults)
  local name
  if ! logged flow_place make place; then
    for name in "${on_placed[@]}"; do
      not_run "$name" "make place failed"
    done
    logged fourstate_netlist make check-fourstate-netlist
    return
  fi

  # Pass -o for the placed database, so that the makes running side by side
  # never rerun the flow's stamp rules, which all write the same stamp files.
  logged flow_early make -o "$placed" flow-early FLOW_THREADS=4 &
  logged flow_floorplan make -o "$placed" flow-check &
  logged flow_floorplan_faults make -o "$placed" flow-check-faults &
  logged eco_lock make check-eco-lock &
  logged fourstate_netlist make check-fourstate-netlist &
  logged vt make check-vt &
  logged own_faults make check-faults-own &
  wait
}

# Checks that CI runs on every change, as three parts side by side. The
# thread counts fill the 15 cores: placement 8, sign-off 5 and the unit
# benches 2, and after placement 15 for the checks on its database.
ci_checks() {
  rm -f build/checks/*.rc

  # start the parts
  background signoff_function signoff run signoff/dms.toml -j 5 --out build/signoff/function --only lock,design,bench,coverage,mutants
  ci_unit_checks &
  ci_flow_checks &
  wait

  # count every check in the order of the summary
  local name
  for name in model unit_store unit_front unit_back unit_ctrl lint signoff_function \
      flow_place flow_early flow_floorplan flow_floorplan_faults eco_lock \
      fourstate fourstate_netlist vt own_faults kit_faults route_boundary; do
    collect "$name"
  done
}

# the whole block rebuilt to the GDS, then the kit-update ECO on its final
# database, then sign-off in full and the own checks of both
# The block is built at 14 threads, since global placement can follow its
# thread count. The block's sign-off runs beside the kit-update ECO (5 and 10
# threads), and the ECO's sign-off beside the own checks.
signoff_checks() {
  check flow_gds make gds pictures FLOW_THREADS=14
  background signoff signoff run signoff/dms.toml -j 5 --record --out build/signoff/dms
  check eco_kit make eco-kit eco-gds ECO_THREADS=10
  background eco_signoff make eco-kit-signoff ECO_THREADS=6 ECO_SIGNOFF_ARGS=--record

  # own checks of the block
  check flow_floorplan make flow-check
  check clock_final make check-clock-final
  check vt_final make check-vt CHECK_NETLIST=build/flow/6_final.v CHECK_PLACED=build/flow/6_final.odb
  check scan make check-scan
  check scan_faults make check-scan-faults
  check fourstate make check-fourstate
  check fourstate_netlist make check-fourstate-netlist CHECK_NETLIST=build/flow/6_final.v
  check own_faults make check-faults-own
  check views make views check-views
  check views_faults make check-views-faults

  # own checks of the ECO
  check eco_clock make eco-kit-clock
  check eco_vt make check-vt CHECK_NETLIST=build/eco/6_final.v CHECK_PLACED=build/eco/6_final.odb
  check eco_scan make check-scan SCAN_DB=build/eco/6_final.odb SCAN_DIR=build/scan_eco
  check eco_fourstate make check-fourstate-netlist CHECK_NETLIST=build/eco/6_final.v
  check eco_views make eco-views

  collect signoff
  collect eco_signoff
}

"${set_name}_checks"

# summary
echo "=== summary"
for result in "${results[@]}"; do
  read -r name verdict took <<<"$result"
  printf '  %-24s %-6s %6s s\n' "$name" "$verdict" "$took"
done
echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed, wall time $SECONDS s"
[ "$failed" -eq 0 ]
