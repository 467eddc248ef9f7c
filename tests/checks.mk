# Each check runs on the netlist or checkpoint as it stands, and builds nothing.
# Every check takes the variant's design description (DESIGN): its defines and
# SRAM models, and in the bench runs the plusargs of its runs, which at
# VARIANT=wide read the derivative's cases (+casedir=tests/cases_wide/RUN).
CHECKS_DIR := $(BUILD)/checks$(LAYOUT_FOLDER)
NETLIST_SIM := tools/netlist_sim.sh --design $(DESIGN)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
SCAN_DB ?= $(FLOW_BUILD)/2_place.odb
# Spare flip-flops that an ECO used and stitched into the chains
SCAN_ECO_FLOPS ?=
# The layout's scan description (written with the views), whose chain lengths
# the flush must shift; the placed checkpoint has none
SCAN_DESCRIPTION ?=
LATENCY_NETLIST ?= $(SYNTH_NETLIST)

# Log names follow the checked file's path, so that runs on different netlists stay apart
xcheck_log = $(CHECKS_DIR)/xcheck_$(subst /,_,$(basename $(XCHECK_NETLIST))).log
scan_name = $(CHECKS_DIR)/scan_$(basename $(notdir $(SCAN_DB)))

.PHONY: xcheck scan-flush netlist-latency

# FOUR-STATE RESET CHECK
# On the RTL, then on the netlist.
xcheck:
	@mkdir -p $(CHECKS_DIR)
	@$(NETLIST_SIM) --top xcheck_tb --log $(CHECKS_DIR)/xcheck_rtl.log tests/xcheck_tb.sv; status=$$?; \
	  echo "RTL:"; tail -n 5 $(CHECKS_DIR)/xcheck_rtl.log; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS$$' $(CHECKS_DIR)/xcheck_rtl.log
	@$(NETLIST_SIM) --top xcheck_tb --log $(xcheck_log) --netlist $(XCHECK_NETLIST) tests/xcheck_tb.sv; status=$$?; \
	  echo "$(XCHECK_NETLIST):"; tail -n 5 $(xcheck_log); \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS$$' $(xcheck_log)

# SCAN FLUSH
# The netlist and its scan flip-flop count by clock are written from the checkpoint.
scan-flush:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(SCAN_DB) CHECK_ECO_FLOPS="$(SCAN_ECO_FLOPS)" CHECK_NETLIST=$(scan_name).v CHECK_FLOPS=$(scan_name).flops \
	  $(PNR) tests/scan_netlist.tcl > $(scan_name).write.log 2>&1 || { tail -n 5 $(scan_name).write.log; exit 1; }
	@$(NETLIST_SIM) --top scan_flush_tb --log $(scan_name).log --netlist $(scan_name).v tests/scan_flush_tb.sv \
	  $$(cat $(scan_name).flops); status=$$?; \
	  grep '^SCAN' $(scan_name).log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN FLUSH PASS$$' $(scan_name).log
	@if [ -n "$(SCAN_DESCRIPTION)" ]; then python3 scripts/scan_lengths.py --table $(SCAN_DESCRIPTION) --log $(scan_name).log; \
	  else echo "scan description: none given for $(SCAN_DB), lengths not compared"; fi

# NETLIST LATENCY
netlist-latency:
	MWI_DESIGN=$(DESIGN) bash tests/run_netlist_latency.sh $(LATENCY_NETLIST) $(CHECKS_DIR)/latency_$(subst /,_,$(basename $(LATENCY_NETLIST)))

# SURVIVING MUTANTS
# Proofs that mutants 106 and 111 change no port, and the bench runs on the
# mutant of the bank wrapper's read-data capture: number 14 in the released
# design's mutant run (rtl/mwi_sram_256x32.sv), 15 in the derivative's
# (rtl/mwi_sram_512x32.sv, sign-off run of signoff/mwi_wide.toml --only mutants).
# Both on the variant's RTL, with its defines and SRAM wrappers.
CAPTURE_MUTANT := $(if $(filter wide,$(VARIANT)),15,14)

.PHONY: mutant-proofs
mutant-proofs:
	MWI_DESIGN=$(DESIGN) PROOF_BUILD=$(BUILD)/proofs$(LAYOUT_FOLDER) bash tests/formal/run_mutant_proofs.sh
	MWI_DESIGN=$(DESIGN) CAPTURE_MUTANT=$(CAPTURE_MUTANT) MUTANT_BUILD=$(BUILD)/mutant_$(CAPTURE_MUTANT)$(LAYOUT_FOLDER) \
	  bash tests/run_sram_capture_mutant.sh
