# SYNTHESIS
GATESYN := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(TOP) $(FUNC_SDC) $(SYNTH_THREADS) $(RTL_FILES)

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
