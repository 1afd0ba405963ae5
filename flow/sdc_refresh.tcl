# ==============================================================================
# sdc_refresh.tcl   SDC read again before global routing and the reports
# ==============================================================================

# The port budgets count from a register clock pin at the mean arrival of its
# clock, chosen when the SDC is read. Repair and routing move the arrivals, so
# the SDC is read again on the present wires to choose the pin anew.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(BBRX_SDC)
