# ============================================================================
# eco1_layout.tcl : tach alarm mute wired on spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(ECO1_TOP_LAYER)
set frozen_layers $::env(ECO1_FROZEN_LAYERS)
set report [open $::env(REPORTS_DIR)/eco1_changes.tsv w]
puts $report "kind\tname\tmaster\tx_um\ty_um\tdetail"

# ---------------------------------------------------------------- queries
# A register is found by the name that synthesis gives it, the RTL name
# followed by the kind of flop. The database escapes the brackets.
proc find_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [string map {\\\[ \[ \\\] \]} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO1: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO1: [$inst getName] has no output"
}

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_register {inst} {
    return [string match *df* [[$inst getMaster] getName]]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# Layers of the net's present wiring
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set layers [$layer getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

proc on_frozen_layers {net} {
    global frozen_layers
    foreach layer [wire_layers $net] {
        if {$layer in $frozen_layers} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------- logic to change
# The mute is the sticky tach alarm bit of the register block.
set mute_net [[output_iterm [find_register {u_core.u_cfg_regs.alarms[3]}]] getNet]

# The solve start is the AND of mark, lock, adapt and the idle conditions.
# It is gated where its gate's output is wired below the frozen layers,
# walking from the gate that reads adapt and mark through the AND gates
# that follow it.
set adapt_net [[output_iterm [find_register u_core.u_cfg_regs.adapt]] getNet]
set mark_net [[output_iterm [find_register u_core.u_angle_track.mark]] getNet]
set start_gate NULL
foreach load [input_iterms $adapt_net] {
    set inst [$load getInst]
    if {[is_register $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $mark_net} {
            set start_gate $inst
        }
    }
}
if {$start_gate eq "NULL"} {
    error "ECO1: no gate reads both adapt and mark"
}
set start_net [[output_iterm $start_gate] getNet]
while {[on_frozen_layers $start_net]} {
    set loads [input_iterms $start_net]
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_and* [[$next getMaster] getName]]} {
        error "ECO1: [$start_net getName] is wired on frozen layers and feeds no single AND gate"
    }
    set start_gate $next
    set start_net [[output_iterm $start_gate] getNet]
}

# CTRL.output is taken into output_on at each frame commit. Its pin in the
# next-state logic of that register is found within three gates of D.
set output_en_net [[output_iterm [find_register u_core.u_cfg_regs.output_en]] getNet]
set output_on [find_register u_core.u_order_synth.output_on]
set output_pin NULL
set front [list [[$output_on findITerm D] getNet]]
for {set depth 0} {$depth < 3 && $output_pin eq "NULL"} {incr depth} {
    set next_front {}
    foreach net $front {
        set inst [driver_inst $net]
        if {$inst eq "NULL" || [is_register $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$iterm getNet] eq $output_en_net} {
                set output_pin $iterm
            } elseif {[$iterm getNet] ne "NULL"} {
                lappend next_front [$iterm getNet]
            }
        }
    }
    set front $next_front
}
if {$output_pin eq "NULL"} {
    error "ECO1: CTRL.output reaches no gate ahead of output_on"
}

# The lost flags of the two angle buffers
set lost_flops {}
foreach bit {0 1} {
    lappend lost_flops [find_register "u_core.u_angle_buf.buffer_lost\[$bit\]"]
}

foreach {kind object} [list start_net $start_net output_pin $output_pin mute $mute_net] {
    if {$kind eq "output_pin"} {
        set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
        set master [[[$object getInst] getMaster] getName]
    } else {
        set name [$object getName]
        set master [[driver_inst $object] getMaster]
        set master [$master getName]
    }
    puts "ECO1: $kind $name ($master)"
}

# ---------------------------------------------------------------- spare groups
# A spare is free while every input is on its group's tie net and its
# output is open. A group is chosen by the distance from its first cell to
# the pins that it will serve.
proc spare {group kind} {
    return [[ord::get_db_block] findInst spare_${group}_$kind]
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc nearest_group {point kinds} {
    lassign $point x y
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_inv0$} [$inst getName] -> group]} {
            continue
        }
        set free 1
        foreach kind $kinds {
            set cell [spare $group $kind]
            if {$cell eq "NULL" || ![spare_free $cell]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [$inst getLocation] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    if {$best eq {}} {
        error "ECO1: no free spare group with $kinds"
    }
    return [lindex $best 0]
}

# ---------------------------------------------------------------- rewiring
set touched [dict create]
set used {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc take_spare {group kind} {
    global used report
    set inst [spare $group $kind]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    lappend used $inst
    lassign [$inst getLocation] x y
    puts $report "spare\t[$inst getName]\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\tgroup $group"
    return $inst
}

proc wire {inst pin net} {
    global report
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    touch $net
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lassign [center $iterm] x y
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    puts $report "pin\t[$inst getName]/$pin\t[[$inst getMaster] getName]\t[microns $x]\t[microns $y]\t$old_name -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# solve start and not mute: the multiplexer's A1 stays tied low
set group [nearest_group [center [output_iterm $start_gate]] {mux0}]
set mux [take_spare $group mux0]
set start_run [new_net eco1_start_run]
foreach load [input_iterms $start_net] {
    wire [$load getInst] [[$load getMTerm] getName] $start_run
}
wire $mux A0 $start_net
wire $mux S $mute_net
wire $mux X $start_run

# CTRL.output and not mute, into the next state of output_on
set group [nearest_group [center $output_pin] {mux0}]
set mux [take_spare $group mux0]
set output_run [new_net eco1_output_run]
wire [$output_pin getInst] [[$output_pin getMTerm] getName] $output_run
wire $mux A0 $output_en_net
wire $mux S $mute_net
wire $mux X $output_run

# Lost flags set while muted: flag 0 through a multiplexer that selects
# the mute itself, flag 1 through a NAND of both inverted inputs. The group's
# buffer takes the mute to its three pins there, because the alarm bit may
# drive no more than the fanout limit of 8.
lassign [center [lindex $lost_flops 0]] x0 y0
lassign [center [lindex $lost_flops 1]] x1 y1
set group [nearest_group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {mux0 inv0 inv1 nand0 buf0}]

set buffer [take_spare $group buf0]
set mute_local [new_net eco1_mute_lost]
wire $buffer A $mute_net
wire $buffer X $mute_local

set flop [lindex $lost_flops 0]
set next_state [[$flop findITerm D] getNet]
set mux [take_spare $group mux0]
set lost_set [new_net eco1_lost0_set]
wire $flop D $lost_set
wire $mux A0 $next_state
wire $mux A1 $mute_local
wire $mux S $mute_local
wire $mux X $lost_set

set flop [lindex $lost_flops 1]
set next_state [[$flop findITerm D] getNet]
set mute_inverter [take_spare $group inv0]
set state_inverter [take_spare $group inv1]
set nand [take_spare $group nand0]
set mute_low [new_net eco1_mute_n]
set next_low [new_net eco1_lost1_next_n]
set lost_set [new_net eco1_lost1_set]
wire $flop D $lost_set
wire $mute_inverter A $mute_local
wire $mute_inverter Y $mute_low
wire $state_inverter A $next_state
wire $state_inverter Y $next_low
wire $nand A $next_low
wire $nand B $mute_low
wire $nand Y $lost_set

puts "ECO1: [llength $used] spare cells used, [dict size $touched] nets touched"

# Every touched net keeps within the fanout limit of the constraints.
set fanout_limit $::env(ECO1_MAX_FANOUT)
dict for {name flag} $touched {
    set loads [llength [input_iterms [$block findNet $name]]]
    if {$loads > $fanout_limit && ![string match spare_*_low* $name]} {
        error "ECO1: $name drives $loads pins, over the fanout limit of $fanout_limit"
    }
}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    puts $report "net\t$name\t\t\t\t[llength [$net getITerms]] pins, was on [join [wire_layers $net] {,}]"
}

# ---------------------------------------------------------------- held wiring
# Only the touched nets may be routed. Every other signal net is made
# special, with its wiring taken off and kept, so that the router neither
# routes it nor moves it. Near the touched pins its shapes stand as special
# wires, which the router keeps clear of.
set margin [expr {$::env(ECO1_REGION_MARGIN) * $dbu}]
set region_x0 {}
dict for {name flag} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        if {$region_x0 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] region_x0 region_y0 region_x1 region_y1
        }
        set region_x0 [expr {min($region_x0, [$box xMin])}]
        set region_y0 [expr {min($region_y0, [$box yMin])}]
        set region_x1 [expr {max($region_x1, [$box xMax])}]
        set region_y1 [expr {max($region_y1, [$box yMax])}]
    }
}
set region_x0 [expr {$region_x0 - $margin}]
set region_y0 [expr {$region_y0 - $margin}]
set region_x1 [expr {$region_x1 + $margin}]
set region_y1 [expr {$region_y1 + $margin}]
puts "ECO1: routing region [microns $region_x0] [microns $region_y0] [microns $region_x1] [microns $region_y1] um"

