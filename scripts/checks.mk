# ============================================================================
# checks.mk : IR drop, utilization and pin list of the layout
# ============================================================================

.PHONY: ir-shift ir-maps utilization pin-list shift-toggles

CHECKS        := $(FINAL_OUT)/checks
CHECK_LAYOUT  ?= $(BUILD)/results/ihp-sg13g2/narmada/$(FINAL)
CHECK_DB      := $(CHECK_LAYOUT)/6_final.odb

# ---------------------------------------------------------------- IR drop
# Static drop at the typical corner, with the scan simulation's activity of
# the final netlist. The word stand-in in place of the file selects the
# estimated scan activity of the script instead.
SHIFT_ACTIVITY ?= $(FINAL_OUT)/netsim/shift/shift.saif
SHIFT_SCOPE    ?= scan_tb/dut
IR_LIMIT_MV    ?= 19.2

# A grid is judged before routing on a placed or globally routed database,
# with IR_PARASITICS=estimate in place of the extracted file.
IR_DB          ?= $(CHECK_DB)
IR_PARASITICS  ?= $(CHECK_LAYOUT)/6_final.spef

TYPICAL_LIBS   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

ir-shift: $(filter-out stand-in,$(SHIFT_ACTIVITY)) $(IR_DB) $(filter-out estimate,$(IR_PARASITICS))
	IR_DB=$(IR_DB) IR_SPEF=$(IR_PARASITICS) IR_SDC=constraints/shift.sdc \
	    IR_LIBS="$(TYPICAL_LIBS)" IR_ACTIVITY=$(SHIFT_ACTIVITY) IR_SCOPE=$(SHIFT_SCOPE) \
	    IR_MODE=shift IR_LIMIT_MV=$(IR_LIMIT_MV) IR_OUT=$(CHECKS)/ir_shift \
	    IR_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(LAYOUT) scripts/shift_ir.tcl

# ---------------------------------------------------------------- shift toggles
# Q toggles of the scan flops of each stagger group in the random-fill shift
# window of the scan simulation, each group held within 5 % of a quarter.
SHIFT_CHAINS ?= $(FINAL_OUT)/netsim/scan/chains.tsv

shift-toggles: $(SHIFT_ACTIVITY) $(SHIFT_CHAINS)
	mkdir -p $(CHECKS)
	python3 scripts/shift_toggles.py --chains $(SHIFT_CHAINS) --saif $(SHIFT_ACTIVITY) \
	    > $(CHECKS)/shift_toggles.txt; status=$$?; cat $(CHECKS)/shift_toggles.txt; exit $$status

# ---------------------------------------------------------------- IR drop maps
# Pin voltages of the sign-off command's functional workload and of the shift
# check above, each rail drawn over the core outline fixed at RTL freeze. All
# four maps share one colour scale, which a map raises to its own worst drop
# where that is higher. IR_MAPS=doc/img renews the pictures of the documents,
# and IR_MAP_RUN names the run in their titles.
IR_MAPS         ?= $(CHECKS)/ir_maps
IR_MAP_SIGNOFF  ?= build/signoff/narmada$(if $(filter-out eco,$(FINAL)),_$(FINAL))/ir
IR_MAP_SHIFT    ?= $(CHECKS)/ir_shift
IR_MAP_SCALE_MV ?= 5
IR_MAP_RUN      ?=
CORE_AREA       := 400.32,400.68,3600.00,2574.18

IR_MAP = python3 scripts/ir_map.py --area $(CORE_AREA) --scale-mv $(IR_MAP_SCALE_MV)

ir-maps:
	mkdir -p $(IR_MAPS)
	for net in VDD VSS; do \
	    lower=$$(echo $$net | tr A-Z a-z); \
	    $(IR_MAP) $(IR_MAP_SIGNOFF)/$$net.voltage.csv --net $$net -o $(IR_MAPS)/ir_func_$$lower.png \
	        --title "$$net, functional workload$(if $(IR_MAP_RUN), (run $(IR_MAP_RUN)))" || exit 1; \
	    $(IR_MAP) $(IR_MAP_SHIFT)/voltage_$$net.csv --net $$net -o $(IR_MAPS)/ir_shift_$$lower.png \
	        --title "$$net, shift with random fill$(if $(IR_MAP_RUN), (run $(IR_MAP_RUN)))" || exit 1; \
	done

# ---------------------------------------------------------------- utilization
# Cells and macros over the core of the routed design, against the 53 %
# fixed at RTL freeze.
UTILIZATION_TARGET ?= 53.0

