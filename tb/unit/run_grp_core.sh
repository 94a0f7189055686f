#!/bin/sh
# ----------------------------------------------------------------------------
# run_grp_core.sh  Build and run the group datapath unit testbench
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../.."

build=${1:-build/unit/grp_core}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests="zero_skew tolerance tolerance_edge window beyond marker_gap reserve gate_hold oh_loss oh_data oh_invalid oh_payload oh_data3 dropout idle overflow slip slip_block"

# build
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --top-module grp_core_tb -Mdir "$build" \
  rtl/rx_grp_core.sv rtl/rx_oh_lock.sv rtl/rx_grp_deskew.sv rtl/rx_packer.sv rtl/rx_grp_ctrl.sv \
  rtl/mem_2p_128x64.sv rtl/cg_gate.sv rtl/models/fakeregfile_128x64.sv "$cells" \
  tb/unit/grp_core_tb.sv > "$build/build.log" 2>&1

# runs
status=0
for test in $tests; do
  "$build/Vgrp_core_tb" +test=$test > "$build/$test.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -n 1)
  echo "$test: ${result:-no result}"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
