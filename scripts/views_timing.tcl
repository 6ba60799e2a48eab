# ============================================================================
# views_timing.tcl : Liberty model of the chip at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_SDC)

# A driving cell in the constraints would be counted into every arc of the
# model, and the next level adds its own.
set channel [open $constraints]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $text]} {
    error "$constraints sets a driving cell, which the model would count twice"
}

# ---------------------------------------------------------------- one corner
# Each corner has a session of its own. With several corners loaded, the
# fast model would take the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_sdc $constraints
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# ---------------------------------------------------------------- model
write_timing_model -library_name narmada_chip_$corner -cell_name narmada_chip $::env(VIEW_MODEL)

# ---------------------------------------------------------------- flat reference
# Slack of the sample port inputs, and arrival at drive and status outputs
# from the clk edge that launches them, for the check of the model.
set inputs  {smp_data[0] smp_data[15] smp_valid}
set outputs {drv_data[0] drv_data[15] drv_valid sts_lock bist_done}

set channel [open $::env(VIEW_REFERENCE) w]
foreach port $inputs {
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
        set clock [get_name [get_property $path startpoint_clock]]
        puts $channel [format "%s\t%s_slack\t%s\t%.4f" $port $check $clock [get_property $path slack]]
    }
}
foreach port $outputs {
    foreach delay {max min} {
        set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
        puts $channel [format "%s\t%s_arrival\tclk\t%.4f" $port $delay [get_property $path arrival]]
    }
}
close $channel

puts [format "Flat timing at the %s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