utilization: $(CHECK_DB)
	UTILIZATION_DB=$(CHECK_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) $(LAYOUT) scripts/utilization.tcl

# ---------------------------------------------------------------- pin list
# Pads of the routed design against the pin list of the interface document.
PIN_LIST_DOC ?= doc/interface.rst

pin-list: $(CHECK_DB) $(PIN_LIST_DOC)
	PIN_LIST_DB=$(CHECK_DB) PIN_LIST_DOC=$(PIN_LIST_DOC) $(LAYOUT) scripts/pin_list.tcl

# The pads of the routed design as a table, which is committed.
.PHONY: pin-list-doc
pin-list-doc: $(CHECK_DB)
	PIN_LIST_DB=$(CHECK_DB) PIN_LIST_RST=doc/pin_list.rst $(LAYOUT) scripts/write_pin_list.tcl

# ---------------------------------------------------------------- signal layers
# Signal wiring of the final DEF on Metal1 to Metal5, the top metals being
# the grid's. A signal pin above Metal5 must lie on a pad or bond pad, and a
# signal's special wire there must join an I/O cell to its bond pad in the
# gap between them. The negative runs move one Metal5 wire of a signal net to
# TopMetal1, and one such join 100 um along the edge, in copies of the DEF,
# and must see the check fail each time.
.PHONY: signal-layers signal-layers-negative
SIGNAL_LAYERS = python3 scripts/check_signal_layers.py --top-layer Metal5 \
                --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SIGNAL_DEF    = $(CHECK_LAYOUT)/6_final.def

signal-layers:
	$(SIGNAL_LAYERS) $(SIGNAL_DEF)

signal-layers-negative:
	mkdir -p $(CHECKS)
	awk '/^NETS / { nets = 1 } nets && !moved && / NEW Metal5 / { sub(/ NEW Metal5 /, " NEW TopMetal1 "); moved = 1 } \
	    { print } END { if (!moved) exit 1 }' $(SIGNAL_DEF) > $(CHECKS)/moved_wire.def
	! $(SIGNAL_LAYERS) $(CHECKS)/moved_wire.def
	awk '/^    - / { net = $$2 } \
	    !moved && net !~ /^(VDD|VSS|IOVDD|IOVSS)$$/ && /TopMetal1 [0-9]+ \+ SHAPE IOWIRE/ { \
	    match($$0, /\( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ -?[0-9]+ \)/); split(substr($$0, RSTART, RLENGTH), p, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " p[2] " " p[3] + 100000 " ) ( " p[6] " " p[7] + 100000 " )" substr($$0, RSTART + RLENGTH); \
	    moved = 1 } { print } END { if (!moved) exit 1 }' $(SIGNAL_DEF) > $(CHECKS)/moved_wire.def
	! $(SIGNAL_LAYERS) $(CHECKS)/moved_wire.def
	rm $(CHECKS)/moved_wire.def

# ---------------------------------------------------------------- pad ring DRC
# The kit's main and maximal decks on the pad ring, the seal ring and the
# supply rings, cut from the final GDS down to 30 um inside the core. The
# sign-off drc check reads no cut inside the I/O cells, and leaves out the
# recommended rules and, on a design of this size, the maximal deck, so pads
# that abut and the top metal rings are judged here. Markers at the cut and
# inside the core are left out. The decks also judge each I/O cell alone,
# and a marker that the cell gives by itself is counted as the cell's own.
.PHONY: pad-ring-drc pad-ring-drc-negative tm2-wide-space tm2-wide-space-negative
PAD_RING      := $(CHECKS)/pad_ring
PAD_RING_GDS  ?= $(CHECK_LAYOUT)/6_final.gds
KIT_DRC       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
IO_LIBRARIES  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# deck, layout, report, threads, folder (the pad ring's by default)
pad-ring-deck = (cd $(or $(5),$(PAD_RING)) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -b -r $(1) \
    -rd input=$(2).gds -rd topcell=narmada_chip -rd report=$(3).lyrdb -rd log=$(3).log \
    -rd threads=$(4) > $(3).out 2>&1)

