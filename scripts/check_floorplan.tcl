# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# ---------------------------------------------------------------- outline
# Die and core boxes fixed at RTL freeze, as the specification derives them.
set frozen_boxes {
    die  {0.0 0.0 4002.0 2977.28}
    core {400.32 400.68 3600.0 2574.18}
}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach value $placed frozen [dict get $frozen_boxes $name] {
        if {abs($value - $frozen) > 0.001} {
            fault "$name box $placed differs from the frozen [dict get $frozen_boxes $name]"
            break
        }
    }
}

# ---------------------------------------------------------------- utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL})} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Core %.1f x %.1f um, utilization %.2f %%" [microns [$core dx]] [microns [$core dy]] $utilization]
if {abs($utilization - 53.0) > 1.0} {
    fault [format "utilization %.2f %% is outside 53 +/- 1 %%" $utilization]
}

# ---------------------------------------------------------------- macros
# Side of the macro edge that holds its signal pins, from the pin shapes.
set pin_sides {
    u_ab0 east u_ab1 east u_ab2 west u_ab3 west
    u_tm0 west u_tm1 west u_tm2 east u_tm3 east
    u_err south u_amp south u_ch0 south u_ch1 south
}
set halo 20.0
set least_channel 20.0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_core.(u_[a-z]+[0-9]?).u_macro} $name -> wrapper] || ![dict exists $pin_sides $wrapper]} {
        fault "macro $name is not in the floorplan"
        continue
    }
    set box [$inst getBBox]
    lappend macros [list $wrapper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "macro $wrapper is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $wrapper lies outside the core"
    }

    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set distances [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$side ne [dict get $pin_sides $wrapper]} {
        fault "macro $wrapper ([$inst getOrient]) has its pins on the $side edge, not the [dict get $pin_sides $wrapper]"
    }

    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft]
            && [$area xMin] <= max([$box xMin] - $halo * $dbu, [$core xMin])
            && [$area yMin] <= max([$box yMin] - $halo * $dbu, [$core yMin])
            && [$area xMax] >= min([$box xMax] + $halo * $dbu, [$core xMax])
            && [$area yMax] >= min([$box yMax] + $halo * $dbu, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "macro $wrapper has no halo of $halo um"
    }
}
if {[llength $macros] != 12} {
    fault "[llength $macros] macros placed, not 12"
}

# Macros must not overlap, and face each other across channels of 20 um or more.
foreach first $macros {
    foreach second $macros {
        lassign $first name x1 y1 x2 y2
        lassign $second other u1 v1 u2 v2
        if {$name >= $other} {
            continue
        }
        set gap_x [expr {max($u1 - $x2, $x1 - $u2)}]
        set gap_y [expr {max($v1 - $y2, $y1 - $v2)}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap <= 0} {
            fault "macros $name and $other overlap"
        } elseif {$gap < $least_channel * $dbu} {
            fault [format "macros %s and %s are %.1f um apart" $name $other [microns $gap]]
        }
    }
}

