TOP := mwi
BUILD := build
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/mwi_func.sdc
SHIFT_SDC := constraints/mwi_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/mwi_crossings.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP := scripts/stamp.sh

include tools/tools.mk
include tools/bench_sim.mk
include tests/checks.mk

# A stage runs again only when the content of one of its inputs, or of its own
# checkpoint, differs from the stamp stored beside the checkpoint.
# $(call stage,CHECKPOINT,INPUTS,COMMAND)
define stage
@$(STAMP) current $(1) $(2) || { $(3) && $(STAMP) record $(1) $(2); }
endef

.PHONY: all test synth early

all: synth

# TEST
test:
	bash tests/run_bench.sh

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) scripts/unit_cells.py

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,$(SYNTH_NETLIST),$(SYNTH_INPUTS),$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 \
	  && python3 scripts/unit_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/unit_cells.txt \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })

# The early sign-off holds the constraints of every mode to the limits.
early: synth
	signoff run signoff/mwi.toml --early $(SYNTH_NETLIST)

# LAYOUT
# flow/flow.mk defines floorplan and place, flow/backend.mk cts, route,
# finish and the timing views, from the synthesized netlist and the
# flow's constraints, which are the functional ones with the test controls
# left free.
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := constraints/mwi_flow.sdc
include flow/flow.mk
include flow/backend.mk
include tools/equiv.mk
