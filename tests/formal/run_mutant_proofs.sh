#!/usr/bin/env bash
# Proofs that two surviving mutants change no port: each builds the mutated unit from a
# copy of its RTL file and runs SBY on a checker that compares it with the original.
# A control mutant, which does change the unit, must give FAIL in the same checker.
#
#   MWI_DESIGN=DESIGN_JSON PROOF_BUILD=FOLDER tests/formal/run_mutant_proofs.sh
#
# The design description (MWI_DESIGN, relative to the caller's folder, by default
# design.json) gives the defines, with which the units and checkers are read, and the
# ping-pong wrapper of the window (the one rtl/mwi_sram_*x48.sv of its list): the released
# design's or the 2048-wide derivative's RTL. tests/formal/sram_free.v must model each of
# its SRAM masters.
set -u -o pipefail

design_json=$(realpath -m "${MWI_DESIGN:-design.json}")
cd "$(dirname "$0")/../.."

OUT=${PROOF_BUILD:-build/proofs}
PROOF_SECONDS=${PROOF_SECONDS:-900}
mkdir -p "$OUT"

# DESIGN
# design_list KEY: the design description's list under KEY, one a line
design_list() {
  python3 - "$design_json" "$1" <<'PY'
import json, sys
value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []
print("\n".join(value if isinstance(value, list) else [f"{key}={item}" for key, item in value.items()]))
PY
}

if [ ! -f "$design_json" ]; then
  echo "MUTANT PROOFS FAIL: design description $design_json not found"
  exit 1
