# EQUIVALENCE
# eqcheck proves the netlist of the finish stage, the last of the flow, with its
# register copies merged, equal to the RTL. The reference comes from the RTL
# alone; the stages that synthesis writes beside its netlist only guide the
# search. A run out of time fails.
EQUIV_DIR = $(BUILD)/equiv$(LAYOUT_FOLDER)
EQUIV_NETLIST = $(FLOW_BUILD)/5_finish.v
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_THREADS := 4
EQUIV_WALL_S := 900
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The SRAMs and defines are those of the design description (SRAM_MASTERS and
# RTL_DEFINES, in the Makefile).
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(EQUIV_KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# The scan chains are stitched after synthesis: scan_en is held at 0, and
# scan_out, which the RTL ties off, leaves both designs.
EQUIV_CONSTANTS := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

.PHONY: equiv

equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -f $(EQUIV_STAGES)/ladder.txt || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# REFERENCE
	$(GATESYN) ref --top $(TOP) $(foreach define,$(RTL_DEFINES),-D $(define)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }

# REGISTER COPIES
# The copies that the layout's cloning step made are merged into their originals
# once each is shown to take its data, clock, reset and scan enable from the
# original's sources; eqcheck found no partner for them in the routed netlist
# (runs/clones.rst), and proves the merged netlist.
	python3 scripts/merge_clones.py --netlist $(EQUIV_NETLIST) --out $(EQUIV_DIR)/merged.v \
	  > $(EQUIV_DIR)/merge_clones.log; status=$$?; cat $(EQUIV_DIR)/merge_clones.log; exit $$status

# NETLIST, HINTS AND JOB
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py --design $(DESIGN) --netlist $(EQUIV_DIR)/merged.v \
	  --folder $(EQUIV_DIR) --reference $(EQUIV_DIR)/in/ref.v --stages $(EQUIV_DIR)/in/stages \
	  $(foreach lib,$(EQUIV_LIBS),--liberty $(lib)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

# CHECK
# eqcheck refuses a path through a symbolic link, and build is one.
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; echo "equiv: eqcheck exit $$status"; exit $$status
