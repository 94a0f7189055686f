#!/bin/sh
# ----------------------------------------------------------------------------
# run_fe_am.sh  Build and run the front end and marker engine testbench
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../.."

build=${1:-build/unit/fe_am}
seed=${SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

status=0
for lanes in 1 2 4; do
  # build
  mkdir -p "$build/l$lanes"
  verilator --binary --timing -j 2 -Wno-fatal --top-module fe_am_tb -Mdir "$build/l$lanes" \
    -GLANES_PER_MATCHER=$lanes rtl/rx_lane_fe.sv rtl/rx_am_engine.sv rtl/cg_gate.sv "$cells" \
    tb/unit/fe_am_tb.sv > "$build/l$lanes/build.log" 2>&1 || { tail -20 "$build/l$lanes/build.log"; exit 1; }

  # run
  "$build/l$lanes/Vfe_am_tb" +seed=$seed > "$build/l$lanes/run.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/l$lanes/run.log" | tail -n 1)
  echo "LANES_PER_MATCHER=$lanes: ${result:-no result}"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
