#!/usr/bin/env bash
# Kit ECO legalization test: run lock_test.tcl with the ECO's locking and
# with none, and judge both from their summary lines.
# usage: tests/eco_lock/run.sh PLACED_DB OUT_DIR
set -u
db=${1:?placed database}
out=${2:?output folder}
mkdir -p "$out"
[ -s "$db" ] || { echo "eco_lock: FAIL, no placed database $db"; exit 1; }

# run one mode and print its summary line, or nothing if it did not end
run_mode() {
  LOCK_DB="$db" LOCK_MODE="$1" openroad -exit -no_init -threads 4 \
    -log "$out/$1.log" tests/eco_lock/lock_test.tcl >/dev/null 2>&1
  local rc=$?
  [ $rc -eq 0 ] || { echo "eco_lock: mode $1 ended with exit $rc (log $out/$1.log)" >&2; return 1; }
  grep '^lock_test: mode' "$out/$1.log"
}

# read one figure from a summary line
figure() {
  sed -n "s/.* $1 \([0-9][0-9]*\).*/\1/p" <<<"$2"
}

failed=0
kit=$(run_mode kit) || failed=1
none=$(run_mode none) || failed=1
if [ $failed -eq 0 ]; then
  echo "$kit"
  echo "$none"
  for field in widened rewired locked freed displaced moved; do
    [ -n "$(figure $field "$kit")" ] && [ -n "$(figure $field "$none")" ] \
      || { echo "eco_lock: FAIL, no figure '$field' in a summary line"; failed=1; }
  done
fi
if [ $failed -eq 0 ]; then
  if [ "$(figure moved "$kit")" -ne 0 ]; then
    echo "eco_lock: FAIL, kept cells moved with the ECO's locking"; failed=1
  fi
  if [ "$(figure displaced "$kit")" -ge "$(figure widened "$kit")" ]; then
    echo "eco_lock: FAIL, every widened cell was displaced, so none was kept at its origin"; failed=1
  fi
  if [ "$(figure freed "$kit")" -eq 0 ]; then
    echo "eco_lock: FAIL, no logic cell was freed from under a widened cell, so the overlap went untested"; failed=1
  fi
  if [ "$(figure moved "$none")" -eq 0 ]; then
    echo "eco_lock: FAIL, with nothing locked no kept cell moved, so the check was not seen to fail"; failed=1
  fi
fi
if [ $failed -eq 0 ]; then
  echo "eco_lock: PASS, kept cells hold their places with the ECO's locking, and move without it"
else
  exit 1
fi
