# ============================================================================
# pad_joins.tcl : north supply pads joined to the core ring
# ============================================================================

# The ring's north side lies on TopMetal2, which leaves the grid generator no
# layer for an upright join there, so these joins are drawn after it. VDD,
# the outer ring, runs up on TopMetal2 into the pad's own TopMetal2 pin. VSS
# runs on TopMetal1 under the VDD ring onto the pad's rail, between two VDD
# straps, and gets a TopMetal2 cap over the rail as its pin.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# ---------------------------------------------------------------- ring sides
# The north side of each ring is its highest TopMetal2 wire.
foreach net {VDD VSS} {
    set north_side($net) ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getTechLayer] ne $top_metal2} {
                continue
            }
            if {$north_side($net) eq "" || [$wire yMin] > [lindex $north_side($net) 1]} {
                set north_side($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    if {$north_side($net) eq ""} {
        error "no TopMetal2 ring of $net"
    }
}
if {[lindex $north_side(VDD) 1] <= [lindex $north_side(VSS) 3]} {
    error "the VDD ring must lie outside the VSS ring for the north joins"
}

# ---------------------------------------------------------------- helpers
# The layout stage sources this script inside a procedure, so the helpers
# look up the design themselves.

# Pin shapes of a pad on one layer, in die coordinates, lowest first.
proc pin_boxes {inst pin layer} {
    set boxes {}
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $pin} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} {
                    continue
                }
                set rect [$shape getBox]
                $transform apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return [lsort -integer -index 1 $boxes]
}

proc add_wire {net layer box} {
    set block [ord::get_db_block]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $layer {*}$box STRIPE
}

proc add_pin {net layer box} {
    set block [ord::get_db_block]
    set pin [odb::dbBPin_create [[$block findNet $net] get1stBTerm]]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
}

# A TopVia2 array filling the overlap of two boxes.
proc add_via_array {net name box} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set cut [expr {round(0.9 * $dbu)}]
    set spacing [expr {round(1.06 * $dbu)}]
    set enclosure [expr {round(0.5 * $dbu)}]
    lassign $box x0 y0 x1 y1
    set columns [expr {($x1 - $x0 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    if {$columns < 1 || $rows < 1} {
        error "no room for a via of $net at $box"
    }
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    foreach side {XBottom YBottom XTop YTop} {
        $params set${side}Enclosure $enclosure
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# The widest stretch of [low, high] that keeps clear of the TopMetal1 wires
# of the given nets between the heights bottom and top.
proc free_span {nets low high bottom top clearance} {
    set block [ord::get_db_block]
    set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
    set blocked {}
    foreach swire [concat {*}[lmap net $nets {[$block findNet $net] getSWires}]] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top_metal1} {
                continue
            }
            if {[$wire yMax] + $clearance <= $bottom || [$wire yMin] - $clearance >= $top} {
                continue
            }
            lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
    }
    set best {}
    set start $low
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
        lassign $span from to
        if {$to <= $start} {
            continue
        }
        set end [expr {min($from, $high)}]
        if {$end > $start && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
            set best [list $start $end]
        }
        set start [expr {max($start, $to)}]
        if {$start >= $high} {
            break
        }
    }
    return $best
}

# ---------------------------------------------------------------- joins
# No join is wider than the 30 um of top metal that the kit allows without
# slits (Slt.c). A VDD join as wide as its pin is therefore drawn as strips,
# 5 um apart because wide lines side by side over 50 um need that (TM2.bR).
set clearance [expr {round(3.0 * $dbu)}]
set strip_limit [expr {round(30.0 * $dbu)}]
set strip_space [expr {round(5.0 * $dbu)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set joined 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    set north [expr {[$die yMax] - [$box yMax]}]
    if {$north > min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax], [$box yMin] - [$die yMin])} {
        continue
    }

    if {$master eq "sg13g2_IOPadVdd"} {
        set pin [lindex [pin_boxes $inst vdd $top_metal2] 0]
        if {$pin eq ""} {
            error "[$inst getName] has no TopMetal2 vdd pin"
        }
        lassign $pin x0 y0 x1 y1
        set count [expr {($x1 - $x0 + $strip_limit + 2 * $strip_space - 1) / ($strip_limit + $strip_space)}]
        set strip_width [expr {($x1 - $x0 - ($count - 1) * $strip_space) / $count / $grid * $grid}]
        for {set index 0} {$index < $count} {incr index} {
            set left [expr {$x0 + $index * ($strip_width + $strip_space)}]
            add_wire VDD $top_metal2 [list $left [lindex $north_side(VDD) 1] [expr {$left + $strip_width}] $y1]
        }
        add_pin VDD $top_metal2 $pin
    } else {
        set rail [lindex [pin_boxes $inst vss $top_metal1] 0]
        if {$rail eq ""} {
            error "[$inst getName] has no TopMetal1 vss rail"
        }
        lassign $rail - rail_bottom - rail_top
        set ring_bottom [lindex $north_side(VSS) 1]
        # The join keeps clear of the VSS straps too, whose own cuts to the
        # ring would meet the join's cuts.
        set span [free_span {VDD VSS} [$box xMin] [$box xMax] $ring_bottom $rail_top $clearance]
        if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 20 * $dbu} {
            error "[$inst getName]: VDD straps leave no room for a join"
        }
        lassign $span x0 x1
        if {$x1 - $x0 > $strip_limit} {
            set x0 [expr {($x0 + $x1 - $strip_limit) / (2 * $grid) * $grid}]
            set x1 [expr {$x0 + $strip_limit}]
        }
        add_wire VSS $top_metal1 [list $x0 $ring_bottom $x1 $rail_top]
        add_via_array VSS [$inst getName]_ring [list $x0 $ring_bottom $x1 [lindex $north_side(VSS) 3]]
        set cap [list $x0 $rail_bottom $x1 $rail_top]
        add_wire VSS $top_metal2 $cap
        add_via_array VSS [$inst getName]_rail $cap
        add_pin VSS $top_metal2 $cap
    }
    incr joined
}
if {$joined == 0} {
    error "no core supply pad on the north edge"
}
puts "Joined $joined north supply pads to the core ring"
