#!/usr/bin/env bash
set -u -o pipefail

top=""
log=""
netlist=""
threads=4
sources=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --log) log=$(realpath -m "$2"); shift 2 ;;
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) sources+=("$(realpath -m "$1")"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "usage: tools/netlist_sim.sh --top TB --log LOG [--netlist FILE] [--threads N] TB_FILE... [+PLUSARG...]"
  exit 2
fi

# The testbench reads its cases from the project's root
cd "$(dirname "$0")/.."

KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
SRAM_MODELS=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
)

# DESIGN FILES
# Without --netlist the design is the RTL of design.json. A netlist runs on the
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
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  design=(tb/models/sg13g2_slgcp_1.sv "${rtl[@]}")
fi

# RUN
mkdir -p "$(dirname "$log")"
command=(poppy sim -DFUNCTIONAL -nospecify --threads "$threads" --build-threads "$threads"
  --timescale 1ns/1ps --top "$top" "${SRAM_MODELS[@]}" "${design[@]}" "${sources[@]}" "${plusargs[@]}")
echo "${command[*]}" > "$log.cmd"
"${command[@]}" > "$log" 2>&1
