# ============================================================================
# check_wiring.tcl : opens and dead ends of a routed database
# ============================================================================

read_db $::env(CHECK_DB)
set faults [check_wiring -verbose]
if {$faults} {
    puts "Wiring of $::env(CHECK_DB): $faults faults"
    exit 1
}
puts "Wiring of $::env(CHECK_DB): no faults"
