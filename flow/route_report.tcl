# ============================================================================
# route_report.tcl : extracted timing and rule checks of a routed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set report $::env(REPORTS_DIR)/${stage}_check.rpt

# ---------------------------------------------------------------- rule checks
# The checker runs before extraction, which drops the router's patches.
set drc_report $::env(REPORTS_DIR)/${stage}_check_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log]

# ---------------------------------------------------------------- parasitics
set_propagated_clock [all_clocks]
# Each corner reads the extracted file, so that the fast one does not take
# the slow one's wires.
set spef $::env(RESULTS_DIR)/${stage}.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- reports
set channel [open $report w]
puts $channel "router markers   $markers"
puts $channel "antenna faults   $antennas"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Wrote $report"
