#!/usr/bin/env bash
# Builds and runs the read side unit benches in Verilator and prints one line per run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/readside}
jobs=4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

common=(
  "$root/rtl/mwi_frame_pkg.sv"
  "$root/rtl/mwi_clock_gate.sv"
  "$root/rtl/mwi_sram_256x48.sv"
  "$root/tb/models/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

seeds=${SEEDS:-1 2 3}

run() {
  local bench=$1
  local lanes=$2
  shift 2
  local folder=$build/${bench}_lanes${lanes}

  mkdir -p "$folder"
  verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL -j $jobs --threads 1 \
    -GLANES=$lanes --top-module "$bench" -Mdir "$folder/obj" \
    "$@" "${common[@]}" "$root/tests/unit/$bench.sv" > "$folder/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $bench lanes $lanes: build failed, see $folder/build.log"
    status=1
    return
  fi

  for seed in $seeds; do
    local log=$folder/run_seed$seed.log
    timeout 300 "$folder/obj/V$bench" +verilator+seed+$seed +seed=$seed > "$log" 2>&1
    local code=$?
    local verdict
    verdict=$(grep -E "^(PASS|FAIL) $bench" "$log" | tail -n 1)
    if [ $code -eq 0 ] && [[ $verdict == PASS* ]]; then
      echo "$verdict"
    else
      echo "FAIL $bench lanes $lanes seed $seed (exit $code): ${verdict:-no verdict}, see $log"
      status=1
    fi
  done
}

for lanes in 4 2; do
  run window_tb $lanes "$root/rtl/mwi_window.sv" "$root/rtl/mwi_outbuf.sv" "$root/rtl/mwi_bbox.sv"
  run outbuf_tb $lanes "$root/rtl/mwi_outbuf.sv"
  run bbox_tb $lanes "$root/rtl/mwi_bbox.sv"
done

exit $status
