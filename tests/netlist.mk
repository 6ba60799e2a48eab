# ============================================================================
# netlist.mk : scan, BIST and reset simulations of the chip netlist
# ============================================================================

export PDK_ROOT ?= /opt/pdk

ifndef LAYOUT
THREADS ?= 4
include tools/tools.mk
endif
include tools/netsim.mk

.PHONY: netsim netsim-negative netsim-scan netsim-scan-negative netsim-bist \
        netsim-bist-negative netsim-reset netsim-reset-negative netsim-sdf netsim-sdf-paths netsim-timed \
        netsim-timed-negative netsim-timed-scan netsim-timed-capture netsim-timed-bist

# ---------------------------------------------------------------- inputs
# The netlist and its routed database lie side by side. The chain list of the
# stitch step is taken where it exists, and otherwise the chains are read
# from the wiring of the database. FINAL selects the final layout, eco by
# default, and another variant's runs write under build/<variant>.
FINAL             ?= eco
FINAL_OUT         ?= $(if $(filter eco,$(FINAL)),build,build/$(FINAL))
NETLIST           ?= build/flow/results/ihp-sg13g2/narmada/$(FINAL)/6_final.v
NETLIST_LAYOUT    ?= $(NETLIST:.v=.odb)
SCAN_CHAINS       ?= build/flow/results/ihp-sg13g2/narmada/base/scan_chains.tsv
SCAN_INPUT_EDGE   ?= head
SHIFT_ACTIVITY    ?= $(FINAL_OUT)/netsim/shift/shift.saif
SHIFT_ACTIVITY_NS ?= 10000
NETSIM_SEED       ?= 1

NETSIM_OUT  := $(FINAL_OUT)/netsim
NETSIM_SRC  := tests/netlist
KIT_MODELS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
                   sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   sg13g2_io/verilog/sg13g2_io.v \
                   sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v)

NETSIM_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv)))

# ---------------------------------------------------------------- run steps
# $(1) log, $(2) verdict line, then the simulation. Only a run that exits
# with 0 and prints its verdict passes. The summary lines and errors of the
# log are shown either way.
define netsim-run
start=$$(date +%s); \
$(3) > $(1) 2>&1; status=$$?; \
grep -E "^(chain|flops|shift|activity|run|  u_|reset|outputs|capture|response|ERROR|.* (PASS|FAIL)$$)" $(1) | cut -c1-300; \
echo "$(1): exit $$status in $$(($$(date +%s) - start)) s"; \
[ $$status -eq 0 ] && grep -q "^$(2)$$" $(1)
endef

# $(1) log, $(2) finding: the run must fail, and with that finding.
define netsim-expect-failure
if grep -q "PASS$$" $(1); then echo "$(1): passed, but a failure was expected"; exit 1; fi; \
grep -E -m 3 "$(2)" $(1) || { echo "$(1): failed without the finding '$(2)'"; exit 1; }; \
echo "$(1): failed as expected"
endef

# $(1) folder: the chain list, from the stitch step or read from the wiring
define scan-chains
if [ -f $(SCAN_CHAINS) ]; then \
    cp $(SCAN_CHAINS) $(1)/chains.tsv && echo "chain list $(SCAN_CHAINS)"; \
else \
    echo "chain list read from $(NETLIST_LAYOUT)"; \
    CHAIN_DB=$(NETLIST_LAYOUT) CHAIN_TSV=$(abspath $(1))/chains.tsv $(LAYOUT) $(NETSIM_SRC)/scan_chains.tcl \
        > $(1)/chains.log 2>&1 || { tail -20 $(1)/chains.log; exit 1; }; \
fi
endef

# $(1) folder, $(2) netlist: the chain list checked and the bench files
define scan-table
python3 $(NETSIM_SRC)/scan_table.py --chains $(1)/chains.tsv --netlist $(2) \
    --include $(1)/chains.svh --table $(1)/chains.txt --activity-from $(1)/activity_from_ns
endef

SCAN_BENCH = $(NETSIM_SRC)/scan_tb.sv $(call NETSIM_INCLUDE,$(1)) +table=$(1)/chains.txt \
             +input_edge=$(SCAN_INPUT_EDGE) +seed=$(NETSIM_SEED)

# ---------------------------------------------------------------- scan shift
# Random fill through all eight chains, with the lengths checked at the
# scan outputs, every flop peeked at every group edge, and the activity of
# a window of random-fill shifting written for the shift IR drop analysis.
SCAN_OUT := $(NETSIM_OUT)/scan

