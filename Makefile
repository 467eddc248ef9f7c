TOP := mwi
BUILD := build

# SPEED GRADES
# GRADE=180 builds and signs off the 180 MHz grade, with its own constraints,
# synthesis, layout folder and sign-off configuration. The default is the
# 160 MHz grade.
GRADE ?= 160
GRADE_NAME := $(if $(filter 160,$(GRADE)),$(TOP),$(TOP)_$(GRADE))
GRADE_FOLDER := $(if $(filter 160,$(GRADE)),,_$(GRADE))

# OUTLINES
# OUTLINE=compact lays the grade out in the compact derivative's outline, from
# the same netlist and constraints, with a layout folder, checks and sign-off
# configuration of its own. The default is the released outline.
OUTLINE ?= full
OUTLINE_SUFFIX := $(if $(filter full,$(OUTLINE)),,_$(OUTLINE))

# VARIANTS
# VARIANT=wide builds the 2048-wide derivative mwi_wide: its own design
# description (design_wide.json, with its sources, its define and its SRAMs),
# synthesis (build/synth_wide), layout folder (build/flow_wide), settings
# (flow/settings_wide.tcl), checks and sign-off configuration
# (signoff/mwi_wide.toml). It is the 160 MHz grade in an outline of its own,
# so it takes neither GRADE nor OUTLINE. The default is the released design.
VARIANT ?= released
ifeq ($(VARIANT),released)
VARIANT_SUFFIX :=
else ifeq ($(VARIANT),wide)
VARIANT_SUFFIX := _wide
ifneq ($(GRADE) $(OUTLINE),160 full)
$(error VARIANT=wide is the 160 MHz grade in its own outline; give it no GRADE or OUTLINE)
endif
else
$(error VARIANT is released or wide, not $(VARIANT))
endif

LAYOUT_NAME := $(GRADE_NAME)$(VARIANT_SUFFIX)$(OUTLINE_SUFFIX)
LAYOUT_FOLDER := $(GRADE_FOLDER)$(VARIANT_SUFFIX)$(OUTLINE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME).toml

# DESIGN DESCRIPTION
# Sources, defines and SRAM masters come from the variant's design description.
# The SRAM masters are exported, so that every layout script and check reads
# the same ones (FLOW_SRAM_MASTERS, in flow/kit.tcl), and so is the design
# description, for the simulations of the checks (MWI_DESIGN, in
# tools/netlist_sim.sh).
DESIGN := design$(VARIANT_SUFFIX).json
export MWI_DESIGN := $(DESIGN)
design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(value if isinstance(value, list) else [f"{key}={item}" for key, item in value.items()]))' $(DESIGN) $(1))
RTL_FILES := $(call design_list,files)
RTL_DEFINES := $(call design_list,defines)
SRAM_MASTERS := $(call design_list,macros)
export FLOW_SRAM_MASTERS := $(SRAM_MASTERS)

SYNTH_DIR := $(BUILD)/synth$(GRADE_FOLDER)$(VARIANT_SUFFIX)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/$(GRADE_NAME)_func.sdc
SHIFT_SDC := constraints/$(GRADE_NAME)_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/mwi_functional.sdc constraints/mwi_scan_shift.sdc \
  constraints/mwi_crossings.sdc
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

.PHONY: all test synth early ci ci_layout signoff signoff_180 views_180 fullsize layout_checks

all: synth

# TEST
# The bench's runs, then the receiver path's unit bench, which also asserts
# that the parser reads every beat in IDLE as a packet's first beat, and the
# scan-output bench, which holds the RTL's scan_out low in every mode.
test:
	bash tests/run_bench.sh
	bash tests/unit/run_receiver.sh
	bash tests/unit/run_scan_ports.sh

# SYNTHESIS
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) scripts/unit_cells.py

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,$(SYNTH_NETLIST),$(SYNTH_INPUTS),$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 \
	  && python3 scripts/unit_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/unit_cells.txt \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })

# The early sign-off holds the constraints of every mode to the limits.
early: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth$(LAYOUT_FOLDER)

