#!/usr/bin/env bash
# The rehearsal's width rule on a netlist: the bench runs the patched copy's case
# width_rule on the netlist in the simulator. The case holds configuration
# packets whose W is a multiple of 4 but not of 16, each followed by a flag
# check that expects err_flags[4] and by a valid configuration and its frame.
# The bench compares every coordinate beat and box and the flags at each check,
# so a pass means that each such packet was dropped with err_flags[4] and that
# the frames after it came out bit-exact.
#   eco/netlist_width_rule.sh NETLIST OUT [COPY]
set -u -o pipefail

cd "$(dirname "$0")/.."

NETLIST=${1:?usage: eco/netlist_width_rule.sh NETLIST OUT [COPY]}
OUT=${2:?usage: eco/netlist_width_rule.sh NETLIST OUT [COPY]}
COPY=${3:-build/eco/src}
CASE=$COPY/tests/cases/width_rule
PERIOD_NS=6.25

if [ ! -f "$NETLIST" ]; then
  echo "netlist $NETLIST not found"
  exit 1
fi

# CASE
# The case must hold what the check claims to test
python3 - "$CASE" <<'EOF' || exit 1
import sys

MARKER = 0x4D574943
OP_CHECK = 0x12
FLAG_INVALID_CONFIG = 4
words = [int(line, 16) for line in open(sys.argv[1] + "/grid.hex") if not line.startswith("//")]
widths = [word & 0xFFFF for word in words
          if word >> 128 < 8 and (word >> 129) & 1 and (word >> 96) & 0xFFFFFFFF == MARKER]
unaligned = [w for w in widths if 64 <= w <= 1920 and w % 4 == 0 and w % 16]
checks = [word & 0x7F for word in words if word >> 128 == OP_CHECK]
flagged = [flags for flags in checks if flags >> FLAG_INVALID_CONFIG & 1]
print(f"case {sys.argv[1]}: headers with W {widths}, of them a multiple of 4 but not of 16: {unaligned}; "
      f"{len(flagged)} of {len(checks)} flag checks expect err_flags[4]")
if not unaligned or not flagged or widths[-1] % 16:
    sys.exit("the case does not exercise the width rule")
EOF

# RUN
mkdir -p "$OUT"
log="$OUT/width_rule.log"
tools/netlist_sim.sh --top mwi_tb --log "$log" --netlist "$NETLIST" "$COPY/tb/mwi_tb.sv" \
  +casedir="$CASE" +seed=12 +period_ns=$PERIOD_NS
status=$?
last=$(grep -v '^- ' "$log" | tail -n 1)
failures=$(grep -c "BENCH FAIL" "$log")
{
  echo "netlist $NETLIST"
  echo "sha256 $(sha256sum "$NETLIST" | cut -d ' ' -f 1)"
  grep -h "^BENCH case\|^BENCH configuration behind\|^FIGURE cycles" "$log"
  echo "bench failures: $failures"
  echo "exit $status, last line: $last"
} > "$OUT/summary.log"
cat "$OUT/summary.log"
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
  echo "PASS width rule on $NETLIST"
else
  echo "FAIL width rule on $NETLIST, first failures:"
  grep -m 5 "BENCH FAIL\|rror" "$log" | cut -c 1-400
  exit 1
fi
