# ============================================================================
# write_def.tcl : DEF of a saved stage for streaming
# ============================================================================

read_db $::env(FILL_IN_ODB)
write_def $::env(FILL_OUT_DEF)
