# ============================================================================
# shift_ir.tcl : static IR drop of both core rails from supply pads
# ============================================================================

set out_dir $::env(IR_OUT)
file mkdir $out_dir
set supply 1.2
set limit_mv $::env(IR_LIMIT_MV)
set margin_load 1.25

foreach name {IR_DB IR_SPEF IR_SDC} {
    if {$name eq "IR_SPEF" && $::env(IR_SPEF) eq "estimate"} {
        continue
    }
    if {![file exists $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}

# ---------------------------------------------------------------- design
foreach library $::env(IR_LIBS) {
    read_liberty $library
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# A placed or globally routed design has no extraction yet, so the word
# estimate takes its wire loads from placement instead.
if {$::env(IR_SPEF) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(IR_SPEF)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- activity
# The stand-in serves until the scan simulation's file exists. Each scan
# flop takes a random fill bit at every pulse of its group clock, so half of
# its pulses change Q. The tester holds every input but the scan inputs, and
# clock nets run at their own frequency.
if {$::env(IR_ACTIVITY) eq "stand-in"} {
    set activity "stand-in: scan flops 0.5 per group clock pulse, scan inputs likewise, other inputs held"
    set_power_activity -input -activity 0.0
    foreach chain {0 1 2 3 4 5 6 7} {
        set_power_activity -input_ports [get_ports "smp_data\[$chain\]"] \
            -activity 0.5 -clock clk_grp[expr {$chain / 2}]
    }
    set flop_count 0
    foreach group {0 1 2 3} {
        set flops {}
        foreach cell [all_registers -clock clk_grp$group -edge_triggered -cells] {
            if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend flops $cell
            }
        }
        if {[llength $flops]} {
            set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] \
                -activity 0.5 -clock clk_grp$group
        }
        incr flop_count [llength $flops]
    }
    if {$flop_count == 0} {
        error "no flops on the group clocks for the stand-in activity"
    }
} else {
    if {![file exists $::env(IR_ACTIVITY)]} {
        error "activity file $::env(IR_ACTIVITY) is missing"
    }
    set activity "$::env(IR_ACTIVITY) (scope $::env(IR_SCOPE))"
    read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)

    # A wrong scope annotates nothing and leaves the default activity, so the
    # file must at least cover one pin for every scan flop.
    set flop_count 0
    foreach inst [$block getInsts] {
        if {[odb::dbIntProperty_find $inst scan_group] ne "NULL"} {
            incr flop_count
        }
    }
    if {$flop_count == 0} {
        error "no scan flops in $::env(IR_DB)"
    }
    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || $annotated < $flop_count} {
        error "activity file annotates too few pins:\n$annotation"
    }
}

# ---------------------------------------------------------------- power
sta::with_output_to_variable power_text { report_power }
puts $power_text
set groups {}
foreach line [split $power_text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set groups $group $total
    }
}
if {![dict exists $groups Total]} {
    error "no total in the power report"
}

# ---------------------------------------------------------------- supply pads
# Core supply reaches the ring through straps from the pad ring's rails. The
# rails inside the pad cells are not part of the grid, so each supply pad
# feeds the straps of its net that land on the pad ring within one pad of
# it. A source sits where such a strap meets the rail.
set die [$block getDieArea]
set supply_pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set rail_width 18.0

proc pad_edge {box} {
    global die
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [lindex [lsort -real -stride 2 -index 1 [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]] 0]
}

# The outer bound of all core rings, which only the straps cross.
set ring_box {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] eq "RING"} {
                set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                if {$ring_box eq ""} {
                    set ring_box $box
                } else {
                    lassign $ring_box x0 y0 x1 y1
                    set ring_box [list [expr {min($x0, [$wire xMin])}] [expr {min($y0, [$wire yMin])}] \
                        [expr {max($x1, [$wire xMax])}] [expr {max($y1, [$wire yMax])}]]
                }
            }
        }
    }
}
if {$ring_box eq ""} {
    error "no core ring in $::env(IR_DB)"
}
lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1

# Each strap is kept with its edge, the place of its rail end and its span
# along the edge.
proc straps {net} {
    global block ring_x0 ring_y0 ring_x1 ring_y1
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
                continue
            }
            if {[$wire xMin] < $ring_x0} {
                lappend found [list west [$wire xMin] [$wire yMin] [$wire yMax]]
            } elseif {[$wire xMax] > $ring_x1} {
                lappend found [list east [$wire xMax] [$wire yMin] [$wire yMax]]
            } elseif {[$wire yMin] < $ring_y0} {
                lappend found [list south [$wire yMin] [$wire xMin] [$wire xMax]]
            } elseif {[$wire yMax] > $ring_y1} {
                lappend found [list north [$wire yMax] [$wire xMin] [$wire xMax]]
            }
        }
    }
    return $found
}

