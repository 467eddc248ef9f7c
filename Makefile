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

.PHONY: all test synth early ci signoff fullsize layout_checks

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
	signoff run signoff/mwi.toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth

fullsize:
	bash tests/run_fullsize.sh

# LAYOUT
# flow/flow.mk defines floorplan and place, flow/backend.mk cts, route,
# finish and the timing views, from the synthesized netlist and the
# flow's constraints, which are the functional ones with the test controls
# left free.
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := constraints/mwi_flow.sdc
include flow/flow.mk
include flow/backend.mk
include flow/pictures.mk
include tools/equiv.mk

# CHECKS OF THE LAYOUT
# Router and antenna violations and negative slack of either mode fail unless
# signoff/pending lists them; TopMetal2 belongs to the chip.
layout_checks: mode_timing check_topmetal2
	python3 scripts/check_layout.py $(FLOW_BUILD) signoff/pending

# CI
# The bench, the sign-off checks of the sources, a fresh synthesis with the early
# sign-off, and the flow at full size through routing with its own checks and the
# equivalence of the routed netlist.
ci:
	$(MAKE) test
	signoff run signoff/mwi.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources
	rm -f $(SYNTH_NETLIST).sha256
	$(MAKE) early
	$(MAKE) check_floorplan
	signoff run signoff/mwi.toml --early $(FLOW_BUILD)/2_place.def --out $(BUILD)/signoff/early_place
	$(MAKE) layout_checks
	$(MAKE) equiv

# SIGN-OFF
# The layout to GDS with its views, the sign-off command, and the project's own
# checks of the finished layout and its netlist. Every check runs even when an
# earlier one fails; the summary lists each, and any failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
FINAL_CHECKS := check_floorplan check_topmetal2 layout_checks equiv xcheck scan-flush netlist-latency mutant-proofs
FINAL_NETLIST_ARGS := XCHECK_NETLIST=$(FLOW_BUILD)/5_finish.v LATENCY_NETLIST=$(FLOW_BUILD)/5_finish.v \
  SCAN_DB=$(FLOW_BUILD)/5_finish.odb

signoff: finish views
	@failed=""; \
	signoff run signoff/mwi.toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(FINAL_NETLIST_ARGS) || failed="$$failed $$check"; \
	done; \
	echo "make signoff: sign-off command and $(words $(FINAL_CHECKS)) own checks run; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# RECORDS
# Workload power of a finished layout by unit, kind and origin of its cells, from
# a sign-off run's power folder; POWER_BASE names the figures to compare with.
POWER_RUN ?= signoff
POWER_DIR ?= $(BUILD)/signoff/mwi
POWER_LAYOUT ?= $(FLOW_BUILD)
POWER_BASE ?=
TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power_breakdown

power_breakdown:
	python3 scripts/power_breakdown.py --power $(POWER_DIR) --netlist $(POWER_LAYOUT)/5_finish.v \
	  --liberty $(TYPICAL_LIB) --run $(POWER_RUN) $(if $(POWER_BASE),--compare $(POWER_BASE)) \
	  --tsv runs/power-$(POWER_RUN).tsv --rst runs/power-$(POWER_RUN).inc \
	  --generator "(make power_breakdown POWER_RUN=$(POWER_RUN))"

# Every port arc of a layout's timing views against flat timing of its routed
# netlist, with a sign-off run's parasitics and constraints, at both corners.
# VIEWS_RUN and VIEWS_SIGNOFF_RUN name the two runs in the record.
VIEWS_LAYOUT ?= $(FLOW_BUILD)
VIEWS_SIGNOFF ?= $(BUILD)/signoff/mwi
VIEWS_RUN ?= layout
VIEWS_SIGNOFF_RUN ?= signoff
VIEWS_RECORD ?= $(VIEWS_RUN)
# The sign-off reads the platform's copy of the cell Liberty.
VIEWS_CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: compare_views

compare_views:
	python3 scripts/compare_views.py --layout $(VIEWS_LAYOUT) --signoff $(VIEWS_SIGNOFF) \
	  --cell-liberty $(VIEWS_CELL_LIBERTY) --openroad $(OPENROAD) --threads $(FLOW_THREADS) \
	  --build $(BUILD)/compare_views/$(VIEWS_RECORD) --tsv $(BUILD)/compare_views/$(VIEWS_RECORD)/arcs.tsv \
	  --layout-run $(VIEWS_RUN) --signoff-run $(VIEWS_SIGNOFF_RUN) --rst runs/views-$(VIEWS_RECORD).inc \
	  --generator "(make compare_views VIEWS_RUN=$(VIEWS_RUN) VIEWS_SIGNOFF_RUN=$(VIEWS_SIGNOFF_RUN) VIEWS_RECORD=$(VIEWS_RECORD)$(if \
	  $(filter command line,$(origin VIEWS_CELL_LIBERTY)), VIEWS_CELL_LIBERTY=$(VIEWS_CELL_LIBERTY)))"
