#!/usr/bin/env bash
set -u -o pipefail

top=""
log=""
netlist=""
threads=4
# The design description gives the RTL files, the defines and the SRAM masters; MWI_DESIGN sets
# it for every call, --design for one.
design_json=${MWI_DESIGN:-design.json}
sources=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --log) log=$(realpath -m "$2"); shift 2 ;;
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --design) design_json=$(realpath -m "$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) sources+=("$(realpath -m "$1")"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "usage: tools/netlist_sim.sh --top TB --log LOG [--netlist FILE] [--design FILE] [--threads N] TB_FILE... [+PLUSARG...]"
  exit 2
fi

# The testbench reads its cases from the project's root
cd "$(dirname "$0")/.."

KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
if [ ! -f "$design_json" ]; then
  echo "design description $design_json not found"
  exit 2
fi

# design_list KEY: the design description's list under KEY, one a line; a dict of defines gives
# NAME=VALUE
design_list() {
  python3 - "$design_json" "$1" <<'PY'
import json, sys
value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []
items = value if isinstance(value, list) else [f"{key}={item}" for key, item in value.items()]
print("\n".join(items))
PY
}

# The kit's models of the design's SRAM masters, with the functional core
SRAM_MODELS=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
mapfile -t masters < <(design_list macros)
if [ ${#masters[@]} -eq 0 ]; then
  echo "design description $design_json names no SRAM master"
  exit 2
fi
for master in "${masters[@]}"; do
  SRAM_MODELS+=("$KIT/sg13g2_sram/verilog/$master.v")
done
defines=()
mapfile -t define_list < <(design_list defines)
for define in "${define_list[@]}"; do
  [ -n "$define" ] && defines+=("-D$define")
done

# DESIGN FILES
# Without --netlist the design is the RTL of the design description. A netlist runs on the
# kit's cell models with their timing off. The exit code is the simulator's,
# which is 1 on $error, $fatal or a failed assertion.
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "netlist $netlist not found"
    exit 2
  fi
  design=(
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$netlist"
  )
else
  mapfile -t rtl < <(design_list files)
  design=(tb/models/sg13g2_slgcp_1.sv "${rtl[@]}")
fi

# RUN
mkdir -p "$(dirname "$log")"
command=(poppy sim -DFUNCTIONAL "${defines[@]}" -nospecify --threads "$threads" --build-threads "$threads"
  --timescale 1ns/1ps --top "$top" "${SRAM_MODELS[@]}" "${design[@]}" "${sources[@]}" "${plusargs[@]}")
echo "${command[*]}" > "$log.cmd"
"${command[@]}" > "$log" 2>&1
