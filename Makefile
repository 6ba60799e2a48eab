# ============================================================================
# Makefile : synthesis and layout of narmada_chip
# ============================================================================

include tools/tools.mk
include tools/versions.mk
include tools/equiv.mk

THREADS ?= 8
BUILD   := build/flow
SYNTH   := $(BUILD)/synth
RESULTS := $(BUILD)/results/ihp-sg13g2/narmada/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/narmada/base
STAMPS  := $(BUILD)/stamps
PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL     := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# The stock flow runs every stage from its own makefile. The synthesized
# netlist stands in for its first step, so make is told not to rebuild it.
# The project's files that its stages name are judged by the layout stamp
# below, so the stock flow is told to take them as old.
FLOW_INPUTS := $(abspath $(wildcard flow/*))

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
       -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc \
       $(addprefix -o ,$(FLOW_INPUTS))

MODES   := func shift capture bist

.PHONY: synth floorplan global-place place groute ci-flow pictures equiv FORCE
.DELETE_ON_ERROR:

# ---------------------------------------------------------------- content stamps
# A stamp holds the settings and the hashes of the inputs of a stage, and is
# rewritten only when they change. Stages depend on stamps and not on the
# sources, so a build folder kept from an earlier clone is judged by content
# and not by dates.
define write-stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(@F) renewed"; fi
endef

FORCE:

$(STAMPS)/synth: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call write-stamp,$(filter-out FORCE,$^),$(SYNTHESIS) $(SYNTHESIS_VERSION) lanes $(SYNTH_LANES))

$(STAMPS)/layout: $(wildcard flow/*) constraints/func.sdc tools/tools.mk FORCE
	$(call write-stamp,$(filter-out FORCE,$^),$(OPENROAD_EXE) $(LAYOUT_VERSION) $(FLOW_HOME))

# ---------------------------------------------------------------- synthesis
$(SYNTH)/narmada_chip.v: $(STAMPS)/synth
	mkdir -p $(SYNTH)
	SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_DIR=$(SYNTH) SYNTH_THREADS=4 \
	    $(SYNTHESIS) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	grep FLOW-040 $(SYNTH)/synth.log

$(STAMPS)/netlist: $(SYNTH)/narmada_chip.v FORCE
	$(call write-stamp,$<)

# The stock flow is told that its netlist never changes, so a new netlist or
# a change of the layout settings removes the stages built from the old ones.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist $(STAMPS)/layout
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $(SYNTH)/narmada_chip.v $@
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

synth: $(RESULTS)/1_2_yosys.v
	$(FLOW) synth

# ---------------------------------------------------------------- layout stages
PLACED_DB := $(RESULTS)/3_3_place_gp.odb

floorplan: synth
	$(FLOW) floorplan

global-place: floorplan
	$(FLOW) $(abspath $(PLACED_DB))

place: floorplan
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_report

groute: place
	$(FLOW) cts
	$(FLOW) grt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_report

# ---------------------------------------------------------------- detailed route and finish
include flow/route.mk

# ---------------------------------------------------------------- final layout judged
# FINAL names the variant whose final layout the own checks judge, eco by
# default. Another variant's checks write under build/<variant> and log
# their flow runs in its own folders.
FINAL      ?= eco
FINAL_OUT  := $(if $(filter eco,$(FINAL)),build,build/$(FINAL))
CHECK_FLOW  = $(FLOW)$(if $(filter-out eco,$(FINAL)), FLOW_VARIANT=$(FINAL))

# ---------------------------------------------------------------- own checks of the layout
include scripts/checks.mk
include scripts/views.mk
include tests/netlist.mk

.PHONY: clock-report test-timing

# Insertion, skew and hold buffers of the final layout, and the slack of
# every link between stagger groups in the test modes, with the final
# layout's extracted parasitics.
clock-report:
	$(FLOW) FLOW_VARIANT=$(FINAL) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    CLOCK_DB=$(abspath $(LAYOUTS))/$(FINAL)/6_final.odb RUN_LOG_NAME_STEM=clock_report

test-timing:
	for mode in shift capture; do \
	    for corner in fast slow; do \
	        $(CHECK_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_test_timing.tcl PROJECT_DIR=$(CURDIR) \
	            CHECK_DB=$(abspath $(LAYOUTS))/$(FINAL)/6_final.odb \
	            CHECK_SPEF=$(abspath $(LAYOUTS))/$(FINAL)/6_final.spef \
	            CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            RUN_LOG_NAME_STEM=test_timing_$${mode}_$$corner || exit 1; \
	    done; \
	done

# ---------------------------------------------------------------- sign-off
# Every stage is rebuilt from the committed files up to the final layout.
# The own checks then judge it, and the sign-off command the configuration.
# Each runs to its end, and the target fails if any of them failed.
OWN_CHECKS  := ci-floorplan clock-report test-timing utilization pin-list signal-layers signal-layers-negative \
               netsim-scan shift-toggles ir-shift netsim-bist netsim-reset netsim-negative \
               netsim-timed netsim-timed-negative pad-ring-drc pad-ring-drc-negative tm2-wide-space tm2-wide-space-negative

# SIGNOFF_FLAGS reach the sign-off command, for example -j 12.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory eco
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "==== sign-off command"; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/narmada || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------- DRC with the extra rules
# The kit's extra DRC rules judge the final GDS in a drc run of their own,
# since they take about four hours, most of it in one deck on a single
# thread. The configuration is the sign-off one with the extra rules on.
DRC_EXTRA := build/drc-extra

.PHONY: drc-extra
drc-extra:
	rm -rf $(DRC_EXTRA)
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/narmada.toml > $(DRC_EXTRA)/narmada.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/narmada.toml
	signoff run $(DRC_EXTRA)/narmada.toml --only drc --out $(DRC_EXTRA)/out -j $(THREADS)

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
CHECK_FLOORPLAN = CHECK_DB=$(PLACED_DB) $(LAYOUT) scripts/check_floorplan.tcl

ci-flow: global-place
	for mode in $(MODES); do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl PROJECT_DIR=$(CURDIR) \
	        CHECK_STAGE=3_3_place_gp CHECK_MODE=$$mode RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done
	$(CHECK_FLOORPLAN)

# ---------------------------------------------------------------- equivalence
# The netlist of the last CI stage against the RTL in functional mode. The
# inputs are written anew at every call, and the proof is redone only when
# their content changes.
EQUIV        := $(BUILD)/equiv
EQUIV_INPUTS := $(EQUIV)/inputs

$(STAMPS)/equiv: FORCE | global-place
	mkdir -p $(EQUIV_INPUTS)
	$(EQUIV_NETLISTS)
	$(EQUIV_REFERENCE)
	$(EQUIV_JOBS)
	$(call write-stamp,$(EQUIV_FILES),$(EQUIV_VERSION))

$(EQUIV)/proved: $(STAMPS)/equiv
	rm -f $@
	$(EQUIV_CHECK)
	touch $@

equiv: $(EQUIV)/proved

# ---------------------------------------------------------------- CI steps
# Each step stands alone, and the ci target runs them in order up to the
# first that fails.
CI        := build/ci
CI_STEPS  := ci-model ci-function ci-flow equiv ci-early ci-floorplan
SIGNOFF   := signoff run signoff/narmada.toml

.PHONY: ci $(CI_STEPS)

ci-model:
	rm -rf $(CI)/cases
	mkdir -p $(CI)
	python3 model/gen_cases.py --output $(CI)/cases > $(CI)/gen_cases.log
	diff -r $(CI)/cases tests/cases
	python3 model/narmada_model.py tests/cases/*

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: global-place
	mkdir -p $(CI)
	EXPORT_DB=$(PLACED_DB) EXPORT_DEF=$(CI)/3_3_place_gp.def $(LAYOUT) flow/export_def.tcl
	$(SIGNOFF) --early $(CI)/3_3_place_gp.def --out build/signoff/ci-early

ci-floorplan: global-place
	$(CHECK_FLOORPLAN)

ci:
	@passed=0; failed=0; left=""; \
	for step in $(CI_STEPS); do \
	    if [ $$failed -ne 0 ]; then left="$$left $$step"; continue; fi; \
	    start=$$(date +%s); \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=failed; \
	    fi; \
	    echo "==== $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	[ -z "$$left" ] || echo "not run:$$left"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
