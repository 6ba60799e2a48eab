# ============================================================================
# eco.tcl : timing, antenna and rule repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set block [ord::get_db_block]
set touched [dict create]

# ---------------------------------------------------------------- router markers
# Every net named at a marker of a fresh check is routed again.
set drc_report $::env(REPORTS_DIR)/eco_markers.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [read $channel]
close $channel
foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    dict set touched $name 1
}
puts "ECO: [regexp -all -line {^violation type} $markers] router markers on [dict size $touched] nets"

# ---------------------------------------------------------------- parasitics
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "ECO: extracted setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# ---------------------------------------------------------------- cells before
# Each cell is known by its master, place and nets, so that the nets of every
# cell that the ECO adds, sizes, moves, rewires or removes can be found.
proc cell_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_signature $inst]
}

# ---------------------------------------------------------------- clock buffers
# Repair leaves clock nets alone, so each listed load pin of a clock net gets
# a buffer of its own beside the net's driver, which then sees a short wire.
global_route -start_incremental
foreach load $::env(ECO_BUFFER_PINS) {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins $load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_clock_buffer
    puts "ECO: $load buffered at its driver, [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# ---------------------------------------------------------------- macro outputs
# Where the placer took a capture register far from its macro's pin edge, the
# read data pin drives a wire over its load limit, and no resizing of a macro
# pin can mend that. Each such net gets a buffer beside the pin.
set macro_reach [expr {$::env(ECO_MACRO_REACH) * [$block getDbUnitsPerMicron]}]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set farthest 0
        set loads {}
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set box [$load getBBox]
            set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            set farthest [expr {max($farthest, $reach)}]
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        if {$farthest <= $macro_reach} {
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_net_$macro_buffers
        puts [format "ECO: %s/%s buffered at the pin, its farthest load %.0f um away" \
            [$inst getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $farthest]]
        incr macro_buffers
    }
}
puts "ECO: $macro_buffers macro outputs buffered"

# ---------------------------------------------------------------- slew and load
# Sign-off's extraction reads up to 15 % more wire load here than the flow's,
# so slew and load limits are repaired with a margin.
set limit_margin $::env(ECO_LIMIT_MARGIN)
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -verbose

# ---------------------------------------------------------------- timing repair
# Pins are not swapped, so that the logic of every cell stays as routed.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
}
if {$hold_before < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# The functional constraints hold the scan enable low, which hides the scan
# paths from hold repair. Within a stagger group, shift moves data along them
# on one clock edge, as in functional mode, so their hold is repaired here
# with the enable left free. Links between groups gain 10 ns in shift and are
# only made safer.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_core?u_test_clock?scan_enable_q*/Q]
set scan_hold [worst_slack -min]
puts [format "ECO: hold %.3f ns with the scan paths" $scan_hold]
if {$scan_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# In the test modes rst_n reaches every reset pin through the synchronizers'
# bypass, and the test modes hold that path within one core period. The
# functional constraints cut the bypass, so it is opened here for the setup
# repair, with the same bound on rst_n.
unset_case_analysis [get_ports test_mode]
set reset_bypass [get_cells u_core?u_test_clock?*_reset?u_cell]
unset_disable_timing -from A1 -to X $reset_bypass
unset_disable_timing -from S -to X $reset_bypass
set reset_setup [worst_slack -max]
puts [format "ECO: setup %.3f ns with the test-mode reset paths" $reset_setup]
if {$reset_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
}

# Hold buffers and the cells resized for them can take setup slack on the
# paths that they share with setup-critical ends, so setup is judged again.
set setup_after_hold [worst_slack -max]
puts [format "ECO: setup %.3f ns after hold repair" $setup_after_hold]
if {$setup_after_hold < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
}

# ---------------------------------------------------------------- weak repeaters
# Setup repair prices each resize against its area, and can leave a repeater
# of drive 1 or 2 on a long wire of a late path, such as a macro read pin's
# buffer that drives a capture register 1.5 mm away. Sign-off's extraction
# reads such wires slower than the flow's. Each such repeater on a path
# within the setup margin gets the drive-8 cell of its kind.
set units [$block getDbUnitsPerMicron]
set weak_wire $::env(ECO_WEAK_WIRE)
set weak {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![regexp {^(sg13g2_(buf|inv))_[12]$} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        # Repair takes the wires off the nets that it changed, so a net
        # without one is measured by the box of its pins.
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [$wire getLength]
        } else {
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
            set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        if {$length > $weak_wire * $units} {
            dict set weak [$inst getName] ${kind}_8
        }
    }
}
dict for {name strong} $weak {
    replace_cell [get_cells $name] $strong
}
puts "ECO: [dict size $weak] weak repeaters on late paths sized up"
set setup_after_weak [worst_slack -max]
puts [format "ECO: setup %.3f ns after the weak repeaters" $setup_after_weak]

# ---------------------------------------------------------------- placement
# Only new and resized cells may move, so every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- touched nets
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set signature [cell_signature $inst]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $signature} {
        dict unset cells_before $name
        continue
    }
    incr cells_changed
    foreach net [lindex $signature 2] {
        dict set touched $net 1
    }
    if {[dict exists $cells_before $name]} {
        foreach net [lindex [dict get $cells_before $name] 2] {
            dict set touched $net 1
        }
        dict unset cells_before $name
    }
}
dict for {name signature} $cells_before {
    incr cells_changed
    foreach net [lindex $signature 2] {
        dict set touched $net 1
    }
}

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $cells_changed cells changed, $rerouted nets routed again"
global_route -end_incremental

# ---------------------------------------------------------------- routing
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Long rerouted nets can break the antenna rules again.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ---------------------------------------------------------------- fill cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------- results
# The repaired design takes the place of the routed one, so that metal fill
# and the finishing stages of the flow follow as in the base variant.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
