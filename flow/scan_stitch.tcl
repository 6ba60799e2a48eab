# ============================================================================
# scan_stitch.tcl : balanced scan chains and scan enable tree
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set database [ord::get_db]

# ---------------------------------------------------------------- rough placement
# The pad ring places every port, so the stock step skips this placement, and
# the chains need their flops placed.
global_placement -skip_io -density [place_density_with_lb_addon]

# ---------------------------------------------------------------- flops by group
foreach group {0 1 2 3} {
    set ::scan_pool($group) {}
}
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst scan_group]
    if {$property ne "NULL"} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::scan_pool([$property getValue]) [list $inst $x $y]
    }
}

# ---------------------------------------------------------------- chain lengths
# All eight chains get the same length, give or take one flop, whatever the
# group sizes.
set total 0
foreach group {0 1 2 3} {
    incr total [llength $::scan_pool($group)]
}
foreach chain {0 1 2 3 4 5 6 7} {
    set length($chain) [expr {$total / 8 + ($chain < $total % 8)}]
}

# ---------------------------------------------------------------- segments
# A chain holds segments of several groups, in falling group order, and ends
# in its own group. A link from a later-shifting group into an earlier one
# gets the stagger as hold margin, so no link may run the other way. Every
# chain starts in group 3, because the scan-in constraints time the first
# flop on clk_grp3.
# Flops of a group serve first its own chains, one place of each chain of
# groups 0 to 2 being kept for a flop of group 3. The rest go to earlier
# groups, taken from the lowest group that has some left, since a later group
# can serve more chains.
foreach group {0 1 2 3} {
    set first [expr {2 * $group}]
    set places [expr {$length($first) + $length([expr {$first + 1}])}]
    if {$group < 3} {
        incr places -2
    }
    set kept($group) [expr {min([llength $::scan_pool($group)], $places)}]
    set spare($group) [expr {[llength $::scan_pool($group)] - $kept($group)}]
    set own($first) [expr {($kept($group) + 1) / 2}]
    set own([expr {$first + 1}]) [expr {$kept($group) / 2}]
}
incr spare(3) -6
if {$spare(3) < 0} {
    error "group 3 has too few flops to start every chain"
}
foreach chain {4 5 2 3 0 1} {
    set group [expr {$chain / 2}]
    set missing [expr {$length($chain) - $own($chain) - 1}]
    set taken($chain,3) 1
    for {set donor [expr {$group + 1}]} {$donor <= 3} {incr donor} {
        set count [expr {min($missing, $spare($donor))}]
        incr taken($chain,$donor) $count
        incr spare($donor) -$count
        incr missing -$count
    }
    if {$missing > 0} {
        error "scan chain $chain lacks $missing flops from later-shifting groups"
    }
}
foreach group {0 1 2 3} {
    if {$spare($group) > 0} {
        error "$spare($group) flops of group $group have no chain that may take them"
    }
}

