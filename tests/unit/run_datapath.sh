#!/usr/bin/env bash
# Builds and runs the unit benches of the datapath units in Verilator.
# RTL_DIR selects the RTL folder (default rtl/), BUILD_DIR the build folder (default build/unit/).
set -u

cd "$(dirname "$0")/../.."
RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/unit}
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODEL=tb/models/sg13g2_slgcp_1.sv

passed=0
failed=0

run_bench() {
  local top=$1
  shift
  local log=$BUILD_DIR/$top.log
  mkdir -p "$BUILD_DIR"
  if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 --top-module "$top" \
      -Mdir "$BUILD_DIR/$top" "tests/unit/$top.sv" "$@" > "$log" 2>&1; then
    echo "$top: FAIL (build, see $log)"
    failed=$((failed + 1))
    return
  fi
  "$BUILD_DIR/$top/V$top" >> "$log" 2>&1
  grep "^$top:" "$log"
  if grep -q "^$top: PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_bench mul_tb "$RTL_DIR/mwi_mul.sv" "$RTL_DIR/mwi_clock_gate.sv" "$GATE_MODEL"

run_bench lane_tb "$RTL_DIR/mwi_lane.sv" "$RTL_DIR/mwi_mul.sv" "$RTL_DIR/mwi_beat_delay.sv" \
  "$RTL_DIR/mwi_clock_gate.sv" "$GATE_MODEL"

run_bench vertical_tb "$RTL_DIR/mwi_frame_pkg.sv" "$RTL_DIR/mwi_vertical.sv" "$RTL_DIR/mwi_mul.sv" "$RTL_DIR/mwi_sram_256x32.sv" \
  "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$RTL_DIR/mwi_clock_gate.sv" "$GATE_MODEL"

echo "datapath: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
