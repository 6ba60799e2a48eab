# ============================================================================
# export_def.tcl : a saved stage as DEF, for OpenROAD's pictures
# ============================================================================

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
