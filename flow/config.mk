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
export DONT_BUFFER_PORTS     = 1
export SKIP_REPORT_METRICS   = 1

# ---------------------------------------------------------------- placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY         = 0.50

# ---------------------------------------------------------------- clock tree
export CTS_CLUSTER_SIZE      = 8
export HOLD_SLACK_MARGIN     = 0.1

# ---------------------------------------------------------------- global route
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
