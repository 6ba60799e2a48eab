# ============================================================================
# check_test_timing.tcl : slack of one mode at one corner
# ============================================================================

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set check  [dict get {fast min slow max} $corner]

# ---------------------------------------------------------------- one corner
# Only the corner that is checked is loaded, so every figure is its own.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CHECK_DB)
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- parasitics
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} elseif {[string match 5_* [file tail $::env(CHECK_DB)]]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- reports
set report [file join $::env(REPORTS_DIR) test_timing_${mode}_$corner.rpt]
set channel [open $report w]
puts $channel "mode $mode, corner $corner, [file tail $::env(CHECK_DB)]"
close $channel
report_worst_slack -$check >> $report
report_tns -$check >> $report
report_checks -path_delay $check -group_path_count 5 -format end >> $report
report_checks -path_delay $check -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ---------------------------------------------------------------- scan enable
# The test modes hold the scan enable, so its slew counts in func alone.
if {$mode eq "func"} {
    set worst 0.0
    foreach pin [get_pins */SCE] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "Scan enable: worst slew %.3f ns at %s" $worst $where]
}

# ---------------------------------------------------------------- links between groups
# Each link from one group into another gets the stagger as margin in shift,
# and its slack is listed from the stitch's chain list.
# The stitch writes the chain list beside the base layout, which the ECO
# variant leaves as it is.
set listing [file join [file dirname $::env(CHECK_DB)] scan_chains.tsv]
if {![file exists $listing]} {
    set listing [file join [file dirname [file dirname $::env(CHECK_DB)]] base scan_chains.tsv]
}
if {$mode eq "shift"} {
    set channel [open $listing]
    set previous ""
    set links 0
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\d+)\t(\d+)\t(\S+)\t(\d)$} $line -> chain position flop group]} {
            continue
        }
        if {$previous ne "" && [lindex $previous 0] == $chain && [lindex $previous 2] != $group} {
            set pin [get_pins "$flop/SCD"]
            set slack [get_property $pin slack_$check]
            puts [format "Chain %d link %d->%d into %s: %s slack %.3f ns" $chain [lindex $previous 2] $group \
                $flop [dict get {min hold max setup} $check] $slack]
            incr links
        }
        set previous [list $chain $position $group]
    }
    close $channel
    if {!$links} {
        error "no link between groups read from $listing"
    }
}

# ---------------------------------------------------------------- verdict
set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
puts [format "Worst %s slack in %s at the %s corner: %.3f ns" \
    [dict get {min hold max setup} $check] $mode $corner $slack]
puts "Wrote $report"
if {$slack < 0} {
    puts "Timing check failed"
    exit 1
}
puts "Timing check passed"
