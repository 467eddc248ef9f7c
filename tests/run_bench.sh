#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/bench}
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
  "+test=packet_start +seed=13"
)

# RANDOM START
# A second build gives every variable of the design and its memories a random value
# at time zero, drawn from the run's seed; the bench then applies the resets at their
# minimum lengths in each order before any traffic.
RANDOM_STARTS=(both clk_fab fab_clk)
RANDOM_SEEDS=(1 2 3 4 5 6 7 8)
for start in "${RANDOM_STARTS[@]}"; do
  for seed in "${RANDOM_SEEDS[@]}"; do
    RUNS+=("+test=reset_random +start=$start +seed=$seed")
  done
done

# BUILD
build() {
  local dir=$1
  shift
  if ! verilator --binary --timing -Wno-fatal --top-module mwi_tb -j "$THREADS" "$@" \
      --Mdir "$dir" -o mwi_tb -f tests/bench.f > "$dir.log" 2>&1; then
    grep -m 20 "%Error" "$dir.log"
    echo "bench build failed, see $dir.log"
    exit 1
  fi
}

mkdir -p "$BUILD"
build "$BUILD/obj"
build "$BUILD/obj_random" --x-assign unique --x-initial unique

# RUNS
passed=0
failed=0
start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$BUILD/$name.log"
  if [[ $run == *+start=* ]]; then
    seed=${run##*+seed=}
    "$BUILD/obj_random/mwi_tb" $run +period_ns=$PERIOD_NS +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  else
    "$BUILD/obj/mwi_tb" $run +period_ns=$PERIOD_NS > "$log" 2>&1
  fi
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
