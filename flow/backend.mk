THREADS ?= $(FLOW_THREADS)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
BACKEND_ENV = FLOW_GRADE=$(GRADE) FLOW_BUILD=$(FLOW_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(FLOW_SDC) \
  FLOW_THREADS=$(THREADS)

# The GDS takes the layouts of the cells and the SRAMs from the kit, the SRAMs
# being those of the design description (SRAM_MASTERS, in the Makefile).
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STREAM_ARGS := --top $(TOP) \
  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),--lef $(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),--gds $(KIT_REF)/sg13g2_sram/gds/$(master).gds)

# Each stage runs again when its inputs or its checkpoint differ from the stamp (stage, in the Makefile).
BACKEND_HOOKS := tools/pnr_hooks.tcl tools/pnr_hooks_backend.tcl
# The flow's constraints are listed on their own, since they need not be one of the modes' files.
STAGE_SDC_FILES := $(sort $(SDC_FILES) $(FLOW_SDC) constraints/mwi_flow_controls.sdc)
CTS_INPUTS := $(FLOW_BUILD)/2_place.odb $(STAGE_SDC_FILES) $(FLOW_SETTINGS) flow/kit.tcl flow/cts.tcl flow/groups.tcl flow/recoding.tcl flow/clock_branches.tcl $(BACKEND_HOOKS) $(TOOL_FILES)
ROUTE_INPUTS := $(FLOW_BUILD)/3_cts.odb $(STAGE_SDC_FILES) $(FLOW_SETTINGS) flow/kit.tcl flow/route.tcl flow/recoding.tcl $(BACKEND_HOOKS) $(TOOL_FILES)
FINISH_INPUTS := $(FLOW_BUILD)/4_route.odb $(STAGE_SDC_FILES) $(FLOW_SETTINGS) flow/kit.tcl flow/finish.tcl $(BACKEND_HOOKS) $(TOOL_FILES)
GDS_INPUTS := $(FLOW_BUILD)/5_finish.def flow/stream_gds.py
FINISH_PICTURE_INPUTS := $(FLOW_BUILD)/5_finish.def flow/picture.tcl

.PHONY: cts route finish finish_picture

cts: place
	$(call stage,$(FLOW_BUILD)/3_cts.odb,$(CTS_INPUTS),$(BACKEND_ENV) $(PNR) flow/cts.tcl \
	  > $(FLOW_BUILD)/3_cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/3_cts.log; exit 1; })

route: cts
	$(call stage,$(FLOW_BUILD)/4_route.odb,$(ROUTE_INPUTS),$(BACKEND_ENV) $(PNR) flow/route.tcl \
	  > $(FLOW_BUILD)/4_route.log 2>&1 || { tail -20 $(FLOW_BUILD)/4_route.log; exit 1; })

finish: route
	$(call stage,$(FLOW_BUILD)/5_finish.odb,$(FINISH_INPUTS),$(BACKEND_ENV) $(PNR) flow/finish.tcl \
	  > $(FLOW_BUILD)/5_finish.log 2>&1 || { tail -20 $(FLOW_BUILD)/5_finish.log; exit 1; })
	$(call stage,$(FLOW_BUILD)/5_finish.gds,$(GDS_INPUTS),$(GDS_PYTHON) flow/stream_gds.py \
	  --def $(FLOW_BUILD)/5_finish.def $(STREAM_ARGS) --out $(FLOW_BUILD)/5_finish.gds \
	  > $(FLOW_BUILD)/stream_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/stream_gds.log; exit 1; })

finish_picture: finish
	$(call stage,$(FLOW_BUILD)/5_finish.png,$(FINISH_PICTURE_INPUTS),QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_PICTURE_STAGE=5_finish $(OPENROAD) -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/finish_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/finish_picture.log; exit 1; })

# MODE TIMING
# Each mode is timed on the finished layout with its own constraints, one fresh
# session for each mode and corner; the first line of each session's report is
# its row of the table.
TIMING_MODES := func shift
TIMING_CORNERS := slow fast
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
MODE_REPORT := $(FLOW_BUILD)/5_finish.modes.rpt

.PHONY: mode_timing