netsim-scan:
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT) $(dir $(SHIFT_ACTIVITY))
	rm -f $(SHIFT_ACTIVITY)
	@$(call scan-chains,$(SCAN_OUT))
	$(call scan-table,$(SCAN_OUT),$(NETLIST))
	@from=$$(cat $(SCAN_OUT)/activity_from_ns); \
	$(call netsim-run,$(SCAN_OUT)/scan.log,SCAN PASS,$(call NETSIM,scan_tb,$(KIT_MODELS), \
	    $(NETLIST) $(call SCAN_BENCH,$(SCAN_OUT)) +activity_from_ns=$${from} +activity_ns=$(SHIFT_ACTIVITY_NS) \
	    $(call NETSIM_ACTIVITY,$(SCAN_OUT)/shift_nets.saif,scan_tb.dut,$${from})))
	python3 $(NETSIM_SRC)/saif_pins.py --netlist $(NETLIST) --saif $(SCAN_OUT)/shift_nets.saif \
	    --output $(SHIFT_ACTIVITY)

# One chain link that skips a flop, and two neighbouring flops that trade
# places, each in a copy of the netlist. Both runs must fail.
SCAN_BROKEN := $(NETSIM_OUT)/scan-negative

netsim-scan-negative:
	rm -rf $(SCAN_BROKEN)
	mkdir -p $(SCAN_BROKEN)
	@$(call scan-chains,$(SCAN_BROKEN))
	python3 $(NETSIM_SRC)/break_netlist.py --netlist $(NETLIST) --chains $(SCAN_BROKEN)/chains.tsv \
	    --skip 3:100 --output $(SCAN_BROKEN)/link.v
	python3 $(NETSIM_SRC)/break_netlist.py --netlist $(NETLIST) --chains $(SCAN_BROKEN)/chains.tsv \
	    --swap 6:200 --output $(SCAN_BROKEN)/swap.v
	$(call scan-table,$(SCAN_BROKEN),$(SCAN_BROKEN)/link.v) > /dev/null
	@$(call netsim-run,$(SCAN_BROKEN)/link.log,SCAN PASS,$(call NETSIM,scan_tb,$(KIT_MODELS), \
	    $(SCAN_BROKEN)/link.v $(call SCAN_BENCH,$(SCAN_BROKEN)))); \
	$(call netsim-expect-failure,$(SCAN_BROKEN)/link.log,chain 3: [0-9]+ flops listed.* fits)
	@$(call netsim-run,$(SCAN_BROKEN)/swap.log,SCAN PASS,$(call NETSIM,scan_tb,$(KIT_MODELS), \
	    $(SCAN_BROKEN)/swap.v $(call SCAN_BENCH,$(SCAN_BROKEN)))); \
	$(call netsim-expect-failure,$(SCAN_BROKEN)/swap.log,chain 6 position 20[01]: .* holds another position)

# ---------------------------------------------------------------- memory BIST
# One run without a fault, one with a stuck data bit in each of the twelve
# macros, and one more without.
BIST_OUT := $(NETSIM_OUT)/bist

netsim-bist:
	rm -rf $(BIST_OUT)
	mkdir -p $(BIST_OUT)
	@$(call netsim-run,$(BIST_OUT)/bist.log,BIST PASS,$(call NETSIM,bist_tb,$(KIT_MODELS), \
	    $(NETLIST) $(NETSIM_SRC)/bist_tb.sv))

# A fault in the run that must pass, and a netlist whose collar of u_tm2
# never reports a mismatch. Both runs must fail.
BIST_BROKEN := $(NETSIM_OUT)/bist-negative

netsim-bist-negative:
	rm -rf $(BIST_BROKEN)
	mkdir -p $(BIST_BROKEN)
	python3 $(NETSIM_SRC)/break_netlist.py --netlist $(NETLIST) --output $(BIST_BROKEN)/collar.v \
	    --tie 'u_core.u_mbist.wide_mismatch_q[6]$$_DFF_PN0_:D:0'
	@$(call netsim-run,$(BIST_BROKEN)/clean.log,BIST PASS,$(call NETSIM,bist_tb,$(KIT_MODELS), \
	    $(NETLIST) $(NETSIM_SRC)/bist_tb.sv +fault_in_clean_run=6)); \
	$(call netsim-expect-failure,$(BIST_BROKEN)/clean.log,run without fault: bist_fail 1)
	@$(call netsim-run,$(BIST_BROKEN)/collar.log,BIST PASS,$(call NETSIM,bist_tb,$(KIT_MODELS), \
	    $(BIST_BROKEN)/collar.v $(NETSIM_SRC)/bist_tb.sv)); \
	$(call netsim-expect-failure,$(BIST_BROKEN)/collar.log,stuck bit in u_tm2: bist_fail 0)

