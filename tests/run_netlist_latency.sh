#!/usr/bin/env bash
# Coordinate latency L = 7 on a netlist: four bench runs of the locked testbench on the
# netlist, each with the plusargs that the design description gives its run, so that a
# variant's runs read the variant's cases (+casedir) and simulate the variant's SRAM models.
#
#   MWI_DESIGN=DESIGN_JSON tests/run_netlist_latency.sh NETLIST OUT
#
# MWI_DESIGN is taken relative to the caller's folder, by default design.json, and handed to
# tools/netlist_sim.sh. A run without +casedir reads tests/cases/TEST under this script's
# root: the ECO rehearsal runs its copy of this script from the project's root, so that its
# runs, which design.json lists without +casedir, read the copy's cases. A run that the design
# description does not list, or a case folder that the bench does not report reading, fails
# the check.
set -u -o pipefail

design_json=$(realpath -m "${MWI_DESIGN:-design.json}")
cd "$(dirname "$0")/.."

NETLIST=${1:-build/synth/mwi.v}
OUT=${2:-build/checks/latency}
PERIOD_NS=6.25

# The bench checks on every cycle that coord_tvalid follows from beats issued
# exactly L = 7 cycles before, with no issue in the slot after a stalled cycle,
# and that a full-rate frame has no gap. bilinear covers S = 8, 16 and 32 with the
# bilinear table; workload, spacing and backpressure use the bicubic table.
TESTS=(bilinear workload spacing backpressure)

if [ ! -f "$NETLIST" ]; then
  echo "netlist $NETLIST not found"
  exit 1
fi
if [ ! -f "$design_json" ]; then
  echo "design description $design_json not found"
  exit 1
fi

# bench_run TEST: the design description's bench run of TEST, its plusargs on one line
bench_run() {
  python3 - "$design_json" "$1" <<'PY'
import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
found = [run for run in runs if f"+test={sys.argv[2]}" in run.split()]
if len(found) != 1:
    sys.exit(f"{sys.argv[1]}: {len(found)} bench runs of +test={sys.argv[2]}, not one")
print(found[0])
PY
}

# case_folder RUN: the folder that the bench reads for RUN, +casedir or else tests/cases/TEST
case_folder() {
  local word folder="" test=""
  for word in $1; do
    case "$word" in
      +casedir=*) folder=${word#+casedir=} ;;
      +test=*) test=${word#+test=} ;;
    esac
  done
  echo "${folder:-tests/cases/$test}"
}

RUNS=()
for test in "${TESTS[@]}"; do
  run=$(bench_run "$test") || exit 1
  RUNS+=("$run")
done

mkdir -p "$OUT"
summary="$OUT/latency.log"
{
  echo "netlist $NETLIST"
  echo "sha256 $(sha256sum "$NETLIST" | cut -d ' ' -f 1)"
  echo "netlist date $(date -u -r "$NETLIST" '+%Y-%m-%d %H:%M UTC')"
} > "$summary"

# RUNS
# A log is named by the run's test and seed: the case folder is in the log's first line.
passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr ' ' '\n' | grep -v '^+casedir=' | tr -d '+' | paste -sd ',')
  folder=$(case_folder "$run")
  log="$OUT/$name.log"
  # shellcheck disable=SC2086
  tools/netlist_sim.sh --top mwi_tb --log "$log" --netlist "$NETLIST" --design "$design_json" tb/mwi_tb.sv $run \
    +period_ns=$PERIOD_NS
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  latency_failures=$(grep -c "not explained by the issue rule\|gap in the coordinate stream" "$log")
  all_failures=$(grep -c "BENCH FAIL" "$log")
  case_read=$(grep -c "^BENCH case ${folder//./\\.}: " "$log")
  {
    echo
    echo "run $name"
    grep -h "^BENCH case\|^BENCH frame\|^FIGURE" "$log"
    echo "latency failures (issue rule or gap): $latency_failures"
    echo "all failures: $all_failures"
    echo "exit $status, last line: $last"
  } >> "$summary"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$all_failures" -eq 0 ] && [ "$case_read" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), first failures:"
    [ "$case_read" -eq 1 ] || echo "the bench did not report reading the case folder $folder"
    grep -m 5 "BENCH FAIL\|rror" "$log" | cut -c 1-400
  fi
done
echo "summary in $summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