set held {}
set stand_ins {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        lappend held [list $net NULL]
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] >= $region_x0 && [$box xMin] <= $region_x1 && [$box yMax] >= $region_y0 && [$box yMin] <= $region_y1} {
        set stand_in [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $stand_in $via $x $y NONE
            } else {
                odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        lappend stand_ins $stand_in
    }
    $wire detach
    lappend held [list $net $wire]
}
puts "ECO1: [llength $held] nets held, [llength $stand_ins] of them standing in the region"

# ---------------------------------------------------------------- fill in the region
# The router takes metal fill for wiring, so the fill on the routing layers
# of the region is taken off and kept. It is put back afterwards wherever no
# new wire or via comes within the fill's spacing to other metal.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
    if {[$layer getName] eq $top_layer} {
        break
    }
}
set kept_fill {}
foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    set box [$fill getRect]
    if {[$layer getName] ni $routing_layers || [$box xMax] < $region_x0 || [$box xMin] > $region_x1
        || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} {
        continue
    }
    lappend kept_fill [list $layer [$fill needsOPC] [$fill maskNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbFill_destroy $fill
}
puts "ECO1: [llength $kept_fill] fill shapes taken off the region"

# ---------------------------------------------------------------- routing
set_routing_layers -signal Metal2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

# Every new shape must lie in the region and below the frozen layers.
dict for {name flag} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] > 1} {
            error "ECO1: $name is not routed"
        }
        continue
    }
    set box [$wire getBBox]
    if {[$box xMin] < $region_x0 || [$box xMax] > $region_x1 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} {
        error "ECO1: $name is routed outside the region"
    }
    if {[on_frozen_layers $net]} {
        error "ECO1: $name is routed on [join [wire_layers $net] {,}]"
    }
    puts $report "route\t$name\t\t\t\t[microns [$wire getLength]] um on [join [lsort [wire_layers $net]] {,}]"
}