# ---------------------------------------------------------------- orders by location
# Flops are ordered in a serpentine over bands of 40 um, so that each link is
# short. The variant picks rows or columns, the band order and the direction
# of the first band.
set ::scan_band [expr {40 * $dbu}]
proc serpentine {entries variant} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        if {$variant & 4} {
            lassign [list $x $y] y x
        }
        set row [expr {$y / $::scan_band}]
        set turn [expr {($row % 2) ^ ($variant & 1)}]
        lappend keyed [list [expr {$variant & 2 ? -$row : $row}] [expr {$turn ? -$x : $x}] $entry]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc distance {entry x y} {
    return [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
}

# The flops of a group nearest to a point lead into the segment that starts
# there. They are ordered in rings of 40 um around the point, from the outside
# in and each ring the other way round, so the lead-in ends next to the point.
proc lead_in {group count x y} {
    set ranked {}
    foreach entry $::scan_pool($group) {
        set dx [expr {[lindex $entry 1] - $x}]
        set dy [expr {[lindex $entry 2] - $y}]
        lappend ranked [list [expr {hypot($dx, $dy)}] [expr {atan2($dy, $dx)}] $entry]
    }
    set ranked [lsort -real -index 0 $ranked]
    set ::scan_pool($group) [lmap item [lrange $ranked $count end] {lindex $item 2}]
    set keyed {}
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        lassign $item radius angle entry
        set ring [expr {int($radius / $::scan_band)}]
        lappend keyed [list [expr {-$ring}] [expr {$ring % 2 ? $angle : -$angle}] $entry]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# The nearest flop of a group to a point, as its distance.
proc reach {group x y} {
    set nearest ""
    foreach entry $::scan_pool($group) {
        set gap [distance $entry $x $y]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    return $nearest
}

# Groups are taken from 0 upwards, so a group gives its lead-ins to earlier
# chains before its own flops are ordered. A group's own flops are cut in two
# halves of one serpentine, and the serpentine and the direction of each half
# are chosen so that the longer of the two lead-in links is shortest.
foreach group {0 1 2 3} {
    set first [expr {2 * $group}]
    set second [expr {$first + 1}]
    foreach chain [list $first $second] {
        set feeder($chain) ""
        for {set donor 3} {$donor > $group} {incr donor -1} {
            if {[info exists taken($chain,$donor)] && $taken($chain,$donor) > 0} {
                set feeder($chain) $donor
            }
        }
    }
    set best ""
    foreach variant {0 1 2 3 4 5 6 7} {
        set flops [serpentine $::scan_pool($group) $variant]
        set halves [list [lrange $flops 0 [expr {$own($first) - 1}]] [lrange $flops $own($first) end]]
        set choice {}
        set cost 0
        foreach chain [list $first $second] half $halves {
            set forward $half
            set backward [lreverse $half]
            if {$feeder($chain) ne ""} {
                set ahead [reach $feeder($chain) {*}[lrange [lindex $forward 0] 1 2]]
                set behind [reach $feeder($chain) {*}[lrange [lindex $backward 0] 1 2]]
                if {$behind < $ahead} {
                    set forward $backward
                }
                set cost [expr {max($cost, min($ahead, $behind))}]
            }
            lappend choice $forward
        }
        if {$best eq "" || $cost < $best} {
            set best $cost
            set parts $choice
        }
    }
    set ::scan_pool($group) {}

    foreach chain [list $first $second] part $parts {
        # A chain must not end on a synchronizer's first stage, which would
        # put the scan output right behind an asynchronous input.
        set last [expr {[llength $part] - 1}]
        while {[string match *stage1* [[lindex $part $last 0] getName]]} {
            incr last -1
        }
        set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]

        set order $part
        lassign [lindex $order 0] inst x y
        for {set donor [expr {$group + 1}]} {$donor <= 3} {incr donor} {
            if {[info exists taken($chain,$donor)] && $taken($chain,$donor) > 0} {
                set order [concat [lead_in $donor $taken($chain,$donor) $x $y] $order]
                lassign [lindex $order 0] inst x y
            }
        }
        set chains($chain) $order
    }
}

# ---------------------------------------------------------------- stitch
foreach chain {0 1 2 3 4 5 6 7} {
    set previous [[[$block findInst u_scan_in_gate_$chain] findITerm X] getNet]
    set last_group ""
    set links {}
    foreach entry $chains($chain) {
        lassign $entry flop x y
        set group [[odb::dbIntProperty_find $flop scan_group] getValue]
        if {$last_group ne "" && $group != $last_group} {
            lappend links [format "%d->%d %.0f um" $last_group $group [expr {[distance $last_entry $x $y] / double($dbu)}]]
        }
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous
        }
        set last_group $group
        set last_entry $entry
    }
    [[$block findInst u_scan_out_mux_$chain] findITerm A1] connect $previous
    puts "Scan chain $chain: [llength $chains($chain)] flops, links [expr {[llength $links] ? [join $links {, }] : {none}}]"
}

# ---------------------------------------------------------------- chain list
# The scan simulation loads and unloads the chains from this list.
set listing [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
puts $listing "# generated by flow/scan_stitch.tcl; position 0 is the flop right behind smp_data\[chain\], names as timing reports print them"
puts $listing "chain\tposition\tinstance\tgroup"
foreach chain {0 1 2 3 4 5 6 7} {
    set position 0
    foreach entry $chains($chain) {
        set flop [lindex $entry 0]
        puts $listing "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t[[odb::dbIntProperty_find $flop scan_group] getValue]"
        incr position
    }
}
close $listing

# ---------------------------------------------------------------- scan enable tree
# The registered scan enable reaches every SCE pin through a tree of buffers
# that is built by location, eight loads to a driver, with stronger cells
# towards the root. The repair steps would rebuild the net as a long string of
# buffers, so the tree is marked dont_touch, and only its nets may still be
# buffered.
foreach inst [$block getInsts] {
    if {[string match u_core?u_test_clock?scan_enable_q* [$inst getName]]} {
        set enable_register $inst
    }
}
set enable_net [[$enable_register findITerm Q] getNet]

set loads {}
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Loads are split in two along the wider side of their box until each part
# has at most eight, with the parts as even as the count allows.
proc split_loads {points} {
    set count [llength $points]
    if {$count <= 8} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {($count + 7) / 8}]
    set cut [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_loads [lrange $points 0 [expr {$cut - 1}]]] [split_loads [lrange $points $cut end]]]
}

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set level 0
set buffers 0
while {[llength $loads] > 1} {
    incr level
    set master [$database findMaster [lindex $sizes [expr {min($level, 4) - 1}]]]
    set drivers {}
    set index 0
    foreach cluster [split_loads $loads] {
        set x 0
        set y 0
        foreach point $cluster {
            incr x [lindex $point 1]
            incr y [lindex $point 2]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set buffer [odb::dbInst_create $block $master u_scan_enable_buf_${level}_$index]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        [$buffer findITerm X] connect $net
        foreach point $cluster {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        set input [$buffer findITerm A]
        $input connect $enable_net
        lappend drivers [list $input $x $y]
        incr index
        incr buffers
    }
    puts "Scan enable tree level $level: $index buffers of [$master getName]"
    set loads $drivers
}
puts "Scan enable tree: $buffers buffers in $level levels"
set_dont_touch [get_cells u_scan_enable_buf_*]
global_connect
