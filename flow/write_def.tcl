# ====================================================================
# write_def.tcl
# DEF of a saved stage, for the open tools
# ====================================================================

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
