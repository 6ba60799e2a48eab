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
