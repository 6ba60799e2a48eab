# ============================================================================
# scan_swap.tcl : scan flops in place of the plain ones
# ============================================================================

# The kit's scan flops crash the swap once the power grid is built, so this
# runs after the floorplan and ahead of the grid.

set block [ord::get_db_block]
set database [ord::get_db]

# ---------------------------------------------------------------- scan twins
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------- scan enable
# Every scan flop shifts on the registered scan enable of the test clocking.
set enable_net ""
foreach inst [$block getInsts] {
    if {[string match u_core?u_test_clock?scan_enable_q* [$inst getName]]} {
        set enable_net [[$inst findITerm Q] getNet]
    }
}
if {$enable_net eq ""} {
    error "no register scan_enable_q in the test clocking"
}

# ---------------------------------------------------------------- stagger group
# A flop belongs to the group whose gate its clock comes from, through clock
# gates, buffers and, in test mode, the clock multiplexers. Registers on the
# pad clock itself (the test clocking) get no group and are not scanned.
proc clock_group {net} {
    global group_of_net
    set name [$net getName]
    if {[info exists group_of_net($name)]} {
        return $group_of_net($name)
    }
    set group ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {u_grp_gate([0-3])} [$driver getName] -> index]} {
            set group $index
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set group [clock_group [[$driver findITerm CLK] getNet]]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set group [clock_group [[$driver findITerm A1] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set group [clock_group [[$driver findITerm A] getNet]]
        }
    }
    set group_of_net($name) $group
    return $group
}

# ---------------------------------------------------------------- swap
# The scan twin has two more pins, so it is made anew under the old name and
# takes over the old flop's nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$group eq ""} {
        incr kept
        continue
    }
    set name [$inst getName]
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block [$database findMaster [dict get $scan_twins $plain]] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $enable_net
    odb::dbIntProperty_create $twin scan_group $group
    incr swapped
}
puts "Scan flops: $swapped swapped, $kept plain flops left on the pad clock"

# ---------------------------------------------------------------- scan inputs and outputs
# Each scan input passes a gate on test_mode on its way to the chain head, and
# each scan output a multiplexer on test_mode ahead of its drive pad. The
# stitching joins both to the chains, and the functional constraints cut them.
set mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set gate_master [$database findMaster sg13g2_and2_1]
set multiplexer [$database findMaster sg13g2_mux2_2]
foreach chain {0 1 2 3 4 5 6 7} {
    set sample [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]
    set gate [odb::dbInst_create $block $gate_master u_scan_in_gate_$chain]
    [$gate findITerm A] connect $sample
    [$gate findITerm B] connect $mode_net
    [$gate findITerm X] connect [odb::dbNet_create $block scan_in_$chain]

    set pad_input [[$block findInst u_pad_drv_data_$chain] findITerm c2p]
    set functional [$pad_input getNet]
    set selected [odb::dbNet_create $block scan_out_$chain]
    set selector [odb::dbInst_create $block $multiplexer u_scan_out_mux_$chain]
    [$selector findITerm A0] connect $functional
    [$selector findITerm S] connect $mode_net
    [$selector findITerm X] connect $selected
    $pad_input disconnect
    $pad_input connect $selected
}

# ---------------------------------------------------------------- constraints
# The constraints name the scan pins and multiplexers, which exist only from
# here on, so they are read again before the stage writes them out.
read_sdc $::env(FLOW_SDC_FILE)
