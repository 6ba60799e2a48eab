# ============================================================================
# cts_finish.tcl : held clock pins on the trees, then repair
# ============================================================================

# Follows cts.tcl in the same session and uses its procedures and the pins
# that it held off the tree.

set block [ord::get_db_block]
set fanout_limit 8

# ---------------------------------------------------------------- clock source
create_clock -name clk -period $::clock_period -waveform $::clock_waveform [get_ports clk]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- tree walks
proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc way {inst iterm} {
    lassign [$inst getLocation] x y
    lassign [pin_centre $iterm] u v
    return [expr {abs($x - $u) + abs($y - $v)}]
}

# The nets below a net through the tree's buffers and inverters, each with
# the number of inverters above it, odd or even.
proc nets_below {net {inverted 0}} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set next [[$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[nets_below $next [expr {$inverted ^ [is_inverter $inst]}]]
        }
    }
    return $found
}

# Clock pins of the flops below a net, through buffers, inverters and gates.
proc flops_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || [string match sg13g2_*lgcp_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_below [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc median_arrival {iterms} {
    set times [lsort -real [lmap iterm $iterms {arrival $iterm}]]
    return [lindex $times [expr {[llength $times] / 2}]]
}

# ---------------------------------------------------------------- macros on the register trees
# Each macro joins the upright leaf net of its own group whose driver is
# nearest to its clock pin, if that net is close and has room under the
# fanout limit. Otherwise a copy of that leaf's driver, fed from the same
# parent net, is put beside the pin, so that the macro is clocked at the
# level of the registers either way.
set reach 150.0
foreach held $::clock_held {
    lassign $held inst_name pin_name gate_name branch
    if {$branch ne ""} {
        continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set root [output_net [$block findInst $gate_name] GCLK]
    set leaves {}
    foreach entry [nets_below $root] {
        lassign $entry net inverted
        set driver [driver_of $net]
        if {$inverted || $driver eq "NULL" || ![drives_flops $net]} {
            continue
        }
        lappend leaves [list $net [way $driver $iterm]]
    }
    if {![llength $leaves]} {
        error "clock tree: no leaf net below $gate_name for $inst_name"
    }
    set leaves [lsort -real -index 1 $leaves]

    lassign [lindex $leaves 0] nearest nearest_distance
    if {[load_count $nearest] < $fanout_limit && [microns $nearest_distance] <= $reach} {
        $iterm connect $nearest
        puts [format "Clock tree: %s/%s on leaf %s" $inst_name $pin_name [$nearest getName]]
        continue
    }

    # A full parent sends the copy to the next nearest leaf whose parent has room.
    set parent ""
    foreach entry $leaves {
        set leaf_driver [driver_of [lindex $entry 0]]
        set candidate [[$leaf_driver findITerm A] getNet]
        if {[load_count $candidate] < $fanout_limit} {
            set parent $candidate
            break
        }
    }
    if {$parent eq ""} {
        error "clock tree: every leaf net below $gate_name and its parent are full"
    }
    regexp {u_([a-z]+[0-9]?)\.u_macro} $inst_name -> wrapper
    set name clock_leaf_$wrapper
    lassign [pin_centre $iterm] x y
    set copy [new_cell [[$leaf_driver getMaster] getName] $name [microns $x] [microns $y]]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm [expr {[is_inverter $copy] ? "Y" : "X"}]] connect $net
    $iterm connect $net
    puts [format "Clock tree: %s/%s on a copy of %s from %s" $inst_name $pin_name \
        [$leaf_driver getName] [$parent getName]]
}

# ---------------------------------------------------------------- test clocks
# The test inputs of the clock multiplexers each get a chain of strong
# buffers, one every 600 um at most, from the top of their gate's tree. The
# sample multiplexer can stand 1.4 mm from the gates, and a chain cut at
# 300 um then reached it 0.38 ns after its aim, which broke hold on the scan
# links into the sample domain in both test modes.
set stage_length 600.0
foreach held $::clock_held {
    lassign $held inst_name pin_name gate_name branch
    if {$branch eq ""} {
        continue
    }
    set target [[$block findInst $inst_name] findITerm $pin_name]
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] x y
    lassign [pin_centre $target] u v
    set stages [expr {max(1, int(ceil([microns [way $gate $target]] / $stage_length)))}]
    set previous [output_net $gate GCLK]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set buffer [new_cell sg13g2_buf_16 ${branch}_$stage [microns [expr {$x + $share * ($u - $x)}]] \
            [microns [expr {$y + $share * ($v - $y)}]]]
        set net [odb::dbNet_create $block ${branch}_${stage}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
        set previous $net
    }
    $target connect $previous
    set chain_length($branch) $stages
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# In test modes a domain behind a multiplexer belongs to a stagger group, so
# its registers must come within the group's skew. The multiplexer's test
# input aims at the group registers' median arrival less the domain's own
# depth below the multiplexer. A chain that comes early gets small buffers at
# its head until it is within half a buffer's delay (about 70 ps) of its aim.
# Functional mode holds the multiplexers on their functional inputs here, so
# that no select pin passes for a clock.
set_case_analysis 0 [get_ports test_mode]
set test_clock u_core?u_test_clock
set sample_mux [clock_cell $test_clock?u_smp_mux?u_cell]
set drive_mux  [clock_cell $test_clock?u_drv_mux?u_cell]
set drive_flops [flops_below [output_net $drive_mux X]]
set sample_flops [flops_below [output_net $sample_mux X]]
set aim(clock_sample_test) [expr {[median_arrival [flops_below [output_net [clock_cell $test_clock?u_grp_gate0?u_cell] GCLK]]]
    - [median_arrival $sample_flops] + [arrival [$sample_mux findITerm A0]]}]
set aim(clock_drive_test) [expr {[median_arrival [flops_below [output_net [clock_cell $test_clock?u_grp_gate3?u_cell] GCLK]]]
    - [median_arrival $drive_flops] + [arrival [$drive_mux findITerm A0]]}]

set half_step 0.035
foreach held $::clock_held {
    lassign $held inst_name pin_name gate_name branch
    if {$branch eq ""} {
        continue
    }
    set target [[$block findInst $inst_name] findITerm $pin_name]
    set head [$block findInst ${branch}_0]
    set added 0
    while {[arrival $target] < $aim($branch) - $half_step && $added < 20} {
        set source [[$head findITerm A] getNet]
        lassign [$head getLocation] x y
        set name ${branch}_delay_$added
        set buffer [new_cell sg13g2_buf_2 $name [microns $x] [microns $y]]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$head findITerm A] disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        [$head findITerm A] connect $net
        set head $buffer
        incr added
        estimate_parasitics -placement
    }
    puts [format "Clock tree: %s/%s by %d buffers and %d for delay, %.3f ns against an aim of %.3f ns" \
        $inst_name $pin_name $chain_length($branch) $added [arrival $target] $aim($branch)]
}
unset_case_analysis [get_ports test_mode]

# ---------------------------------------------------------------- keep
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# ---------------------------------------------------------------- repair
# The stock step's repair is skipped, so that it sees the finished tree.
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
