# ============================================================================
# check_spares.tcl : spare cells of an ECO against the release
# ============================================================================

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- spare cells and ties
# One record a cell: master, place, orientation, placement status,
# dont_touch, the net of each signal pin, and for a tie the pins on its net.
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_[a-z]+[0-9]+$} $name]} {
        continue
    }
    set pins {}
    set loads {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [$mterm getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]
        if {[string match *_tie* $name] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    lassign [$inst getLocation] x y
    dict set spares $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] $pins [lsort $loads]]
}

set channel [open $::env(SPARES_RECORD) w]
dict for {name record} $spares {
    puts $channel [join [linsert $record 0 $name] \t]
}
close $channel
if {![dict size $spares]} {
    puts "Spare check failed: $::env(SPARES_DB) holds no spare cell"
    exit 1
}
puts "Spare cells recorded: [dict size $spares] cells and ties of $::env(SPARES_DB)"
if {![info exists ::env(SPARES_RELEASE)]} {
    exit 0
}

# ---------------------------------------------------------------- release
set released [dict create]
set channel [open $::env(SPARES_RELEASE)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        set fields [split $line \t]
        dict set released [lindex $fields 0] [lrange $fields 1 end]
    }
}
close $channel
set expected $::env(SPARES_EXPECTED)
set faults 0

proc fault {text} {
    global faults
    incr faults
    puts "FAULT $text"
}

# ---------------------------------------------------------------- comparison
# A cell is in use once a pin of it is on another net, or a tie's net has
# gained a pin. Any cell may change its wiring, none its master or place.
set used {}
set free_cells 0
set free_ties 0
dict for {name record} $released {
    if {![dict exists $spares $name]} {
        fault "$name of the release is missing"
        continue
    }
    lassign $record master x y orient status dont_touch pins loads
    lassign [dict get $spares $name] now_master now_x now_y now_orient now_status now_dont_touch now_pins now_loads
    if {$now_master ne $master} {
        fault "$name changed from $master to $now_master"
    }
    if {[list $now_x $now_y $now_orient $now_status] ne [list $x $y $orient $status]} {
        fault [format "%s moved from %.2f %.2f %s %s to %.2f %.2f %s %s" $name \
            [expr {$x / $dbu}] [expr {$y / $dbu}] $orient $status \
            [expr {$now_x / $dbu}] [expr {$now_y / $dbu}] $now_orient $now_status]
    }
    set rewired [expr {[dict size $now_pins] != [dict size $pins]}]
    dict for {pin net} $pins {
        if {![dict exists $now_pins $pin] || [dict get $now_pins $pin] ne $net} {
            set rewired 1
        }
    }
    foreach load $now_loads {
        if {$load ni $loads} {
            set rewired 1
        }
    }
    if {$rewired} {
        lappend used $name
        continue
    }
    if {$now_dont_touch ne $dont_touch} {
        fault "$name has dont_touch $now_dont_touch, released with $dont_touch"
    }

    # A free cell keeps its inputs on the tie nets of its group and its
    # output open, and a free tie drives one of them.
    regexp {^spare_([0-9]+)_} $name -> group
    foreach iterm [[$block findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && ![string match *_tie* $name]} {
            if {$net ne "NULL"} {
                fault "$name drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match spare_${group}_low* [$net getName]]} {
            fault "$name pin [$mterm getName] is not on a tie net of group $group"
        }
    }
    if {[string match *_tie* $name]} {
        incr free_ties
    } else {
        incr free_cells
    }
}
dict for {name record} $spares {
    if {![dict exists $released $name]} {
        fault "$name is not in the release"
    }
}

# ---------------------------------------------------------------- change list
foreach name $used {
    if {$name ni $expected} {
        fault "$name is in use but the change list does not name it"
    }
}
foreach name $expected {
    if {![dict exists $released $name]} {
        fault "the change list names $name, which is no spare cell of the release"
    } elseif {$name ni $used} {
        fault "$name is named by the change list but is as released"
    }
}

# ---------------------------------------------------------------- spares in use
puts ""
puts "Spare cells in use: [llength $used]"
puts [format "  %-16s %-16s %9s %9s %-6s %s" cell master "x (um)" "y (um)" orient "pin: net (released net)"]
foreach name [lsort -dictionary $used] {
    lassign [dict get $spares $name] master x y orient status dont_touch pins
    set released_pins [lindex [dict get $released $name] 6]
    set wiring {}
    dict for {pin net} $pins {
        set before [expr {[dict exists $released_pins $pin] ? [dict get $released_pins $pin] : "none"}]
        lappend wiring [expr {$net eq $before ? "$pin: $net" : "$pin: $net ($before)"}]
    }
    puts [format "  %-16s %-16s %9.2f %9.2f %-6s %s" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
        $orient [join $wiring ", "]]
}
puts "Spare cells as released: $free_cells cells and $free_ties ties"
puts ""

if {$faults} {
    puts "Spare check failed: $faults faults"
    exit 1
}
puts "Spare check passed: [llength $used] spare cells in use, as the change list names them"