pad-ring-drc: $(PAD_RING_GDS)
	rm -rf $(PAD_RING)
	mkdir -p $(PAD_RING)
	python3 scripts/pad_ring_cut.py $< $(CORE_AREA) 30 $(PAD_RING)/ring.gds > $(PAD_RING)/boxes.txt
	python3 scripts/pad_ring_cells.py $< $(PAD_RING)/cells.gds $(IO_LIBRARIES) > $(PAD_RING)/cells.txt
	$(call pad-ring-deck,$(KIT_DRC)/ihp-sg13g2.drc,ring,ring_main,$(THREADS)) & ring_main=$$!; \
	$(call pad-ring-deck,$(KIT_DRC)/rule_decks/sg13g2_maximal.drc,ring,ring_maximal,2) & ring_maximal=$$!; \
	$(call pad-ring-deck,$(KIT_DRC)/ihp-sg13g2.drc,cells,cells_main,1) & cells_main=$$!; \
	$(call pad-ring-deck,$(KIT_DRC)/rule_decks/sg13g2_maximal.drc,cells,cells_maximal,1) & cells_maximal=$$!; \
	failed=0; for run in $$ring_main $$ring_maximal $$cells_main $$cells_maximal; do wait $$run || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 3 $(PAD_RING)/*.out; exit 1; fi
	python3 scripts/pad_ring_markers.py --boxes $(PAD_RING)/boxes.txt --core $(CORE_AREA) \
	    --layout $(PAD_RING)/ring.gds --cells $(PAD_RING)/cells.txt \
	    --cell-reports $(PAD_RING)/cells_main.lyrdb $(PAD_RING)/cells_maximal.lyrdb \
	    --ring-reports $(PAD_RING)/ring_main.lyrdb $(PAD_RING)/ring_maximal.lyrdb > $(PAD_RING)/markers.txt; \
	    status=$$?; cat $(PAD_RING)/markers.txt; exit $$status

# The negative run abuts the first IOVSS pad on its IOVDD pad in a copy of
# the GDS, runs the main deck on its pad ring, and must see Cnt.b there. It
# takes the cells' own markers from pad-ring-drc.
PAD_RING_NEGATIVE := $(CHECKS)/pad_ring_negative

pad-ring-drc-negative: $(PAD_RING_GDS)
	test -f $(PAD_RING)/cells_main.lyrdb -a -f $(PAD_RING)/cells_maximal.lyrdb
	rm -rf $(PAD_RING_NEGATIVE)
	mkdir -p $(PAD_RING_NEGATIVE)
	python3 scripts/pad_ring_abut.py $< $(PAD_RING_NEGATIVE)/abut.gds
	python3 scripts/pad_ring_cut.py $(PAD_RING_NEGATIVE)/abut.gds $(CORE_AREA) 30 $(PAD_RING_NEGATIVE)/ring.gds \
	    > $(PAD_RING_NEGATIVE)/boxes.txt
	$(call pad-ring-deck,$(KIT_DRC)/ihp-sg13g2.drc,ring,ring_main,$(THREADS),$(PAD_RING_NEGATIVE))
	python3 scripts/pad_ring_markers.py --boxes $(PAD_RING_NEGATIVE)/boxes.txt --core $(CORE_AREA) \
	    --layout $(PAD_RING_NEGATIVE)/ring.gds --cells $(PAD_RING)/cells.txt \
	    --cell-reports $(PAD_RING)/cells_main.lyrdb $(PAD_RING)/cells_maximal.lyrdb \
	    --ring-reports $(PAD_RING_NEGATIVE)/ring_main.lyrdb > $(PAD_RING_NEGATIVE)/markers.txt; \
	    status=$$?; tail -n 1 $(PAD_RING_NEGATIVE)/markers.txt; test $$status -eq 1
	grep -q '^FAULT Cnt.b at (400.0' $(PAD_RING_NEGATIVE)/markers.txt
	rm $(PAD_RING_NEGATIVE)/abut.gds

# The kit's TM2.bR reports nothing with the KLayout of this flow, so the
# whole GDS is held to it by an own measure of TopMetal2. The negative run
# adds two lines 3 um apart between two straps of a copy and must fail.
TM2_WIDE_SPACE = python3 scripts/check_tm2_wide_space.py

tm2-wide-space: $(PAD_RING_GDS)
	$(TM2_WIDE_SPACE) $<

tm2-wide-space-negative: $(PAD_RING_GDS)
	mkdir -p $(CHECKS)
	python3 -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    shapes = layout.top_cell().shapes(layout.layer(134, 0)); \
	    [shapes.insert(db.DBox(2000.0, y, 2060.0, y + 6.0)) for y in (1172.0, 1181.0)]; \
	    layout.write(sys.argv[2])" $< $(CHECKS)/tm2_pair.gds
	$(TM2_WIDE_SPACE) $(CHECKS)/tm2_pair.gds | grep -q 'FAULT TM2.bR at (2030.000, 1179.500) um'
	rm $(CHECKS)/tm2_pair.gds
