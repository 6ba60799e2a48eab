# ============================================================================
# eco1.mk : ECO 1, tach alarm mute on the release 1.1 layout
# ============================================================================

.PHONY: eco1-src eco1-synth eco1 eco1-model

ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_SYNTH   := $(ECO1)/synth
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_LAYOUT  := $(LAYOUTS)/eco1
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_SOURCES := $(RTL) $(sort $(wildcard model/*.py tb/* tests/cases/*/*)) design.json eco/eco1.mk

# ---------------------------------------------------------------- patched sources
# The released RTL, model, cases and testbench are copied and patched. The
# copy's design description names the copied files, and its bench runs read
# the copied cases.
$(STAMPS)/eco1_src: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(call write-stamp,$(filter-out FORCE,$^))

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i -e 's,"\(rtl\|tb\|model\)/,"$(ECO1_SRC)/\1/,' -e 's,"tests/cases","$(ECO1_SRC)/tests/cases",' \
	    -e 's,"\(+test=[^"]*\)","\1 +cases=$(ECO1_SRC)/tests/cases",' $@

eco1-src: $(ECO1_SRC)/design.json

# The copy's cases are written again by its generator and compared, and the
# model checks them, as for the released cases.
eco1-model: eco1-src
	rm -rf $(ECO1)/cases
	python3 $(ECO1_SRC)/model/gen_cases.py --output $(ECO1)/cases > $(ECO1)/gen_cases.log
	diff -r $(ECO1)/cases $(ECO1_SRC)/tests/cases
	python3 $(ECO1_SRC)/model/narmada_model.py $(ECO1_SRC)/tests/cases/*

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized with the released settings. Its netlist is
# the reference of the ECO's equivalence check and is not laid out.
$(STAMPS)/eco1_synth: $(ECO1_SRC)/design.json constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call write-stamp,$(ECO1_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTHESIS) $(SYNTHESIS_VERSION))

$(ECO1_SYNTH)/narmada_chip.v: $(STAMPS)/eco1_synth
	mkdir -p $(ECO1_SYNTH)
	SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_DIR=$(ECO1_SYNTH) SYNTH_THREADS=4 \
	    $(SYNTHESIS) > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH)/synth.log; exit 1)

eco1-synth: $(ECO1_SYNTH)/narmada_chip.v

# ---------------------------------------------------------------- layout
# The ECO starts from the final database of release 1.1 and routes only the
# nets that it rewires, on Metal2 and Metal3, so that Metal4 and Via3 keep
# their masks as well as every layer from Via4 up. A region 150 um around
# the rewired pins holds every route. Fill keeps 0.6 um from other metal,
# the rule of the fill stage. The constraints limit fanout to 8.
export ECO1_MAX_FANOUT     = 8
export ECO1_TOP_LAYER      = Metal3
export ECO1_FROZEN_LAYERS  = Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
export ECO1_REGION_MARGIN  = 150
export ECO1_FILL_SPACE     = 0.6

$(STAMPS)/eco1_layout: $(LAYOUTS)/eco/6_final.odb $(LAYOUTS)/eco/6_final.sdc eco/eco1_layout.tcl eco/eco1.mk FORCE
	$(call write-stamp,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(ECO1_TOP_LAYER) $(ECO1_REGION_MARGIN) $(ECO1_FILL_SPACE) $(ECO1_MAX_FANOUT))

$(ECO1_LAYOUT)/6_final.def: $(STAMPS)/eco1_layout
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)
	cp $(LAYOUTS)/eco/6_final.odb $(ECO1_LAYOUT)/6_0_release.odb
	cp $(LAYOUTS)/eco/6_final.sdc $(ECO1_LAYOUT)/6_0_release.sdc
	cp $(LAYOUTS)/eco/6_final.sdc $(ECO1_LAYOUT)/6_final.sdc
	$(FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco/eco1_layout.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	    > $(LAYOUT_LOGS)/eco1_run.log 2>&1 || (grep -E "ECO1|Error" $(LAYOUT_LOGS)/eco1_run.log; exit 1)
	grep -E "^ECO1:" $(LAYOUT_LOGS)/eco1_run.log
	$(FLOW) FLOW_VARIANT=eco1 do-6_report > $(LAYOUT_LOGS)/eco1_report.log 2>&1 || \
	    (tail -20 $(LAYOUT_LOGS)/eco1_report.log; exit 1)
	$(FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl REPORT_STAGE=6_1_fill \
	    RUN_LOG_NAME_STEM=6_1_fill_report > /dev/null
	$(call CHECK_WIRING,$(ECO1_LAYOUT)/6_1_fill.odb) > $(LAYOUT_REPORTS)/eco1/6_1_fill_wiring.log

eco1: $(ECO1_LAYOUT)/6_final.def
	$(call FINISH,eco1)

# ---------------------------------------------------------------- masks
# Every layer of the final GDS is compared with release 1.1's. Only the
# layers that the ECO routes on and their metal fill may differ, and the
# table of changed layers is the list of new masks. The negative run allows
# no layer and must fail.
ECO1_MASK_LAYERS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing \
                    Metal1.filler Metal2.filler Metal3.filler
ECO1_MASK_CHECK   = $(KLAYOUT) -r eco/eco1_masks.py -rd before=$(abspath $(LAYOUTS))/eco/6_final.gds \
                    -rd after=$(abspath $(ECO1_LAYOUT))/6_final.gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp

.PHONY: eco1-masks eco1-masks-negative eco1-picture

eco1-masks:
	mkdir -p $(ECO1)
	$(ECO1_MASK_CHECK) -rd allowed=$(subst $(space),$(comma),$(ECO1_MASK_LAYERS)) -rd report=$(abspath $(ECO1))/masks.tsv \
	    -rd shapes=$(abspath $(ECO1))/changes.gds

# The ECO's wiring over the final GDS, from the shapes of the mask check
eco1-picture: eco1-masks
	$(KLAYOUT) -r eco/eco1_picture.py -rd input=$(abspath $(ECO1_LAYOUT))/6_final.gds \
	    -rd shapes=$(abspath $(ECO1))/changes.gds -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd output=$(abspath $(ECO1))/eco1_wiring.png

eco1-masks-negative:
	mkdir -p $(ECO1)
	if $(ECO1_MASK_CHECK) -rd allowed= -rd report=$(abspath $(ECO1))/masks_negative.tsv > $(ECO1)/masks_negative.log 2>&1; then \
	    echo "eco1-masks-negative: passed, but a failure was expected"; exit 1; fi
	grep -m 1 "layers changed outside" $(ECO1)/masks_negative.log
