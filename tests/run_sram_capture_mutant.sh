#!/usr/bin/env bash
# The surviving mutant of the bank SRAM wrapper's read-data capture (the capture also taken
# after a write: mutant 14 of the released design, 15 of the 2048-wide derivative) in the
# bench runs: every bank wrapper of a copy of the RTL carries the mutation and, beside it, the
# read data as the original captures it. A monitor counts the cycles in which the two differ,
# and those in which the vertical pass samples a bank that differs.
#
#   MWI_DESIGN=DESIGN_JSON CAPTURE_MUTANT=NUMBER MUTANT_BUILD=FOLDER tests/run_sram_capture_mutant.sh
#
# The design description (MWI_DESIGN, relative to the caller's folder, by default
# design.json) gives the RTL files with the bank wrapper (the one rtl/mwi_sram_*x32.sv of its
# list), the defines, the SRAM models and the bench runs with their plusargs, so that a
# variant's runs read the variant's cases. CAPTURE_MUTANT (by default 14) names the mutant in
# the output.
set -u -o pipefail

design_json=$(realpath -m "${MWI_DESIGN:-design.json}")
cd "$(dirname "$0")/.."

OUT=${MUTANT_BUILD:-build/mutant_14}
LABEL=MUTANT${CAPTURE_MUTANT:-14}
if [ ! -f "$design_json" ]; then
  echo "$LABEL FAIL: design description $design_json not found"
  exit 1
fi

# design_list KEY: the design description's list under KEY, one a line (bench.KEY for the bench's)
design_list() {
  python3 - "$design_json" "$1" <<'PY'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value.get(key) or []
print("\n".join(value if isinstance(value, list) else [f"{key}={item}" for key, item in value.items()]))
PY
}

