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
# Read enables of the deinterleaver blocks
# ------------------------------------------------------------------------------

# dec_ready reaches the read enable of each block through two gates. Its hold
# check at FF counts from the port's reference register at the early derate
# against the block's clock at the late derate, with the block's 50 ps hold,
# and the repair does not pad it, because the same gates feed the decoder port
# registers. Four buffers at each enable pin add about 25 ps at FF and 45 ps
# at SS, which the setup budget of the enable can spare. The window is narrow,
# so the ECO after routing sets their flavours from the extracted slack.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [[$inst findITerm ren_in] getBBox]
    set location [list [expr {double([$box xMax]) / [$block getDbUnitsPerMicron] + 1.0}] \
                       [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    for {set count 0} {$count < 4} {incr count} {
        set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/ren_in] \
                      -location $location -buffer_name read_enable_delay -net_name read_enable_delay_net]
        set_dont_touch $cell
    }
}
detailed_placement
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
