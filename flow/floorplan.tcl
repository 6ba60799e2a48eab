# ============================================================================
# floorplan.tcl : die, pad ring and macro placement of narmada_chip
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- pin list
# Pads in the order of the pin list: west to east on the south and north edges,
# south to north on the east and west edges. Supplies are named by type.
set pin_list {
    south {IOVDD IOVSS smp_data[15] smp_data[14] smp_data[13] smp_data[12] smp_data[11]
           smp_data[10] smp_data[9] smp_data[8] smp_clk smp_valid smp_data[7] smp_data[6]
           smp_data[5] smp_data[4] smp_data[3] smp_data[2] smp_data[1] smp_data[0]
           IOVDD IOVSS drv_data[0] drv_data[1] drv_data[2] drv_data[3] drv_data[4]
           drv_data[5] drv_data[6] drv_data[7] drv_clk drv_valid drv_data[8] drv_data[9]
           drv_data[10] drv_data[11] drv_data[12] drv_data[13] drv_data[14] drv_data[15]
           IOVSS IOVDD}
    north {VDD VSS IOVDD clk IOVSS VSS VDD}
    east  {VDD VSS VDD VSS bist_fail bist_done sts_alarm sts_lock}
    west  {VSS VDD VSS VDD bist_start scan_en test_mode tach rst_n}
}

# Each entry of the pin list is found as its pad instance: u_pad_<port>_<bit>
# for signals and u_pad_<type>_<edge><index> for supplies.
proc pad_names {edge entries} {
    set names {}
    set supply_count [dict create]
    foreach entry $entries {
        if {$entry in {VDD VSS IOVDD IOVSS}} {
            set type [string tolower $entry]
            set index 0
            if {[dict exists $supply_count $type]} {
                set index [dict get $supply_count $type]
            }
            dict set supply_count $type [expr {$index + 1}]
            set pattern u_pad_${type}_[string index $edge 0]$index
        } else {
            set pattern u_pad_[string map {[ _ ] {}} $entry]
        }
        set found [get_cells $pattern]
        if {[llength $found] != 1} {
            error "pin list entry $entry on the $edge edge: no single pad instance $pattern"
        }
        lappend names [get_full_name $found]
    }
    return $names
}

# ---------------------------------------------------------------- outline
# The south edge holds its pads abutted, which sets the die width. The kit's
# IOVDD pad holds contacts 0.085 um from its east edge, level with contacts
# 0.09 um or less inside the west edge of every pad of the kit here but the
# output pad, which breaks contact spacing (Cnt.b) across the abutment. An IOVDD
# pad therefore gets the kit's 1 um I/O filler before any pad but an output
# pad. The core was sized for 53 % utilization and fixed at RTL freeze, so it
# no longer follows the netlist. Both boxes are derived in the specification's
# die and core section, and the floorplan check holds the layout to them.
set pad_pitch 80.0
set pad_depth $::env(IO_LENGTH)
set corner_size 180.0
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set split_master sg13g2_IOPadIOVdd
set clean_east_masters {sg13g2_IOPadOut16mA}
set split_width 1.0
set south_entries [dict get $pin_list south]
set south_names [pad_names south $south_entries]
set south_masters [lmap name $south_names {[[$block findInst $name] getMaster] getName}]
set south_gaps {}
foreach left [lrange $south_masters 0 end-1] right [lrange $south_masters 1 end] {
    set split [expr {$left eq $split_master && $right ni $clean_east_masters}]
    lappend south_gaps [expr {$split ? $split_width : 0.0}]
}
lappend south_gaps 0.0
set south_length [expr {[llength $south_entries] * $pad_pitch + [tcl::mathop::+ {*}$south_gaps]}]
set die_width [expr {$south_length + 2 * $corner_size + 2 * $ring_offset}]
if {abs($die_width - 4002.0) > 0.001} {
    error "the south pads give a die [format %.2f $die_width] um wide, not the frozen 4,002 um"
}

