# ============================================================================
# route.mk : detailed route, GDS, fill and ECO of narmada_chip
# ============================================================================

include tools/route.mk

.PHONY: route gds eco doc-pictures

export PDK_ROOT ?= /opt/pdk

KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT        := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
DENSITY        := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py \
                  --topcell=narmada_chip --density_only --density_thr=$(THREADS)

LAYOUTS        := $(BUILD)/results/ihp-sg13g2/narmada
LAYOUT_LOGS    := $(BUILD)/logs/ihp-sg13g2/narmada
LAYOUT_REPORTS := $(BUILD)/reports/ihp-sg13g2/narmada

# The finishing steps of a variant (base, or eco after the ECO) are built
# from its 6_final.def by the rules below.
LAYOUT_FILES   = $(LAYOUTS)/$(1)/6_final.gds $(LAYOUT_REPORTS)/$(1)/density/6_final.log \
                 $(BUILD)/pictures/$(1)/routed.png $(BUILD)/pictures/$(1)/gds_corner.png
FINISH         = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call LAYOUT_FILES,$(1))

# ---------------------------------------------------------------- detailed route
# Routing, antenna repair and fill cells are stages of the stock flow.
route: groute
	$(FLOW) route
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl REPORT_STAGE=5_route \
	    RUN_LOG_NAME_STEM=5_route_report
	$(call CHECK_WIRING,$(RESULTS)/5_route.odb) > $(REPORTS)/5_route_wiring.log

# Metal fill is a stock stage too, and the design is checked again with it.
gds: route
	$(FLOW) $(abspath $(RESULTS))/6_final.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl REPORT_STAGE=6_1_fill \
	    RUN_LOG_NAME_STEM=6_1_fill_report
	$(call FINISH,base)

# ---------------------------------------------------------------- ECO
# The ECO repairs the routed design of the base variant in a variant of its
# own, whose fill and finishing stages then run as usual.
eco: route
	mkdir -p $(LAYOUTS)/eco
	cp $(RESULTS)/5_route.odb $(LAYOUTS)/eco/5_route_base.odb
	cp $(RESULTS)/5_route.sdc $(LAYOUTS)/eco/5_route_base.sdc
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl REPORT_STAGE=5_route \
	    RUN_LOG_NAME_STEM=5_route_report
	$(call CHECK_WIRING,$(LAYOUTS)/eco/5_route.odb) > $(LAYOUT_REPORTS)/eco/5_route_wiring.log
	$(FLOW) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl REPORT_STAGE=6_1_fill \
	    RUN_LOG_NAME_STEM=6_1_fill_report
	$(call FINISH,eco)

# ---------------------------------------------------------------- seal ring
# The seal ring cell takes its height as width and its width as length, so
# the die's sizes are given crosswise.
$(LAYOUTS)/%/sealring.gds: $(LAYOUTS)/%/6_final.def
	set -- $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $<) && \
	    $(KLAYOUT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$2 -rd height=$$1 \
	    -rd output=$(abspath $@) > $(LAYOUT_LOGS)/$*/6_1_sealring.log 2>&1

# ---------------------------------------------------------------- merge and fill
# The stock merge takes the kit's cells, the I/O cells, the bond pads, the
# SRAMs and the seal ring, and the metal fill of the database. Activ and
# GatPoly are filled on the GDS beside the cells. Make removes the seal ring
# and the merged GDS once the final one is written.
$(LAYOUTS)/%/6_1_merged.gds: $(LAYOUTS)/%/sealring.gds
	$(FLOW) FLOW_VARIANT=$* do-klayout_tech do-klayout do-gds-merged

$(LAYOUTS)/%/6_final.gds: $(LAYOUTS)/%/6_1_merged.gds flow/fill.py
	$(KLAYOUT) -r flow/fill.py -rd input=$(abspath $<) -rd output=$(abspath $@) \
	    > $(LAYOUT_LOGS)/$*/6_2_fill.log 2>&1

# ---------------------------------------------------------------- density
# Broken density rules are listed and do not stop the build. A check that
# ends without its verdict does.
$(LAYOUT_REPORTS)/%/density/6_final.log: $(LAYOUTS)/%/6_final.gds
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(DENSITY) --path=$(abspath $<) --run_dir=$(abspath $(dir $@)) > $@.tmp 2>&1 || \
	    { grep "Violated rules" $@.tmp; exit 1; }
	mv $@.tmp $@

# ---------------------------------------------------------------- pictures
$(BUILD)/pictures/%/routed.png: $(LAYOUTS)/%/6_final.def
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_DIR=$(abspath $(dir $@)) $(PICTURE) flow/route_pictures.tcl

$(BUILD)/pictures/%/gds_corner.png: $(LAYOUTS)/%/6_final.gds
	mkdir -p $(dir $@)
	$(KLAYOUT) -r flow/gds_picture.py -rd input=$(abspath $<) -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd output=$(abspath $@)

# ---------------------------------------------------------------- document pictures
# The whole chip from the final GDS, and the placement density of the final
# layout at the width of the documents. DOC_IMG=doc/img renews their copies.
DOC_PICTURES := $(BUILD)/pictures/eco/chip.png $(BUILD)/pictures/eco/density.png

$(BUILD)/pictures/eco/chip.png: $(LAYOUTS)/eco/6_final.gds
	mkdir -p $(dir $@)
	$(KLAYOUT) -r flow/gds_picture.py -rd input=$(abspath $<) -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd whole=1 -rd output=$(abspath $@)

$(BUILD)/pictures/eco/density.png: $(LAYOUTS)/eco/6_final.def
	mkdir -p $(dir $@)full
	PICTURE_DEF=$< PICTURE_DIR=$(abspath $(dir $@))/full FLOW_DIR=$(CURDIR)/flow \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PICTURE) flow/pictures.tcl
	convert $(dir $@)full/density.png -resize 900x -colors 96 $@

doc-pictures: $(DOC_PICTURES)
	$(if $(DOC_IMG),cp $^ $(DOC_IMG)/)
