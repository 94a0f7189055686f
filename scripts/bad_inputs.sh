#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bad_inputs.sh  Each own check must reject its bad input
# ----------------------------------------------------------------------------
#
# Usage: scripts/bad_inputs.sh BUILD_FOLDER [--quick]
# --quick leaves out the checks that simulate the bench or need a
# synthesized partition, for CI.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${1:?build folder}
QUICK=${2:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LEF=$FLOW_HOME/platforms/asap7/lef
mkdir -p "$BUILD"
status=0

# A case passes when the check exits non-zero and, where the case has an
# expected.txt, prints exactly those lines
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$BUILD/$name.log
  if "$@" >"$log" 2>&1; then
    echo "FAIL  $name: the check passed its bad input"
    status=1
    return
  fi
  if [[ -n "$pattern" ]]; then
    if ! diff <(grep -E "$pattern" "$log") "tests/cases/$name/expected.txt" >"$BUILD/$name.diff"; then
      echo "FAIL  $name: the failures differ from expected.txt (see $BUILD/$name.diff)"
      status=1
      return
    fi
  fi
  echo "pass  $name: rejected"
}

# Scan shift and four-state reset
expect_failure scan_bad '^ +[0-9]+ |^FAIL' \
  python3 scripts/scan_shift_sim.py --level scan_bad --config tests/cases/scan_bad/config.mk \
    --build "$BUILD/scan_bad" tests/cases/scan_bad/scan_bad.v
expect_failure xcheck_bad '^unknown|^FAIL' \
  python3 scripts/x_check.py --level rx_phy --dut xcheck_bad --build "$BUILD/xcheck_bad" \
    tests/cases/xcheck_bad/xcheck_bad.sv

# Layout targets, clock tree and flat timing
CASE=tests/cases/check_layout_targets_bad
expect_failure check_layout_targets_bad '' \
  openroad -python -no_splash -exit scripts/check_layout_targets.py --level rx_phy \
    --lef "$LEF/asap7_tech_1x_201209.lef" --lef "$LEF/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$LEF/asap7sc7p5t_28_SL_1x_220121a.lef" --synth $CASE/rx_phy_bad.def $CASE/rx_phy_bad.def
CASE=tests/cases/clock_tree_report_bad
expect_failure clock_tree_report_bad '' \
  env CORNER=slow NETLIST=$CASE/rx_phy.v TOP=rx_phy SPEF=$CASE/rx_phy.spef SDC=$CASE/func.sdc \
    sta -no_splash -exit scripts/clock_tree_report.tcl
CASE=tests/cases/flat_timing_bad
expect_failure flat_timing_bad '' \
  env CORNER=slow TOP_NETLIST=$CASE/rx_group.v PHY_NETLIST=$CASE/rx_phy.v \
    TOP_SPEF=$CASE/rx_group.spef PHY_SPEF=$CASE/rx_phy.spef SDC=$CASE/func.sdc \
    REPORT_DIR="$BUILD/flat_timing_bad" sta -no_splash -exit scripts/flat_timing.tcl

# Sign-off verdicts: a FAIL, an OPEN without a pending row and a missing log
CASE=tests/cases/signoff_verdicts_bad
expect_failure signoff_verdicts_bad '^REJECTED|^accepted' \
  python3 scripts/signoff_verdicts.py $CASE/pending rx_phy=$CASE/rx_phy_fail.log \
    rx_group=$CASE/rx_group_open.log rx_top=$CASE/missing.log

# Memory enables and power ratios
if [[ "$QUICK" != "--quick" ]]; then
  expect_failure macro_enables_bad '' \
    python3 scripts/macro_enables.py --build "$BUILD/enables_bad" \
      --replace rtl/mem_2p_128x64.sv=tests/cases/macro_enables_bad/mem_2p_128x64.sv
  expect_failure power_ratios_bad '' \
    python3 scripts/power_ratios.py --top-netlist tests/cases/power_ratios_bad/rx_group.v \
      --phy-netlist build/flow/results/asap7/rx_phy/base/1_2_yosys.v --build "$BUILD/power_bad"

  # Top latency: four more output registers in the packer
  COPY=$BUILD/level_latency_bad_rtl
  rm -rf "$COPY"
  mkdir -p "$COPY"
  cp -r rtl "$COPY/"
  patch -s -d "$COPY" -p1 < tests/cases/level_latency_bad/extra_stages.patch
  expect_failure level_latency_bad '^test=[a-z_]+: level_top|^BENCH FAIL: level latency' \
    env RTL_FILES="$(ls "$COPY"/rtl/models/*.sv) $(ls "$COPY"/rtl/*.sv)" \
      scripts/level_latency.sh "$BUILD/level_latency_bad"
fi

exit $status
