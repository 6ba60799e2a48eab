# ============================================================================
# views.mk : hand-off views of the final layout and their checks
# ============================================================================

.PHONY: views views-check check-view-gds check-view-lef check-view-netlists \
        check-view-timing

# The final layout is handed off.
VIEW_FINAL   ?= eco
VIEWS        := build/views
VIEW_CHECKS  := $(VIEWS)/checks
VIEW_LAYOUT  := $(BUILD)/results/ihp-sg13g2/narmada/$(VIEW_FINAL)
VIEW_DB      := $(VIEW_LAYOUT)/6_final.odb
VIEW_CORNERS := slow typ fast

# ---------------------------------------------------------------- kit views by corner
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
SRAM_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
corner-libs     = $(addprefix $(PLATFORM_DIR)/lib/,sg13g2_stdcell_$(1).lib sg13g2_io_$(2).lib \
                  $(SRAM_MACROS:%=%_$(3).lib))
VIEW_LIBS_slow  = $(call corner-libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEW_LIBS_typ   = $(call corner-libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEW_LIBS_fast  = $(call corner-libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
VIEW_LEFS       = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef \
                  bondpad_70x70.lef $(SRAM_MACROS:%=%.lef))

VIEW_FILES := $(VIEWS)/narmada_chip.gds $(VIEWS)/narmada_chip.lef \
              $(VIEWS)/narmada_chip.v $(VIEWS)/narmada_chip_physical.v \
              $(VIEW_CORNERS:%=$(VIEWS)/narmada_chip_%.lib) \
              $(VIEWS)/narmada_chip_slow.spef $(VIEWS)/narmada_chip_fast.spef \
              $(MODES:%=$(VIEWS)/narmada_chip_%.sdc)

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# ---------------------------------------------------------------- GDS and parasitics
# The final GDS and SPEF are named in the recipes and not as prerequisites,
# because make would otherwise rebuild the GDS whenever its finishing scripts
# are newer than the layout. The kit's extraction rules hold one model, so
# the final report's extraction serves the slow and the fast corner alike.
$(VIEWS)/narmada_chip.gds: FORCE
	mkdir -p $(@D)
	cmp -s $(VIEW_LAYOUT)/6_final.gds $@ || cp $(VIEW_LAYOUT)/6_final.gds $@

$(VIEWS)/narmada_chip_slow.spef $(VIEWS)/narmada_chip_fast.spef: FORCE
	mkdir -p $(@D)
	cmp -s $(VIEW_LAYOUT)/6_final.spef $@ || cp $(VIEW_LAYOUT)/6_final.spef $@

# ---------------------------------------------------------------- netlists and abstract
$(VIEWS)/narmada_chip.lef $(VIEWS)/narmada_chip.v $(VIEWS)/narmada_chip_physical.v \
$(VIEW_CHECKS)/layout.tsv &: $(VIEW_DB) scripts/views_layout.tcl
	mkdir -p $(VIEW_CHECKS)
	VIEW_DB=$(VIEW_DB) VIEWS=$(VIEWS) VIEW_MANIFEST=$(VIEW_CHECKS)/layout.tsv \
	    $(LAYOUT) scripts/views_layout.tcl

# ---------------------------------------------------------------- timing models
# One session for each corner, in functional mode.
$(VIEWS)/narmada_chip_%.lib $(VIEW_CHECKS)/flat_%.tsv: $(VIEW_DB) constraints/func.sdc scripts/views_timing.tcl
	mkdir -p $(VIEW_CHECKS)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$(VIEW_DB) VIEW_SDC=constraints/func.sdc \
	    VIEW_SPEF=$(VIEW_LAYOUT)/6_final.spef VIEW_MODEL=$(VIEWS)/narmada_chip_$*.lib \
	    VIEW_REFERENCE=$(VIEW_CHECKS)/flat_$*.tsv $(LAYOUT) scripts/views_timing.tcl

# ---------------------------------------------------------------- constraints by mode
$(VIEWS)/narmada_chip_%.sdc: constraints/%.sdc constraints/func.sdc $(VIEW_DB) scripts/views_sdc.tcl
	mkdir -p $(@D)
	VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_DB=$(VIEW_DB) VIEW_MODE_SDC=$< VIEW_OUTPUT=$@ \
	    $(LAYOUT) scripts/views_sdc.tcl

# ---------------------------------------------------------------- checks
# Each check runs to its end, and the target fails if any of them failed.
# The inputs of a check can be given on the command line, to see it fail on
# a bad one.
VIEW_CHECK_STEPS := check-view-gds check-view-lef check-view-netlists check-view-timing

views-check: views
	@failed=""; \
	for check in $(VIEW_CHECK_STEPS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

VIEW_MANIFEST ?= $(VIEW_CHECKS)/layout.tsv

# The GDS must be the file that sign-off judges, with the seal ring, the fill
# and the bond pads of the layout.
VIEW_SIGNOFF = signoff/narmada$(if $(filter-out eco,$(VIEW_FINAL)),_$(VIEW_FINAL)).toml
SIGNOFF_GDS  = $(shell sed -n '/^\[files\]/,/^\[/ s/^gds *= *"\(.*\)"/\1/p' $(VIEW_SIGNOFF))
VIEW_GDS   ?= $(VIEWS)/narmada_chip.gds

check-view-gds:
	cmp $(SIGNOFF_GDS) $(VIEW_GDS)
	$(KLAYOUT) -r scripts/check_views_gds.py -rd input=$(abspath $(VIEW_GDS)) \
	    -rd manifest=$(abspath $(VIEW_MANIFEST))

# Outline, bond pads as pins, and obstructions of the abstract.
VIEW_ABSTRACT ?= $(VIEWS)/narmada_chip.lef

check-view-lef:
	VIEW_TECH_LEF=$(firstword $(VIEW_LEFS)) VIEW_ABSTRACT=$(VIEW_ABSTRACT) VIEW_MANIFEST=$(VIEW_MANIFEST) \
	    $(LAYOUT) scripts/check_views_lef.tcl

# Both netlists on the kit's views. The one without physical-only cells also
# takes the parasitics of both corners and the constraints of every mode.
VIEW_NETLIST  ?= $(VIEWS)/narmada_chip.v
VIEW_PHYSICAL ?= $(VIEWS)/narmada_chip_physical.v
VIEW_SPEFS    ?= $(VIEWS)/narmada_chip_slow.spef $(VIEWS)/narmada_chip_fast.spef
VIEW_SDCS     ?= $(MODES:%=$(VIEWS)/narmada_chip_%.sdc)

check-view-netlists:
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS= VIEW_NETLIST=$(VIEW_PHYSICAL) VIEW_CELLS=all \
	    VIEW_MANIFEST=$(VIEW_MANIFEST) VIEW_SPEFS= VIEW_SDCS= $(LAYOUT) scripts/check_views_netlist.tcl
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_NETLIST=$(VIEW_NETLIST) VIEW_CELLS=logic \
	    VIEW_MANIFEST=$(VIEW_MANIFEST) VIEW_SPEFS="$(VIEW_SPEFS)" VIEW_SDCS="$(VIEW_SDCS)" \
	    VIEW_OUT=$(VIEW_CHECKS) $(LAYOUT) scripts/check_views_netlist.tcl

# Each model on a board, against flat timing of the chip at its corner.
check-view-timing: $(VIEW_CORNERS:%=check-view-timing-%)

check-view-timing-%: VIEW_MODEL = $(VIEWS)/narmada_chip_$*.lib

check-view-timing-%:
	VIEW_MODEL=$(VIEW_MODEL) VIEW_REFERENCE=$(VIEW_CHECKS)/flat_$*.tsv \
	    VIEW_SDC=$(VIEWS)/narmada_chip_func.sdc VIEW_OUT=$(VIEW_CHECKS) $(LAYOUT) scripts/check_views_timing.tcl