fullsize:
	bash tests/run_fullsize.sh

# LAYOUT
# flow/flow.mk defines floorplan and place, flow/backend.mk cts, route,
# finish and the timing views, from the synthesized netlist and the
# flow's constraints, which are the functional ones with the test controls
# left free.
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := constraints/$(GRADE_NAME)_flow.sdc
include flow/flow.mk
include flow/backend.mk
include flow/pictures.mk
include tools/equiv.mk

# ECO REHEARSAL
# A functional change kept as patches, applied to a copy of the sources in
# build/eco (eco/eco.mk).
include eco/eco.mk
include flow/eco.mk

# CHECKS OF THE LAYOUT
# Router and antenna violations and negative slack of either mode fail unless
# signoff/pending lists them; TopMetal2 belongs to the chip.
layout_checks: mode_timing check_topmetal2
	python3 scripts/check_layout.py $(FLOW_BUILD) signoff/pending $(LAYOUT_NAME)

# CI
# The bench and the sign-off checks of the sources for both grades, the
# compact derivative and the 2048-wide derivative (on the 160 MHz grade's
# configuration with its planted fault, which the scan-output bench must
# catch), then each layout's checks,
# the three released layouts side by side with their threads pinned: the early
# sign-off of the synthesized netlist, the flow at full size through routing
# with its own checks and the early sign-off of the placed layout, and the
# equivalence of the routed netlist. Each grade is synthesized afresh first,
# since the compact derivative shares the 160 MHz grade's netlist, and the ECO
# rehearsal's patched sources beside them. A layout is named GRADE or
# GRADE-OUTLINE. The 2048-wide derivative follows in a second wave, with its
# own synthesis afresh and the same checks, on the 8 threads that its layout
# is pinned to, beside the 180 MHz grade's synthesis of the ECO rehearsal's
# patched sources, so that no wave asks for more threads than the machine's
# 15 cores. Last, the rehearsed ECO runs on each of the four layouts that CI
# built, in two waves of 4 threads a job, with its repair and scan steps: its
# netlist is proved equal to the patched synthesis, and the sign-off's frozen
# check holds it to a metal-only change.
CI_GRADES := 160 180
CI_LAYOUTS := 160 180 160-compact
CI_ECO_WAVES := "160 180 synth-wide" "160-compact wide"

ci_eco:
	$(MAKE) --no-print-directory eco eco_check
	signoff run $(ECO_CONFIG) --only frozen -j $(ECO_THREADS) --out $(BUILD)/signoff/eco_frozen$(LAYOUT_FOLDER)

ci_layout:
	$(MAKE) early
	$(MAKE) check_floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/2_place.def --out $(BUILD)/signoff/early_place$(LAYOUT_FOLDER)
	$(MAKE) layout_checks
	$(MAKE) equiv

