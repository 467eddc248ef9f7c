# METAL-ONLY ECO
# eco_patch compares the netlist of a finished layout (ECO_BASE) with the
# resynthesized netlist of the changed RTL (ECO_NEW) and writes the netlist
# patch, mapped onto the layout's spare cells. eco runs the ECO stage on the
# layout's finished database into a folder of its own (ECO_BUILD), then the
# GDS stream; the folder then serves `make views FLOW_BUILD=... LAYOUT_GIVEN=1`
# (eco_views) and the sign-off like a finish stage's. eco_check proves the ECO
# layout's netlist equal to the resynthesized one. eco_timing times the base and the
# ECO layout in each mode and corner as mode_timing does, and eco_masks
# compares their GDS files layer by layer. GRADE and OUTLINE choose the
# constraints; ECO_BASE and ECO_BUILD follow them. VARIANT=wide takes the
# derivative's finished layout (build/flow_wide) and the synthesis of its
# patched copy (build/eco_wide/synth), into build/eco_wide/flow.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= $(ECO_DIR)/flow$(GRADE_FOLDER)$(OUTLINE_SUFFIX)
ECO_NEW ?= $(ECO_DIR)/synth$(GRADE_FOLDER)/$(TOP).v
ECO_PATCH := $(ECO_BUILD)/eco_patch.tcl
ECO_SETTINGS := $(ECO_BUILD)/settings.tcl
# The ECO's synthesis and stages run on 4 threads at every grade, outline and
# variant, whatever threads the base layout was made with, so that an ECO
# layout repeats exactly: the rehearsal's runs were made so.
ECO_THREADS := 4

# A spare may stand this far (um, Manhattan) from the centroid of the pins it
# joins. Clusters stand on a grid of 155 um (150 um in the compact outline),
# so the nearest one lies within 155 um of any point; a patch of some 20 gates
# takes the kinds of several clusters, the second and third nearest of which
# lie up to about 300 um away.
ECO_SPARE_DISTANCE ?= 300
# A new flip-flop joins a clock leaf or reset net only below the Liberty's
# fanout limit of 8.
ECO_LEAF_FANOUT ?= 8
# The repair step takes spare buffers and delay cells within 160 um of the
# pin they serve, so that every site has a cluster in reach, and runs at most
# three rounds of edits, each routed and extracted. It repairs setup to the
# flow's margin and a reserve of 0.05 ns for the patch's long wires to its
# spares (specification, Timing repair in metal only).
ECO_REPAIR_DISTANCE ?= 160
ECO_REPAIR_ROUNDS ?= 3
ECO_SETUP_RESERVE ?= 0.05

# The Liberty gives the cells' functions, the corner does not matter.
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
# Scan outputs are rewired by the chain stitch, and scan_en is held low, as
# the sign-off's equivalence check takes them.
ECO_PATCH_ARGS ?= --inserted-port 'scan_out*' --hold scan_en=0
ECO_PATCH_INPUTS := $(ECO_BASE)/5_finish.v $(ECO_NEW) scripts/eco_patch.py
ECO_NEW_PREREQUISITE := $(if $(filter file,$(origin ECO_NEW)),eco_synth)
ECO_STAGE_INPUTS := $(ECO_BASE)/5_finish.odb $(ECO_PATCH) $(ECO_SETTINGS) $(STAGE_SDC_FILES) flow/kit.tcl flow/eco.tcl flow/eco_repair.tcl \
  $(BACKEND_HOOKS) $(TOOL_FILES)
ECO_ENV = FLOW_GRADE=$(GRADE) FLOW_BUILD=$(ECO_BUILD) FLOW_SETTINGS=$(ECO_SETTINGS) FLOW_SDC=$(FLOW_SDC) \
  FLOW_THREADS=$(ECO_THREADS) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH)

.PHONY: eco_patch eco eco_settings eco_check eco_timing eco_layout_checks eco_masks eco_views eco_handoff

eco_patch: $(ECO_NEW_PREREQUISITE)
	@mkdir -p $(ECO_BUILD)
	$(call stage,$(ECO_PATCH),$(ECO_PATCH_INPUTS),python3 scripts/eco_patch.py --base $(ECO_BASE)/5_finish.v \
	  --new $(ECO_NEW) $(foreach liberty,$(ECO_LIBERTY),--liberty $(liberty)) $(ECO_PATCH_ARGS) \
	  --out $(ECO_PATCH) --work $(ECO_BUILD)/patch > $(ECO_BUILD)/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_patch.log; exit 1; })
	@tail -1 $(ECO_BUILD)/eco_patch.log

# The base layout's settings with the ECO's own, written only when they change.
eco_settings:
	@mkdir -p $(ECO_BUILD)
	@{ cat $(ECO_BASE)/settings.tcl; echo; echo '# ECO'; \
	  echo 'set eco_spare_distance $(ECO_SPARE_DISTANCE)'; echo 'set eco_leaf_fanout $(ECO_LEAF_FANOUT)'; \
  echo 'set eco_repair_distance $(ECO_REPAIR_DISTANCE)'; echo 'set eco_repair_rounds $(ECO_REPAIR_ROUNDS)'; \
  echo 'set eco_setup_reserve $(ECO_SETUP_RESERVE)'; } > $(ECO_SETTINGS).new
	@if cmp -s $(ECO_SETTINGS).new $(ECO_SETTINGS); then rm $(ECO_SETTINGS).new; else mv $(ECO_SETTINGS).new $(ECO_SETTINGS); fi

