# ============================================================================
# write_sdf.tcl : SDF of the final layout at one corner
# ============================================================================

# ---------------------------------------------------------------- one corner
# One corner is loaded a session, so the generated clocks' latencies are
# those of that corner alone.
set corner $::env(SDF_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(SDF_DB)
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)

# ---------------------------------------------------------------- delays
# The hand-off constraints are those of func, whose case analysis and
# disabled arcs switch off the test paths. Those arcs are written too, so
# that the test modes run on delays of the layout and not on the models'
# zero defaults.
file mkdir [file dirname $::env(SDF_FILE)]
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_FILE)
puts "Wrote $::env(SDF_FILE)"
