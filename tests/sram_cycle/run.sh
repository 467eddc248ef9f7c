#!/usr/bin/env bash
# Read-cycle test of the 512-word SRAM at transistor level with ngspice.
# Usage: tests/sram_cycle/run.sh [CORNER...]    (corners: slow typ; default: slow)
# Each corner runs as one single-threaded ngspice process; the corners given
# run side by side. Results go to build/sram_cycle/CORNER/.
# SRAM_CYCLE_OPTIONS: more options of "sram_cycle.py deck" (macro, stimulus,
# wire load, row cut); SRAM_CYCLE_SUFFIX: added to each corner's folder name.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${SRAM_CYCLE_BUILD:-$repo/build/sram_cycle}
corners=("$@")
[ ${#corners[@]} -gt 0 ] || corners=(slow)
: "${PDK_ROOT:?PDK_ROOT must be set}"
export PDK=ihp-sg13g2 OMP_NUM_THREADS=1
ngspice=${NGSPICE:-/usr/local/bin/ngspice}
[ -x "$ngspice" ] || { echo "error: $ngspice not found" >&2; exit 1; }
python=${PYTHON_EXE:-python3}
suffix=${SRAM_CYCLE_SUFFIX:-}
read -r -a options <<< "${SRAM_CYCLE_OPTIONS:-}"

"$python" "$here/sram_cycle.py" deck --build "$build" --corners "${corners[@]}" --suffix "$suffix" "${options[@]}"
"$python" "$here/sram_cycle.py" selftest "$build/${corners[0]}$suffix"

pids=()
for c in "${corners[@]}"; do
  (
    cd "$build/$c$suffix"
    rm -f result.txt
    start=$(date +%s)
    rc=0
    "$ngspice" -b deck.cir > ngspice.log 2>&1 || rc=$?
    echo "$c: ngspice exit $rc after $(( $(date +%s) - start )) s" | tee run_time.txt
    exit $rc
  ) &
  pids+=($!)
done
status=0
for p in "${pids[@]}"; do wait "$p" || status=1; done
for c in "${corners[@]}"; do
  f=$build/$c$suffix
  grep -q "all results written" "$f/ngspice.log" || { echo "$c: ngspice did not finish" >&2; status=1; }
  "$python" "$here/sram_cycle.py" check "$f" | tee "$f/check.txt" || status=1
done
exit $status
