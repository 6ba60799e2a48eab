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

# ---------------------------------------------------------------- spare cells of ECO 1
# The spare cells and ties of the ECO's final database against those of
# release 1.1, one session each. The spares in use must be exactly those
# that the ECO's change list names, and every other must be as released.
SPARES_CHECK  = $(ECO1)/checks/spares
SPARES_BROKEN = $(ECO1)/checks/spares-negative

# $(1) variant: the spare cells that its change list names
spares-named = $(shell awk -F '\t' '$$1 == "spare" { print $$2 }' $(LAYOUT_REPORTS)/$(1)/$(1)_changes.tsv)

# $(1) database, $(2) log, beside which its record is written, $(3) the
# spare cells expected in use. Only a run that exits with 0 and prints its
# verdict passes.
define spares-run
SPARES_DB=$(1) SPARES_RECORD=$(basename $(2)).tsv SPARES_RELEASE=$(SPARES_CHECK)/release.tsv \
SPARES_EXPECTED="$(strip $(3))" $(LAYOUT) scripts/check_spares.tcl > $(2) 2>&1; status=$$?; \
grep -v -e "^generated-by" -e "^read " -e "^\[INFO ORD" $(2); \
[ $$status -eq 0 ] && grep -q "^Spare check passed" $(2)
endef

.PHONY: spares-eco1 spares-eco1-negative

spares-eco1:
	rm -rf $(SPARES_CHECK)
	mkdir -p $(SPARES_CHECK)
	SPARES_DB=$(LAYOUTS)/eco/6_final.odb SPARES_RECORD=$(SPARES_CHECK)/release.tsv \
	    $(LAYOUT) scripts/check_spares.tcl > $(SPARES_CHECK)/release.log 2>&1 || { tail -20 $(SPARES_CHECK)/release.log; exit 1; }
	grep "^Spare cells recorded" $(SPARES_CHECK)/release.log
	@$(call spares-run,$(LAYOUTS)/eco1/6_final.odb,$(SPARES_CHECK)/eco1.log,$(call spares-named,eco1))

# A copy of the ECO's database with one more spare pin rewired and one used
# spare moved by a site, and the true database against a change list that
# names one spare more. Each run must fail, and with its findings.
SPARES_BREAK_PIN    ?= spare_1_nor0/A
SPARES_BREAK_NET_OF ?= spare_57_mux0/S
SPARES_BREAK_MOVE   ?= spare_55_mux0
SPARES_EXTRA        ?= spare_2_aoi0

# $(1) log, $(2) finding
define spares-expect-failure
grep -q "^Spare check failed" $(1) || { echo "$(1): no failure, but one was expected"; exit 1; }; \
grep -E -m 3 "$(2)" $(1) || { echo "$(1): failed without the finding '$(2)'"; exit 1; }
endef

spares-eco1-negative: spares-eco1
	rm -rf $(SPARES_BROKEN)
	mkdir -p $(SPARES_BROKEN)
	BREAK_DB=$(LAYOUTS)/eco1/6_final.odb BREAK_PIN=$(SPARES_BREAK_PIN) BREAK_NET_OF=$(SPARES_BREAK_NET_OF) \
	    BREAK_MOVE=$(SPARES_BREAK_MOVE) BREAK_OUTPUT=$(SPARES_BROKEN)/6_final.odb \
	    $(LAYOUT) scripts/break_spares.tcl > $(SPARES_BROKEN)/break.log 2>&1 || { tail -20 $(SPARES_BROKEN)/break.log; exit 1; }
	grep "^Broken:" $(SPARES_BROKEN)/break.log
	@$(call spares-run,$(SPARES_BROKEN)/6_final.odb,$(SPARES_BROKEN)/rewired.log,$(call spares-named,eco1)); \
	$(call spares-expect-failure,$(SPARES_BROKEN)/rewired.log,$(firstword $(subst /, ,$(SPARES_BREAK_PIN))) is in use but the change list does not name it); \
	$(call spares-expect-failure,$(SPARES_BROKEN)/rewired.log,$(SPARES_BREAK_MOVE) moved); \
	echo "$(SPARES_BROKEN)/rewired.log: failed as expected"
	@$(call spares-run,$(LAYOUTS)/eco1/6_final.odb,$(SPARES_BROKEN)/listed.log,$(call spares-named,eco1) $(SPARES_EXTRA)); \
	$(call spares-expect-failure,$(SPARES_BROKEN)/listed.log,$(SPARES_EXTRA) is named by the change list but is as released); \
	echo "$(SPARES_BROKEN)/listed.log: failed as expected"
	rm $(SPARES_BROKEN)/6_final.odb
