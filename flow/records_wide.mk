# RECORDS OF THE 2048-WIDE DERIVATIVE
# wide_records writes the derivative's records in runs/ from its finished layout
# and whole sign-off run, and those of release 1.4's 160 MHz layout that no
# record holds yet: the derivative's sign-off figures, power and spare-cell
# records, and for both layouts the cells, area and power by unit, each
# SRAM's clock lead with its sign-off slacks, and the global route's overflow
# (scripts/wide_table.py collect). The 160 MHz grade's figures come from the
# sign-off run of its record (signoff-12), which signed off the same DEF with
# the same figures as the release run signoff-13. wide_table then
# writes the table of the two from the committed records alone, so it needs no
# build. wide_pictures copies the derivative's pictures into runs/.
WIDE_RUN ?= signoff-wide-1
WIDE_LAYOUT_RUN ?= wide-4
WIDE_LAYOUT := $(BUILD)/flow_wide
WIDE_SIGNOFF := $(BUILD)/signoff/mwi_wide
WIDE_BASE_RUN ?= signoff-13
WIDE_BASE_SIGNOFF_RUN ?= signoff-12
WIDE_BASE_LAYOUT_RUN ?= r14-160
WIDE_BASE_LAYOUT ?= $(BUILD)/flow
WIDE_BASE_SIGNOFF ?= $(BUILD)/signoff/mwi
WIDE_THREADS ?= 2
WIDE_WORK := $(BUILD)/records_wide
# The SRAM masters of both design descriptions
wide_masters = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(1))
WIDE_SRAM_MASTERS := $(call wide_masters,design_wide.json)
WIDE_SRAM_LIBERTY := $(foreach master,$(call wide_masters,design.json) $(WIDE_SRAM_MASTERS),\
  $(KIT_REF)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)

WIDE_TABLE = python3 scripts/wide_table.py table \
  --base runs/figures-$(WIDE_BASE_RUN).tsv runs/spares-$(WIDE_BASE_LAYOUT_RUN).tsv \
  --new runs/wide-figures.tsv runs/wide-spares.tsv \
  --units runs/wide-units.tsv --srams runs/wide-srams.tsv --layouts runs/wide-layouts.tsv \
  --out runs/wide-table.inc --generator "make wide_table"

.PHONY: wide_records wide_table wide_pictures

wide_records:
	@test -f $(WIDE_SIGNOFF)/report.json || { echo "wide_records: no sign-off run in $(WIDE_SIGNOFF)"; exit 1; }
	@test -f $(WIDE_BASE_SIGNOFF)/report.json || { echo "wide_records: no sign-off run in $(WIDE_BASE_SIGNOFF)"; exit 1; }
	python3 scripts/release_table.py extract $(WIDE_SIGNOFF)/report.json $(WIDE_RUN) runs/wide-figures.tsv
	$(MAKE) --no-print-directory power_breakdown VARIANT=wide POWER_RUN=$(WIDE_RUN)
	$(MAKE) --no-print-directory spare_table VARIANT=wide SPARE_RUN=$(WIDE_LAYOUT_RUN) SPARE_RECORD=wide-spares
	$(MAKE) --no-print-directory sram_timing VARIANT=wide FLOW_THREADS=$(WIDE_THREADS)
	@mkdir -p $(WIDE_WORK)/flow_base
	ln -sf $(abspath $(WIDE_BASE_LAYOUT))/5_finish.odb $(WIDE_WORK)/flow_base/5_finish.odb
	cp $(WIDE_BASE_LAYOUT)/settings.tcl $(WIDE_WORK)/flow_base/settings.tcl
	$(MAKE) --no-print-directory sram_timing VARIANT=released FLOW_BUILD=$(WIDE_WORK)/flow_base \
	  FLOW_THREADS=$(WIDE_THREADS)
	python3 scripts/wide_table.py collect \
	  --layout $(WIDE_BASE_LAYOUT_RUN) $(WIDE_BASE_LAYOUT) $(WIDE_WORK)/flow_base $(WIDE_BASE_SIGNOFF) $(WIDE_BASE_SIGNOFF_RUN) \
	  --layout $(WIDE_LAYOUT_RUN) $(WIDE_LAYOUT) $(WIDE_LAYOUT) $(WIDE_SIGNOFF) $(WIDE_RUN) \
	  --liberty $(TYPICAL_LIB) $(addprefix --liberty ,$(WIDE_SRAM_LIBERTY)) \
	  --units runs/wide-units.tsv --srams runs/wide-srams.tsv --layouts runs/wide-layouts.tsv --generator "make wide_records"
	$(WIDE_TABLE)

wide_table:
	$(WIDE_TABLE)

# The routed layout is drawn at 2.85 um a pixel, about 1,000 pixels wide as the
# released layouts' pictures, and the other pictures are the flow's own.
wide_pictures:
	@mkdir -p $(WIDE_WORK)
	cp $(WIDE_LAYOUT)/1_floorplan.png runs/wide-floorplan.png
	cp $(WIDE_LAYOUT)/2_place.units.png runs/wide-placement-units.png
	cp $(WIDE_LAYOUT)/congestion/congestion.png runs/wide-congestion.png
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(WIDE_LAYOUT) FLOW_PICTURE_STAGE=5_finish FLOW_PICTURE_RESOLUTION=2.85 \
	  FLOW_PICTURE_OUT=runs/wide-layout.png FLOW_SRAM_MASTERS="$(WIDE_SRAM_MASTERS)" \
	  $(OPENROAD) -threads $(WIDE_THREADS) -exit flow/picture.tcl > $(WIDE_WORK)/wide_layout_picture.log 2>&1 \
	  || { tail -20 $(WIDE_WORK)/wide_layout_picture.log; exit 1; }
	$(MAKE) --no-print-directory spare_picture VARIANT=wide SPARE_RUN=$(WIDE_LAYOUT_RUN)