mode_timing: finish settings
	@$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  $(BACKEND_ENV) FLOW_TIMING_MODE=$(mode) FLOW_TIMING_CORNER=$(corner) FLOW_TIMING_SDC=$(MODE_SDC_$(mode)) \
	  $(PNR) flow/mode_timing.tcl > $(FLOW_BUILD)/mode_timing.$(mode).$(corner).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/mode_timing.$(mode).$(corner).log; exit 1; };))
	@{ printf '%-6s %-5s %9s %11s %8s %9s %11s %8s\n' mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing; \
	  $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),head -1 $(FLOW_BUILD)/5_finish.modes.$(mode).$(corner).rpt;)) \
	  printf 'ns; failing counts the endpoints with negative slack. Paths: 5_finish.modes.MODE.CORNER.rpt\n'; } > $(MODE_REPORT)
	@cat $(MODE_REPORT)

# SRAM TIMING
# For each SRAM of a checkpoint (SRAM_TIMING_STAGE, 3_cts after the tree or
# 5_finish), at each corner in a session of its own, in the functional mode:
# its clock lead over its read-data registers and the worst setup and hold
# slack of those registers and of its inputs (STAGE.srams.CORNER.rpt).
SRAM_TIMING_STAGE ?= 5_finish

.PHONY: sram_timing

sram_timing:
	@test -f $(FLOW_BUILD)/$(SRAM_TIMING_STAGE).odb || { echo "sram_timing: no $(FLOW_BUILD)/$(SRAM_TIMING_STAGE).odb"; exit 1; }
	@$(foreach corner,$(TIMING_CORNERS),\
	  $(BACKEND_ENV) FLOW_SRAM_STAGE=$(SRAM_TIMING_STAGE) FLOW_TIMING_CORNER=$(corner) FLOW_TIMING_SDC=$(FUNC_SDC) \
	  $(PNR) flow/sram_timing.tcl > $(FLOW_BUILD)/sram_timing.$(SRAM_TIMING_STAGE).$(corner).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/sram_timing.$(SRAM_TIMING_STAGE).$(corner).log; exit 1; };)
	@cat $(foreach corner,$(TIMING_CORNERS),$(FLOW_BUILD)/$(SRAM_TIMING_STAGE).srams.$(corner).rpt)

# TOPMETAL2
# TopMetal2 belongs to the chip: the check fails on any shape of it in the GDS,
# and measures the kit's wide-line spacing on what it finds.
.PHONY: check_topmetal2

check_topmetal2: finish
	$(GDS_PYTHON) flow/check_topmetal2.py --gds $(FLOW_BUILD)/5_finish.gds --top $(TOP) \
	  > $(FLOW_BUILD)/check_topmetal2.log 2>&1 || { cat $(FLOW_BUILD)/check_topmetal2.log; exit 1; }
	@cat $(FLOW_BUILD)/check_topmetal2.log

# FEED POINTS
# The IR-drop feed points where the chip's TopMetal2 rails would cross the
# block's TopMetal1 straps, written for the sign-off configurations of the
# outline or variant.
.PHONY: feed_points

feed_points: finish
	python3 flow/feed_points.py --def $(FLOW_BUILD)/5_finish.def --out signoff/power_sources$(VARIANT_SUFFIX)$(OUTLINE_SUFFIX).toml

# TIMING VIEWS
# The finished layout is extracted with the kit's rules by OpenROAD, from the
# DEF, as sign-off extracts it: the place-and-route tool's own extraction left
# a slow-corner output path 0.11 ns (2.5%) shorter than sign-off's. Each corner's
# parasitics, timing view and report then come from a session that loads that
# corner alone and reads the functional constraints without port drivers.
# LAYOUT_GIVEN=1 takes the finished layout in FLOW_BUILD as it is, without the
# stages before it.
VIEW_SDC := constraints/$(GRADE_NAME)_views.sdc
VIEW_PREREQUISITES := $(if $(LAYOUT_GIVEN),,finish)
EXTRACT_INPUTS := $(FLOW_BUILD)/5_finish.def flow/extract.tcl
VIEW_INPUTS := $(FLOW_BUILD)/5_finish.odb $(FLOW_BUILD)/5_finish.nominal.spef $(VIEW_SDC) $(SDC_FILES) \
  flow/views.tcl tools/pnr_hooks_views.tcl $(TOOL_FILES)