# ---------------------------------------------------------------- pads
# The pads of each edge, in the pin list's order: west to east on the south
# and north edges, south to north on the east and west edges.
set pin_list {
    south {iovdd iovss smp_data_15 smp_data_14 smp_data_13 smp_data_12 smp_data_11 smp_data_10
           smp_data_9 smp_data_8 smp_clk smp_valid smp_data_7 smp_data_6 smp_data_5 smp_data_4
           smp_data_3 smp_data_2 smp_data_1 smp_data_0 iovdd iovss drv_data_0 drv_data_1
           drv_data_2 drv_data_3 drv_data_4 drv_data_5 drv_data_6 drv_data_7 drv_clk drv_valid
           drv_data_8 drv_data_9 drv_data_10 drv_data_11 drv_data_12 drv_data_13 drv_data_14
           drv_data_15 iovss iovdd}
    north {vdd vss iovdd clk iovss vss vdd}
    east  {vdd vss vdd vss bist_fail bist_done sts_alarm sts_lock}
    west  {vss vdd vss vdd bist_start scan_en test_mode tach rst_n}
}
set die [$block getDieArea]
foreach edge {south north east west} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_pad_(.*)$} [$inst getName] -> port]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [lindex [lsort -real -stride 2 -index 1 [list \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]] 0]
        if {$side eq $edge} {
            regsub {_[nsew][0-9]+$} $port {} port
            lappend found [list [expr {$edge in {south north} ? $x : $y}] $port $y [[$inst getMaster] getName]]
        }
    }
    set found [lsort -integer -index 0 $found]
    set order [lmap entry $found {lindex $entry 1}]
    if {$order ne [lrange [dict get $pin_list $edge] 0 end]} {
        fault "pads of the $edge edge are in the order {$order}"
    }
    # South pads abut, but for the 1 um filler that parts an IOVDD pad from
    # any pad east of it but an output pad.
    if {$edge eq "south"} {
        foreach left [lrange $found 0 end-1] right [lrange $found 1 end] {
            set pitch 80.0
            if {[lindex $left 3] eq "sg13g2_IOPadIOVdd" && [lindex $right 3] ne "sg13g2_IOPadOut16mA"} {
                set pitch 81.0
            }
            if {abs([lindex $right 0] - [lindex $left 0] - $pitch * $dbu) > 1} {
                fault "south pads [lindex $left 1] and [lindex $right 1] are not [format %.0f $pitch] um apart"
                break
            }
        }
    }
    if {$edge in {east west}} {
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        foreach entry $found {
            if {[lindex $entry 1] in {vdd vss} && [lindex $entry 2] > $middle} {
                fault "core supply pad [lindex $entry 1] on the $edge edge lies in the northern half"
            }
        }
    }
}

# ---------------------------------------------------------------- routing layers
# A final layout judged after an ECO may have its top layer set lower, for
# the ECO's own routes.
set tech [$block getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[info exists ::env(CHECK_FINAL)]} {
    if {[$block getMaxRoutingLayer] > [[$tech findLayer Metal5] getRoutingLevel]} {
        fault "signals may be routed up to $top_layer"
    }
} elseif {$top_layer ne "Metal5"} {
    fault "signals may be routed up to $top_layer"
}

# ---------------------------------------------------------------- spare cells
# Groups of ten spare cells, about 1 % of the standard cells, spread over the
# core rows. Their inputs are tied low by spare ties, their outputs are open,
# and all but the flop are dont_touch, since a dont_touch flop stops the tree
# builder. From detailed placement on they are locked. The spare cells that
# an ECO's change list names are counted apart, and each must drive a net.
set spare_content {inv sg13g2_inv_1 2 nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 1 aoi sg13g2_a21oi_1 1
                   oai sg13g2_o21ai_1 1 mux sg13g2_mux2_1 1 buf sg13g2_buf_1 1 flop sg13g2_dfrbpq_1 1}
