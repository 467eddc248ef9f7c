# SYNTHESIS
GATESYN := gatesyn
# Threads are pinned, as the layout's (flow/flow.mk): 8 for the 2048-wide
# derivative, 4 for the released netlists.
SYNTH_THREADS := $(if $(filter wide,$(VARIANT)),8,4)
SYNTH_SCRIPT := tools/synth.tcl
# The design description's defines and SRAM masters reach the script by the
# environment (RTL_DEFINES and SRAM_MASTERS, in the Makefile).
SYNTH_COMMAND = SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_MACROS="$(SRAM_MASTERS)" \
  $(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(TOP) $(FUNC_SDC) $(SYNTH_THREADS) $(RTL_FILES)

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line; -exit ends it after the stage script.
LAYPNR := laypnr
PNR := $(LAYPNR) -exit

# SIMULATION
POPPY := poppy

# EQUIVALENCE
EQCHECK := eqcheck

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# Every tool that the flow calls must be on the path.
.PHONY: tools_check
tools_check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
