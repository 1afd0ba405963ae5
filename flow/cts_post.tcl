# ==============================================================================
# cts_post.tcl   Tree balance, propagated clocks and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro clock pins and tree balance
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# The SDC is read again with the tree in place, so that the clocks propagate
# and the port budgets count from the mean arrival at the port registers.
set ::clock_tree_built 1
source $::env(BBRX_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