mapfile -t rtl_files < <(design_list files)
mapfile -t defines < <(design_list defines)
mapfile -t macros < <(design_list macros)
mapfile -t bench_files < <(design_list bench.files)
mapfile -t RUNS < <(design_list bench.plusargs)
mapfile -t wrappers < <(printf '%s\n' "${rtl_files[@]}" | grep -E '^rtl/mwi_sram_[0-9]+x32\.sv$')
if [ ${#wrappers[@]} -ne 1 ] || [ ${#macros[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ ${#RUNS[@]} -eq 0 ]; then
  echo "$LABEL FAIL: $design_json gives ${#wrappers[@]} bank wrappers (rtl/mwi_sram_*x32.sv, not one)," \
    "${#macros[@]} SRAM masters, ${#bench_files[@]} bench files or ${#RUNS[@]} bench runs"
  exit 1
fi
wrapper=$(basename "${wrappers[0]}")

rm -rf "$OUT"
mkdir -p "$OUT/rtl"
cp rtl/*.sv "$OUT/rtl/"

python3 - "$OUT/rtl" "$wrapper" "$LABEL" <<'PY'
import sys
folder, wrapper, label = sys.argv[1:4]

def edit(name, old, new):
    path = f"{folder}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: text to edit not found once: {old!r}")
    open(path, "w").write(text.replace(old, new))

# The mutation, and the original capture kept beside it
edit(wrapper, "      read_q <= men & ~we;\n", "      read_q <= men;\n")
edit(wrapper, "  logic          read_q;\n",
     "  logic          read_q;\n  logic          read_q_original;\n  logic [31:0]   rdata_original;\n")
edit(wrapper, "endmodule\n", """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q_original <= 1'b0;
      rdata_original <= '0;
    end else begin
      read_q_original <= men & ~we;
      if (read_q_original) begin
        rdata_original <= dout;
      end
    end
  end

endmodule
""")

# Monitor in the top: the tap registers of the vertical pass load bank data on valid_q[2]
edit("mwi.sv", "\nendmodule\n", """
  longint capture_cycles = 0;
  longint capture_differ = 0;
  longint capture_sampled = 0;
  longint capture_sampled_differ = 0;
  logic [4:0] capture_bank_differ;
  logic [4:0] capture_bank_sampled;

  always_comb begin
    capture_bank_differ[0] = u_bank_ctl.g_bank[0].u_sram.rdata != u_bank_ctl.g_bank[0].u_sram.rdata_original;
    capture_bank_differ[1] = u_bank_ctl.g_bank[1].u_sram.rdata != u_bank_ctl.g_bank[1].u_sram.rdata_original;
    capture_bank_differ[2] = u_bank_ctl.g_bank[2].u_sram.rdata != u_bank_ctl.g_bank[2].u_sram.rdata_original;
    capture_bank_differ[3] = u_bank_ctl.g_bank[3].u_sram.rdata != u_bank_ctl.g_bank[3].u_sram.rdata_original;
    capture_bank_differ[4] = u_bank_ctl.g_bank[4].u_sram.rdata != u_bank_ctl.g_bank[4].u_sram.rdata_original;
    capture_bank_sampled = u_vertical.valid_q[2] ? (u_vertical.tap_bank[0] | u_vertical.tap_bank[1]
                                                   | u_vertical.tap_bank[2] | u_vertical.tap_bank[3]) : 5'd0;
  end

  always @(posedge clk) begin
    if (clk_rst_n) begin
      capture_cycles++;
      capture_differ += $countones(capture_bank_differ);
      capture_sampled += $countones(capture_bank_sampled);
      if ((capture_bank_differ & capture_bank_sampled) != 0 && capture_sampled_differ == 0) begin
        $display("LABEL differing read data sampled first in cycle %0d", capture_cycles);
      end
      capture_sampled_differ += $countones(capture_bank_differ & capture_bank_sampled);
    end
  end

  final begin
    $display("LABEL cycles %0d, bank-cycles with differing read data %0d, bank samples %0d, samples of differing read data %0d",
             capture_cycles, capture_differ, capture_sampled, capture_sampled_differ);
  end

endmodule
""".replace("LABEL", label))
PY
[ $? -eq 0 ] || { echo "$LABEL FAIL: the copy could not be edited"; exit 1; }

# The bench's file list from the design description, with the copy's RTL in place of rtl/
{
  echo "-DFUNCTIONAL"
  for define in "${defines[@]}"; do
    [ -n "$define" ] && echo "-D$define"
  done
  echo "\${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for master in "${macros[@]}"; do
    echo "\${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$master.v"
  done
  echo "tb/models/sg13g2_slgcp_1.sv"
  printf '%s\n' "${rtl_files[@]}" | sed "s|^rtl/|$OUT/rtl/|"
  printf '%s\n' "${bench_files[@]}"
} > "$OUT/bench.f"
if grep -q '^rtl/' "$OUT/bench.f" || [ "$(grep -c "^$OUT/rtl/" "$OUT/bench.f")" -ne ${#rtl_files[@]} ]; then
  echo "$LABEL FAIL: an RTL file of $design_json is outside rtl/"
  exit 1
fi
if ! verilator --binary --timing -Wno-fatal --top-module mwi_tb -j 4 --Mdir "$OUT/obj" -o mwi_tb \
    -f "$OUT/bench.f" > "$OUT/build.log" 2>&1; then
  grep -m 10 "%Error" "$OUT/build.log"
  echo "$LABEL FAIL: build failed, see $OUT/build.log"
  exit 1
fi

# RUNS
# Those of the design description. A log is named by the run's test and seed, and the bench
# must report reading the run's case folder (+casedir, or else tests/cases/TEST).
failed=0
differ_total=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr ' ' '\n' | grep -v '^+casedir=' | tr -d '+' | paste -sd ',')
  folder=$(echo "$run" | tr ' ' '\n' | sed -n 's/^+casedir=//p')
  [ -n "$folder" ] || folder=tests/cases/$(echo "$run" | tr ' ' '\n' | sed -n 's/^+test=//p')
  log="$OUT/$name.log"
  # shellcheck disable=SC2086
  "$OUT/obj/mwi_tb" $run +period_ns=6.25 > "$log" 2>&1
  line=$(grep -h "^$LABEL cycles" "$log")
  last=$(grep -v '^- ' "$log" | grep -v "^$LABEL" | tail -n 1)
  echo "$name: $last; $line"
  read -r differ sampled_differ < <(echo "$line" | sed -E 's/.*read data ([0-9]+),.*read data ([0-9]+)$/\1 \2/')
  if ! grep -q "^BENCH case ${folder//./\\.}: " "$log"; then
    echo "$name: the bench did not report reading the case folder $folder"
    failed=1
  fi
  if [ "$last" != "BENCH PASS" ] || [ -z "${sampled_differ:-}" ] || [ "$sampled_differ" != 0 ]; then
    failed=1
  fi
  differ_total=$((differ_total + ${differ:-0}))
done
# The mutation must show inside the block, or the run shows nothing
if [ $failed -eq 0 ] && [ $differ_total -gt 0 ]; then
  echo "$LABEL PASS: read data differed in $differ_total bank-cycles and was never sampled while it differed"
else
  echo "$LABEL FAIL"
  exit 1
fi
