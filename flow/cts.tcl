# ============================================================================
# cts.tcl : clock trunk, gate cluster and held pins
# ============================================================================

# The stock step sources this inside a procedure. What cts_finish.tcl reads
# after the tree is therefore kept in globals, and its procedures are defined
# here for both.

set block [ord::get_db_block]

# ---------------------------------------------------------------- procedures
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_cell {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        error "clock tree: no single cell $pattern"
    }
    return [sta::sta_to_db_inst $found]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell goes where it is asked, and the next legalisation moves it into
# a row.
proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_cell {inst x y} {
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# ---------------------------------------------------------------- cells
set test_clock u_core?u_test_clock
foreach group {0 1 2 3} {
    set group_gate($group) [clock_cell $test_clock?u_grp_gate$group?u_cell]
}
set drive_gate [clock_cell $test_clock?u_drv_gate?u_cell]
set sample_mux [clock_cell $test_clock?u_smp_mux?u_cell]
set drive_mux  [clock_cell $test_clock?u_drv_mux?u_cell]
set clock_pad  [$block findInst u_pad_clk]

# ---------------------------------------------------------------- pins held off the tree
# The tree builder would give the macros a tree of their own, and it would
# balance the whole clock against the test inputs of the clock multiplexers.
# These pins leave their nets here and join the built trees afterwards. Each
# is kept with the gate that drove it, and the branches of the test clocks
# with a name for their buffers. The forwarded clock's pad is driven by the
# register drv_clk_q, whose clock pin stays on the tree as an ordinary sink.
set ::clock_held {}
proc hold_off {iterm {branch ""}} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
        }
    }
    lappend ::clock_held [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $driver $branch]
    $iterm disconnect
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[get_property $pin is_register_clock] && [$iterm getNet] ne "NULL"} {
            hold_off $iterm
        }
    }
}
hold_off [$sample_mux findITerm A1] clock_sample_test
hold_off [$drive_mux findITerm A1] clock_drive_test
puts "Clock tree: [llength $::clock_held] pins held off the tree"

# ---------------------------------------------------------------- gate cluster
# The group gates and the drive gate sit together at the core centre, where
# the trunk ends. Each stagger group spreads over most of the core, so its
# tree starts where the longest way to a sink is shortest.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set gate_pitch 12.0
foreach group {0 1 2 3} {
    move_cell $group_gate($group) [expr {$centre_x + ($group - 1.5) * $gate_pitch}] [expr {$centre_y - 8.0}]
}
move_cell $drive_gate $centre_x [expr {$centre_y - 16.0}]

# ---------------------------------------------------------------- forwarded clock register
# The register drv_clk_q and the gate ahead of its data input go to the core
# edge beside the drv_clk pad, so that the pad hangs on a short wire. Placement
# leaves them beside the divider and buffers the long way to the pad. That
# chain bent the duty cycle by 0.4 ns and brought the clock to the pin so late
# that every drive output took eight delay cells for hold. It is taken out
# here, and it must not invert, because the pad then joins the register itself.
set drive_register [clock_cell $test_clock?drv_clk_q*]
set register_output [output_net $drive_register Q]
set pad_input [[$block findInst u_pad_drv_clk] findITerm c2p]
set chain {}
set inverted 0
set net [$pad_input getNet]
while {[$net getName] ne [$register_output getName]} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2
        || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        error "clock tree: [$net getName] between drv_clk_q and its pad is not a plain buffer chain"
    }
    lappend chain $driver
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
}
if {$inverted} {
    error "clock tree: the chain from drv_clk_q to its pad inverts"
}
$pad_input disconnect
foreach inst $chain {
    set net [output_net $inst [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
$pad_input connect $register_output

lassign [pin_centre $pad_input] pad_x pad_y
set edge_x [microns $pad_x]
set edge_y [microns [$core yMin]]
move_cell $drive_register $edge_x $edge_y
set next_state [[$drive_register findITerm D] getNet]
if {[llength [$next_state getITerms]] == 2} {
    foreach iterm [$next_state getITerms] {
        if {[$iterm isOutputSignal]} {
            move_cell [$iterm getInst] [expr {$edge_x + 8.0}] $edge_y
        }
    }
}
puts [format "Clock tree: drv_clk_q beside its pad at %.1f %.1f um, %d chain cells taken out" \
    $edge_x $edge_y [llength $chain]]

# ---------------------------------------------------------------- trunk
# The clock pad faces the channel between the two factor memories of the
# north row. Cells may not stand in that channel, so the pad's own wire runs
# down it and the first trunk buffer waits below the memories' halo. Below
# that the trunk is cut into equal stages of at most 300 um.
set pad_net [output_net $clock_pad p2c]
set trunk_loads {}
foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_loads $iterm
    }
}
set pad_x [microns [lindex [pin_centre [$clock_pad findITerm p2c]] 0]]

set halo 20.0
set trunk_top [microns [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $pad_x + 60.0 && [microns [$box xMax]] > $pad_x - 60.0} {
        set trunk_top [expr {min($trunk_top, [microns [$box yMin]] - $halo - 4.0)}]
    }
}

set stage_length 300.0
set stages [expr {max(1, int(ceil(($trunk_top - $centre_y) / $stage_length)))}]
set step [expr {($trunk_top - $centre_y) / $stages}]
set ::clock_trunk {}
set previous $pad_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set name clock_trunk_$stage
    set y [expr {$trunk_top - $stage * $step}]
    set master [expr {$stage < $stages ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set buffer [new_cell $master $name $centre_x $y]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    lappend ::clock_trunk $name
    set previous $net
}
set tap_net $previous
foreach load $trunk_loads {
    $load disconnect
    $load connect $tap_net
}
puts [format "Clock tree: trunk of %d buffers from %.1f um down to %.1f um at x %.1f um" \
    [expr {$stages + 1}] $trunk_top $centre_y $centre_x]

# ---------------------------------------------------------------- clock source
# The tree builder balances every sink of a clock from its source, and would
# buffer the whole way from the pad again. For the tree the core clock is
# therefore defined at the tap, and cts_finish.tcl moves it back to the pad.
set tap_pin [get_pins [lindex $::clock_trunk end]/X]
set core_clock [get_clocks clk]
set ::clock_period [get_property $core_clock period]
set ::clock_waveform [lmap edge [$core_clock waveform] {expr {$edge * 1e9}}]
create_clock -name clk -period $::clock_period -waveform $::clock_waveform $tap_pin

# ---------------------------------------------------------------- keep
# Repair would size or remove the trunk, which no tree is built on.
foreach name $::clock_trunk {
    set_dont_touch [get_cells $name]
}

# The gates stay at the centre, which the tree builder would otherwise leave
# for the middle of each group's sinks.
detailed_placement
foreach group {0 1 2 3} {
    $group_gate($group) setPlacementStatus FIRM
}
$drive_gate setPlacementStatus FIRM
