#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

NETLIST=${1:-build/synth/mwi.v}
OUT=${2:-build/checks/latency}
PERIOD_NS=6.25

# The bench checks on every cycle that coord_tvalid follows from beats issued
# exactly L = 7 cycles before, with no issue in the slot after a stalled cycle,
# and that a full-rate frame has no gap. bilinear covers S = 8, 16 and 32 with the
# bilinear table; workload, spacing and backpressure use the bicubic table.
RUNS=(
  "+test=bilinear +seed=2"
  "+test=workload +seed=1"
  "+test=spacing +seed=3"
  "+test=backpressure +seed=4"
)

if [ ! -f "$NETLIST" ]; then
  echo "netlist $NETLIST not found"
  exit 1
fi
mkdir -p "$OUT"
summary="$OUT/latency.log"
{
  echo "netlist $NETLIST"
  echo "sha256 $(sha256sum "$NETLIST" | cut -d ' ' -f 1)"
  echo "netlist date $(date -u -r "$NETLIST" '+%Y-%m-%d %H:%M UTC')"
} > "$summary"

# RUNS
passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$OUT/$name.log"
  # shellcheck disable=SC2086
  tools/netlist_sim.sh --top mwi_tb --log "$log" --netlist "$NETLIST" tb/mwi_tb.sv $run +period_ns=$PERIOD_NS
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  latency_failures=$(grep -c "not explained by the issue rule\|gap in the coordinate stream" "$log")
  all_failures=$(grep -c "BENCH FAIL" "$log")
  {
    echo
    echo "run $name"
    grep -h "^BENCH case\|^BENCH frame\|^FIGURE" "$log"
    echo "latency failures (issue rule or gap): $latency_failures"
    echo "all failures: $all_failures"
    echo "exit $status, last line: $last"
  } >> "$summary"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$all_failures" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), first failures:"
    grep -m 5 "BENCH FAIL\|rror" "$log" | cut -c 1-400
  fi
done
echo "summary in $summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
