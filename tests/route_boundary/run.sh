#!/usr/bin/env bash
# Boundary-pin finder test: the case's three nets that end on a gcell line
# over a pin or port are found and unrouted, and a database without a gcell
# grid stops the finder.
# usage: tests/route_boundary/run.sh OUT_DIR
set -u
out=${1:?output folder}
mkdir -p "$out"
case_def=tests/cases/route_boundary/boundary.def
failed=0

# run the finder on one DEF and keep its log
run_case() {
  BOUNDARY_DEF="$1" openroad -exit -no_init -threads 1 -log "$out/$2.log" \
    tests/route_boundary/boundary_test.tcl >"$out/$2.out" 2>&1
}

# the case: on_port_line, on_x_line and on_y_line found, the other two kept
echo "route_boundary: case $case_def"
if run_case "$case_def" case; then
  found=$(sed -n 's/^route_boundary_test: found //p' "$out/case.log")
  wired=$(sed -n 's/^route_boundary_test: wired //p' "$out/case.log")
  echo "route_boundary: found '$found', left wired '$wired'"
  [ "$found" = "on_port_line on_x_line on_y_line" ] || { echo "route_boundary: FAIL, expected on_port_line on_x_line on_y_line"; failed=1; }
  [ "$wired" = "line_off_pin off_line" ] || { echo "route_boundary: FAIL, expected line_off_pin off_line wired"; failed=1; }
else
  echo "route_boundary: FAIL, the case did not run (log $out/case.log)"
  failed=1
fi

# the bad input: the same DEF without its gcell grid must stop the finder
grep -v '^GCELLGRID' "$case_def" >"$out/no_grid.def"
echo "route_boundary: bad input without a gcell grid"
if run_case "$out/no_grid.def" no_grid; then
  echo "route_boundary: FAIL, the finder ran without a gcell grid"
  failed=1
elif grep -q "route_boundary: the block has no gcell grid" "$out/no_grid.out"; then
  echo "route_boundary: stopped as it must"
else
  echo "route_boundary: FAIL, the bad input stopped for another reason (output $out/no_grid.out)"
  failed=1
fi

[ $failed -eq 0 ] && echo "route_boundary: PASS" || echo "route_boundary: FAIL"
exit $failed
