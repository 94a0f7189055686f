#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# level_latency.sh  Latency of each level against its limit
# ----------------------------------------------------------------------------
#
# Usage: scripts/level_latency.sh BUILD_FOLDER
# RTL_FILES may replace the design's file list, as for tb/run_bench.sh.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${1:?build folder}
PHY_LIMIT=22
TOP_LIMIT=8

# Bench with the level monitor bound in
BENCH_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("tb/bench.json"))["files"]))') tb/level_latency.sv"
export BENCH_FILES
JOBS=${JOBS:-4} tb/run_bench.sh "$BUILD" workload fabric_reset
status=$?

# Both figures of every run, each within its limit
for run in workload fabric_reset; do
  log="$BUILD/run.test=$run.log"
  if [[ ! -f "$log" ]]; then
    echo "test=$run: no log"
    status=1
    continue
  fi
  for level in phy top; do
    limit=$PHY_LIMIT
    [[ $level == top ]] && limit=$TOP_LIMIT
    values=$(awk -v name="level_${level}_latency_cycles" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    if [[ -z "$values" ]]; then
      echo "test=$run: level_${level}_latency_cycles not printed"
      status=1
      continue
    fi
    for value in $values; do
      if (( value < 0 )); then
        echo "test=$run: level_${level}_latency_cycles measured nothing"
        status=1
      elif (( value > limit )); then
        echo "test=$run: level_${level}_latency_cycles $value over $limit"
        status=1
      else
        echo "test=$run: level_${level}_latency_cycles $value within $limit"
      fi
    done
  done
  grep '^BENCH FAIL: level latency' "$log"
done

exit $status