VIEW_ENV = $(BACKEND_ENV) FLOW_TOP=$(TOP) FLOW_VIEW_SDC=$(VIEW_SDC)
# The scan description: every chain in order as a DEF SCANCHAINS section, and
# a table of the chains' clocks and lengths, which the scan flush holds to the
# lengths that it shifts.
SCAN_DEF := $(FLOW_BUILD)/$(TOP)_scan.def
SCAN_TABLE := $(FLOW_BUILD)/scan_chains.tsv
SCAN_INPUTS := $(FLOW_BUILD)/5_finish.odb flow/scan_chains.tcl flow/kit.tcl

.PHONY: views

views: $(VIEW_PREREQUISITES)
	$(call stage,$(FLOW_BUILD)/5_finish.nominal.spef,$(EXTRACT_INPUTS),FLOW_BUILD=$(FLOW_BUILD) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	  > $(FLOW_BUILD)/extract.log 2>&1 || { tail -20 $(FLOW_BUILD)/extract.log; exit 1; })
	$(call stage,$(FLOW_BUILD)/$(TOP)_slow.lib,$(VIEW_INPUTS),$(VIEW_ENV) FLOW_VIEW_CORNER=slow $(PNR) flow/views.tcl \
	  > $(FLOW_BUILD)/view_slow.log 2>&1 || { tail -20 $(FLOW_BUILD)/view_slow.log; exit 1; })
	$(call stage,$(FLOW_BUILD)/$(TOP)_fast.lib,$(VIEW_INPUTS),$(VIEW_ENV) FLOW_VIEW_CORNER=fast $(PNR) flow/views.tcl \
	  > $(FLOW_BUILD)/view_fast.log 2>&1 || { tail -20 $(FLOW_BUILD)/view_fast.log; exit 1; })
	$(call stage,$(SCAN_DEF),$(SCAN_INPUTS),$(BACKEND_ENV) SCAN_LAYOUT=$(FLOW_BUILD)/5_finish.odb SCAN_DEF=$(SCAN_DEF) \
	  SCAN_TABLE=$(SCAN_TABLE) $(PNR) flow/scan_chains.tcl > $(FLOW_BUILD)/scan_chains.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/scan_chains.log; exit 1; })
	@tail -1 $(FLOW_BUILD)/scan_chains.log

# INTERFACE TABLE
# The interface timing of the integration notes, from the two timing views and
# the port budgets of the limits. LAYOUT_RUN names the layout run that the
# views come from, as the table states it.
INTERFACE_TABLE := doc/interface_timing$(LAYOUT_FOLDER).inc

.PHONY: interface_table

interface_table: views
	@test -n "$(LAYOUT_RUN)" || { echo "interface_table: give LAYOUT_RUN, the name of the layout run"; exit 1; }
	python3 scripts/interface_table.py --slow $(FLOW_BUILD)/$(TOP)_slow.lib --fast $(FLOW_BUILD)/$(TOP)_fast.lib \
	  --limits signoff/$(GRADE_NAME).limits.toml --run $(LAYOUT_RUN) --out $(INTERFACE_TABLE)

# HAND-OFF
# The views that go to chip integration, in one folder: GDS, DEF, LEF abstract,
# Liberty at the slow and fast corners, netlist, SPEF of each corner, the
# constraints of each mode, the signal pin order and the scan description.
HANDOFF := $(FLOW_BUILD)/handoff

.PHONY: handoff

handoff: views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/5_finish.gds $(HANDOFF)/$(TOP).gds
	cp $(FLOW_BUILD)/5_finish.def $(HANDOFF)/$(TOP).def
	cp $(FLOW_BUILD)/$(TOP).lef $(HANDOFF)/$(TOP).lef
	cp $(FLOW_BUILD)/$(TOP)_slow.lib $(FLOW_BUILD)/$(TOP)_fast.lib $(HANDOFF)/
	cp $(FLOW_BUILD)/5_finish.v $(HANDOFF)/$(TOP).v
	cp $(FLOW_BUILD)/5_finish.slow.spef $(HANDOFF)/$(TOP)_slow.spef
	cp $(FLOW_BUILD)/5_finish.fast.spef $(HANDOFF)/$(TOP)_fast.spef
	cp $(SDC_FILES) $(HANDOFF)/
	cp $(PIN_ORDER) $(HANDOFF)/$(TOP)_pin_order.txt
	cp $(SCAN_DEF) $(HANDOFF)/$(TOP)_scan.def
	python3 flow/pin_order.py --def $(FLOW_BUILD)/5_finish.def --order $(PIN_ORDER) --out $(HANDOFF)/$(TOP)_pins.txt
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF)
