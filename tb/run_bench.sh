#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh  Build the top testbench once and run every run
# ----------------------------------------------------------------------------
#
# Usage: tb/run_bench.sh [build folder] [run name ...]
# A first argument with a slash is the build folder (default build/tb).
# RTL_FILES and BENCH_FILES may replace the file lists.

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb}
if [[ $# -gt 0 && "$1" == */* ]]; then
  BUILD=$1
  shift
fi
JOBS=${JOBS:-2}
PERIOD_NS=${PERIOD_NS:-0.941}
mkdir -p "$BUILD"

# Sources and runs
if [[ -z "${RTL_FILES:-}" ]]; then
  if [[ -f designs/design.json ]]; then
    RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("designs/design.json"))["files"]))')
  else
    RTL_FILES="$(ls rtl/models/*.sv) $(ls rtl/*.sv)"
  fi
fi
BENCH_FILES=${BENCH_FILES:-}
[[ -n "$BENCH_FILES" ]] || BENCH_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("tb/bench.json"))["files"]))')
mapfile -t RUNS < <(python3 -c 'import json; [print(run) for run in json.load(open("tb/bench.json"))["plusargs"]]')

# Clock-gate cell of the kit, as a latch and an AND (signoff models it from Liberty)
cat > "$BUILD/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
CELLS

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module rx_group_tb -o bench --Mdir "$BUILD/obj" -j "$JOBS" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$BUILD/kit_cells.sv" $RTL_FILES $BENCH_FILES > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

# Runs
status=0
total=0
for run in "${RUNS[@]}"; do
  [[ $# -gt 0 ]] && [[ ! " $* " =~ " ${run#+test=} " ]] && continue
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$BUILD/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/bench" +verilator+seed+1 $run "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  printf '%-22s %6.1f s  %s\n' "$name" "$seconds" "$last"
  if [[ "$last" != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$log"; then
    status=1
  fi
done
printf 'total run time %.1f s\n' "$total"
exit $status
