# ============================================================================
# ci_check.tcl : constraints and supplies of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set faults 0

# ---------------------------------------------------------------- names
# Every query of the constraints must find something, unless it says -quiet.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ${query}_as_given
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_as_given {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(PROJECT_DIR)/constraints/$::env(CHECK_MODE).sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ${query}_as_given $query
}
foreach query $unmatched {
    puts "FAULT $::env(CHECK_MODE): $query matches nothing"
    incr faults
}

# ---------------------------------------------------------------- endpoints
# The timer lists endpoints that only a set_max_delay times, and the forwarded
# clock's port, as unconstrained. Those are passed over here.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set listing [file join $::env(REPORTS_DIR) ci_$::env(CHECK_MODE)_setup.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set lines [split [read $channel] "\n"]
close $channel
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
foreach line $lines {
    if {![regexp {^  (\S+)$} $line -> name] || $name in $sources} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![string match "*No paths*" [report_checks -to $pin -format slack_only]]} {
        continue
    }
    puts "FAULT $::env(CHECK_MODE): unconstrained endpoint $name"
    incr faults
}

# ---------------------------------------------------------------- supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr faults
        }
    }
}
# Cells are not on their rows yet, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAULT supply net $net: $message"
        incr faults
    }
}

# ---------------------------------------------------------------- verdict
if {$faults} {
    puts "Check of $::env(CHECK_STAGE) in mode $::env(CHECK_MODE) failed: $faults faults"
    exit 1
}
puts "Check of $::env(CHECK_STAGE) in mode $::env(CHECK_MODE) passed"
