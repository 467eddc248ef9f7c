#!/usr/bin/env bash
# Mutant 14 (the read-data capture of a bank SRAM also taken after a write) in the
# bench runs: every bank wrapper of a copy of the RTL carries the mutation and, beside
# it, the read data as the original captures it. A monitor counts the cycles in which
# the two differ, and those in which the vertical pass samples a bank that differs.
set -u -o pipefail

cd "$(dirname "$0")/.."

OUT=${MUTANT_BUILD:-build/mutant_14}
rm -rf "$OUT"
mkdir -p "$OUT/rtl"
cp rtl/*.sv "$OUT/rtl/"

python3 - "$OUT/rtl" <<'PY'
import sys
folder = sys.argv[1]

def edit(name, old, new):
    path = f"{folder}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: text to edit not found once: {old!r}")
    open(path, "w").write(text.replace(old, new))

# The mutation, and the original capture kept beside it
edit("mwi_sram_256x32.sv", "      read_q <= men & ~we;\n", "      read_q <= men;\n")
edit("mwi_sram_256x32.sv", "  logic          read_q;\n",
     "  logic          read_q;\n  logic          read_q_original;\n  logic [31:0]   rdata_original;\n")
edit("mwi_sram_256x32.sv", "endmodule\n", """  always_ff @(posedge clk or negedge rst_n) begin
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
  longint m14_cycles = 0;
  longint m14_differ = 0;
  longint m14_sampled = 0;
  longint m14_sampled_differ = 0;
  logic [4:0] m14_bank_differ;
  logic [4:0] m14_bank_sampled;

  always_comb begin
    m14_bank_differ[0] = u_bank_ctl.g_bank[0].u_sram.rdata != u_bank_ctl.g_bank[0].u_sram.rdata_original;
    m14_bank_differ[1] = u_bank_ctl.g_bank[1].u_sram.rdata != u_bank_ctl.g_bank[1].u_sram.rdata_original;
    m14_bank_differ[2] = u_bank_ctl.g_bank[2].u_sram.rdata != u_bank_ctl.g_bank[2].u_sram.rdata_original;
    m14_bank_differ[3] = u_bank_ctl.g_bank[3].u_sram.rdata != u_bank_ctl.g_bank[3].u_sram.rdata_original;
    m14_bank_differ[4] = u_bank_ctl.g_bank[4].u_sram.rdata != u_bank_ctl.g_bank[4].u_sram.rdata_original;
    m14_bank_sampled = u_vertical.valid_q[2] ? (u_vertical.tap_bank[0] | u_vertical.tap_bank[1]
                                               | u_vertical.tap_bank[2] | u_vertical.tap_bank[3]) : 5'd0;
  end

  always @(posedge clk) begin
    if (clk_rst_n) begin
      m14_cycles++;
      m14_differ += $countones(m14_bank_differ);
      m14_sampled += $countones(m14_bank_sampled);
      if ((m14_bank_differ & m14_bank_sampled) != 0 && m14_sampled_differ == 0) begin
        $display("MUTANT14 differing read data sampled first in cycle %0d", m14_cycles);
      end
      m14_sampled_differ += $countones(m14_bank_differ & m14_bank_sampled);
    end
  end

  final begin
    $display("MUTANT14 cycles %0d, bank-cycles with differing read data %0d, bank samples %0d, samples of differing read data %0d",
             m14_cycles, m14_differ, m14_sampled, m14_sampled_differ);
  end

endmodule
""")
PY
[ $? -eq 0 ] || { echo "MUTANT14 FAIL: the copy could not be edited"; exit 1; }

sed "s|^rtl/|$OUT/rtl/|" tests/bench.f > "$OUT/bench.f"
if ! verilator --binary --timing -Wno-fatal --top-module mwi_tb -j 4 --Mdir "$OUT/obj" -o mwi_tb \
    -f "$OUT/bench.f" > "$OUT/build.log" 2>&1; then
  grep -m 10 "%Error" "$OUT/build.log"
  echo "MUTANT14 FAIL: build failed, see $OUT/build.log"
  exit 1
fi

RUNS=(
  "+test=workload +seed=1"
  "+test=bilinear +seed=2"
  "+test=spacing +seed=3"
  "+test=backpressure +seed=4"
  "+test=ready_after_valid +seed=5"
  "+test=errors +seed=6"
  "+test=reset_fab +seed=7"
  "+test=reset_clk +seed=8"
  "+test=reset_both +seed=9"
  "+test=config_wait +seed=10"
  "+test=box_room +seed=11"
)

failed=0
differ_total=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$OUT/$name.log"
  "$OUT/obj/mwi_tb" $run +period_ns=6.25 > "$log" 2>&1
  line=$(grep -h '^MUTANT14 cycles' "$log")
  last=$(grep -v '^- ' "$log" | grep -v '^MUTANT14' | tail -n 1)
  echo "$name: $last; $line"
  read -r differ sampled_differ < <(echo "$line" | sed -E 's/.*read data ([0-9]+),.*read data ([0-9]+)$/\1 \2/')
  if [ "$last" != "BENCH PASS" ] || [ -z "${sampled_differ:-}" ] || [ "$sampled_differ" != 0 ]; then
    failed=1
  fi
  differ_total=$((differ_total + ${differ:-0}))
done
# The mutation must show inside the block, or the run shows nothing
if [ $failed -eq 0 ] && [ $differ_total -gt 0 ]; then
  echo "MUTANT14 PASS: read data differed in $differ_total bank-cycles and was never sampled while it differed"
else
  echo "MUTANT14 FAIL"
  exit 1
fi
