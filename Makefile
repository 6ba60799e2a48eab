# ============================================================================
# Makefile : synthesis and layout of narmada_chip
# ============================================================================

include tools/tools.mk

THREADS ?= 8
BUILD   := build/flow
SYNTH   := $(BUILD)/synth
RESULTS := $(BUILD)/results/ihp-sg13g2/narmada/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/narmada/base
PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL     := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# The stock flow runs every stage from its own makefile. The synthesized
# netlist stands in for its first step, so make is told not to rebuild it.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
       -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

MODES   := func shift capture bist

.PHONY: synth floorplan place groute ci-flow pictures

# ---------------------------------------------------------------- synthesis
$(SYNTH)/narmada_chip.v: $(RTL) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH)
	SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_DIR=$(SYNTH) SYNTH_THREADS=4 \
	    $(SYNTHESIS) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	grep FLOW-040 $(SYNTH)/synth.log

# The stock flow is told that its netlist never changes, so a new netlist
# removes the stages built from the old one.
$(RESULTS)/1_2_yosys.v: $(SYNTH)/narmada_chip.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $< $@
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

synth: $(RESULTS)/1_2_yosys.v
	$(FLOW) synth

# ---------------------------------------------------------------- layout stages
floorplan: synth
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_report

groute: place
	$(FLOW) cts
	$(FLOW) grt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_report

# ---------------------------------------------------------------- pictures
# The layout tool draws nothing, so OpenROAD draws the globally routed design
# from a DEF.
PICTURES := $(BUILD)/pictures

pictures: groute
	mkdir -p $(PICTURES)
	EXPORT_DB=$(RESULTS)/5_1_grt.odb EXPORT_DEF=$(RESULTS)/5_1_grt.def $(LAYOUT) flow/export_def.tcl
	PICTURE_DEF=$(RESULTS)/5_1_grt.def PICTURE_DIR=$(abspath $(PICTURES)) FLOW_DIR=$(CURDIR)/flow \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PICTURE) flow/pictures.tcl

# ---------------------------------------------------------------- continuous integration
# Synthesis through global placement, then the constraints of every mode, the
# supplies, and the macros, pads and chains against the floorplan.
ci-flow: floorplan
	$(FLOW) $(abspath $(RESULTS))/3_3_place_gp.odb
	for mode in $(MODES); do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl PROJECT_DIR=$(CURDIR) \
	        CHECK_STAGE=3_3_place_gp CHECK_MODE=$$mode RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb $(LAYOUT) scripts/check_floorplan.tcl
