#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# known_misses.sh  Bench runs that fail on a listed design fault
# ----------------------------------------------------------------------------
#
# Usage: tests/known_misses.sh [build folder]
# Each run here fails on a design fault that has its row in the pending
# list. The script passes while the run fails in the expected way, and fails
# when the row is missing, when the run passes (the row must then go), or
# when the run ends any other way.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${1:-build/known_misses}
PENDING=${PENDING:-signoff/pending}
PERIOD_NS=${PERIOD_NS:-0.941}
mkdir -p "$BUILD"

# Staging overrun at bursty line rate
NAME=staging_overrun
if ! grep -q "^$NAME " "$PENDING"; then
  echo "FAIL  $NAME: no row in $PENDING"
  exit 1
fi

BUILD=$BUILD tb/run_bench.sh "$BUILD" none > "$BUILD.build.log" 2>&1 || {
  tail -20 "$BUILD.build.log"
  echo "FAIL  $NAME: the bench did not build"
  exit 1
}

log=$BUILD/run.staging.log
timeout 600 "$BUILD/obj/bench" +verilator+seed+1 +test=staging "+period_ns=$PERIOD_NS" > "$log" 2>&1
last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
overflowing=$(grep -c 'BENCH FAIL: .*staging: OVERFLOW of PHY' "$log")

if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
  echo "FAIL  $NAME: the run passes now; remove its row from $PENDING"
  exit 1
fi
if [[ "$last" == "BENCH FAIL: "*" errors in run staging" && "$overflowing" -gt 0 ]]; then
  echo "known miss  $NAME: $overflowing of 4 PHYs count overflows at bursty line rate ($log)"
  exit 0
fi
echo "FAIL  $NAME: the run ended otherwise: $last ($log)"
exit 1
