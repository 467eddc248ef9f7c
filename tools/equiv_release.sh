#!/usr/bin/env bash
# Proves the RTL of the released setting (design.json, no define) equivalent to the RTL of a release,
# in both directions, with the tools of the layout's equivalence check (gatesyn ref, tools/equiv_job.py
# and eqcheck in mode replace):
#   1. each RTL is synthesized with the release's synthesis script and the 160 MHz constraints;
#   2. eqcheck proves the netlist of the current RTL against the reference of the release's RTL,
#      and the netlist of the release's RTL against the reference of the current RTL.
# It also says whether the two netlists and the two references are the same byte for byte, which
# the proof does not need. The run passes only when both proofs end with exit 0.
#
#     tools/equiv_release.sh [COMMIT] [FOLDER]      (defaults: 188f741, release 1.4; build/equiv_release)
set -u -o pipefail

cd "$(dirname "$0")/.."
COMMIT=${1:-188f741}
OUT=${2:-build/equiv_release}
THREADS=4
WALL_S=900
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

rm -rf "$OUT"
mkdir -p "$OUT/release" "$OUT/current"
OUT=$(realpath "$OUT")

# SOURCES
# The release's files come from git; the current ones are copied, so that both runs read the same
# relative paths and eqcheck reads no path through a symbolic link.
git archive "$COMMIT" rtl tools/synth.tcl constraints design.json | tar -x -C "$OUT/release" \
  || { echo "equiv_release: commit $COMMIT cannot be read"; exit 1; }
cp -r rtl constraints design.json "$OUT/current/"
mkdir -p "$OUT/current/tools"
cp "$OUT/release/tools/synth.tcl" "$OUT/current/tools/synth.tcl"

design_list() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$1" "$2"
}
defines=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1])).get("defines") or []))' design.json)
[ "$defines" = 0 ] || { echo "equiv_release: design.json has defines; the released setting has none"; exit 1; }
macros_release=$(design_list "$OUT/release/design.json" macros)
macros_current=$(design_list design.json macros)
[ "$macros_release" = "$macros_current" ] \
  || { echo "equiv_release: the SRAM masters differ: $macros_release against $macros_current"; exit 1; }
libs=("$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for master in $macros_current; do
  libs+=("$KIT/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
done

# SYNTHESIS AND REFERENCES
for side in release current; do
  (
    cd "$OUT/$side" || exit 1
    files=$(design_list design.json files)
    mkdir -p synth
    # shellcheck disable=SC2086
    TMPDIR=/tmp gatesyn tools/synth.tcl synth mwi constraints/mwi_func.sdc "$THREADS" $files > synth/synth.log 2>&1 \
      || { tail -5 synth/synth.log; echo "equiv_release: synthesis of the $side RTL failed"; exit 1; }
    # shellcheck disable=SC2086
    gatesyn ref --top mwi $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
      --findings ref.findings -o ref.v $files > ref.log 2>&1 \
      || { cat ref.log; echo "equiv_release: reference of the $side RTL failed"; exit 1; }
  ) || exit 1
  echo "equiv_release: $side RTL: $(grep -o '[0-9]* cells, [0-9]* of them registers' "$OUT/$side/synth/synth.log")"
done

cmp -s "$OUT/release/synth/mwi.v" "$OUT/current/synth/mwi.v" \
  && echo "equiv_release: the two netlists are the same byte for byte" \
  || echo "equiv_release: the two netlists differ"
cmp -s "$OUT/release/ref.v" "$OUT/current/ref.v" \
  && echo "equiv_release: the two references are the same byte for byte" \
  || echo "equiv_release: the two references differ"

# PROOFS
# prove NAME REFERENCE_SIDE NETLIST_SIDE
prove() {
  local name=$1 golden=$2 candidate=$3
  local dir=$OUT/$name
  mkdir -p "$dir/in"
  cp "$OUT/$golden/ref.v" "$dir/in/ref.v"
  cp "$OUT/$golden/ref.v.boxes" "$dir/in/ref.v.boxes"
  cp -r "$OUT/$candidate/synth/stages" "$dir/in/stages"
  python3 tools/equiv_job.py --design design.json --netlist "$OUT/$candidate/synth/mwi.v" \
    --folder "$dir" --reference "$dir/in/ref.v" --stages "$dir/in/stages" \
    $(printf -- '--liberty %s ' "${libs[@]}") --remove-port scan_out --constant scan_en=0 \
    --threads "$THREADS" --wall "$WALL_S" || return 1
  ( cd "$dir" && eqcheck --config job.yaml > run.log 2>&1 )
  local status=$?
  echo "equiv_release: $name: $(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' "$dir/run.log" || echo 'no verdict'), eqcheck exit $status"
  return $status
}

failed=0
prove current_netlist release current || failed=1
prove release_netlist current release || failed=1

if [ $failed -eq 0 ]; then
  echo "EQUIV RELEASE PASS: the RTL of design.json is equivalent to the RTL of $COMMIT in both directions"
else
  echo "EQUIV RELEASE FAIL: see $OUT/*/run.log"
fi
exit $failed
