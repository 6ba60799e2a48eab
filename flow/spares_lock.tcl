# ============================================================================
# spares_lock.tcl : spare cells locked after detailed placement
# ============================================================================

# Legalized once with the rest, the spare groups stay where they are through
# the clock tree, repair, routing and the ECO.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "Spare cells: $locked locked"
