# ==============================================================================
# view_spef.tcl   Parasitics of the routed block at one corner
# ==============================================================================

read_db $::env(VIEW_ODB)

# The kit's extraction rules hold a single model, so both corners take it.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_OUT)
