# ============================================================================
# eco_settings.tcl : layout tool settings of the routed-design ECO
# ============================================================================

# The tool's setup repair weighs area against period and stops where a step
# costs more area than the slack is worth at placement. On the routed design
# the area is already paid for, and the last macro read paths want slack in
# hand for sign-off's extraction, so each step is priced far lower.
set_opt_config -area_per_period 20