# ---------------------------------------------------------------- four-state reset
# The netlist and the RTL from unknown state through the minimum reset.
RESET_OUT := $(NETSIM_OUT)/reset

netsim-reset:
	rm -rf $(RESET_OUT)
	mkdir -p $(RESET_OUT)
	@$(call netsim-run,$(RESET_OUT)/netlist.log,RESET PASS,$(call NETSIM,reset_tb,$(KIT_MODELS), \
	    $(NETLIST) $(NETSIM_SRC)/reset_tb.sv))
	@$(call netsim-run,$(RESET_OUT)/rtl.log,RESET PASS,$(call NETSIM,reset_tb,$(KIT_MODELS), \
	    $(NETSIM_RTL) $(NETSIM_SRC)/reset_tb.sv))

# The reset pin of the BIST done flag tied off. The run must fail.
RESET_BROKEN := $(NETSIM_OUT)/reset-negative

netsim-reset-negative:
	rm -rf $(RESET_BROKEN)
	mkdir -p $(RESET_BROKEN)
	python3 $(NETSIM_SRC)/break_netlist.py --netlist $(NETLIST) --output $(RESET_BROKEN)/done.v \
	    --tie 'u_core.u_mbist.done_q$$_DFFE_PN0P_:RESET_B:1'
	@$(call netsim-run,$(RESET_BROKEN)/done.log,RESET PASS,$(call NETSIM,reset_tb,$(KIT_MODELS), \
	    $(RESET_BROKEN)/done.v $(NETSIM_SRC)/reset_tb.sv)); \
	$(call netsim-expect-failure,$(RESET_BROKEN)/done.log,bist_done unknown)

# ---------------------------------------------------------------- all
netsim: netsim-scan netsim-bist netsim-reset

netsim-negative: netsim-scan-negative netsim-bist-negative netsim-reset-negative

# ================================================================ timed runs
# The same benches with the delays of the final layout at the slow and the
# fast corner, and the cell and SRAM models' timing checks on. A run passes
# only if every cell of the SDF was annotated, timing checks were applied,
# none was violated, and the bench passed.
TIMED_CORNERS     ?= slow fast
TIMED_PARASITICS  ?= $(NETLIST:.v=.spef)
TIMED_CONSTRAINTS ?= $(NETLIST:.v=.sdc)
TIMED_FAULT_MACRO ?= 6
TIMED_OUT         := $(NETSIM_OUT)/timed
SDF_OUT           := $(NETSIM_OUT)/sdf

# ---------------------------------------------------------------- SDF
# One corner a layout session, from the final extraction and the hand-off
# constraints. This target needs the flow of the top makefile. The rules are
# static, so that an SDF left from another layout is never taken when the
# layout's files are missing.
TIMED_SDF = $(SDF_OUT)/narmada_chip_$(1).sdf $(SDF_OUT)/bist_port_$(1).sdf

# The paths of the layout's files, rewritten only when they change, so that
# a switch to an older layout writes its SDF again.
$(SDF_OUT)/inputs: netsim-sdf-paths
	@mkdir -p $(@D)
	@echo "$(abspath $(NETLIST_LAYOUT) $(TIMED_PARASITICS) $(TIMED_CONSTRAINTS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

netsim-sdf-paths:

