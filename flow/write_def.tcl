# ==============================================================================
# write_def.tcl   DEF of a saved stage for checks and pictures
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(DEF_ODB)
write_def $::env(DEF_OUT)
