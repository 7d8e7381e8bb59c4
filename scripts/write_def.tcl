# ============================================================================
# write_def.tcl : DEF copy of a layout database
# ============================================================================
# Environment: IN_DB, OUT_DEF

read_db $env(IN_DB)
write_def $env(OUT_DEF)
