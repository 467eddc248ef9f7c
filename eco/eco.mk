# ECO REHEARSAL
# The rehearsal's functional change (W a multiple of 16) lives only in the
# patches below. eco_sources copies the sources to build/eco/src, applies the
# patches there, writes the cases again with the patched generator and points
# the copy's design.json into the copy; eco_bench runs the whole bench on it,
# eco_synth synthesizes it as synth does for the 160 MHz grade,
# eco_netlist_sim NETLIST=FILE runs the width rule's case on a netlist, and
# eco_netlist_latency NETLIST=FILE the latency check on the copy's cases.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/doc.patch
ECO_COPIED := rtl model tests doc tb tools
ECO_INPUTS := $(ECO_PATCHES) eco/eco.mk eco/design_json.py design.json \
  $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco_sources eco_bench eco_synth eco_netlist_sim eco_netlist_latency

eco_sources:
	$(call stage,$(ECO_SRC)/design.json,$(ECO_INPUTS),rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
	  && cp -r $(ECO_COPIED) design.json $(ECO_SRC) \
	  && for patch in $(ECO_PATCHES); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	       || { echo "$$patch does not apply"; exit 1; }; done \
	  && rm -rf $(ECO_SRC)/tests/cases && python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_DIR)/gen_cases.log \
	  && python3 eco/design_json.py $(ECO_SRC))

eco_bench: eco_sources
	BENCH_BUILD=$(CURDIR)/$(ECO_DIR)/bench bash $(ECO_SRC)/tests/run_bench.sh

eco_synth: eco_sources
	$(MAKE) --no-print-directory synth GRADE=160 SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

eco_netlist_sim: eco_sources
	@test -n "$(NETLIST)" || { echo "eco_netlist_sim needs NETLIST=FILE"; exit 1; }
	bash eco/netlist_width_rule.sh $(NETLIST) $(ECO_DIR)/netlist_sim/$(subst /,_,$(basename $(NETLIST))) $(ECO_SRC)

eco_netlist_latency: eco_sources
	@test -n "$(NETLIST)" || { echo "eco_netlist_latency needs NETLIST=FILE"; exit 1; }
	bash $(ECO_SRC)/tests/run_netlist_latency.sh $(abspath $(NETLIST)) \
	  $(CURDIR)/$(ECO_DIR)/netlist_latency/$(subst /,_,$(basename $(NETLIST)))