set die_box  {0.0 0.0 4002.0 2977.28}
set core_box {400.32 400.68 3600.0 2574.18}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um (frozen)" \
    [expr {$core_x1 - $core_x0}] $core_height [lindex $die_box 2] [lindex $die_box 3]]

# The flank stack (two 512x64 macros on end and one 256x48 across the top, with
# channels of at least 20 um) must fit in the core.
set long_side 784.48
set short_side 191.34
set small_height 118.78
set channel 20.0
set stack_height [expr {2 * $long_side + $small_height + 2 * $channel}]
if {$core_height < $stack_height} {
    error "core height [format %.1f $core_height] um is below the macro stack, [format %.1f $stack_height] um"
}

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box
source $::env(MAKE_TRACKS)

# The floorplan command snaps the core to the site grid. The frozen box
# already lies on it, so any change here means the kit or the site changed.
set core [$block getCoreArea]
set placed_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach placed $placed_core frozen $core_box {
    if {abs($placed - $frozen) > 0.001} {
        error "core placed at $placed_core, not at the frozen $core_box"
    }
}

# ---------------------------------------------------------------- pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $ring_offset

# South pads by position, west to east, with the split fillers in their gaps.
set x [expr {$ring_offset + $corner_size}]
foreach name $south_names gap $south_gaps {
    place_pad -row IO_SOUTH -location $x $name
    set x [expr {$x + $pad_pitch + $gap}]
}
foreach edge {north east west} {
    place_pads -row IO_[string toupper $edge] [pad_names $edge [dict get $pin_list $edge]]
}
place_corners sg13g2_Corner

# Fillers close the split gaps of the south edge and the gaps of the others.
foreach row {IO_NORTH IO_EAST IO_WEST IO_SOUTH} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# The bond pads are placed on the I/O cells' edge, where they take the net
# of the pin they touch, and are then moved 8 um out, with a strap across
# the gap on each of their metals. The cells' pad pins are only 3 um deep,
# so a bond pad on the cell edge breaks the kit's 7 um exit length (Pad.fR)
# on every metal. The gap also keeps the opening 11.2 um from the cells'
# guard ring (Pad.d1R) and 25 um from the seal ring (Pad.dR).
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]

set bond_master [[ord::get_db] findMaster $::env(IO_BONDPAD_NAME)]
set bond_layers {}
foreach mpin [[lindex [$bond_master getMTerms] 0] getMPins] {
    foreach shape [$mpin getGeometry] {
        lappend bond_layers [$shape getTechLayer]
    }
}
set gap [expr {round(8.0 * $dbu)}]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $bond_master} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL"} {
        error "bond pad [$inst getName] touches no pad pin"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set edge [lindex [lsort -integer -stride 2 -index 1 [list \
        south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}] \
        west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}]]] 0]
    switch $edge {
        south { lassign [list 0 -$gap [list $x0 [expr {$y1 - $gap}] $x1 $y1]] dx dy strap }
        north { lassign [list 0 $gap [list $x0 $y0 $x1 [expr {$y0 + $gap}]]] dx dy strap }
        west  { lassign [list -$gap 0 [list [expr {$x1 - $gap}] $y0 $x1 $y1]] dx dy strap }
        east  { lassign [list $gap 0 [list $x0 $y0 [expr {$x0 + $gap}] $y1]] dx dy strap }
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status

    # The block pin drawn on the bond pad moves with it.
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set pin_box [lindex [$bpin getBoxes] 0]
            if {[list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] ne [list $x0 $y0 $x1 $y1]} {
                continue
            }
            set layer [$pin_box getTechLayer]
            set pin_status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
            $bpin setPlacementStatus $pin_status
        }
    }

    # The router takes a strap and the bond pad for one wire, so a layer with
    # a maximum width (30 um on Metal2) gets a strip of that width at each
    # end instead. Metal2 cannot go without, because extraction joins the
    # bond pad to the cell's pin on Metal2 only.
    set swire [odb::dbSWire_create $net ROUTED]
    lassign $strap sx0 sy0 sx1 sy1
    set upright [expr {$edge in {west east}}]
    foreach layer $bond_layers {
        set limit [$layer getMaxWidth]
        if {$limit >= ($upright ? $sy1 - $sy0 : $sx1 - $sx0)} {
            set pieces [list $strap]
        } elseif {$upright} {
            set pieces [list [list $sx0 $sy0 $sx1 [expr {$sy0 + $limit}]] [list $sx0 [expr {$sy1 - $limit}] $sx1 $sy1]]
        } else {
            set pieces [list [list $sx0 $sy0 [expr {$sx0 + $limit}] $sy1] [list [expr {$sx1 - $limit}] $sy0 $sx1 $sy1]]
        }
        foreach piece $pieces {
            odb::dbSBox_create $swire $layer {*}$piece IOWIRE
        }
    }
}
remove_io_rows

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros are found by their wrapper instance, whatever separator the netlist
# uses between the levels.
proc place_memory {wrapper x y orientation} {
    set found [get_cells -hierarchical u_core?${wrapper}?u_macro]
    if {[llength $found] != 1} {
        error "macro of $wrapper: no single instance u_core/$wrapper/u_macro"
    }
    place_macro -macro_name [get_full_name $found] -location [list $x $y] -orientation $orientation -exact
}

