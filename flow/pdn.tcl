# ============================================================================
# pdn.tcl : core ring, straps and macro grids
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Ring and straps on the two top metals, which carry no signals. The pads of
# the east and west edges join the ring here. Those of the north edge face a
# TopMetal2 side of the ring and are joined after the grid is built. Lines
# over 5 um wide that run side by side for more than 50 um keep 5 um apart
# on TopMetal2 (TM2.bR), which sets the ring spacing and, with the strap at
# the core's south edge, the ring's offset from the core.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# This offset puts no TopMetal2 strap across the end of a TopMetal1 strap at a
# turned macro by less than a whole via.
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 5.0 -extend_to_core_ring

# The stacks down to the rails keep five cuts a level, as under the former
# 2.2 um straps, so Metal2 to Metal4 lose no more tracks. Only the landing on
# Metal5 widens, from 1.5 to 4.0 um.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- macro grids
# The SRAM supply pins run on Metal4 across the pin edge. Where a macro faces
# south they stand upright and Metal5 stripes cross them. Turned macros have
# them lying, and TopMetal1 stripes reach them through via stacks.
define_pdn_grid -name upright_macros -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX MY R180} \
    -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid upright_macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid upright_macros -layers {Metal4 Metal5}
add_pdn_connect -grid upright_macros -layers {Metal5 TopMetal1}

define_pdn_grid -name turned_macros -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} \
    -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid turned_macros -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 4.0
# One row of cuts for each via stack: the pin strips of a turned macro lie
# across every Metal5 track, and full stacks left only 7 of 17 tracks free
# for the buses that cross the columns.
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1} -max_rows 1
add_pdn_connect -grid turned_macros -layers {TopMetal1 TopMetal2}
