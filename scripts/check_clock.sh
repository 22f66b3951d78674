#!/usr/bin/env bash
# Clock tree check at SS and FF
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/check_clock.sh --db FILE [--corner ss|ff|tt]... [--spef-ss FILE] [--spef-ff FILE]
                              [--spef-tt FILE] [--insertion-limit-ps N] [--skew-limit-ps N]
                              [--port-limit-ps N] [--mean-floor-ps N] [--slew-limit-ps N]
                              [--plant-slow-macro INSTANCE] [--out DIR]

Runs scripts/check_clock.tcl in one OpenROAD session for each corner (SS, FF
and TT by default) and exits 1 if any corner fails or cannot run.
EOF
}

database=""
corners=()
spef_ss=""
spef_ff=""
spef_tt=""
out=build/checks/clock
limits=()
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database="$2"; shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --spef-ss) spef_ss="$2"; shift 2 ;;
    --spef-ff) spef_ff="$2"; shift 2 ;;
    --spef-tt) spef_tt="$2"; shift 2 ;;
    --slew-limit-ps) limits+=("CLOCK_SLEW_LIMIT_PS=$2"); shift 2 ;;
    --plant-slow-macro) limits+=("CLOCK_PLANT_SLOW_MACRO=$2"); shift 2 ;;
    --insertion-limit-ps) limits+=("CLOCK_INSERTION_LIMIT_PS=$2"); shift 2 ;;
    --skew-limit-ps) limits+=("CLOCK_SKEW_LIMIT_PS=$2"); shift 2 ;;
    --port-limit-ps) limits+=("CLOCK_PORT_LIMIT_PS=$2"); shift 2 ;;
    --mean-floor-ps) limits+=("CLOCK_MEAN_FLOOR_PS=$2"); shift 2 ;;
    --out) out="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "check_clock: unknown argument $1"; usage; exit 1 ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(ss ff tt)
[ -n "$database" ] || { echo "check_clock: FAIL no database given"; usage; exit 1; }
[ -f "$database" ] || { echo "check_clock: FAIL cannot read $database"; exit 1; }
command -v openroad >/dev/null || { echo "check_clock: FAIL openroad not found"; exit 1; }
mkdir -p "$out"

# one session for each corner, since figures mix when several are loaded
failed=0
for corner in "${corners[@]}"; do
  case "$corner" in
    ss) spef=$spef_ss ;;
    ff) spef=$spef_ff ;;
    tt) spef=$spef_tt ;;
    *) echo "check_clock: FAIL unknown corner $corner"; failed=$((failed + 1)); continue ;;
  esac
  log=$out/clock_$corner.log
  started=$(date +%s)
  echo "check_clock: $corner session started, log $log"
  env CLOCK_DB="$database" CLOCK_CORNER="$corner" CLOCK_SPEF="$spef" "${limits[@]}" \
    openroad -exit -no_init -threads 2 scripts/check_clock.tcl 2>&1 | tee "$log" | grep --line-buffered -E '^check_clock|^Error'
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] || ! grep -q "^check_clock: ${corner^^}: PASS" "$log"; then
    failed=$((failed + 1))
    echo "check_clock: $corner FAILED (exit $status) in $(( $(date +%s) - started )) s"
  else
    echo "check_clock: $corner passed in $(( $(date +%s) - started )) s"
  fi
done

echo "check_clock: ${#corners[@]} corners, $failed failed"
[ "$failed" -eq 0 ]
