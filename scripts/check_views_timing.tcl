# ============================================================================
# check_views_timing.tcl : timing model on a board against flat timing
# ============================================================================

set model $::env(VIEW_MODEL)
set tolerance 0.05
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

# ---------------------------------------------------------------- flat reference
# Port, quantity, clock and value in ns, from the session that wrote the model.
set channel [open $::env(VIEW_REFERENCE)]
set reference [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel

# ---------------------------------------------------------------- board
# The model is the one cell of a board whose ports carry the chip's names, so
# that the board takes the chip's port constraints unchanged.
read_liberty $model
set cell [get_lib_cells -quiet */narmada_chip]
if {[llength $cell] != 1} {
    puts "FAULT $model holds no cell narmada_chip"
    puts "Timing model check failed"
    exit 1
}
set pins [get_lib_pins -of_objects $cell]
set buses [dict create]
set scalars {}
foreach pin $pins {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
        dict set buses $bus [list $direction $width]
    } else {
        lappend scalars [list $name $direction]
    }
}

set board [file join $::env(VIEW_OUT) board_[file rootname [file tail $model]].v]
set channel [open $board w]
set names [concat [lmap scalar $scalars {lindex $scalar 0}] [dict keys $buses]]
puts $channel "module board ([join $names {, }]);"
foreach scalar $scalars {
    puts $channel "    [lindex $scalar 1] [lindex $scalar 0];"
}
dict for {bus shape} $buses {
    puts $channel "    [lindex $shape 0] \[[expr {[lindex $shape 1] - 1}]:0\] $bus;"
}
puts $channel "endmodule"
close $channel

read_verilog $board
link_design board
make_instance u_chip $cell
foreach pin $pins {
    connect_pin [get_name $pin] u_chip/[get_name $pin]
}

# ---------------------------------------------------------------- board constraints
# The clocks at the ports, their margins, the derates, and the port budgets
# of functional mode, taken from its SDC view. The model's delay arcs hold no
# derate and its checks do, so the board applies the chip's derates.
set channel [open $::env(VIEW_SDC)]
set commands [split [string map [list "\\\n" ""] [read $channel]] \n]
close $channel
set clocks {}
foreach command $commands {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports } $command -> clock]} {
        lappend clocks $clock
        eval $command
    }
}
foreach command $commands {
    if {[regexp {^set_clock_uncertainty .* (\S+)$} $command -> clock] && $clock in $clocks} {
        eval $command
    } elseif {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\]} $command -> clock] && $clock in $clocks} {
        eval $command
    } elseif {[regexp {^(set_timing_derate|set_input_transition|set_load) } $command]} {
        eval $command
    }
}
set_propagated_clock [all_clocks]
puts "board clocks: [join $clocks {, }]"

# ---------------------------------------------------------------- comparison
puts [format "%-14s %-14s %9s %9s %8s" Port Quantity Flat Model Delta]
foreach line $reference {
    lassign [split $line \t] port quantity clock flat
    switch -- $quantity {
        setup_slack -
        hold_slack {
            set delay [dict get {setup_slack max hold_slack min} $quantity]
            set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
            set value [expr {[llength $path] ? [get_property $path slack] : "none"}]
        }
        max_arrival -
        min_arrival {
            set delay [dict get {max_arrival max min_arrival min} $quantity]
            set_output_delay 0.0 -clock $clock [get_ports $port]
            set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
            set value [expr {[llength $path] ? [get_property $path arrival] : "none"}]
        }
        default {
            error "unknown quantity $quantity in $::env(VIEW_REFERENCE)"
        }
    }
    if {$value eq "none"} {
        fault "$port: no $delay path on the board"
        continue
    }
    set delta [expr {$value - $flat}]
    puts [format "%-14s %-14s %9.3f %9.3f %+8.3f" $port $quantity $flat $value $delta]
    if {abs($delta) > $tolerance} {
        fault [format "%s %s: model %.3f ns, flat %.3f ns" $port $quantity $value $flat]
    }
}

# ---------------------------------------------------------------- verdict
if {[llength $faults] || ![llength $reference]} {
    puts "Timing model check of [file tail $model] failed: [llength $faults] faults in [llength $reference] arcs"
    exit 1
}
puts "Timing model check of [file tail $model] passed: [llength $reference] arcs within $tolerance ns of flat timing"
