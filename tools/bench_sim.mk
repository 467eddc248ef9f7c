# BENCH IN POPPY
# The workload run of the testbench in poppy, four-state, from the project's
# root with the sources of tests/bench.f. The run passes when its last line is
# BENCH PASS and no BENCH FAIL was printed.
POPPY ?= poppy
BUILD ?= build
BENCH_SIM_DIR := $(BUILD)/bench/poppy
BENCH_SIM_THREADS := 4
BENCH_SIM_SEED := 1
BENCH_SIM_RUN := +test=workload +seed=$(BENCH_SIM_SEED)
BENCH_SIM_LOG := $(BENCH_SIM_DIR)/workload.log

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@$(POPPY) sim -f tests/bench.f --top mwi_tb --timescale 1ns/1ps \
	  --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) --cache $(BENCH_SIM_DIR)/cache \
	  --seed $(BENCH_SIM_SEED) $(BENCH_SIM_RUN) +period_ns=6.25 > $(BENCH_SIM_LOG) 2>&1; status=$$?; \
	  grep -E '^(BENCH|FIGURE)' $(BENCH_SIM_LOG) | tail -n 4; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_SIM_LOG))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_SIM_LOG)
