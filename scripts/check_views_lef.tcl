# ============================================================================
# check_views_lef.tcl : outline, pins and obstructions of the abstract
# ============================================================================

set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

# ---------------------------------------------------------------- layout
set channel [open $::env(VIEW_MANIFEST)]
set die {}
set bond_pads {}
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        die      {set die [lrange $fields 1 2]}
        bond_pad {lappend bond_pads [join [lrange $fields 1 end]]}
    }
}
close $channel

# ---------------------------------------------------------------- abstract
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_ABSTRACT)
set master [[ord::get_db] findMaster narmada_chip]
if {$master eq "NULL"} {
    puts "FAULT $::env(VIEW_ABSTRACT) holds no macro narmada_chip"
    puts "LEF view check failed"
    exit 1
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
}

# ---------------------------------------------------------------- outline
set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
puts "outline [join $size { x }] um, class [$master getType]"
if {$size ne $die} {
    fault "outline [join $size { x }] um differs from the die [join $die { x }] um"
}
if {[$master getType] ne "BLOCK"} {
    fault "class [$master getType], not BLOCK"
}

# ---------------------------------------------------------------- pins
# Every pin shape must be a bond pad of its port on TopMetal2, and every bond
# pad a pin shape.
set shapes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set text [join [list [$mterm getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]]
            if {$layer ne "TopMetal2"} {
                fault "pin shape of [$mterm getName] on $layer: $text"
            }
            lappend shapes $text
        }
    }
}
puts "pins [llength [$master getMTerms]], shapes [llength $shapes], bond pads [llength $bond_pads]"
foreach shape $shapes {
    if {$shape ni $bond_pads} {
        fault "pin shape {$shape} is no bond pad of its port"
    }
}
foreach pad $bond_pads {
    if {$pad ni $shapes} {
        fault "bond pad {$pad} is no pin shape"
    }
}

# ---------------------------------------------------------------- obstructions
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "obstructions on [join $blocked {, }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $blocked} {
        fault "no obstruction on $layer"
    }
}

# ---------------------------------------------------------------- verdict
if {[llength $faults]} {
    puts "LEF view check failed: [llength $faults] faults"
    exit 1
}
puts "LEF view check passed"
