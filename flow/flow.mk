FLOW_BUILD := $(BUILD)/flow$(GRADE_FOLDER)
FLOW_THREADS := 4
OPENROAD ?= openroad
FLOW_ENV = FLOW_GRADE=$(GRADE) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)

# Each stage runs again when its inputs or its checkpoint differ from the stamp (stage, in the Makefile).
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(SDC_FILES) flow/kit.tcl flow/floorplan.tcl flow/pin_order.txt flow/pin_order.tcl \
  flow/scan_swap.tcl flow/pdn.tcl tools/pnr_hooks.tcl $(TOOL_FILES)
PLACE_INPUTS := $(FLOW_BUILD)/1_floorplan.odb $(SDC_FILES) flow/kit.tcl flow/place.tcl flow/groups.tcl flow/reset_tree.tcl flow/clone.tcl flow/place_report.tcl \
  flow/scan_stitch.tcl tools/pnr_hooks.tcl $(TOOL_FILES)
PICTURE_INPUTS := $(FLOW_BUILD)/2_place.def flow/picture.tcl

.PHONY: floorplan place picture check_floorplan

floorplan: synth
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
