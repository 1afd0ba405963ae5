# ==============================================================================
# write_netlist.tcl   Verilog netlist of a saved layout stage
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
