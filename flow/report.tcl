# ============================================================================
# report.tcl : timing, size and routing of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# ---------------------------------------------------------------- parasitics
# Wires are estimated from the placement, or from the global routes once the
# router has run.
if {[string match 5_* $stage]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- reports
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_design_area > $report
report_cell_usage >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Wrote $report"
