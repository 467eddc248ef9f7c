#!/usr/bin/env bash
# Builds and runs the unit bench of the 512-word SRAM wrappers in Verilator, on the kit's
# functional models of the macros, as the locked bench models the 256-word ones.
# A control build replaces the 512 x 48 wrapper by a copy whose 512 x 16 macro loses address bit 8;
# the bench must fail on it.
# BUILD_DIR selects the build folder (default build/unit/sram), SEEDS the seeds (default 1 2 3).
set -u

cd "$(dirname "$0")/../.."
BUILD_DIR=${BUILD_DIR:-build/unit/sram}
SEEDS=${SEEDS:-1 2 3}
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

models=(
  "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM_DIR/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$SRAM_DIR/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
  rtl/mwi_clock_gate.sv
)

# build NAME WRAPPER_512x48: builds the bench into BUILD_DIR/NAME
build() {
  local name=$1 wrapper=$2
  mkdir -p "$BUILD_DIR/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL -j 4 --top-module sram_tb \
      -Mdir "$BUILD_DIR/$name/obj" "${models[@]}" rtl/mwi_sram_512x32.sv "$wrapper" tests/unit/sram_tb.sv \
      > "$BUILD_DIR/$name/build.log" 2>&1; then
    echo "FAIL sram_tb $name: build failed, see $BUILD_DIR/$name/build.log"
    return 1
  fi
}

# run NAME SEED: prints the run's verdict, PASS or FAIL
run() {
  local name=$1 seed=$2
  local log=$BUILD_DIR/$name/run_seed$seed.log
  timeout 300 "$BUILD_DIR/$name/obj/Vsram_tb" +seed=$seed > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -qx "sram_tb: PASS" "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

if build wrappers rtl/mwi_sram_512x48.sv; then
  for seed in $SEEDS; do
    verdict=$(run wrappers "$seed")
    echo "$verdict sram_tb seed $seed: $(grep -m1 'reads' "$BUILD_DIR/wrappers/run_seed$seed.log")"
    [ "$verdict" = PASS ] || status=1
  done
else
  status=1
fi

# CONTROL
control=$BUILD_DIR/control/mwi_sram_512x48.sv
mkdir -p "$BUILD_DIR/control"
python3 - rtl/mwi_sram_512x48.sv "$control" <<'PY'
import sys
text = open(sys.argv[1]).read()
high = text.index("u_macro_high (")
old = "    .A_ADDR      (addr),\n"
at = text.index(old, high)
text = text[:at] + "    .A_ADDR      ({1'b0, addr[7:0]}),\n" + text[at + len(old):]
open(sys.argv[2], "w").write(text)
PY
if build control "$control"; then
  verdict=$(run control 1)
  if [ "$verdict" = FAIL ]; then
    echo "PASS sram_tb control: the bench fails on a 512 x 16 macro without address bit 8 ($(grep -c ERROR "$BUILD_DIR/control/run_seed1.log") errors shown)"
  else
    echo "FAIL sram_tb control: the bench passes a 512 x 16 macro without address bit 8"
    status=1
  fi
else
  status=1
fi

[ $status -eq 0 ] && echo "sram wrappers: PASS" || echo "sram wrappers: FAIL"
exit $status
