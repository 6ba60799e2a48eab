# ============================================================================
# netsim.mk : simulator command lines of the netlist simulations
# ============================================================================

# ---------------------------------------------------------------- simulator
# poppy runs the chip in four states. The kit's cell models are read without
# their specify blocks, so every cell is a zero-delay gate, and FUNCTIONAL
# selects the behavioural core of the SRAM models.
NETSIM_EXE      = /usr/local/bin/poppy
NETSIM_VERSION  = $(shell $(NETSIM_EXE) --version)
NETSIM_THREADS ?= 4

# $(1) top, $(2) model files, $(3) sources and plusargs
NETSIM = $(NETSIM_EXE) sim --threads $(NETSIM_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
         $(foreach model,$(2),-v $(model)) --top $(1) $(3)

# ---------------------------------------------------------------- options
NETSIM_INCLUDE  = -I $(1)

# Net activity of the instance $(2) (a dotted path) into the SAIF $(1), from
# $(3) ns to the end of the run. The start is given in ticks of 1 ps, the
# precision of the benches. poppy lists the nets of the chip but does not
# descend into the kit's cells, which are marked as cells in their models.
NETSIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)000

# ---------------------------------------------------------------- timed runs
# The models keep their specify blocks, and FUNCTIONAL stays undefined, so
# that the SRAM models check their pins too. Negative limits of the SDF act
# through the models' delayed inputs, and a violation sets the cell's output
# unknown through its notifier. A run stops shortly after its first
# violations.
NETSIM_TCHK_LIMIT ?= 20
NETSIM_SDF_VALUE   = $(if $(filter fast,$(1)),min,max)

# $(1) top, $(2) corner, $(3) SDF files, $(4) violation report, $(5) model
# files, $(6) sources and plusargs
NETSIM_TIMED = $(NETSIM_EXE) sim --threads $(NETSIM_THREADS) --timescale 1ns/1ps -neg_tchk -tchk_xgen \
               $(foreach file,$(3),-sdf $(call NETSIM_SDF_VALUE,$(2)):$(1).dut=$(file)) \
               -tchk_report $(4) -tchk_report_limit $(NETSIM_TCHK_LIMIT) \
               $(foreach model,$(5),-v $(model)) --top $(1) $(6)

# $(1) log, $(2) violation report. Every annotation line must show all cells
# of its SDF matched, all its timing checks applied and no parse error, and
# one of them timing checks at all. The summary of the checks must count no
# violation. poppy exits with 0 after violations, also with --violations
# error, so its summary line is read. The first rows of the report are shown.
define netsim-timed-judge
grep -E "^\[sdf\]" $(1) | sed -E "s/; /\n    /g" | cut -c1-200; \
grep -E "^\[tchk\]" $(1); \
head -6 $(2) 2>/dev/null | cut -f1,2,4,7,8 | cut -c1-200; \
grep -q "^\[sdf\]" $(1) || { echo "$(1): no SDF annotated"; exit 1; }; \
! grep -E "^\[sdf\]" $(1) | grep -Evq "cells ([0-9]+)/\1 matched \(0 not found" || { echo "$(1): SDF cells not found"; exit 1; }; \
! grep -E "^\[sdf\]" $(1) | grep -Evq "TIMINGCHECK ([0-9]+) \(\1 applied\).*parse errors 0" || { echo "$(1): SDF not read completely"; exit 1; }; \
grep -Eq "^\[sdf\] .*TIMINGCHECK [1-9]" $(1) || { echo "$(1): no timing check annotated"; exit 1; }; \
grep -Eq "^\[tchk\] timing checks \(notifier x-injection ON" $(1) || { echo "$(1): timing checks did not run"; exit 1; }; \
grep -Eq "^\[tchk\] .*: 0 violation" $(1) || { echo "$(1): timing checks violated"; exit 1; }
endef

# The finding of a run that the timing checks fail
NETSIM_VIOLATIONS = ^\[tchk\] .*: [1-9][0-9]* violation