# The flanks stand on a south band of logic, as high as the core allows up to
# 250 um, so that the channels between their columns open at both ends.
set band [expr {min(250.0, $core_height - $stack_height)}]
set lower_bottom [expr {$core_bottom + $band}]
set upper_bottom [expr {$lower_bottom + $long_side + $channel}]

# West flank. The outer column faces east and the inner one west, with a
# 180 um channel between them.
set column_channel 180.0
set inner_left [expr {$core_left + $short_side + $column_channel}]
place_memory u_ab0 $core_left $lower_bottom R90
place_memory u_ab1 $core_left $upper_bottom R90
place_memory u_ab2 $inner_left $lower_bottom R270
place_memory u_ab3 $inner_left $upper_bottom R270

# East flank, the mirror image.
set outer_left [expr {$core_right - $short_side}]
set inner_left [expr {$outer_left - $column_channel - $short_side}]
place_memory u_tm0 $outer_left $lower_bottom R270
place_memory u_tm1 $outer_left $upper_bottom R270
place_memory u_tm2 $inner_left $lower_bottom R90
place_memory u_tm3 $inner_left $upper_bottom R90

# North row. The error and amplitude memories close the flanks, and the two
# factor memories sit at the centre. All face south.
set small_width 596.48
set row_bottom [expr {$core_top - $small_height}]
place_memory u_err $core_left $row_bottom R0
place_memory u_amp [expr {$core_right - $small_width}] $row_bottom R0
set middle [expr {($core_left + $core_right) / 2}]
set factor_gap 40.0
set factor_bottom [expr {$core_top - $short_side}]
place_memory u_ch0 [expr {$middle - $factor_gap / 2 - $long_side}] $factor_bottom R0
place_memory u_ch1 [expr {$middle + $factor_gap / 2}] $factor_bottom R0

# ---------------------------------------------------------------- halos and channels
# Every macro keeps a hard halo free of cells. Channels narrower than
# twice the halo plus a row of logic get a soft blockage, so that only
# buffers go there and the wires keep their room.
set halo 20.0
set narrow 60.0
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

foreach first $boxes {
    foreach second $boxes {
        lassign $first x1 y1 x2 y2
        lassign $second u1 v1 u2 v2
        set gap_x [expr {$u1 - $x2}]
        set gap_y [expr {$v1 - $y2}]
        set overlap_x [expr {min($x2, $u2) - max($x1, $u1)}]
        set overlap_y [expr {min($y2, $v2) - max($y1, $v1)}]
        if {$gap_x > 0 && $gap_x < $narrow * $dbu && $overlap_y > 0} {
            set blockage [odb::dbBlockage_create $block $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]]
            $blockage setSoft
        }
        if {$gap_y > 0 && $gap_y < $narrow * $dbu && $overlap_x > 0} {
            set blockage [odb::dbBlockage_create $block [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1]
            $blockage setSoft
        }
    }
}
