# ============================================================================
# spares.tcl : spare cell groups over the core rows
# ============================================================================

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- group content
# Kind, cell and count. Every input is tied low, so the flop is held in
# reset, and every output is left open.
set spare_kinds {
    inv  sg13g2_inv_1    2
    nand sg13g2_nand2_1  2
    nor  sg13g2_nor2_1   1
    aoi  sg13g2_a21oi_1  1
    oai  sg13g2_o21ai_1  1
    mux  sg13g2_mux2_1   1
    buf  sg13g2_buf_1    1
    flop sg13g2_dfrbpq_1 1
}
set tie_master [$database findMaster sg13g2_tielo]
set tie_fanout 8

# ---------------------------------------------------------------- group sites
# One row in 48 (181 um) carries groups, starting 24 rows up. Along that row
# each segment between macros gets a group every 240 um or so, and a
# segment narrower than that gets one at its middle, so the south band and
# both flank channels hold groups too.
set row_pitch 48
set row_first 24
set spacing [expr {240 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set segments_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set sites {}
set index 0
foreach y [lsort -integer [dict keys $segments_at]] {
    if {$index % $row_pitch == $row_first} {
        foreach segment [lsort -integer -index 0 [dict get $segments_at $y]] {
            lassign $segment x_min x_max orient
            set width [expr {$x_max - $x_min}]
            set count [expr {max(1, $width / $spacing)}]
            for {set slot 0} {$slot < $count} {incr slot} {
                set x [expr {$x_min + ($slot + 0.5) * $width / $count}]
                lappend sites [list [expr {int($x / $site_width) * $site_width}] $y $orient $x_max]
            }
        }
    }
    incr index
}

# ---------------------------------------------------------------- groups
# The cells of a group stand side by side from the site eastward, centred on
# it. The detailed placer legalizes them with the rest, and a later hook
# locks them.
set group 0
set placed {}
set nets {}
foreach site $sites {
    lassign $site x y orient x_max
    set cells {}
    foreach {kind master_name count} $spare_kinds {
        set master [$database findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list spare_${group}_${kind}$copy $master]
        }
    }
    set pins {}
    foreach cell $cells {
        lassign $cell name master
        set inst [odb::dbInst_create $block $master $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            lappend pins [$inst findITerm [$mterm getName]]
        }
        lappend placed $inst
    }
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set tie_index [expr {$first / $tie_fanout}]
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$tie_index]
        set net [odb::dbNet_create $block spare_${group}_low$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach pin [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
            $pin connect $net
        }
        lappend placed $tie
        lappend nets $net
    }

    # Repair must neither size the spares nor buffer their ties. Only the
    # flop stays free, since a dont_touch flop stops the tree builder.
    foreach inst $placed {
        if {![string match *flop* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }

    set width 0
    foreach inst $placed {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {min($x - $width / 2, $x_max - $width)}]
    set left [expr {($left / $site_width) * $site_width}]
    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    set placed {}
    set nets {}
    incr group
}
puts "Spare cells: $group groups of [expr {[llength $cells]}] cells and their ties"
global_connect
