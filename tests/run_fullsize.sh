#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

BUILD=build/bench
CASES=$BUILD/fullsize
THREADS=4
PERIOD_NS=6.25

# CASES
# Full-size cases are large, so they are written into the build folder only
mkdir -p "$CASES"
if ! python3 model/gen_cases.py --fullsize --out "$CASES"; then
  echo "case generation failed"
  exit 1
fi

# BUILD
if ! verilator --binary --timing -Wno-fatal --top-module mwi_tb -j "$THREADS" \
    --Mdir "$BUILD/obj" -o mwi_tb -f tests/bench.f > "$BUILD/build.log" 2>&1; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

# RUNS
passed=0
failed=0
for name in full_1920x1536_s8 full_1920x1080_s16; do
  log="$BUILD/$name.log"
  start=$(date +%s)
  "$BUILD/obj/mwi_tb" +casedir="$CASES/$name" +seed=1 +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name in ${seconds} s $(grep -h '^FIGURE pairs' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status) in ${seconds} s, first failures:"
    grep -m 5 "BENCH FAIL" "$log" | cut -c 1-400
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
