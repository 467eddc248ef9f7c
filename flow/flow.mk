FLOW_BUILD := $(BUILD)/flow$(LAYOUT_FOLDER)
# Threads are pinned, so that a layout repeats exactly: 4 for the released
# layouts, and 8 for the 2048-wide derivative, whose layouts were all made
# with 8 (runs wide-place-1 to wide-4).
FLOW_THREADS := $(if $(filter wide,$(VARIANT)),8,4)
OPENROAD ?= openroad
FLOW_SETTINGS := $(FLOW_BUILD)/settings.tcl
FLOW_ENV = FLOW_GRADE=$(GRADE) FLOW_BUILD=$(FLOW_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_NETLIST=$(FLOW_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)

# SETTINGS
# The outline's settings file (the variant's, for VARIANT=wide), with each
# SETTINGS_OVERRIDE="name=value ..." appended as a Tcl set, is copied into the
# layout folder, where every stage reads it. The copy is written only when its
# content changes, and it is an input of every stage. A folder made with
# overrides keeps them: a call that gives none stops, since it would rebuild
# the folder's stages without them.
OUTLINE_SETTINGS := flow/settings_$(if $(VARIANT_SUFFIX),$(VARIANT),$(OUTLINE)).tcl
SETTINGS_OVERRIDE ?=
PIN_ORDER := flow/$(shell sed -n 's/^set pin_order_file //p' $(OUTLINE_SETTINGS))

.PHONY: settings

settings:
	@mkdir -p $(FLOW_BUILD)
	@{ cat $(OUTLINE_SETTINGS); $(if $(SETTINGS_OVERRIDE),echo; echo '# OVERRIDES';) \
	  $(foreach override,$(SETTINGS_OVERRIDE),echo 'set $(subst =, ,$(override))';) } > $(FLOW_SETTINGS).new
	@if [ -z "$(SETTINGS_OVERRIDE)" ] && grep -q '^# OVERRIDES' $(FLOW_SETTINGS) 2>/dev/null; then \
	  rm $(FLOW_SETTINGS).new; \
	  echo "settings: $(FLOW_BUILD) was made with overrides; give them again:" \
	    "SETTINGS_OVERRIDE=\"$$(sed -n '/^# OVERRIDES/,$$ s/^set \([^ ]*\) \(.*\)/\1=\2/p' $(FLOW_SETTINGS) | xargs)\""; \
	  exit 1; \
	fi
	@if cmp -s $(FLOW_SETTINGS).new $(FLOW_SETTINGS); then rm $(FLOW_SETTINGS).new; else mv $(FLOW_SETTINGS).new $(FLOW_SETTINGS); fi

# Each stage runs again when its inputs or its checkpoint differ from the stamp (stage, in the Makefile).
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(SDC_FILES) $(FLOW_SETTINGS) flow/kit.tcl flow/floorplan.tcl flow/macros.tcl $(PIN_ORDER) \
  flow/pin_order.tcl flow/scan_swap.tcl flow/pdn.tcl tools/pnr_hooks.tcl $(TOOL_FILES)
PLACE_INPUTS := $(FLOW_BUILD)/1_floorplan.odb $(SDC_FILES) $(FLOW_SETTINGS) flow/kit.tcl flow/place.tcl flow/groups.tcl flow/reset_tree.tcl flow/clone.tcl flow/place_report.tcl flow/macros.tcl \
  flow/scan_stitch.tcl flow/spares.tcl tools/pnr_hooks.tcl $(TOOL_FILES)
PICTURE_INPUTS := $(FLOW_BUILD)/2_place.def flow/picture.tcl

.PHONY: floorplan place picture check_floorplan

floorplan: synth settings
	@mkdir -p $(FLOW_BUILD)
	$(call stage,$(FLOW_BUILD)/1_floorplan.odb,$(FLOORPLAN_INPUTS),$(FLOW_ENV) $(PNR) flow/floorplan.tcl \
	  > $(FLOW_BUILD)/1_floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/1_floorplan.log; exit 1; })

place: floorplan
	$(call stage,$(FLOW_BUILD)/2_place.odb,$(PLACE_INPUTS),$(FLOW_ENV) $(PNR) flow/place.tcl \
	  > $(FLOW_BUILD)/2_place.log 2>&1 || { tail -20 $(FLOW_BUILD)/2_place.log; exit 1; })

# OpenROAD draws the picture from the DEF, since it cannot read the checkpoint.
picture: place
	$(call stage,$(FLOW_BUILD)/2_place.png,$(PICTURE_INPUTS),QT_QPA_PLATFORM=offscreen $(FLOW_ENV) \
	  $(OPENROAD) -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; })

check_floorplan: place
	$(FLOW_ENV) FLOW_PLACED=$(FLOW_BUILD)/2_place.odb $(PNR) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1 \
	  || { grep -v '^read\|^\[INFO' $(FLOW_BUILD)/check_floorplan.log | tail -40; exit 1; }
	@grep -v '^read\|^\[INFO' $(FLOW_BUILD)/check_floorplan.log | tail -3
