# ============================================================================
# equiv.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

EQUIV_EXE      = /usr/local/bin/eqcheck
EQUIV_VERSION  = $(shell $(EQUIV_EXE) --version)

# ---------------------------------------------------------------- netlists
# The whole placed netlist is kept beside the check. The copies that the
# checker reads have no bond, corner, filler or supply pads.
EQUIV_NETLISTS = { NETLIST_DB=$(RESULTS)/1_synth.odb NETLIST_COPY=$(EQUIV_INPUTS)/synthesis.v \
                       $(LAYOUT) tools/equiv_netlist.tcl \
                   && NETLIST_DB=$(PLACED_DB) NETLIST_FILE=$(EQUIV)/narmada_chip.v \
                       NETLIST_COPY=$(EQUIV_INPUTS)/placed.v $(LAYOUT) tools/equiv_netlist.tcl; \
                 } > $(EQUIV)/netlists.log 2>&1 || (tail -20 $(EQUIV)/netlists.log; exit 1)

# ---------------------------------------------------------------- reference
# The pads are read as wires in every design, so the kit's pad views stay out
# of the libraries.
EQUIV_LIBERTY  = $(foreach name,sg13g2_stdcell \
                     RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
                     $(realpath $(PLATFORM_DIR)/lib/$(name)_slow_1p08V_125C.lib))

EQUIV_REFERENCE = cp tools/equiv_pads.v $(EQUIV_INPUTS)/pads.v && \
                 $(SYNTHESIS_EXE) ref --top narmada_chip $(addprefix --lib ,$(EQUIV_LIBERTY)) \
                     -o $(EQUIV_INPUTS)/reference.v --findings $(EQUIV)/reference.findings \
                     $(EQUIV_INPUTS)/pads.v $(RTL) > $(EQUIV)/reference.log 2>&1 \
                 || (tail -20 $(EQUIV)/reference.log; exit 1)

# ---------------------------------------------------------------- jobs
# The RTL is proved against the synthesized netlist, and that netlist against
# the placed one. A single job from the RTL to the placed netlist found no
# relation between the registers in 10 to 20 minutes, while the two jobs
# together take about two.
comma := ,
empty :=
space := $(empty) $(empty)

EQUIV_JOBS     = cp tools/equiv_scan.lec $(EQUIV_INPUTS)/scan.lec && \
                 for job in synthesis layout; do \
                     sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY:%='%')))|" \
                         -e "s|@THREADS@|$(THREADS)|" tools/equiv_$$job.yaml.in \
                         > $(EQUIV_INPUTS)/$$job.yaml || exit 1; \
                 done

EQUIV_FILES    = $(addprefix $(EQUIV_INPUTS)/,reference.v reference.v.boxes synthesis.v placed.v \
                     pads.v scan.lec synthesis.yaml layout.yaml)

# ---------------------------------------------------------------- check
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder behind the build link with its inputs one below.
# Exit 0 alone is a proof, and 2 (no answer) fails like 1.
EQUIV_CHECK    = cd -P $(EQUIV) && for job in synthesis layout; do \
                     $(EQUIV_EXE) --config inputs/$$job.yaml > $$job.out 2>&1; status=$$?; \
                     grep -h "Verdict" $$job.out | sed "s/.*Verdict:/$$job:/" | cut -c1-400; \
                     if [ $$status -ne 0 ]; then \
                         grep -h "diagnosis" $$job.out | sed "s/.*diagnosis:/   /" | cut -c1-400; \
                         exit $$status; \
                     fi; \
                 done
