# ============================================================================
# pin_list.tcl : pads of the routed design against the pin list
# ============================================================================

set document $::env(PIN_LIST_DOC)
set database $::env(PIN_LIST_DB)
foreach path [list $document $database] {
    if {![file exists $path]} {
        error "no file $path"
    }
}
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc give_up {text} {
    puts "FAULT $text"
    puts "Pin list check failed"
    exit 1
}

# ---------------------------------------------------------------- pin list table
# The first table of the section titled Pin list. Its columns follow the
# rule lines, and a row whose first column is empty carries on the row above.
set channel [open $document]
set lines [split [read $channel] \n]
close $channel

set start [lsearch -regexp $lines {^[0-9.]+\s+Pin list\s*$}]
if {$start < 0} {
    give_up "$document has no section titled Pin list"
}
set rules {}
for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=+(\s+=+)*\s*$} $line]} {
        lappend rules $index
        if {[llength $rules] == 3} {
            break
        }
    } elseif {[llength $rules] == 0 && [regexp {^[0-9.]+\s+\S} $line]} {
        break
    }
}
if {[llength $rules] != 3} {
    give_up "the Pin list section of $document holds no complete table"
}
lassign $rules top middle bottom

set columns {}
set rule [lindex $lines $top]
foreach span [regexp -all -inline -indices {=+} $rule] {
    lappend columns [lindex $span 0]
}
if {[llength $columns] != 3} {
    give_up "the pin list table has [llength $columns] columns, not Edge, Count and Pads"
}
lassign $columns edge_column count_column pads_column

proc cell {line from to} {
    return [string trim [string range $line $from [expr {$to - 1}]]]
}

set header [lindex $lines [expr {$top + 1}]]
set titles [list [cell $header $edge_column $count_column] [cell $header $count_column $pads_column] \
    [string trim [string range $header $pads_column end]]]
if {$titles ne {Edge Count {Pads in order}}} {
    give_up "the pin list table has the columns {$titles}"
}

set rows {}
for {set index [expr {$middle + 1}]} {$index < $bottom} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
        continue
    }
    set edge [cell $line $edge_column $count_column]
    set count [cell $line $count_column $pads_column]
    set pads [string trim [string range $line $pads_column end]]
    if {[string trim [string range $line 0 [expr {$pads_column - 1}]]] ne "" && $edge eq ""} {
        give_up "unparsed pin list line [expr {$index + 1}]: $line"
    }
    if {$edge ne ""} {
        if {$edge ni {south north east west} || ![string is digit -strict $count]} {
            give_up "unparsed pin list line [expr {$index + 1}]: $line"
        }
        lappend rows [list $edge $count $pads]
    } elseif {[llength $rows] == 0} {
        give_up "unparsed pin list line [expr {$index + 1}]: $line"
    } else {
        lassign [lindex $rows end] edge count text
        lset rows end [list $edge $count "$text $pads"]
    }
}

# Each entry is a supply type, a pin, or a range of bits written
# ``bus[first]`` to ``bus[last]``.
set expected [dict create]
foreach row $rows {
    lassign $row edge count text
    if {[dict exists $expected $edge]} {
        give_up "the pin list gives the $edge edge twice"
    }
    set names {}
    foreach entry [split $text ,] {
        set entry [string trim $entry]
        if {$entry eq ""} {
            continue
        }
        if {$entry in {VDD VSS IOVDD IOVSS}} {
            lappend names $entry
        } elseif {[regexp {^``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``$} $entry -> bus first other last] && $bus eq $other} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } elseif {[regexp {^``(\w+(\[\d+\])?)``$} $entry -> name]} {
            lappend names $name
        } else {
            give_up "unparsed pin list entry on the $edge edge: $entry"
        }
    }
    if {[llength $names] != $count} {
        fault "the pin list counts $count pads on the $edge edge but names [llength $names]"
    }
    dict set expected $edge $names
}
foreach edge {south north east west} {
    if {![dict exists $expected $edge]} {
        give_up "the pin list has no row for the $edge edge"
    }
}

# ---------------------------------------------------------------- pads of the layout
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pad_directions {PAD_INPUT INPUT PAD_OUTPUT OUTPUT PAD_INOUT INOUT}

set found {south {} north {} east {} west {}}
set padded_ports {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -real -stride 2 -index 1 [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]] 0]

    if {$type eq "PAD_POWER"} {
        if {![dict exists $supply_masters [$master getName]]} {
            fault "pad [$inst getName] is of the unknown supply cell [$master getName]"
            continue
        }
        set name [dict get $supply_masters [$master getName]]
    } else {
        set iterm [$inst findITerm pad]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $ports] != 1} {
            fault "pad [$inst getName] reaches [llength $ports] ports"
            continue
        }
        set port [lindex $ports 0]
        set name [$port getName]
        if {![dict exists $pad_directions $type] || [dict get $pad_directions $type] ne [$port getIoType]} {
            fault "port $name ([$port getIoType]) is on the pad [$inst getName] of type $type"
        }
        lappend padded_ports $name
    }
    dict lappend found $edge [list [expr {$edge in {south north} ? $x : $y}] $name [$inst getName]]
}

# ---------------------------------------------------------------- comparison
# West to east on the south and north edges, south to north on the east and
# west edges.
puts [format "%-6s %6s %6s  %s" Edge Listed Placed Result]
foreach edge {south north east west} {
    set pads [lsort -integer -index 0 [dict get $found $edge]]
    set order [lmap pad $pads {lindex $pad 1}]
    set listed [dict get $expected $edge]
    set result "same order"
    if {$order ne $listed} {
        set result "differs"
        for {set index 0} {$index < max([llength $order], [llength $listed])} {incr index} {
            set want [lindex $listed $index]
            set have [lindex $order $index]
            if {$want ne $have} {
                set instance [lindex $pads $index 2]
                fault "$edge edge, place [expr {$index + 1}]: the pin list has {$want}, the layout {$have} ($instance)"
            }
        }
    }
    puts [format "%-6s %6d %6d  %s" $edge [llength $listed] [llength $order] $result]
}

# Every signal port of the design is on exactly one listed pad.
set listed_ports {}
dict for {edge names} $expected {
    foreach name $names {
        if {$name ni {VDD VSS IOVDD IOVSS}} {
            lappend listed_ports $name
        }
    }
}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    if {$name ni $listed_ports} {
        fault "port $name is not in the pin list"
    }
    if {[llength [lsearch -all -exact $padded_ports $name]] != 1} {
        fault "port $name is on [llength [lsearch -all -exact $padded_ports $name]] pads"
    }
}
foreach name $listed_ports {
    if {[$block findBTerm $name] eq "NULL"} {
        fault "pin list entry $name is no port of the design"
    }
}

# ---------------------------------------------------------------- verdict
if {[llength $faults]} {
    puts "Pin list check failed: [llength $faults] faults"
    exit 1
}
puts "Pin list check passed: [llength $listed_ports] signal pads and [expr {[llength [concat {*}[dict values $expected]]] - [llength $listed_ports]}] supply pads in order"