eco: eco_patch eco_settings
	$(call stage,$(ECO_BUILD)/5_finish.odb,$(ECO_STAGE_INPUTS),$(ECO_ENV) $(PNR) flow/eco.tcl \
	  > $(ECO_BUILD)/5_finish.log 2>&1 || { tail -30 $(ECO_BUILD)/5_finish.log; exit 1; })
	$(call stage,$(ECO_BUILD)/5_finish.gds,$(ECO_BUILD)/5_finish.def flow/stream_gds.py,$(GDS_PYTHON) flow/stream_gds.py \
	  --def $(ECO_BUILD)/5_finish.def $(STREAM_ARGS) --out $(ECO_BUILD)/5_finish.gds \
	  > $(ECO_BUILD)/stream_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/stream_gds.log; exit 1; })
	@if [ -f $(ECO_BASE)/clones.tsv ]; then cp $(ECO_BASE)/clones.tsv $(ECO_BUILD)/clones.tsv; fi
	@cat $(ECO_BUILD)/eco.rpt

# NETLIST CHECK
# The ECO layout's netlist against the resynthesized one, endpoint by endpoint,
# with the spare flip-flops taken as the new registers that they hold.
eco_check:
	python3 scripts/eco_patch.py --base $(ECO_BUILD)/5_finish.v --new $(ECO_NEW) \
	  $(foreach liberty,$(ECO_LIBERTY),--liberty $(liberty)) $(ECO_PATCH_ARGS) --renamed $(ECO_BUILD)/eco_registers.tsv \
	  --expect-empty --out $(ECO_BUILD)/eco_check.tcl --work $(ECO_BUILD)/check > $(ECO_BUILD)/eco_check.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_check.log; exit 1; }
	@tail -1 $(ECO_BUILD)/eco_check.log

# MODE TIMING OF THE BASE AND THE ECO LAYOUT
# The base is timed through links in ECO_BUILD/base, so that its own folder
# gets no file.
ECO_TIMED := $(ECO_BUILD)/base $(ECO_BUILD)

eco_timing:
	@mkdir -p $(ECO_BUILD)/base
	@for file in 5_finish.odb settings.tcl clones.tsv; do \
	  [ ! -f $(ECO_BASE)/$$file ] || ln -sf $(abspath $(ECO_BASE))/$$file $(ECO_BUILD)/base/$$file; done
	@$(foreach folder,$(ECO_TIMED),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  FLOW_BUILD=$(folder) FLOW_SETTINGS=$(folder)/settings.tcl FLOW_THREADS=$(ECO_THREADS) \
	  FLOW_TIMING_MODE=$(mode) FLOW_TIMING_CORNER=$(corner) FLOW_TIMING_SDC=$(MODE_SDC_$(mode)) \
	  $(PNR) flow/mode_timing.tcl > $(folder)/mode_timing.$(mode).$(corner).log 2>&1 \
	  || { tail -20 $(folder)/mode_timing.$(mode).$(corner).log; exit 1; };)))
	@{ printf '%-6s %-6s %-5s %9s %11s %8s %9s %11s %8s\n' layout mode corner "setup WNS" "setup TNS" failing \
	  "hold WNS" "hold TNS" failing; \
	  $(foreach folder,$(ECO_TIMED),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	  printf '%-6s ' $(if $(filter $(ECO_BUILD),$(folder)),eco,base); head -1 $(folder)/5_finish.modes.$(mode).$(corner).rpt;))) \
	  printf 'ns; base %s, eco %s\n' $(ECO_BASE) $(ECO_BUILD); } > $(ECO_BUILD)/eco_timing.rpt
	@cat $(ECO_BUILD)/eco_timing.rpt
	@{ printf '%-6s %-5s %9s %11s %8s %9s %11s %8s\n' mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing; \
	  $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),head -1 $(ECO_BUILD)/5_finish.modes.$(mode).$(corner).rpt;)) \
	  printf 'ns; failing counts the endpoints with negative slack. Paths: 5_finish.modes.MODE.CORNER.rpt\n'; } \
	  > $(ECO_BUILD)/5_finish.modes.rpt

# CHECKS OF THE ECO LAYOUT
# As the layout checks of a finished layout: router and antenna violations
# from the ECO stage's report, slack of both modes and the pass-through's
# stage-1 slew from eco_timing, and no TopMetal2 in the GDS.
eco_layout_checks: eco_timing
	tr ';' '\n' < $(ECO_BUILD)/eco.rpt | sed -n 's/^ *\(\(router\|antenna\) violations: [0-9]*\)$$/\1/p' \
	  > $(ECO_BUILD)/eco.route.rpt
	python3 scripts/check_layout.py $(ECO_BUILD) signoff/pending $(LAYOUT_NAME)_eco $(ECO_BUILD)/eco.route.rpt
	$(GDS_PYTHON) flow/check_topmetal2.py --gds $(ECO_BUILD)/5_finish.gds --top $(TOP)

# MASKS
# The layers of the two GDS files, shape by shape.
eco_masks:
	$(GDS_PYTHON) scripts/gds_layers.py --before $(ECO_BASE)/5_finish.gds --after $(ECO_BUILD)/5_finish.gds \
	  --top $(TOP) --tsv $(ECO_BUILD)/masks.tsv --rst $(ECO_BUILD)/masks.rst
	@cat $(ECO_BUILD)/masks.tsv

# Views of the ECO layout, as of a finished one, and its hand-off folder
eco_views:
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD) LAYOUT_GIVEN=1

eco_handoff:
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(ECO_BUILD) LAYOUT_GIVEN=1