# ---------------------------------------------------------------- held wiring back
foreach stand_in $stand_ins {
    odb::dbSWire_destroy $stand_in
}
foreach entry $held {
    lassign $entry net wire
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

# ---------------------------------------------------------------- metal fill
set fill_space [expr {round($::env(ECO1_FILL_SPACE) * $dbu)}]
set new_boxes [dict create]
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            dict lappend new_boxes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set removed [dict create]
foreach entry $kept_fill {
    lassign $entry layer opc mask x0 y0 x1 y1
    set clear 1
    if {[dict exists $new_boxes [$layer getName]]} {
        foreach new [dict get $new_boxes [$layer getName]] {
            lassign $new new_x0 new_y0 new_x1 new_y1
            if {$x1 + $fill_space > $new_x0 && $x0 - $fill_space < $new_x1
                && $y1 + $fill_space > $new_y0 && $y0 - $fill_space < $new_y1} {
                set clear 0
                break
            }
        }
    }
    if {$clear} {
        odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
    } else {
        puts $report "fill\t[$layer getName]\t\t[microns $x0]\t[microns $y0]\t[microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um removed"
        dict incr removed [$layer getName]
    }
}
puts "ECO1: fill shapes removed: $removed"

# ---------------------------------------------------------------- checks
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
check_placement
close $report

# ---------------------------------------------------------------- results
# The changed design takes the place of the filled one, so that the
# finishing stages of the flow follow as for the released layout.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
