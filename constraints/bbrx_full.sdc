# ==============================================================================
# bbrx_full.sdc   Full-rate mode, core on clk_1056
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/bbrx_clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation keeps scan_mode low, which closes the scan gate of the
# core clock mux and sets the test muxes to the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# At full rate the core clock leaves the mux through the clk_1056 gate alone,
# so the other two gate outputs are held low.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_slow.u_cell/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_scan.u_cell/GCLK]

source $constraints_dir/bbrx_ports.tcl
source $constraints_dir/bbrx_crossings.tcl
