#!/usr/bin/env bash
# Full-size frames on the bench: 1920 x 1536 at S = 8 and 1920 x 1080 at S = 16
# on the released RTL, and 2048 x 1536 at S = 8 on the 2048-wide derivative's
# RTL (design_wide.json: its files and defines, the 512-word SRAM models).
set -u -o pipefail

cd "$(dirname "$0")/.."

BUILD=${FULLSIZE_BUILD:-build/bench}
CASES=$BUILD/fullsize
CASES_WIDE=$BUILD/fullsize_wide
THREADS=${FULLSIZE_THREADS:-4}
PERIOD_NS=6.25
SRAM_MODELS='${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog'

# CASES
# Full-size cases are large, so they are written into the build folder only
mkdir -p "$CASES" "$CASES_WIDE"
if ! python3 model/gen_cases.py --fullsize --out "$CASES"; then
  echo "case generation failed"
  exit 1
fi
if ! python3 model/gen_cases.py --fullsize --wide --out "$CASES_WIDE"; then
  echo "case generation of the derivative failed"
  exit 1
fi

# BUILD
build() {
  local dir=$1
  local list=$2
  shift 2
  if ! verilator --binary --timing -Wno-fatal --top-module mwi_tb -j "$THREADS" "$@" \
      --Mdir "$dir" -o mwi_tb -f "$list" > "$dir.log" 2>&1; then
    grep -m 20 "%Error" "$dir.log"
    echo "bench build failed, see $dir.log"
    exit 1
  fi
}

# The derivative's source list is the bench's, with the RTL files and SRAM
# models of design.json replaced by those of design_wide.json
if ! python3 - "$SRAM_MODELS" > "$BUILD/bench_wide.f" <<'EOF'
import json
import sys

models = sys.argv[1]
released = json.load(open("design.json"))
wide = json.load(open("design_wide.json"))
released_models = {f"{models}/{name}.v" for name in released["macros"]}
lines = []
for line in open("tests/bench.f").read().split():
    if line in released["files"] or line.startswith("rtl/"):
        if wide["files"][0] not in lines:
            lines += wide["files"]
    elif line in released_models:
        if f"{models}/{wide['macros'][0]}.v" not in lines:
            lines += [f"{models}/{name}.v" for name in wide["macros"]]
    else:
        lines.append(line)
assert all(name in lines for name in wide["files"])
print("\n".join(lines))
EOF
then
  echo "no source list for the derivative (design_wide.json)"
  exit 1
fi
WIDE_DEFINES=$(python3 -c 'import json
print(" ".join("+define+" + name for name in json.load(open("design_wide.json"))["defines"]))')
if [ -z "$WIDE_DEFINES" ]; then
  echo "design_wide.json gives no define"
  exit 1
fi

build "$BUILD/obj" tests/bench.f
build "$BUILD/obj_wide" "$BUILD/bench_wide.f" $WIDE_DEFINES

# RUNS
# Each entry: bench build, case folder, case name
RUNS=(
  "obj $CASES full_1920x1536_s8"
  "obj $CASES full_1920x1080_s16"
  "obj_wide $CASES_WIDE full_2048x1536_s8"
)
passed=0
failed=0
for run in "${RUNS[@]}"; do
  read -r obj cases name <<< "$run"
  log="$BUILD/$name.log"
  start=$(date +%s)
  "$BUILD/$obj/mwi_tb" +casedir="$cases/$name" +seed=1 +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name on $obj in ${seconds} s $(grep -h '^FIGURE pairs' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name on $obj (exit $status) in ${seconds} s, first failures:"
    grep -m 5 "BENCH FAIL" "$log" | cut -c 1-400
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
