# ==============================================================================
# view_lef.tcl   Abstract LEF of the routed block
# ==============================================================================

read_db $::env(VIEW_ODB)

# Every layer that the block uses, M1 to M7, is blocked over the whole block,
# so the chip routes over it on M8 and M9 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