ci:
	python3 scripts/check_design_grades.py design.json design_180.json 5.555
	$(MAKE) test
	signoff run signoff/mwi.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/sources
	signoff run signoff/mwi_180.toml --only lock,design,bench --out $(BUILD)/signoff/sources_180
	signoff run signoff/mwi_compact.toml --only lock,design --out $(BUILD)/signoff/sources_compact
	signoff run signoff/mwi_wide.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources_wide
	@mkdir -p $(BUILD)
	@jobs=""; \
	for grade in $(CI_GRADES); do \
	  rm -f $(BUILD)/synth$$([ $$grade = 160 ] || echo _$$grade)/$(TOP).v.sha256; \
	  $(MAKE) --no-print-directory synth GRADE=$$grade > $(BUILD)/ci_synth_$$grade.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	$(MAKE) --no-print-directory eco_synth > $(BUILD)/ci_synth_eco.log 2>&1 & \
	jobs="$$jobs $$!"; \
	for job in $$jobs; do \
	  wait $$job || { cat $(BUILD)/ci_synth_*.log; exit 1; }; \
	done
	@jobs=""; \
	for layout in $(CI_LAYOUTS); do \
	  grade=$${layout%%-*}; outline=$${layout#$$grade}; outline=$${outline#-}; \
	  $(MAKE) --no-print-directory ci_layout GRADE=$$grade OUTLINE=$${outline:-full} \
	    > $(BUILD)/ci_layout_$$layout.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=""; \
	for job in $$jobs; do \
	  wait $$job || failed=yes; \
	done; \
	for layout in $(CI_LAYOUTS); do \
	  echo "== layout checks of $$layout"; \
	  grep -v '^make\|^scripts/stamp' $(BUILD)/ci_layout_$$layout.log | tail -40; \
	done; \
	[ -z "$$failed" ]
	@rm -f $(BUILD)/synth_wide/$(TOP).v.sha256; \
	$(MAKE) --no-print-directory eco_synth GRADE=180 > $(BUILD)/ci_synth_eco_180.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory ci_layout VARIANT=wide \
	  > $(BUILD)/ci_layout_wide.log 2>&1; status=$$?; \
	echo "== layout checks of wide"; \
	grep -v '^make\|^scripts/stamp' $(BUILD)/ci_layout_wide.log | tail -40; \
	wait $$synth || { cat $(BUILD)/ci_synth_eco_180.log; exit 1; }; \
	exit $$status
	@for wave in $(CI_ECO_WAVES); do \
	  jobs=""; \
	  for layout in $$wave; do \
	    case $$layout in \
	      synth-wide) target="eco_synth VARIANT=wide";; \
	      wide) target="ci_eco VARIANT=wide";; \
	      *) grade=$${layout%%-*}; outline=$${layout#$$grade}; outline=$${outline#-}; \
	         target="ci_eco GRADE=$$grade OUTLINE=$${outline:-full}";; \
	    esac; \
	    $(MAKE) --no-print-directory $$target > $(BUILD)/ci_eco_$$layout.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  failed=""; \
	  for job in $$jobs; do \
	    wait $$job || failed=yes; \
	  done; \
	  for layout in $$wave; do \
	    echo "== ECO on $$layout"; \
	    grep -v '^make\|^scripts/stamp' $(BUILD)/ci_eco_$$layout.log | tail -25; \
	  done; \
	  [ -z "$$failed" ] || exit 1; \
	done

# SIGN-OFF
# The layout to GDS with its views, the sign-off command, and the project's own
# checks of the finished layout and its netlist. Every check runs even when an
# earlier one fails; the summary lists each, and any failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
FINAL_CHECKS := check_floorplan check_topmetal2 layout_checks equiv xcheck scan-flush netlist-latency mutant-proofs
FINAL_NETLIST_ARGS := XCHECK_NETLIST=$(FLOW_BUILD)/5_finish.v LATENCY_NETLIST=$(FLOW_BUILD)/5_finish.v \
  SCAN_DB=$(FLOW_BUILD)/5_finish.odb SCAN_DESCRIPTION=$(FLOW_BUILD)/scan_chains.tsv

signoff: finish views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(FINAL_NETLIST_ARGS) || failed="$$failed $$check"; \
	done; \
	echo "make signoff: sign-off command and $(words $(FINAL_CHECKS)) own checks run; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# The rehearsed ECO on a layout's finished database (GRADE, OUTLINE and VARIANT
# choose it, as for signoff): the patched sources and their synthesis, the ECO
# stage and its views, the sign-off command with the layout's ECO
# configuration (signoff/LAYOUT_eco.toml), and the own checks that apply to a
# metal-only change. The floorplan check and the mutant proofs do not apply:
# the placement is the base layout's, which its own checks cover, and the
# proofs are of the released RTL.
ECO_CONFIG := signoff/$(LAYOUT_NAME)_eco.toml
ECO_CHECKS_DIR := $(BUILD)/checks_eco$(LAYOUT_FOLDER)
ECO_FINAL_CHECKS := eco_check eco_layout_checks eco_masks eco_xcheck eco_scan_flush eco_width_rule eco_latency
ECO_FLOPS = $(shell awk '$$1 ~ /^eco_flop_/ && $$2 ~ /^sdfrbp/ {print $$3}' $(ECO_BUILD)/eco.rpt)

.PHONY: signoff_eco eco_xcheck eco_scan_flush eco_width_rule eco_latency

signoff_eco: finish
	$(MAKE) --no-print-directory eco eco_views
	@failed=""; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(ECO_FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "make signoff_eco: sign-off command and $(words $(ECO_FINAL_CHECKS)) own checks run; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

eco_xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO_BUILD)/5_finish.v CHECKS_DIR=$(ECO_CHECKS_DIR)

eco_scan_flush:
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(ECO_BUILD)/5_finish.odb SCAN_ECO_FLOPS="$(ECO_FLOPS)" \
	  SCAN_DESCRIPTION=$(ECO_BUILD)/scan_chains.tsv CHECKS_DIR=$(ECO_CHECKS_DIR)

eco_width_rule:
	$(MAKE) --no-print-directory eco_netlist_sim NETLIST=$(ECO_BUILD)/5_finish.v

eco_latency:
	$(MAKE) --no-print-directory eco_netlist_latency NETLIST=$(ECO_BUILD)/5_finish.v

# The 180 MHz grade to GDS with its sign-off and own checks, and its views.
# Either grade must drop into the same chip floorplan, so the views end with
# the grade's LEF pins held to those of the 160 MHz grade.
signoff_180:
	$(MAKE) signoff GRADE=180

views_180:
	$(MAKE) handoff GRADE=180
	$(MAKE) views GRADE=160
	python3 scripts/lef_pins.py $(BUILD)/flow/$(TOP).lef $(BUILD)/flow_180/$(TOP).lef

# RECORDS
# Workload power of a finished layout by unit, kind and origin of its cells, from
# a sign-off run's power folder; POWER_BASE names the figures to compare with.
POWER_RUN ?= signoff
POWER_DIR ?= $(BUILD)/signoff/$(LAYOUT_NAME)
POWER_LAYOUT ?= $(FLOW_BUILD)
POWER_BASE ?=
TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power_breakdown

power_breakdown:
	python3 scripts/power_breakdown.py --power $(POWER_DIR) --netlist $(POWER_LAYOUT)/5_finish.v \
	  --liberty $(TYPICAL_LIB) --run $(POWER_RUN) $(if $(POWER_BASE),--compare $(POWER_BASE)) \
	  --tsv runs/power-$(POWER_RUN).tsv --rst runs/power-$(POWER_RUN).inc \
	  --generator "(make power_breakdown$(if $(filter command line,$(origin OUTLINE)), OUTLINE=$(OUTLINE))$(if $(filter command line,$(origin VARIANT)), VARIANT=$(VARIANT)) POWER_RUN=$(POWER_RUN)$(if \
	  $(POWER_BASE), POWER_BASE=$(POWER_BASE)))"

# AREA
# Cell area by unit and origin of a finished layout against its synthesized
# netlist, and routing usage and cell density by region of a global route on a
# copy of its clock-tree checkpoint. AREA_RUN names the layout in the record.
AREA_RUN ?= int-5
AREA_LAYOUT ?= $(FLOW_BUILD)
AREA_DIR ?= $(BUILD)/area/$(AREA_RUN)
AREA_RECORD ?= area-baseline
AREA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: area_breakdown

area_breakdown:
	python3 scripts/area_breakdown.py --synth $(SYNTH_NETLIST) --netlist $(AREA_LAYOUT)/5_finish.v \
	  --def $(AREA_LAYOUT)/5_finish.def --liberty $(TYPICAL_LIB) \
	  $(foreach master,$(SRAM_MASTERS),--liberty $(KIT_REF)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib) \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),--lef $(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
	  --run $(AREA_RUN) --tsv runs/$(AREA_RECORD).tsv --rst runs/$(AREA_RECORD).inc \
	  --generator "make area_breakdown$(if $(filter command line,$(origin GRADE)), GRADE=$(GRADE))$(if \
	  $(filter command line,$(origin OUTLINE)), OUTLINE=$(OUTLINE))$(if $(filter command line,$(origin VARIANT)), VARIANT=$(VARIANT)) AREA_RUN=$(AREA_RUN)$(if \
	  $(filter command line,$(origin AREA_RECORD)), AREA_RECORD=$(AREA_RECORD))$(if \
	  $(filter command line,$(origin AREA_LAYOUT)), AREA_LAYOUT=$(AREA_LAYOUT))"
	@mkdir -p $(AREA_DIR)
	cp $(AREA_LAYOUT)/3_cts.odb $(AREA_DIR)/3_cts.odb
	AREA_BUILD=$(AREA_DIR) AREA_LAYOUT=$(AREA_DIR)/3_cts.odb AREA_SDC=$(FLOW_SDC) FLOW_SETTINGS=$(AREA_LAYOUT)/settings.tcl \
	  FLOW_BUILD=$(AREA_DIR) FLOW_THREADS=$(FLOW_THREADS) $(PNR) flow/area_congestion.tcl > $(AREA_DIR)/area_congestion.log 2>&1 \
	  || { tail -20 $(AREA_DIR)/area_congestion.log; exit 1; }
	$(AREA_PYTHON) scripts/congestion_map.py --gcells $(AREA_DIR)/gcells.tsv --placement $(AREA_DIR)/placement.tsv \
	  --overflow $(AREA_LAYOUT)/4_route.congestion.rpt --overflow $(AREA_DIR)/congestion.rpt \
	  --tsv $(AREA_DIR)/regions.tsv --png runs/$(AREA_RECORD)-congestion.png

# SPARE CELLS
# Spare cells of a finished layout by kind, with their cell area and leakage
# from the typical Liberty, their share of the placed cells, and the distance
# from every standard-cell site to the nearest cluster centre. SPARE_RUN names
# the layout in the record, SPARE_RECORD the files written in runs/.
SPARE_RUN ?= layout
SPARE_LAYOUT ?= $(FLOW_BUILD)
SPARE_RECORD ?= spares-$(SPARE_RUN)
# The kernel-table area that the spare-cell stage left without clusters, as its log gives it
SPARE_KERNEL_BOX = $(shell sed -n 's/^SPARES kernel-table area x \(.*\) to \(.*\), y \(.*\) to \(.*\) um$$/\1 \3 \2 \4/p' \
  $(SPARE_LAYOUT)/2_place.log)

.PHONY: spare_table

spare_table:
	python3 scripts/spare_table.py --def $(SPARE_LAYOUT)/5_finish.def \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),--lef $(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
	  --liberty $(TYPICAL_LIB) --run $(SPARE_RUN) --kernel-box $(SPARE_KERNEL_BOX) --tsv runs/$(SPARE_RECORD).tsv --rst runs/$(SPARE_RECORD).inc \
	  --generator "make spare_table$(if $(filter command line,$(origin GRADE)), GRADE=$(GRADE))$(if \
	  $(filter command line,$(origin OUTLINE)), OUTLINE=$(OUTLINE))$(if $(filter command line,$(origin VARIANT)), VARIANT=$(VARIANT)) SPARE_RUN=$(SPARE_RUN)$(if \
	  $(filter command line,$(origin SPARE_LAYOUT)), SPARE_LAYOUT=$(SPARE_LAYOUT))$(if \
	  $(filter command line,$(origin FLOW_BUILD)), FLOW_BUILD=$(FLOW_BUILD))$(if \
	  $(filter command line,$(origin SPARE_RECORD)), SPARE_RECORD=$(SPARE_RECORD))"

# Every port arc of a layout's timing views against flat timing of its routed
# netlist, with a sign-off run's parasitics and constraints, at both corners.
# VIEWS_RUN and VIEWS_SIGNOFF_RUN name the two runs in the record.
VIEWS_LAYOUT ?= $(FLOW_BUILD)
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(LAYOUT_NAME)
VIEWS_RUN ?= layout
VIEWS_SIGNOFF_RUN ?= signoff
VIEWS_RECORD ?= $(VIEWS_RUN)
# The sign-off reads the platform's copy of the cell Liberty.
VIEWS_CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: compare_views

compare_views:
	python3 scripts/compare_views.py --layout $(VIEWS_LAYOUT) --signoff $(VIEWS_SIGNOFF) \
	  --cell-liberty $(VIEWS_CELL_LIBERTY) $(foreach master,$(SRAM_MASTERS),--sram-master $(master)) \
	  --openroad $(OPENROAD) --threads $(FLOW_THREADS) \
	  --build $(BUILD)/compare_views/$(VIEWS_RECORD) --tsv $(BUILD)/compare_views/$(VIEWS_RECORD)/arcs.tsv \
	  --layout-run $(VIEWS_RUN) --signoff-run $(VIEWS_SIGNOFF_RUN) --rst runs/views-$(VIEWS_RECORD).inc \
	  --generator "(make compare_views$(if $(filter command line,$(origin OUTLINE)), OUTLINE=$(OUTLINE))$(if $(filter command line,$(origin VARIANT)), VARIANT=$(VARIANT)) VIEWS_RUN=$(VIEWS_RUN) VIEWS_SIGNOFF_RUN=$(VIEWS_SIGNOFF_RUN) VIEWS_RECORD=$(VIEWS_RECORD)$(if \
	  $(filter command line,$(origin VIEWS_CELL_LIBERTY)), VIEWS_CELL_LIBERTY=$(VIEWS_CELL_LIBERTY)))"

# The two grades side by side, from the figures of a sign-off run of each
# (scripts/release_table.py extract), their power records and their layouts'
# cloning records.
GRADES_BASE ?= signoff-8
GRADES_NEW ?= signoff-180-1
GRADES_BASE_CLONES ?= runs/clones-1.1.tsv
GRADES_NEW_CLONES ?= runs/clones-180.tsv

.PHONY: grades_table

grades_table:
	python3 scripts/release_table.py table runs/figures-$(GRADES_BASE).tsv runs/figures-$(GRADES_NEW).tsv \
	  runs/power-$(GRADES_BASE).tsv runs/power-$(GRADES_NEW).tsv runs/grades-1.2.inc \
	  $(GRADES_BASE_CLONES) $(GRADES_NEW_CLONES)

# Release 1.1 and the compact derivative side by side, from a sign-off run of
# each, their power and area records, and each layout's congestion report.
OUTLINE_TABLE_BASE ?= signoff-8
OUTLINE_TABLE_NEW ?= signoff-compact-3
OUTLINE_TABLE_BASE_AREA ?= area-baseline
OUTLINE_TABLE_NEW_AREA ?= area-compact-5
OUTLINE_TABLE_BASE_LAYOUT ?= $(BUILD)/flow
OUTLINE_TABLE_NEW_LAYOUT ?= $(BUILD)/flow_compact

.PHONY: outline_table

outline_table:
	python3 scripts/release_table.py outline runs/figures-$(OUTLINE_TABLE_BASE).tsv runs/figures-$(OUTLINE_TABLE_NEW).tsv \
	  runs/power-$(OUTLINE_TABLE_BASE).tsv runs/power-$(OUTLINE_TABLE_NEW).tsv \
	  runs/$(OUTLINE_TABLE_BASE_AREA).tsv runs/$(OUTLINE_TABLE_NEW_AREA).tsv \
	  $(OUTLINE_TABLE_BASE_LAYOUT)/4_route.congestion.rpt $(OUTLINE_TABLE_NEW_LAYOUT)/4_route.congestion.rpt \
	  runs/compact-1.3.inc

# A layout of release 1.3 against the same layout of release 1.4 with its
# spare cells, from a sign-off run of each (scripts/release_table.py
# extract), the congestion report of each layout's routing stage, and the
# spare-cell table. SPARES_TABLE_BASE_LAYOUT is the layout folder of a build
# of release 1.3 (commit 77e9752); the central band is the rows of the
# pass-through stage regions, split at the east edge of the configuration area.
SPARES_TABLE_BASE ?= signoff-8
SPARES_TABLE_NEW ?= signoff
SPARES_TABLE_BASE_LAYOUT ?=
SPARES_TABLE_SPARES ?= spares-r14-160
SPARES_TABLE_BAND := $(if $(filter compact,$(OUTLINE)),508 762,535 803) 900

.PHONY: spares_table

spares_table:
	@test -n "$(SPARES_TABLE_BASE_LAYOUT)" || { echo "spares_table needs SPARES_TABLE_BASE_LAYOUT, a release 1.3 layout folder"; exit 1; }
	python3 scripts/release_table.py spares runs/figures-$(SPARES_TABLE_BASE).tsv runs/figures-$(SPARES_TABLE_NEW).tsv \
	  $(SPARES_TABLE_BASE_LAYOUT)/4_route.congestion.rpt $(FLOW_BUILD)/4_route.congestion.rpt $(SPARES_TABLE_BAND) \
	  runs/$(SPARES_TABLE_SPARES).tsv runs/release-1.4-$(LAYOUT_NAME).inc

# Setup endpoints of a sign-off run by path class and lane pipeline stage, with
# the worst paths split into cell and wire delay (SPEED_SIGNOFF, the run's
# folder); SPEED_PLACED instead times a placed checkpoint with the flow's timer.
SPEED_RUN ?= signoff
SPEED_SIGNOFF ?= $(BUILD)/signoff/$(LAYOUT_NAME)
SPEED_PLACED ?=
SPEED_DIR := $(BUILD)/speed/$(SPEED_RUN)
SPEED_COMMAND = make speed_classes GRADE=$(GRADE)$(if $(filter command line,$(origin OUTLINE)), OUTLINE=$(OUTLINE))$(if $(filter command line,$(origin VARIANT)), VARIANT=$(VARIANT))$(if \
  $(filter command line,$(origin FLOW_BUILD)), FLOW_BUILD=$(FLOW_BUILD)) SPEED_RUN=$(SPEED_RUN)$(if \
  $(SPEED_PLACED), SPEED_PLACED=$(SPEED_PLACED))

.PHONY: speed_classes

speed_classes:
	@mkdir -p $(SPEED_DIR)
ifneq ($(SPEED_PLACED),)
	FLOW_BUILD=$(SPEED_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_THREADS=$(FLOW_THREADS) FLOW_PLACED=$(SPEED_PLACED) FLOW_SDC=$(FLOW_SDC) \
	  FLOW_ENDPOINTS=$(SPEED_DIR)/endpoints.tsv $(PNR) flow/endpoint_slacks.tcl > $(SPEED_DIR)/endpoints.log 2>&1 \
	  || { tail -20 $(SPEED_DIR)/endpoints.log; exit 1; }
	python3 scripts/speed_classes.py --endpoints $(SPEED_DIR)/endpoints.tsv --run $(SPEED_RUN) \
	  --rst runs/speed-$(SPEED_RUN).inc --generator "$(SPEED_COMMAND)"
else
	python3 scripts/speed_classes.py --signoff $(SPEED_SIGNOFF) --sdc $(FUNC_SDC) --run $(SPEED_RUN) \
	  --work $(SPEED_DIR) --openroad $(OPENROAD) --threads $(FLOW_THREADS) \
	  --rst runs/speed-$(SPEED_RUN).inc --generator "$(SPEED_COMMAND)"
endif

# ECO RECORD
# The ECO stage's figures on the four layouts, read from their ECO folders
# once make signoff_eco has run on each (ECO_RUN names the runs in the table).
ECO_RUN ?= eco-16
ECO_RECORD ?= eco-16

.PHONY: eco_table

eco_table:
	python3 scripts/eco_table.py --layout "160 MHz=$(BUILD)/eco/flow" --layout "180 MHz=$(BUILD)/eco/flow_180" \
	  --layout "compact=$(BUILD)/eco/flow_compact" --layout "2048-wide=$(BUILD)/eco_wide/flow" --run $(ECO_RUN) \
	  --rst runs/$(ECO_RECORD).inc --tsv runs/$(ECO_RECORD).tsv \
	  --generator "make eco_table ECO_RUN=$(ECO_RUN) ECO_RECORD=$(ECO_RECORD)"

# RECORDS OF THE 2048-WIDE DERIVATIVE
include flow/records_wide.mk