set spare_master {}
foreach {kind master count} $spare_content {
    dict set spare_master $kind $master
}
set spare_reach 250.0
set spare_groups {}
set spares_used {}
set logic_cells 0
set spares_named [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : {}}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_([a-z]+)([0-9]+)$} $name -> group kind copy]} {
        if {[$master isCore] && [$master getType] eq "CORE"} {
            incr logic_cells
        }
        continue
    }
    if {$kind eq "tie"} {
        if {[$master getName] ne "sg13g2_tielo"} {
            fault "spare tie $name is a [$master getName]"
        }
        continue
    }
    if {![dict exists $spare_master $kind]} {
        fault "spare cell $name is of no known kind"
        continue
    }
    dict lappend spare_groups $group $inst
    if {[$master getName] ne [dict get $spare_master $kind]} {
        fault "spare cell $name is a [$master getName]"
    }
    if {$name in $spares_named} {
        lappend spares_used $name
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                fault "spare cell $name is in the change list but drives nothing"
            }
        }
        continue
    }
    if {[$inst isDoNotTouch] == ($kind eq "flop")} {
        fault "spare cell $name has dont_touch [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                fault "spare cell $name drives [$net getName]"
            }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match spare_*_tie* [[$driver getInst] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            fault "spare cell $name pin [$mterm getName] is not tied low"
        }
    }
}
set spare_cells 0
set spare_status {}
set spare_places {}
dict for {group members} $spare_groups {
    set kinds {}
    set x_sum 0
    set y_sum 0
    foreach inst $members {
        regexp {^spare_[0-9]+_([a-z]+)} [$inst getName] -> kind
        dict incr kinds $kind
        dict incr spare_status [$inst getPlacementStatus]
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach {kind master count} $spare_content {
        if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
            fault "spare group $group does not hold $count $kind"
        }
    }
    incr spare_cells [llength $members]
    lappend spare_places [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
}
incr spare_cells -[llength $spares_used]
set spare_share [expr {$logic_cells > 0 ? 100.0 * $spare_cells / $logic_cells : 0.0}]
puts [format "Spare cells: %d groups, %d cells, %.2f %% of %d standard cells, placement %s" \
    [dict size $spare_groups] $spare_cells $spare_share $logic_cells $spare_status]
if {[llength $spares_named]} {
    puts "Spare cells in use: [llength $spares_used], [lsort -dictionary $spares_used]"
}
foreach name $spares_named {
    if {$name ni $spares_used} {
        fault "the change list names $name, which is no spare cell of the layout"
    }
}
if {$spare_share < 0.8 || $spare_share > 1.5} {
    fault [format "spare cells are %.2f %% of the standard cells, not about 1 %%" $spare_share]
}
if {[dict exists $spare_status LOCKED] && [dict size $spare_status] > 1} {
    fault "spare cells are locked only in part ($spare_status)"
}

# Every point of the core rows has a spare group within the reach, counted
# along x plus y. The rows are sampled every 12 rows and every 20 um.
if {![llength $spare_places]} {
    fault "no spare groups are placed"
} else {
    set farthest -1
    set farthest_at {}
    set row_index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach y [lsort -integer [dict keys $row_segments]] {
        if {$row_index % 12 == 0} {
            foreach segment [dict get $row_segments $y] {
                lassign $segment x_min x_max
                for {set x $x_min} {$x <= $x_max} {incr x [expr {int(20 * $dbu)}]} {
                    set nearest ""
                    foreach place $spare_places {
                        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                        if {$nearest eq "" || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                    if {$nearest > $farthest} {
                        set farthest $nearest
                        set farthest_at [list [microns $x] [microns $y]]
                    }
                }
            }
        }
        incr row_index
    }
    puts [format "Spare cells: farthest row point %.0f um from a group, at %s um" [microns $farthest] $farthest_at]
    if {[microns $farthest] > $spare_reach} {
        fault [format "the row point at %s um is %.0f um from the nearest spare group, over %.0f um" \
            $farthest_at [microns $farthest] $spare_reach]
    }
}

# ---------------------------------------------------------------- scan chains
# Once stitched, every scan flop is in exactly one chain, from the gate of
# smp_data[c] to the multiplexer of drv_data[c]. The chains are balanced to
# 2 %, start in group 3, on whose clock the scan inputs are timed, run on
# into another group only from a later-shifting to an earlier one, and end
# in the group c/2.
set scan_flops {}
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst scan_group]
    if {$property ne "NULL"} {
        dict set scan_flops [$inst getName] [$property getValue]
    }
}

# ---------------------------------------------------------------- stagger group balance
# Each group holds a quarter of the scan flops within 5 %, so that the
# stagger spreads the shift current evenly over the four edges.
set group_count {0 0 1 0 2 0 3 0}
dict for {name group} $scan_flops {
    dict incr group_count $group
}
set quarter [expr {[dict size $scan_flops] / 4.0}]
dict for {group count} $group_count {
    set share [expr {$quarter > 0 ? 100.0 * ($count - $quarter) / $quarter : 0.0}]
    puts [format "Scan group %d: %d flops, %+.2f %% against a quarter of %.1f" $group $count $share $quarter]
    if {abs($count - $quarter) > 0.05 * $quarter} {
        fault [format "scan group %d holds %d flops, %+.1f %% off a quarter of the %d scan flops" \
            $group $count $share [dict size $scan_flops]]
    }
}

# The next flop of a chain, behind the buffers, delay cells and inverters that
# repair puts on a net.
proc scan_load {net} {
    global scan_flops
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [dict exists $scan_flops [$inst getName]]} {
            return $inst
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
            set found [scan_load [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Whether a net leads to the pin, behind buffers, delay cells and inverters.
proc reaches {net target} {
    foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
            return 1
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
            if {[reaches [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] $target]} {
                return 1
            }
        }
    }
    return 0
}

set stitched [expr {[dict size $scan_flops] > 0}]
foreach name [dict keys $scan_flops] {
    if {[[[$block findInst $name] findITerm SCD] getNet] eq "NULL"} {
        set stitched 0
        break
    }
}
if {!$stitched} {
    puts "Scan chains: [dict size $scan_flops] scan flops, not stitched yet"
} else {
    set seen [dict create]
    foreach chain {0 1 2 3 4 5 6 7} {
        set group [expr {$chain / 2}]
        set net [[[$block findInst u_scan_in_gate_$chain] findITerm X] getNet]
        set length 0
        set first ""
        set last ""
        set last_group ""
        dict set in_own_group $chain 0
        while {1} {
            set next [scan_load $net]
            if {$next eq ""} {
                break
            }
            set name [$next getName]
            if {[dict exists $seen $name]} {
                fault "scan flop $name is in two chains"
                break
            }
            dict set seen $name $chain
            set flop_group [dict get $scan_flops $name]
            if {$flop_group == $group} {
                dict incr in_own_group $chain
            }
            if {$first eq ""} {
                set first $name
                if {$flop_group != 3} {
                    fault "scan chain $chain starts in group $flop_group, not 3"
                }
            } elseif {$flop_group > $last_group} {
                fault "scan chain $chain runs from group $last_group on into the later group $flop_group at $name"
            }
            set last $name
            set last_group $flop_group
            incr length
            set net [[$next findITerm Q] getNet]
        }
        set lengths($chain) $length
        set end [[$block findInst u_scan_out_mux_$chain] findITerm A1]
        if {![reaches $net $end]} {
            fault "scan chain $chain does not end on the multiplexer of drv_data\[$chain\]"
        }
        if {$last_group ne $group} {
            fault "scan chain $chain ends in group $last_group, not in its own group $group"
        }
        if {[string match *stage1* $last]} {
            fault "scan chain $chain ends on a synchronizer's first stage, $last"
        }
        puts "Scan chain $chain: $length flops, [dict get $in_own_group $chain] in its own group $group, ends in group $last_group"
    }
    if {[dict size $seen] != [dict size $scan_flops]} {
        fault "[expr {[dict size $scan_flops] - [dict size $seen]}] scan flops are in no chain"
    }
    set shortest $lengths(0)
    set longest 0
    foreach chain {0 1 2 3 4 5 6 7} {
        set shortest [expr {min($shortest, $lengths($chain))}]
        set longest [expr {max($longest, $lengths($chain))}]
    }
    puts "Scan chains: $shortest to $longest flops"
    if {$longest - $shortest > 0.02 * $shortest} {
        fault "scan chains of $shortest to $longest flops differ by more than 2 %"
    }

    # Every SCE pin hangs on the registered scan enable through buffers,
    # inverter pairs and delay cells alone, with fanout 8 at most. The bound
    # on levels catches a string of buffers, which repair makes of a net
    # this wide.
    foreach inst [$block getInsts] {
        if {[string match u_core?u_test_clock?scan_enable_q* [$inst getName]]} {
            set enable_net [[$inst findITerm Q] getNet]
        }
    }
    set level 0
    set nets [list $enable_net 0]
    set reached 0
    set inverted 0
    set buffers 0
    set widest 0
    while {[llength $nets]} {
        incr level
        set next_nets {}
        foreach {net parity} $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$inst getName]]} {
                    incr reached
                    incr inverted $parity
                    incr fanout
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next_nets [[$inst findITerm X] getNet] $parity
                    incr buffers
                    incr fanout
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next_nets [[$inst findITerm Y] getNet] [expr {1 - $parity}]
                    incr buffers
                    incr fanout
                }
            }
            if {$net ne $enable_net} {
                set widest [expr {max($widest, $fanout)}]
            }
        }
        set nets $next_nets
    }
    incr level -1
    puts "Scan enable tree: $buffers cells, $level levels, fanout up to $widest, $reached SCE pins"
    if {$reached != [dict size $scan_flops]} {
        fault "[expr {[dict size $scan_flops] - $reached}] SCE pins are not on the scan enable tree"
    }
    if {$inverted} {
        fault "$inverted SCE pins take the scan enable inverted"
    }
    if {$level > 12 || $widest > 8} {
        fault "the scan enable tree has $level levels and a fanout of $widest, against 12 and 8"
    }
}

# ---------------------------------------------------------------- verdict
if {[llength $faults]} {
    puts "Floorplan check failed: [llength $faults] faults"
    exit 1
}
puts "Floorplan check passed"
