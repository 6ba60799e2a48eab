# ============================================================================
# scan_stitch.tcl : eight scan chains ordered by placement
# ============================================================================

# Chains 2g and 2g+1 hold the flops of stagger group g, split in two halves
# that differ by at most one flop. Chain c enters on smp_data[c] and leaves on
# drv_data[c], through the gate and multiplexer that the swap put at the pads.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- rough placement
# The pad ring places every port, so the stock step skips this placement, and
# the chains need their flops placed.
global_placement -skip_io -density [place_density_with_lb_addon]

# ---------------------------------------------------------------- flops by group
foreach group {0 1 2 3} {
    set members($group) {}
}
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst scan_group]
    if {$property ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend members([$property getValue]) [list $inst $x $y]
    }
}

# ---------------------------------------------------------------- order and stitch
# Flops are ordered in a serpentine over bands of 40 um, so that each link is
# short. A chain must not end on a synchronizer's first stage, which would put
# the scan output behind an asynchronous input.
set band [expr {40 * $dbu}]
foreach group {0 1 2 3} {
    set ordered {}
    foreach entry $members($group) {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set flops [lmap entry $ordered {lindex $entry 2}]
    set half [expr {([llength $flops] + 1) / 2}]
    set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

    foreach chain {0 1} {
        set index [expr {2 * $group + $chain}]
        set flops [lindex $chains $chain]
        if {[string match *stage1* [[lindex $flops end] getName]]} {
            set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
        }
        set previous [[[$block findInst u_scan_in_gate_$index] findITerm X] getNet]
        foreach flop $flops {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                $output connect $previous
            }
        }

        set selector [$block findInst u_scan_out_mux_$index]
        [$selector findITerm A1] connect $previous
        puts "Scan chain $index: group $group, [llength $flops] flops"
    }
}
global_connect
