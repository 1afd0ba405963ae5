# ==============================================================================
# bbrx_reduced.sdc   Reduced-rate mode, core on clk_528
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/bbrx_clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation keeps scan_mode low, which closes the scan gate of the
# core clock mux and sets the test muxes to the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# At reduced rate the core clock leaves the mux through the clk_528 gate alone,
# so the other two gate outputs are held low.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_fast.u_cell/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_scan.u_cell/GCLK]

source $constraints_dir/bbrx_ports.tcl
source $constraints_dir/bbrx_crossings.tcl
