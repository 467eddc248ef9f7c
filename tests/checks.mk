# Each check runs on the netlist or checkpoint as it stands, and builds nothing.
CHECKS_DIR := $(BUILD)/checks$(LAYOUT_FOLDER)
NETLIST_SIM := tools/netlist_sim.sh
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
SCAN_DB ?= $(FLOW_BUILD)/2_place.odb
# Spare flip-flops that an ECO used, which stay outside the chains
SCAN_ECO_FLOPS ?=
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

# NETLIST LATENCY
netlist-latency:
	bash tests/run_netlist_latency.sh $(LATENCY_NETLIST) $(CHECKS_DIR)/latency_$(subst /,_,$(basename $(LATENCY_NETLIST)))

# SURVIVING MUTANTS
# Proofs that mutants 106 and 111 change no port, and the bench runs on mutant 14
.PHONY: mutant-proofs
mutant-proofs:
	PROOF_BUILD=$(BUILD)/proofs$(LAYOUT_FOLDER) bash tests/formal/run_mutant_proofs.sh
	MUTANT_BUILD=$(BUILD)/mutant_14$(LAYOUT_FOLDER) bash tests/run_sram_capture_mutant.sh
