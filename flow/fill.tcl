# ============================================================================
# fill.tcl : metal fill between the seal ring and the core
# ============================================================================

# The stock step fills the core. This fills the band around it, so that the
# windows of the density rules that reach the pads are covered too. The seal
# ring is added only to the GDS, so the fill keeps 60 um from the die edge,
# clear of its stepped corners.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set seal_margin 60.0

set die_left [expr {[ord::dbu_to_microns [$die xMin]] + $seal_margin}]
set die_bottom [expr {[ord::dbu_to_microns [$die yMin]] + $seal_margin}]
set die_right [expr {[ord::dbu_to_microns [$die xMax]] - $seal_margin}]
set die_top [expr {[ord::dbu_to_microns [$die yMax]] - $seal_margin}]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# ---------------------------------------------------------------- band
foreach area [list \
    [list $die_left $die_bottom $die_right $core_bottom] \
    [list $die_left $core_top $die_right $die_top] \
    [list $die_left $core_bottom $core_left $core_top] \
    [list $core_right $core_bottom $die_right $core_top]] {
    density_fill -rules $::env(FILL_CONFIG) -area $area
}
