# ============================================================================
# route.mk : the layout tool's own check of routed wiring
# ============================================================================

# ---------------------------------------------------------------- wiring
# check_wiring is a command of laypnr's own. It traces each net by metal
# alone and finds opens, dead ends and rings, which the rule check leaves.
CHECK_WIRING = CHECK_DB=$(1) $(LAYOUT) tools/check_wiring.tcl
