#!/bin/sh
# The scan-output bench (tests/unit/scan_ports_tb.sv) on the RTL of design.json,
# built from the bench's source list (tests/bench.f) with the top-level bench
# replaced by it, for each seed in SEEDS.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan_ports_tb}
seeds=${SEEDS:-"1 2"}

mkdir -p "$build"
cd "$root"
grep -v '^tb/mwi_tb.sv$' tests/bench.f > "$build/sources.f"
echo tests/unit/scan_ports_tb.sv >> "$build/sources.f"

verilator --binary --timing -Wno-fatal --top-module scan_ports_tb -j 4 --Mdir "$build" -o scan_ports_tb \
  -f "$build/sources.f" > "$build/build.log" 2>&1 || { grep -m 20 "%Error" "$build/build.log"; echo FAIL; exit 1; }

failed=0
for seed in $seeds; do
  "$build/scan_ports_tb" +seed="$seed" > "$build/run_$seed.log" 2>&1 || true
  grep -E "^ERROR|^FAIL|^scan_out checked|^grid beats" "$build/run_$seed.log" | head -20
  if [ "$(grep -v "^- " "$build/run_$seed.log" | tail -n 1)" = PASS ]; then
    echo "PASS scan_ports seed $seed"
  else
    echo "FAIL scan_ports seed $seed, see $build/run_$seed.log"
    failed=1
  fi
done
exit $failed
