# ============================================================================
# utilization.tcl : core utilization of the routed design
# ============================================================================

set database $::env(UTILIZATION_DB)
if {![file exists $database]} {
    error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set target $::env(UTILIZATION_TARGET)
set tolerance 1.0

# ---------------------------------------------------------------- cells by kind
# Utilization counts standard cells and macros. Fill cells only close the
# rows and are left out. Cells added by the layout steps are told apart by
# their origin and name: hold buffers by name, clock tree buffers by the
# clock net they drive, and the other added buffers as repair buffers. A
# spare cell that an ECO wired drives a net, and counts apart from the free
# ones as logic.
set kinds {logic "logic" repair "repair buffers" clock "clock tree" hold "hold buffers"
           spare "spare cells and ties" used "spare cells in use" antenna "antenna diodes" macro "macros"
           fill "fill cells (left out)"}
dict for {kind label} $kinds {
    set count($kind) 0
    set area($kind) 0.0
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc drives_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set added [expr {[$inst getSourceType] eq "TIMING"}]
    set buffer [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
    if {[$master isBlock]} {
        set kind macro
    } elseif {![$master isCore]} {
        continue
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind antenna
    } elseif {[string match spare_*_tie* [$inst getName]]} {
        set kind spare
    } elseif {[string match spare_* [$inst getName]]} {
        set kind [expr {[drives_net $inst] ? "used" : "spare"}]
    } elseif {$added && $buffer && [string match hold* [$inst getName]]} {
        set kind hold
    } elseif {$added && $buffer && [drives_clock $inst]} {
        set kind clock
    } elseif {$added && $buffer} {
        set kind repair
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

# ---------------------------------------------------------------- report
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
    error "$database has no core area"
}
set used 0.0
foreach kind {logic repair clock hold spare used antenna macro} {
    set used [expr {$used + $area($kind)}]
}
set utilization [expr {100.0 * $used / $core_area}]

puts "Core utilization of $database"
puts [format "core outline     %.3f %.3f %.3f %.3f um" [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
puts [format "core area        %.0f um2" $core_area]
puts ""
puts [format "%-22s %9s %12s %8s" Kind Count "Area (um2)" "Core (%)"]
dict for {kind label} $kinds {
    puts [format "%-22s %9d %12.0f %8.2f" $label $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
}
puts [format "%-22s %9s %12.0f %8.2f" "cells and macros" "" $used $utilization]
puts [format "%-22s %9s %12.0f %8.2f" "without spare cells" "" [expr {$used - $area(spare)}] \
    [expr {100.0 * ($used - $area(spare)) / $core_area}]]
puts ""

if {$count(macro) == 0 || $count(logic) == 0 || $unplaced > 0} {
    puts "Utilization check failed: the database holds no placed design ($unplaced cells unplaced)"
    exit 1
}
if {abs($utilization - $target) > $tolerance} {
    puts [format "Utilization check failed: %.2f %% is outside %.1f +/- %.1f %%" $utilization $target $tolerance]
    exit 1
}
puts [format "Utilization check passed: %.2f %% within %.1f +/- %.1f %%" $utilization $target $tolerance]
