# ============================================================================
# views_sdc.tcl : constraints of one mode on the final layout
# ============================================================================

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_MODE_SDC)

# The clock trees are built, so every clock is propagated.
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_OUTPUT)

# Library cells are written with the name of the library read here. They are
# given with a wildcard library instead, so that the file serves every corner.
set channel [open $::env(VIEW_OUTPUT)]
set text [read $channel]
close $channel
set channel [open $::env(VIEW_OUTPUT) w]
puts -nonewline $channel [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
close $channel