set pad_lines {}
foreach {net master} $supply_pads {
    set net_straps [straps $net]
    set sources [dict create]
    set pad_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        incr pad_count
        set box [$inst getBBox]
        set edge [pad_edge $box]
        if {$edge in {west east}} {
            set low [$box yMin]
            set high [$box yMax]
        } else {
            set low [$box xMin]
            set high [$box xMax]
        }
        set reach [expr {$high - $low}]
        set fed 0
        foreach strap $net_straps {
            lassign $strap side end from to
            set middle [expr {($from + $to) / 2.0}]
            if {$side ne $edge || $middle < $low - $reach || $middle > $high + $reach} {
                continue
            }
            # The source square stays on the rail and inside the strap.
            set size [expr {min(($to - $from) / $dbu, $rail_width)}]
            set inward [expr {$side in {west south} ? 1 : -1}]
            set depth [expr {$end / $dbu + $inward * $size / 2}]
            if {$side in {west east}} {
                set point [format "%.3f, %.3f" $depth [expr {$middle / $dbu}]]
            } else {
                set point [format "%.3f, %.3f" [expr {$middle / $dbu}] $depth]
            }
            dict set sources $point [format "%.3f" $size]
            incr fed
        }
        lappend pad_lines [format "  %-14s %-5s %-6s %4d" [$inst getName] $net $edge $fed]
    }
    if {$pad_count == 0} {
        error "no $master pads in $::env(IR_DB)"
    }
    if {[dict size $sources] == 0} {
        error "no strap of $net lands near a $master pad"
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set channel [open $out_dir/sources_$net.loc w]
    dict for {point size} $sources {
        puts $channel "$point, $size, $voltage"
    }
    close $channel
    set source_count($net) [dict size $sources]
}

# ---------------------------------------------------------------- resistances
# The flow's set_layer_rc values are stored in the database. They are fitted
# to signal wires and put Metal1 ten times above the kit's value and every
# via ten times below it, so the kit's own values are restored from the
# technology LEF, as sign-off uses them.
set channel [open $::env(IR_TECH_LEF)]
set lef_lines [split [read $channel] \n]
close $channel
set layer_name ""
set restored 0
foreach line $lef_lines {
    set line [regsub {#.*} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "layer $layer_name of $::env(IR_TECH_LEF) is not in the database"
        }
        $layer setResistance $value
        incr restored
    }
}
if {$restored == 0} {
    error "no layer resistance in $::env(IR_TECH_LEF)"
}

# ---------------------------------------------------------------- analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Pins are judged inside the core only, where the pad cells' own rails play
# no part. The south band lies below the lowest macro.
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_x0 core_y0 core_x1 core_y1
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {$band_top / $dbu}]

foreach net {VDD VSS} {
    set voltages $out_dir/voltage_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $out_dir/sources_$net.loc -voltage_file $voltages \
        -error_file $out_dir/grid_$net.rpt

    # Worst pin of the rail, from the pin voltages.
    set channel [open $voltages]
    gets $channel
    set worst {all -1.0 band -1.0}
    set location($net,band) "no pin"
    set count 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        foreach part [expr {$y < $band_top ? {all band} : {all}}] {
            if {$drop > [dict get $worst $part]} {
                dict set worst $part $drop
                set location($net,$part) [format "%s at (%.1f, %.1f) um" $instance $x $y]
            }
        }
        incr count
    }
    close $channel
    if {$count == 0} {
        error "no pin voltages of $net"
    }
    foreach part {all band} {
        set drop_mv($net,$part) [expr {1000.0 * [dict get $worst $part]}]
    }
}

# ---------------------------------------------------------------- verdict
set report $out_dir/ir_drop.rpt
set channel [open $report w]
puts $channel "Static IR drop ($::env(IR_MODE) mode)"
puts $channel "generated by scripts/shift_ir.tcl from [file normalize $::env(IR_DB)]"
puts $channel ""
puts $channel "activity        $activity"
puts $channel "constraints     $::env(IR_SDC)"
puts $channel "parasitics      $::env(IR_SPEF)"
puts $channel "resistances     $::env(IR_TECH_LEF) ($restored layers)"
puts $channel "libraries       [join [lmap library $::env(IR_LIBS) {file tail $library}] {, }]"
puts $channel ""
puts $channel "Power (W)"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {[dict exists $groups $group]} {
        puts $channel [format "  %-14s %s" $group [dict get $groups $group]]
    }
}
puts $channel ""
puts $channel "Supply pads and the straps that feed them"
puts $channel [join $pad_lines \n]
puts $channel "A pad with no strap within one pad of it feeds no source."
puts $channel ""
puts $channel [format "%-5s %-11s %8s %10s %7s %11s %11s  %s" \
    Rail Part Sources "Drop (mV)" (%) "1.25x (mV)" "Limit (mV)" "Worst pin"]
set failed 0
foreach net {VDD VSS} {
    foreach part {all band} label {core "south band"} {
        set drop $drop_mv($net,$part)
        set verdict [expr {$drop > $limit_mv ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts $channel [format "%-5s %-11s %8d %10.2f %7.2f %11.2f %11.1f  %s  %s" \
            $net $label $source_count($net) $drop [expr {100.0 * $drop / 1000.0 / $supply}] \
            [expr {$margin_load * $drop}] $limit_mv $location($net,$part) $verdict]
    }
}
puts $channel ""
puts $channel "The limit holds at the load itself. Static drop scales with current, so"
puts $channel [format "1.25 times the load meets %.1f mV exactly when the load meets the limit." \
    [expr {$margin_load * $limit_mv}]]
puts $channel [format "The south band lies below y = %.1f um, the lowest macro edge." $band_top]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {$failed} {
    puts "IR drop check failed: worst drop above $limit_mv mV"
    exit 1
}
puts "IR drop check passed"
