# ECO REHEARSAL
# The rehearsal's functional change (W a multiple of 16) lives only in the
# patches below. eco_sources copies the sources to build/eco/src, applies the
# patches there, writes the cases again with the patched generator and points
# the copy's design.json into the copy; eco_bench runs the whole bench on it,
# eco_synth synthesizes it as synth does for the grade (GRADE=180 into
# ECO_DIR/synth_180, with the copy's design_180.json for its sign-off),
# eco_netlist_sim NETLIST=FILE runs the width rule's case on a netlist, and
# eco_netlist_latency NETLIST=FILE the latency check on the copy's cases.
# With VARIANT=wide the copy is build/eco_wide/src: the same patches, which
# apply to the derivative's sources too, the derivative's cases written again
# as well (tests/cases_wide), and the copy's design_wide.json pointed into the
# copy, with the width rule's case as a run of its own; eco_synth then
# synthesizes the derivative's RTL of the copy.
ECO_DIR := $(BUILD)/eco$(VARIANT_SUFFIX)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/doc.patch
ECO_COPIED := rtl model tests doc tb tools
ECO_DESIGNS := design.json design_180.json $(if $(VARIANT_SUFFIX),$(DESIGN))
ECO_INPUTS := $(ECO_PATCHES) eco/eco.mk eco/design_json.py $(ECO_DESIGNS) \
  $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)
ECO_DESIGN := $(ECO_SRC)/$(DESIGN)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# The derivative's description in the copy: sources, bench and cases of the
# copy. The width rule's scenarios are in the copy's case errors, as in the
# released list: the sign-off's bench takes at most twelve runs.
define ECO_WIDE_DESIGN
import json, sys
copy, name = sys.argv[1], sys.argv[2]
design = json.load(open(f"{copy}/{name}"))
into = lambda paths: [f"{copy}/{path}" for path in paths]
for key in ("files", "inc"):
    design[key] = into(design[key])
    design["bench"][key] = into(design["bench"][key])
design["spec"], design["model"] = f"{copy}/{design['spec']}", f"{copy}/{design['model']}"
design["bench"]["data"] = into(design["bench"]["data"])
runs = [run.replace("+casedir=tests/", f"+casedir={copy}/tests/") for run in design["bench"]["plusargs"]]
if any(f"+casedir={copy}/tests/" not in run for run in runs):
    sys.exit(f"{name}: a bench run names no case folder of its own")
design["bench"]["plusargs"] = runs
json.dump(design, open(f"{copy}/{name}", "w"), indent=2)
open(f"{copy}/{name}", "a").write("\n")
endef
export ECO_WIDE_DESIGN

.PHONY: eco_sources eco_sources_copy eco_bench eco_synth eco_netlist_sim eco_netlist_latency

# Two make calls on one copy take turns: without the lock, one read the
# copy's description while the other wrote it, and synthesized the released
# RTL as the patched netlist.
eco_sources:
	@mkdir -p $(ECO_DIR)
	@flock $(ECO_DIR)/sources.lock $(MAKE) --no-print-directory eco_sources_copy

eco_sources_copy:
	$(call stage,$(ECO_SRC)/design.json,$(ECO_INPUTS),rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
	  && cp -r $(ECO_COPIED) $(ECO_DESIGNS) $(ECO_SRC) \
	  && for patch in $(ECO_PATCHES); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	       || { echo "$$patch does not apply"; exit 1; }; done \
	  && rm -rf $(ECO_SRC)/tests/cases && python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_DIR)/gen_cases.log \
	  $(if $(VARIANT_SUFFIX),&& rm -rf $(ECO_SRC)/tests/cases_wide \
	    && python3 $(ECO_SRC)/model/gen_cases.py --wide > $(ECO_DIR)/gen_cases_wide.log \
	    && python3 -c "$$ECO_WIDE_DESIGN" $(ECO_SRC) $(DESIGN)) \
	  && python3 eco/design_json.py $(ECO_SRC) && python3 eco/design_json.py $(ECO_SRC) design_180.json)

# The derivative's bench runs from its description, as its sign-off runs it:
# the copy's derivative RTL on the copy's cases.
eco_bench: eco_sources
ifeq ($(VARIANT_SUFFIX),)
	BENCH_BUILD=$(CURDIR)/$(ECO_DIR)/bench bash $(ECO_SRC)/tests/run_bench.sh
else
	signoff run signoff/$(LAYOUT_NAME)_eco.toml --only design,bench -j $(ECO_THREADS) --out $(ECO_DIR)/bench
endif

eco_synth: eco_sources
	$(MAKE) --no-print-directory synth GRADE=$(GRADE) $(if $(VARIANT_SUFFIX),VARIANT=$(VARIANT)) SYNTH_DIR=$(ECO_DIR)/synth$(GRADE_FOLDER) \
	  SYNTH_THREADS=$(ECO_THREADS) RTL_FILES="$(ECO_RTL_FILES)"

eco_netlist_sim: eco_sources
	@test -n "$(NETLIST)" || { echo "eco_netlist_sim needs NETLIST=FILE"; exit 1; }
	bash eco/netlist_width_rule.sh $(NETLIST) $(ECO_DIR)/netlist_sim/$(subst /,_,$(basename $(NETLIST))) $(ECO_SRC)

eco_netlist_latency: eco_sources
	@test -n "$(NETLIST)" || { echo "eco_netlist_latency needs NETLIST=FILE"; exit 1; }
	bash $(ECO_SRC)/tests/run_netlist_latency.sh $(abspath $(NETLIST)) \
	  $(CURDIR)/$(ECO_DIR)/netlist_latency/$(subst /,_,$(basename $(NETLIST)))
