# ============================================================================
# clock_report.tcl : clock insertion, skew and hold buffer share
# ============================================================================

# ---------------------------------------------------------------- limits
# Insertion and skew in ns, hold buffers in percent of the cell area.
set insertion_limit 3.5
set skew_limit      0.6
set hold_limit      10.0
set faults 0

proc fault {text} {
    global faults
    incr faults
    puts "FAULT $text"
}

# ---------------------------------------------------------------- design
# The slow corner's libraries alone are read, so every arrival is a
# slow-corner one. Derates are taken off the clock paths, so that the figures
# are those of the tree itself.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- parasitics
# Routed wires are extracted. Otherwise the global routes, or failing those the
# placement, give the estimate.
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}

# Extracted wires reach the timer only through a SPEF file, which is written
# once and read again for each mode.
if {$wired} {
    set spef [file tempfile spef_file .spef]
    close $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
}

proc load_parasitics {} {
    global wired guided spef_file
    if {$wired} {
        read_spef $spef_file
        return extracted
    } elseif {$guided} {
        estimate_parasitics -global_routing
        return "global routes"
    }
    estimate_parasitics -placement
    return placement
}

# ---------------------------------------------------------------- clocks
# Sinks are the clock pins of registers and macros. Each clock's insertion is
# counted from its rising edge at the pad, through every gate and generated
# clock on the way.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}

# An arrival at a pin is the latest of any kind, so a select or enable that
# reaches a clock path would pass for the clock. The clock multiplexers'
# select is the test_mode pin, which the shift constraints hold at 1, and
# functional mode holds it at 0 here.
proc judge_mode {mode judged} {
    global constraints insertion_limit skew_limit macro_names
    read_sdc [file join $constraints $mode.sdc]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports test_mode]
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set source [load_parasitics]

    # A leaf net that carries no wire load means that the timer saw no
    # parasitics, and every figure below would be too small.
    set leaf [get_nets -of_objects [lindex [all_registers -clock_pins] 0]]
    if {[get_property $leaf wire_capacitance] <= 0.0} {
        fault "$mode: clock net [get_full_name $leaf] has no wire load, so no parasitics reached the timer"
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set rise($name) [expr {[lindex [$clock waveform] 0] * 1e9}]
        set arrivals($name) {}
        set macros($name) 0
    }
    set unclocked {}
    set spare_flops 0
    set clocked_macros {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        set cell [get_name [get_cells -of_objects $pin]]
        if {![llength $clocks]} {
            # Spare flops have their clock pin tied low until an ECO uses them.
            if {[string match spare_* $cell]} {
                incr spare_flops
                continue
            }
            lappend unclocked [get_full_name $pin]
            continue
        }
        foreach clock $clocks {
            set name [get_name $clock]
            lappend arrivals($name) [expr {[get_property $pin arrival_max_rise] - $rise($name)}]
            if {$cell in $macro_names} {
                incr macros($name)
                lappend clocked_macros $cell
            }
        }
    }

    puts ""
    puts "Mode $mode, slow corner, parasitics from $source"
    puts [format "  %-12s %7s %7s %10s %10s %8s" clock sinks macros "insert min" "insert max" skew]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set count [llength $arrivals($name)]
        if {$count == 0} {
            if {$name in $judged} {
                fault "$mode: clock $name has no sinks"
            }
            continue
        }
        set sorted [lsort -real $arrivals($name)]
        set least [lindex $sorted 0]
        set most [lindex $sorted end]
        set skew [expr {$most - $least}]
        set mark [expr {$name in $judged ? "" : "  (not judged)"}]
        puts [format "  %-12s %7d %7d %10.3f %10.3f %8.3f%s" $name $count $macros($name) $least $most $skew $mark]
        if {$name ni $judged} {
            continue
        }
        if {$most > $insertion_limit} {
            fault [format "%s: clock %s inserts %.3f ns, over %.1f ns" $mode $name $most $insertion_limit]
        }
        if {$skew > $skew_limit} {
            fault [format "%s: clock %s skews %.3f ns, over %.1f ns" $mode $name $skew $skew_limit]
        }
    }
    foreach name $judged {
        if {![info exists arrivals($name)]} {
            fault "$mode: clock $name is not defined"
        }
    }
    puts "$mode: $spare_flops spare flops, their clock pins tied low"
    if {[llength $unclocked]} {
        fault "$mode: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
    }
    foreach cell $macro_names {
        if {$cell ni $clocked_macros} {
            fault "$mode: macro $cell has no clocked pin"
        }
    }
}

# The functional clocks are judged with the functional constraints, the
# stagger groups with the shift constraints. Setting the second mode drops
# everything set under the first.
judge_mode func {clk smp_clk drv_clk_div}
set_mode shift
judge_mode shift {clk_grp0 clk_grp1 clk_grp2 clk_grp3}

# ---------------------------------------------------------------- hold buffers
# The repairer names each buffer that it adds for hold "hold" followed by a
# number, and no other cell of the design is named so. Cell area counts the standard cells
# other than fill, without pads and macros.
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0.0} {
    fault "no standard cells in the database"
    set cell_area 1.0
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts ""
puts [format "Hold buffers %d, %.0f um2 of %.0f um2 cell area, %.2f %%" $hold_count $hold_area $cell_area $hold_share]
if {$hold_share > $hold_limit} {
    fault [format "hold buffers take %.2f %% of the cell area, over %.0f %%" $hold_share $hold_limit]
}

if {$wired} {
    file delete $spef_file
}

puts ""
if {$faults} {
    puts "Clock report: $faults faults"
    exit 1
}
puts "Clock report: all limits met"