$(foreach corner,$(TIMED_CORNERS),$(SDF_OUT)/narmada_chip_$(corner).sdf): \
$(SDF_OUT)/narmada_chip_%.sdf: $(NETLIST_LAYOUT) $(TIMED_PARASITICS) $(TIMED_CONSTRAINTS) scripts/write_sdf.tcl \
                               $(SDF_OUT)/inputs
	mkdir -p $(SDF_OUT)
	$(CHECK_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_sdf.tcl SDF_CORNER=$* \
	    SDF_DB=$(abspath $(NETLIST_LAYOUT)) SDF_SPEF=$(abspath $(TIMED_PARASITICS)) \
	    SDF_SDC=$(abspath $(TIMED_CONSTRAINTS)) SDF_FILE=$(abspath $@).part \
	    RUN_LOG_NAME_STEM=write_sdf_$* > $(SDF_OUT)/write_sdf_$*.log 2>&1 || { tail -20 $(SDF_OUT)/write_sdf_$*.log; exit 1; }
	mv $@.part $@

# The macros' Liberty has no arc from the BIST port clock to the read data.
# The SRAM model would keep its own 1 ns there, so that path takes the delays
# of the functional port's clock instead.
$(foreach corner,$(TIMED_CORNERS),$(SDF_OUT)/bist_port_$(corner).sdf): \
$(SDF_OUT)/bist_port_%.sdf: $(SDF_OUT)/narmada_chip_%.sdf $(NETSIM_SRC)/sdf_bist_port.py
	python3 $(NETSIM_SRC)/sdf_bist_port.py --sdf $< --output $@

netsim-sdf: $(foreach corner,$(TIMED_CORNERS),$(call TIMED_SDF,$(corner)))

# $(1) folder, $(2) run name, $(3) top, $(4) corner, $(5) sources and plusargs
TIMED_RUN = $(call netsim-run,$(1)/$(2).log,$(if $(filter scan_tb,$(3)),SCAN,BIST) PASS, \
                $(call NETSIM_TIMED,$(3),$(4),$(call TIMED_SDF,$(4)),$(1)/$(2).tchk,$(KIT_MODELS),$(5)))

# $(1) folder, $(2) run name, $(3) finding: the run must not pass, and must
# end with that finding.
define timed-expect-failure
if grep -q "PASS$$" $(1)/$(2).log && ( $(call netsim-timed-judge,$(1)/$(2).log,$(1)/$(2).tchk) ) > /dev/null; then \
    echo "$(1)/$(2).log: passed, but a failure was expected"; exit 1; fi; \
grep -E -m 3 "$(3)" $(1)/$(2).log || { echo "$(1)/$(2).log: failed without the finding '$(3)'"; exit 1; }; \
echo "$(1)/$(2).log: failed as expected"
endef

# The tester's reset: the clock starts after 50 ns of reset and stops while
# rst_n rises.
TIMED_SCAN_BENCH = $(call SCAN_BENCH,$(1)) +stopped_reset

# ---------------------------------------------------------------- scan shift
# Random fill through every chain with every flop peeked, at each corner.
netsim-timed-scan: $(foreach corner,$(TIMED_CORNERS),netsim-timed-scan-$(corner))

netsim-timed-scan-%: $(call TIMED_SDF,%)
	rm -rf $(TIMED_OUT)/scan-$*
	mkdir -p $(TIMED_OUT)/scan-$*
	@$(call scan-chains,$(TIMED_OUT)/scan-$*)
	$(call scan-table,$(TIMED_OUT)/scan-$*,$(NETLIST)) > /dev/null
	@$(call TIMED_RUN,$(TIMED_OUT)/scan-$*,shift,scan_tb,$*,$(NETLIST) $(call TIMED_SCAN_BENCH,$(TIMED_OUT)/scan-$*)) && \
	$(call netsim-timed-judge,$(TIMED_OUT)/scan-$*/shift.log,$(TIMED_OUT)/scan-$*/shift.tchk)

# ---------------------------------------------------------------- capture
# One capture between a random load and the unload. The response is the
# stream of every strobe, and the timed runs must repeat that of the
# zero-delay run bit for bit.
CAPTURE_REFERENCE := $(TIMED_OUT)/capture-reference

netsim-timed-capture: $(foreach corner,$(TIMED_CORNERS),netsim-timed-capture-$(corner))

$(CAPTURE_REFERENCE)/response.txt: $(NETLIST) $(NETSIM_SRC)/scan_tb.sv $(wildcard $(SCAN_CHAINS))
	rm -rf $(CAPTURE_REFERENCE)
	mkdir -p $(CAPTURE_REFERENCE)
	@$(call scan-chains,$(CAPTURE_REFERENCE))
	$(call scan-table,$(CAPTURE_REFERENCE),$(NETLIST)) > /dev/null
	@$(call netsim-run,$(CAPTURE_REFERENCE)/capture.log,SCAN PASS,$(call NETSIM,scan_tb,$(KIT_MODELS), \
	    $(NETLIST) $(call TIMED_SCAN_BENCH,$(CAPTURE_REFERENCE)) +capture +response=$@.part)) && \
	mv $@.part $@

netsim-timed-capture-%: $(call TIMED_SDF,%) $(CAPTURE_REFERENCE)/response.txt
	rm -rf $(TIMED_OUT)/capture-$*
	mkdir -p $(TIMED_OUT)/capture-$*
	@$(call scan-chains,$(TIMED_OUT)/capture-$*)
	$(call scan-table,$(TIMED_OUT)/capture-$*,$(NETLIST)) > /dev/null
	@$(call TIMED_RUN,$(TIMED_OUT)/capture-$*,capture,scan_tb,$*,$(NETLIST) \
	    $(call TIMED_SCAN_BENCH,$(TIMED_OUT)/capture-$*) +capture +response=$(TIMED_OUT)/capture-$*/response.txt \
	    +reference=$(CAPTURE_REFERENCE)/response.txt) && \
	$(call netsim-timed-judge,$(TIMED_OUT)/capture-$*/capture.log,$(TIMED_OUT)/capture-$*/capture.tchk)

# ---------------------------------------------------------------- memory BIST
# The clean run and the run with a stuck bit in one macro, at 115 MHz.
TIMED_BIST_BENCH = $(NETSIM_SRC)/bist_tb.sv +clock_start_ns=50 +fault_macro=$(TIMED_FAULT_MACRO)

netsim-timed-bist: $(foreach corner,$(TIMED_CORNERS),netsim-timed-bist-$(corner))

netsim-timed-bist-%: $(call TIMED_SDF,%)
	rm -rf $(TIMED_OUT)/bist-$*
	mkdir -p $(TIMED_OUT)/bist-$*
	@$(call TIMED_RUN,$(TIMED_OUT)/bist-$*,bist,bist_tb,$*,$(NETLIST) $(TIMED_BIST_BENCH)) && \
	$(call netsim-timed-judge,$(TIMED_OUT)/bist-$*/bist.log,$(TIMED_OUT)/bist-$*/bist.tchk)

# ---------------------------------------------------------------- runs that must fail
# A strobe at the group's edge, and a clock too fast for each corner. At the
# slow corner a 2 ns clock never reaches the core, because the clock pad's
# 1.3 ns fall swallows every low phase.
TIMED_STROBE_EARLY      ?= 0
TIMED_BIST_FAST_NS_slow ?= 4.0
TIMED_BIST_FAST_NS_fast ?= 2.0

netsim-timed-negative: $(foreach corner,$(TIMED_CORNERS),netsim-timed-negative-$(corner))

netsim-timed-negative-%: $(call TIMED_SDF,%) $(CAPTURE_REFERENCE)/response.txt
	rm -rf $(TIMED_OUT)/negative-$*
	mkdir -p $(TIMED_OUT)/negative-$*
	@$(call scan-chains,$(TIMED_OUT)/negative-$*)
	$(call scan-table,$(TIMED_OUT)/negative-$*,$(NETLIST)) > /dev/null
	@$(call TIMED_RUN,$(TIMED_OUT)/negative-$*,strobe,scan_tb,$*,$(NETLIST) \
	    $(call TIMED_SCAN_BENCH,$(TIMED_OUT)/negative-$*) +strobe_ns=$(TIMED_STROBE_EARLY)); \
	$(call timed-expect-failure,$(TIMED_OUT)/negative-$*,strobe,chain [0-9]: [0-9]+ flops listed.* fits)
	@$(call TIMED_RUN,$(TIMED_OUT)/negative-$*,capture,scan_tb,$*,$(NETLIST) \
	    $(call TIMED_SCAN_BENCH,$(TIMED_OUT)/negative-$*) +capture +strobe_ns=$(TIMED_STROBE_EARLY) \
	    +reference=$(CAPTURE_REFERENCE)/response.txt); \
	$(call timed-expect-failure,$(TIMED_OUT)/negative-$*,capture,bits of the response differ)
	@$(call TIMED_RUN,$(TIMED_OUT)/negative-$*,bist,bist_tb,$*,$(NETLIST) \
	    $(TIMED_BIST_BENCH) +period_ns=$(TIMED_BIST_FAST_NS_$*)); \
	$(call timed-expect-failure,$(TIMED_OUT)/negative-$*,bist,$(NETSIM_VIOLATIONS))

# ---------------------------------------------------------------- all timed runs
# Two runs at a time with make -j 2.
netsim-timed: netsim-timed-scan netsim-timed-capture netsim-timed-bist
