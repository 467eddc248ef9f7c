# UNIT PICTURE
# The placement with every cell coloured by its unit, and the table of where each
# unit lies (2_place.units.txt). The cell sizes come from the kit's LEFs (KIT_REF,
# in flow/backend.mk, and SRAM_MASTERS, in the Makefile).
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
UNIT_PICTURE_TITLE ?= mwi placement by unit from $(FLOW_BUILD)/2_place.def
UNIT_PICTURE_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
UNIT_PICTURE_INPUTS := $(FLOW_BUILD)/2_place.def flow/unit_picture.py

.PHONY: unit_picture

unit_picture: place
	$(call stage,$(FLOW_BUILD)/2_place.units.png,$(UNIT_PICTURE_INPUTS),$(PICTURE_PYTHON) flow/unit_picture.py \
	  --def $(FLOW_BUILD)/2_place.def $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) --title "$(UNIT_PICTURE_TITLE)" \
	  --out $(FLOW_BUILD)/2_place.units.png > $(FLOW_BUILD)/2_place.units.txt 2>&1 \
	  || { cat $(FLOW_BUILD)/2_place.units.txt; exit 1; })
	@cat $(FLOW_BUILD)/2_place.units.txt

# SPARE PICTURE
# The finished layout with each spare-cell cluster marked and a circle of
# 100 um round it, the kernel-table area that gets none, and the capture
# strips and pass-through stages (runs/spares-SPARE_RUN.png; SPARE_RUN and
# SPARE_LAYOUT in the Makefile).
.PHONY: spare_picture

spare_picture:
	$(PICTURE_PYTHON) flow/spare_picture.py --def $(SPARE_LAYOUT)/5_finish.def $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) \
	  --kernel-box $(SPARE_KERNEL_BOX) \
	  --title "mwi spare cells, layout $(SPARE_RUN), from $(SPARE_LAYOUT)/5_finish.def" --out runs/spares-$(SPARE_RUN).png

# FLOORPLAN PICTURE
# The floorplan's checkpoint as OpenROAD draws it from the DEF: macros, pins,
# blockages and the power grid (1_floorplan.png).
FLOORPLAN_PICTURE_INPUTS := $(FLOW_BUILD)/1_floorplan.def flow/picture.tcl

.PHONY: floorplan_picture

floorplan_picture: floorplan
	$(call stage,$(FLOW_BUILD)/1_floorplan.png,$(FLOORPLAN_PICTURE_INPUTS),QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) \
	  FLOW_PICTURE_STAGE=1_floorplan $(OPENROAD) -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/floorplan_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/floorplan_picture.log; exit 1; })

# CONGESTION PICTURE
# Routing usage by region of a global route on a copy of the layout's
# clock-tree checkpoint, with the routing stage's layer adjustments, drawn over
# the placement with the routing stage's overflow (congestion/congestion.png,
# and the figures of every region in congestion/regions.tsv).
CONGESTION_DIR := $(FLOW_BUILD)/congestion

.PHONY: congestion_picture

congestion_picture: route
	@mkdir -p $(CONGESTION_DIR)
	cp $(FLOW_BUILD)/3_cts.odb $(CONGESTION_DIR)/3_cts.odb
	AREA_BUILD=$(CONGESTION_DIR) AREA_LAYOUT=$(CONGESTION_DIR)/3_cts.odb AREA_SDC=$(FLOW_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  FLOW_BUILD=$(CONGESTION_DIR) FLOW_THREADS=$(FLOW_THREADS) $(PNR) flow/area_congestion.tcl > $(CONGESTION_DIR)/area_congestion.log 2>&1 \
	  || { tail -20 $(CONGESTION_DIR)/area_congestion.log; exit 1; }
	$(PICTURE_PYTHON) scripts/congestion_map.py --gcells $(CONGESTION_DIR)/gcells.tsv --placement $(CONGESTION_DIR)/placement.tsv \
	  --overflow $(FLOW_BUILD)/4_route.congestion.rpt --overflow $(CONGESTION_DIR)/congestion.rpt \
	  --tsv $(CONGESTION_DIR)/regions.tsv --png $(CONGESTION_DIR)/congestion.png
	rm $(CONGESTION_DIR)/3_cts.odb
