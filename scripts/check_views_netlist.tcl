# ============================================================================
# check_views_netlist.tcl : netlist, parasitics and constraints read back
# ============================================================================

set netlist $::env(VIEW_NETLIST)
set physical [expr {$::env(VIEW_CELLS) eq "all"}]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc verdict {} {
    global faults netlist
    if {[llength $faults]} {
        puts "Netlist view check of $netlist failed: [llength $faults] faults"
        exit 1
    }
    puts "Netlist view check of $netlist passed"
}

# ---------------------------------------------------------------- layout
# Cells of each master, and the ports on bond pads, that the netlist must hold.
set channel [open $::env(VIEW_MANIFEST)]
set expected [dict create]
set ports {}
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        master {
            lassign $fields - name count only_physical
            if {$physical || !$only_physical} {
                dict set expected $name $count
            }
        }
        bond_pad {
            lappend ports [lindex $fields 1]
        }
    }
}
close $channel

# ---------------------------------------------------------------- netlist
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $netlist
link_design narmada_chip
set block [ord::get_db_block]

set found [dict create]
foreach inst [$block getInsts] {
    dict incr found [[$inst getMaster] getName]
}
puts [format "cells %d, masters %d; the layout has %d cells of %d masters" \
    [tcl::mathop::+ 0 {*}[dict values $found]] [dict size $found] \
    [tcl::mathop::+ 0 {*}[dict values $expected]] [dict size $expected]]
foreach name [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
    set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$want != $have} {
        fault "$name: $have cells in the netlist, $want in the layout"
    }
}

# The supply ports are written with the supplies of the cells alone.
set ports [lsort -unique $ports]
if {!$physical} {
    set ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS|IOVDD|IOVSS)$}]
}
set names [lsort [lmap port [$block getBTerms] {$port getName}]]
puts "ports [llength $names]; the layout has [llength $ports] on bond pads"
if {$names ne $ports} {
    fault "the ports differ from those on the bond pads"
}

# ---------------------------------------------------------------- parasitics
# Every driver of the netlist must be annotated by each SPEF. The extraction
# also names the pins of the antenna diodes and bond pads, which the netlist
# without physical-only cells lacks, so the reader warns of those. A spare
# cell's output is left open and has no wire to extract, so such a driver is
# counted apart, and only when its net has no other pin.
proc open_spare_output {name} {
    global block
    if {![string match spare_* $name]} {
        return 0
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
}

foreach spef $::env(VIEW_SPEFS) {
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fault "[file tail $spef]: the annotation report is not understood"
        continue
    }
    set listed 0
    set spare 0
    set section none
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section open
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
            continue
        }
        if {$section ne "open" || $line eq ""} {
            continue
        }
        incr listed
        if {[open_spare_output $line]} {
            incr spare
        } elseif {$listed - $spare <= 5} {
            fault "[file tail $spef] leaves $line unannotated"
        }
    }
    if {$listed != $unannotated} {
        fault "[file tail $spef]: $unannotated unannotated drivers counted, $listed listed"
    }
    set others [expr {$unannotated - $spare}]
    puts "[file tail $spef]: $others drivers unannotated, $partial partially, $spare open spare cell outputs apart"
    if {$others || $partial} {
        fault "[file tail $spef] leaves $others drivers unannotated and $partial partially"
    }
}

# ---------------------------------------------------------------- constraints
# Each mode's SDC is read onto the netlist and written again. An object that
# the netlist lacks drops its constraint, so both files must hold the same
# commands. Library cells are named with a wildcard library in the views.
proc commands {path} {
    set channel [open $path]
    set text [regsub -all {get_lib_cells \{[^/\}]+/} [read $channel] "get_lib_cells \{*/"]
    close $channel
    return [lsearch -all -inline -not -regexp [split [string map [list "\\\n" ""] $text] \n] {^\s*(#|$)}]
}

foreach sdc $::env(VIEW_SDCS) {
    link_design narmada_chip
    read_sdc $sdc
    set copy [file join $::env(VIEW_OUT) read_back_[file tail $sdc]]
    write_sdc $copy
    set view [commands $sdc]
    set read_back [commands $copy]
    set differing 0
    foreach line $view {
        if {$line ni $read_back} {
            fault "[file tail $sdc] loses on the netlist: [string range $line 0 150]"
            incr differing
        }
    }
    foreach line $read_back {
        if {$line ni $view} {
            fault "[file tail $sdc] gains on the netlist: [string range $line 0 150]"
            incr differing
        }
    }
    puts "[file tail $sdc]: [llength $view] commands, [llength $read_back] read back, $differing differing"
}

verdict
