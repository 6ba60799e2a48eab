# ============================================================================
# views_layout.tcl : netlists and LEF abstract of the final layout
# ============================================================================

set views $::env(VIEWS)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_text {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $dbu}]}]
}

# ---------------------------------------------------------------- cells by master
# Physical-only cells carry no logic: fill, antenna diodes, bond pads, I/O
# fillers and corners. Taps and decaps would count too, though the layout
# has neither.
set physical_types {COVER* RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH ENDCAP*}
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
foreach name [lsort [dict keys $counts]] {
    set type [[[ord::get_db] findMaster $name] getType]
    foreach pattern $physical_types {
        if {[string match $pattern $type]} {
            lappend physical $name
            incr physical_count [dict get $counts $name]
            break
        }
    }
}

# ---------------------------------------------------------------- netlists
# The full netlist names the supplies of every cell, since fill and pads
# connect to nothing else.
write_verilog -include_pwr_gnd $views/narmada_chip_physical.v
write_verilog -remove_cells $physical $views/narmada_chip.v

# ---------------------------------------------------------------- bond pads
# Each bond pad lies over its I/O cell and joins one port.
set bond_pads {}
foreach inst [$block getInsts] {
    if {![string match COVER* [[$inst getMaster] getType]]} {
        continue
    }
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend ports {*}[lmap port [[$iterm getNet] getBTerms] {$port getName}]
        }
    }
    if {[llength $ports] != 1} {
        error "bond pad [$inst getName] joins the ports {$ports}"
    }
    lappend bond_pads [list [lindex $ports 0] [box_text [$inst getBBox]]]
}

# ---------------------------------------------------------------- pins
# The supply ports also carry the straps of the core grid and the pads' joins
# as pins. They are dropped, so that every pin of the abstract is a bond pad.
set pad_boxes [lmap pad $bond_pads {lindex $pad 1}]
set dropped 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set kept 0
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2" && [box_text $box] in $pad_boxes} {
                incr kept
            } else {
                odb::dbBox_destroy $box
                incr dropped
            }
        }
        if {!$kept} {
            odb::dbBPin_destroy $pin
        }
    }
}

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $views/narmada_chip.lef

# ---------------------------------------------------------------- manifest
# The die, the cells of each master and the bond pads, for the checks of
# the views.
set die [$block getDieArea]
set channel [open $::env(VIEW_MANIFEST) w]
puts $channel [format "die\t%.3f\t%.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
dict for {name count} $counts {
    puts $channel [join [list master $name $count [expr {$name in $physical}]] \t]
}
foreach pad $bond_pads {
    puts $channel [join [list bond_pad [lindex $pad 0] {*}[lindex $pad 1]] \t]
}
close $channel

set cells [llength [$block getInsts]]
puts "Netlists: $cells cells with physical-only ones, [expr {$cells - $physical_count}] without"
puts "Abstract: [llength [$block getBTerms]] ports on [llength $bond_pads] bond pads, $dropped other pin shapes dropped"
