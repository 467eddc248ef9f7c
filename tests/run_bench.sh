#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

BUILD=build/bench
THREADS=4
PERIOD_NS=6.25

RUNS=(
  "+test=workload +seed=1"
  "+test=bilinear +seed=2"
  "+test=spacing +seed=3"
  "+test=backpressure +seed=4"
  "+test=ready_after_valid +seed=5"
  "+test=errors +seed=6"
  "+test=reset_fab +seed=7"
  "+test=reset_clk +seed=8"
  "+test=reset_both +seed=9"
  "+test=config_wait +seed=10"
  "+test=box_room +seed=11"
)

# BUILD
mkdir -p "$BUILD"
if ! verilator --binary --timing -Wno-fatal --top-module mwi_tb -j "$THREADS" \
    --Mdir "$BUILD/obj" -o mwi_tb -f tests/bench.f > "$BUILD/build.log" 2>&1; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

# RUNS
passed=0
failed=0
start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$BUILD/$name.log"
  "$BUILD/obj/mwi_tb" $run +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name $(grep -h '^FIGURE pairs' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), first failures:"
    grep -m 5 "BENCH FAIL" "$log" | cut -c 1-400
  fi
done
elapsed=$(echo "$(date +%s.%N) - $start" | bc)
echo "runs took ${elapsed} s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