fi
mapfile -t define_list < <(design_list defines)
mapfile -t macros < <(design_list macros)
mapfile -t window_wrappers < <(design_list files | grep -E '^rtl/mwi_sram_[0-9]+x48\.sv$')
if [ ${#window_wrappers[@]} -ne 1 ] || [ ${#macros[@]} -eq 0 ]; then
  echo "MUTANT PROOFS FAIL: $design_json gives ${#window_wrappers[@]} ping-pong wrappers" \
    "(rtl/mwi_sram_*x48.sv, not one) and ${#macros[@]} SRAM masters"
  exit 1
fi
for master in "${macros[@]}"; do
  if ! grep -q "^module $master " tests/formal/sram_free.v; then
    echo "MUTANT PROOFS FAIL: tests/formal/sram_free.v has no model of $master"
    exit 1
  fi
done
# read_slang's defines of the design, before those of a checker
DEFINES=""
for define in "${define_list[@]}"; do
  [ -n "$define" ] && DEFINES+="${DEFINES:+ }-D $define"
done
# with_defines CHECKER_DEFINES: the design's defines and the checker's
with_defines() {
  local all="$DEFINES"
  [ -n "$1" ] && all+="${all:+ }$1"
  echo "$all"
}

# mutate NAME FILE MODULE OLD NEW: copy of FILE with the one line OLD replaced by NEW and
# the module renamed MODULE_mutant
mutate() {
  local name=$1 file=$2 module=$3 old=$4 new=$5
  local dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ "$(grep -cF -- "$old" "rtl/$file")" != 1 ]; then
    echo "FAIL $name: the line to mutate is not found once in rtl/$file"
    return 1
  fi
  OLD="$old" NEW="$new" MODULE="$module" python3 - "rtl/$file" "$dir/${module}_mutant.sv" <<'PY'
import os, sys
text = open(sys.argv[1]).read()
text = text.replace(os.environ["OLD"], os.environ["NEW"], 1)
text = text.replace("module " + os.environ["MODULE"] + " ", "module " + os.environ["MODULE"] + "_mutant ", 1)
open(sys.argv[2], "w").write(text)
PY
  diff "rtl/$file" "$dir/${module}_mutant.sv" > "$dir/mutation.diff" || true
}

# prove NAME TOP EXPECTED MULTICLOCK ENGINE DEFINES FILES...: SBY; EXPECTED is PASS or FAIL,
# or COVER for a cover run that must reach its cover statement
prove() {
  local name=$1 top=$2 expected=$3 multiclock=$4 engine=$5 defines=$6
  shift 6
  local dir=$OUT/$name
  local files=""
  local reads=""
  mkdir -p "$dir"
  for f in "$@"; do
    files+="$(realpath "$f")"$'\n'
    reads+=" $(basename "$f")"
  done
  # A proof runs in prove mode; a control, which must fail, as a bounded check
  # (k-induction needs few steps here; a bounded check runs deep enough for the failure)
  local mode="prove" depth=8
  [ "$expected" = FAIL ] && mode="bmc" && depth=120
  [ "$expected" = COVER ] && mode="cover" && depth=80
  cat > "$dir/$top.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock $multiclock

[engines]
$engine

[script]
read_verilog -formal sram_free.v
read_slang $defines --top $top$reads
prep -top $top
# The units' own assertions are left to the bench
chformal -assert -remove a:src=mwi_*

[files]
$(realpath tests/formal/sram_free.v)
$files
SBY
  local result
  ( cd "$dir" && timeout "$PROOF_SECONDS" sby -f "$top.sby" > sby.log 2>&1 )
  result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$dir/sby.log" | tail -n 1 | cut -d'(' -f2)
  result=${result:-TIMEOUT}
  if [ "$result" = "$expected" ] || { [ "$expected" = COVER ] && [ "$result" = PASS ]; }; then
    echo "PASS $name: $result as expected, $(grep -oE 'Elapsed clock time.*' "$dir/sby.log" | tail -n 1 | awk '{print $NF}' | tr -d '()') s"
    return 0
  fi
  echo "FAIL $name: $result, expected $expected (see $dir/sby.log)"
  return 1
}

failed=0

# MUTANT 106: window idle without its prefetch_wanted term
WINDOW=(tb/models/sg13g2_slgcp_1.sv rtl/mwi_frame_pkg.sv rtl/mwi_clock_gate.sv "${window_wrappers[0]}" rtl/mwi_window.sv tests/formal/window_idle.sv)
prove mutant_106 window_idle PASS off "abc pdr" "$(with_defines "")" "${WINDOW[@]}" || failed=1
# control: idle without its pp_full term
prove control_106 window_idle FAIL off "abc bmc3" "$(with_defines "-D CONTROL")" "${WINDOW[@]}" || failed=1
# the assumptions leave a whole line of traffic reachable
prove cover_106 window_idle COVER off "smtbmc yices" "$(with_defines "-D COVER")" "${WINDOW[@]}" || failed=1

# MUTANT 111: kernel register 7 loads on every kernel beat
CONFIG=(tb/models/sg13g2_slgcp_1.sv rtl/mwi_frame_pkg.sv rtl/mwi_clock_gate.sv rtl/mwi_parser.sv rtl/mwi_config.sv)
mutate mutant_111 mwi_config.sv mwi_config "(cfg_kern_idx == beat)" "(cfg_kern_idx == beat || beat == 7)" || failed=1
prove mutant_111 config_kernel PASS on "smtbmc z3" "$(with_defines "")" "${CONFIG[@]}" $OUT/mutant_111/mwi_config_mutant.sv tests/formal/config_kernel.sv || failed=1
# control: kernel register 7 loads beat 7 instead of beat 8
mutate control_111 mwi_config.sv mwi_config "(cfg_kern_idx == beat)" "(beat == 7 ? cfg_kern_idx == 3'd6 : cfg_kern_idx == beat)" || failed=1
prove control_111 config_kernel FAIL on "abc bmc3" "$(with_defines "")" "${CONFIG[@]}" $OUT/control_111/mwi_config_mutant.sv tests/formal/config_kernel.sv || failed=1

[ $failed -eq 0 ] && echo "MUTANT PROOFS PASS" || echo "MUTANT PROOFS FAIL"
[ $failed -eq 0 ]
