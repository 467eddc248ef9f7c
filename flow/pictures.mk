# UNIT PICTURE
# The placement with every cell coloured by its unit, and the table of where each
# unit lies (2_place.units.txt). The cell sizes come from the kit's LEFs (KIT_REF
# and SRAM_MASTERS, in flow/backend.mk).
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
