# ==============================================================================
# bbrx_clocks.tcl   Clocks, uncertainty and derates of bbrx
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_1056 -period   946.97 [get_ports clk_1056]
create_clock -name clk_528  -period  1893.94 [get_ports clk_528]
create_clock -name clk_66   -period 15151.52 [get_ports clk_66]
create_clock -name clk_apb  -period 10000.00 [get_ports clk_apb]
create_clock -name clk_scan -period  5000.00 [get_ports clk_scan]

# setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup  28.5 [get_clocks clk_1056]
set_clock_uncertainty -setup  56.9 [get_clocks clk_528]
set_clock_uncertainty -setup 454.6 [get_clocks clk_66]
set_clock_uncertainty -setup 300.0 [get_clocks clk_apb]
set_clock_uncertainty -setup 150.0 [get_clocks clk_scan]
set_clock_uncertainty -hold    8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
foreach macro {fakeram7_128x64 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
