# ============================================================================
# config.mk : layout flow settings of narmada_chip, by stage
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- design
export DESIGN_NAME         = narmada_chip
export DESIGN_NICKNAME     = narmada
export PLATFORM            = ihp-sg13g2
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# ---------------------------------------------------------------- libraries
# The pad views are added by the platform once a footprint script is given.
# Both corners are repaired, and each names the macros' views.
SRAM_NAMES  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS  = $(PLATFORM_HOME)/$(PLATFORM)/lib

export ADDITIONAL_LEFS       = $(foreach name,$(SRAM_NAMES),$(PLATFORM_HOME)/$(PLATFORM)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS   = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_typ_1p20V_25C.lib)
export CORNERS               = slow fast
export DONT_USE_CELLS        = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ---------------------------------------------------------------- floorplan
export CORE_UTILIZATION      = 53
export FOOTPRINT_TCL         = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/pad_joins.tcl
export DONT_BUFFER_PORTS     = 1
export SKIP_REPORT_METRICS   = 1

# ---------------------------------------------------------------- placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY         = 0.50

# Spare groups are made once the logic is placed, and locked once legalized.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_lock.tcl

# ---------------------------------------------------------------- clock tree
# The hooks build the trunk from the clock pad to the gates at the core
# centre and hang the macros and the clock multiplexers' test inputs on the
# built trees. Repair runs in the second hook, after all of that. Leaves
# drive 8 sinks at most, the kit's fanout limit.
# CTS_BUF_DISTANCE stays unset: at 160 um the tree came out 0.6 ns later and
# up to 27 cells deep.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export HOLD_SLACK_MARGIN      = 0.1

# ---------------------------------------------------------------- global route
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl

# ---------------------------------------------------------------- detailed route and finish
# Fill cells are the plain ones only, because the kit's decap cells break
# rule M1.b. Metal fill goes into the database, where extraction sees it.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export USE_FILL              = 1
# The platform sets FILL_CONFIG after this file is read, so the rules are
# given with override. Metal4 and Metal5 fill keeps 0.45 um to other fill and
# to wires, against the 0.42 um of the kit's rules, because with 0.6 and
# 1.0 um the centre of the core reached only 24.7 and 23.9 % of the 25 %
# that each 800 um window needs on those layers (run r24).
override export FILL_CONFIG  = $(FLOW_DIR)/fill.json
export PRE_DENSITY_FILL_TCL  = $(FLOW_DIR)/fill.tcl
export SEAL_GDS              = $(RESULTS_DIR)/sealring.gds
export ADDITIONAL_GDS        = $(foreach name,$(SRAM_NAMES),$(PLATFORM_HOME)/$(PLATFORM)/gds/$(name).gds)

# The ECO on the routed design restores the hold margin that routing takes.
# It runs before metal fill, whose coupling takes 0.08 ns from the worst
# setup path, and sign-off's extraction reads that path another 0.08 ns
# slower than the flow's (run r11). Setup is therefore repaired to 0.3 ns.
# The forwarded clock's pad is driven by a register, and its net is repaired
# like any other data net, so no clock load pin needs a buffer of its own.
export ECO_SETUP_MARGIN      = 0.3
export ECO_HOLD_MARGIN       = 0.1
export ECO_BUFFER_PINS       =
# A macro output whose farthest load lies over 300 um away (about 45 fF of
# wire, against the pins' limit of 64 fF) gets a buffer beside the pin.
export ECO_MACRO_REACH       = 300
export ECO_BUFFER_CELL       = sg13g2_buf_8
export ECO_LIMIT_MARGIN      = 20
# A repeater of drive 1 or 2 on a late path that drives more routed wire than
# this (um) gets the drive-8 cell. The flow's extraction reads about 0.125 fF
# a micron here (1,522 um took 0.19 pF), so 400 um is about 50 fF.
export ECO_WEAK_WIRE         = 400
