#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ctl_run.sh  Build and run the control and bus unit testbenches
# ----------------------------------------------------------------------------
#
# Usage: tb/unit/ctl_run.sh [bench ...]   (from the repository root)
# Benches: mbist mbist_fault phy_ctrl group. Default: all. PHY=FILE replaces rtl/rx_phy.sv,
# OUT=DIR the build folder.
# The kit's own cell models give the clock gate cell.

set -euo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OUT=${OUT:-build/ctl/unit}
PHY=${PHY:-rtl/rx_phy.sv}
mkdir -p "$OUT"

VERILATOR_FLAGS=(--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
                 --x-initial unique --x-assign unique --timescale 1ns/1ps)

build() {
  local name=$1 top=$2
  shift 2
  verilator "${VERILATOR_FLAGS[@]}" --Mdir "$OUT/$name" --top-module "$top" -o "$name" \
    "$KIT_CELLS" "$@" > "$OUT/$name.build.log" 2>&1 || { tail -30 "$OUT/$name.build.log"; return 1; }
}

run() {
  local name=$1
  shift
  local log="$OUT/$name.$(echo "$*" | tr ' +=/' '____').log"
  "$OUT/$name/$name" "$@" > "$log" 2>&1 || true
  if [ "$(grep -c 'BENCH PASS' "$log")" -eq 1 ] && ! grep -q 'ERROR\|%Error\|BENCH FAIL' "$log"; then
    echo "PASS $name $*"
  else
    echo "FAIL $name $* (see $log)"
    grep 'ERROR\|%Error\|BENCH FAIL' "$log" | head -10 || true
    status=1
  fi
}

status=0
benches=("$@")
[ ${#benches[@]} -eq 0 ] && benches=(mbist mbist_fault phy_ctrl group)

MEM=(rtl/cg_gate.sv rtl/mem_2p_128x64.sv)

for bench in "${benches[@]}"; do
  case $bench in
    mbist)
      build ctl_mbist ctl_mbist_tb rtl/mbist_ctrl.sv "${MEM[@]}" rtl/models/fakeregfile_128x64.sv tb/unit/ctl_mbist_tb.sv
      run ctl_mbist
      ;;
    mbist_fault)
      build ctl_mbist_fault ctl_mbist_tb rtl/mbist_ctrl.sv "${MEM[@]}" tb/unit/ctl_fakeregfile_faulty.sv tb/unit/ctl_mbist_tb.sv
      run ctl_mbist_fault +fault=stuck +fault_word=0 +fault_bit=0 +fault_value=1
      run ctl_mbist_fault +fault=stuck +fault_word=127 +fault_bit=63 +fault_value=0
      run ctl_mbist_fault +fault=stuck +fault_word=64 +fault_bit=31 +fault_value=1
      run ctl_mbist_fault +fault=stuck +fault_word=127 +fault_bit=7 +fault_value=1 +fault_after=4
      run ctl_mbist_fault +fault=alias +fault_word=5 +fault_alias=6
      run ctl_mbist_fault +fault=alias +fault_word=100 +fault_alias=3
      ;;
    phy_ctrl)
      build ctl_phy_ctrl ctl_phy_ctrl_tb rtl/rx_phy_ctrl.sv rtl/mbist_ctrl.sv "${MEM[@]}" rtl/models/fakeregfile_128x64.sv tb/unit/ctl_phy_ctrl_tb.sv
      run ctl_phy_ctrl
      ;;
    group)
      GROUP_FILES=$(ls rtl/*.sv | grep -v "rtl/rx_phy.sv")
      build ctl_group ctl_group_tb $GROUP_FILES "$PHY" rtl/models/fakeregfile_128x64.sv tb/unit/ctl_group_tb.sv
      for test in ahb reset_core reset_fabric reset_both mbist; do
        run ctl_group +test=$test +verilator+seed+1
      done
      for seed in 2 3 4; do
        run ctl_group +test=reset_both +verilator+rand+reset+2 +verilator+seed+$seed
      done
      run ctl_group +test=reset_both +verilator+rand+reset+1
      build ctl_group_fault ctl_group_tb $GROUP_FILES "$PHY" tb/unit/ctl_fakeregfile_faulty.sv tb/unit/ctl_group_tb.sv
      run ctl_group_fault +test=mbist +fault=stuck +fault_word=77 +fault_bit=40 +fault_value=1
      ;;
    *)
      echo "unknown bench $bench"
      status=1
      ;;
  esac
done

exit $status
