# ===========================================================================
# export_def.tcl : stage database written as DEF
# ===========================================================================

read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
