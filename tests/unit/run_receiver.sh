#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/receiver_tb}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module rx_tb -j 4 -O2 --Mdir "$build" -o rx_tb \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/models/sg13g2_slgcp_1.sv" \
  "$root/rtl/mwi_frame_pkg.sv" \
  "$root/rtl/mwi_clock_gate.sv" \
  "$root/rtl/mwi_sync.sv" \
  "$root/rtl/mwi_reset_sync.sv" \
  "$root/rtl/mwi_sram_256x32.sv" \
  "$root/rtl/mwi_rx.sv" \
  "$root/rtl/mwi_parser.sv" \
  "$root/rtl/mwi_config.sv" \
  "$root/rtl/mwi_bank_ctl.sv" \
  "$root/tests/unit/rx_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo FAIL; exit 1; }

"$build/rx_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet > "$build/run.log" 2>&1 || true
grep -E "ERROR|Error|rx_tb:" "$build/run.log" | head -20
if grep -qx PASS "$build/run.log"; then
  echo PASS
else
  echo FAIL
  exit 1
fi
