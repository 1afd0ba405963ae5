# ==============================================================================
# bbrx_crossings.tcl   Asynchronous crossings and reset pins of bbrx
# ==============================================================================

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

# The resets are asynchronous and reach only two-stage synchronizers. Each path
# is held to one clk_1056 period, so the first stage keeps its resolution time,
# and has no hold check.
set_max_delay -ignore_clock_latency 946.97 -from [get_ports {rst_core_n rst_dec_n rst_afe_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n rst_afe_n rst_apb_n}]

# ------------------------------------------------------------------------------
# APB crossings
# ------------------------------------------------------------------------------

# clk_apb is asynchronous to the synthesizer clocks. Every crossing passes a
# two-stage synchronizer or is held static behind a toggle handshake, so it is
# held to one clk_1056 period and has no hold check.
set_max_delay -ignore_clock_latency 946.97 \
    -from [get_clocks clk_apb] -to [get_clocks {clk_1056 clk_528 clk_66}]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_1056 clk_528 clk_66}]

# Status and acknowledges back into the APB domain, as above.
set_max_delay -ignore_clock_latency 946.97 \
    -from [get_clocks {clk_1056 clk_528 clk_66}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks {clk_1056 clk_528 clk_66}] -to [get_clocks clk_apb]

# ------------------------------------------------------------------------------
# Scan clock crossings
# ------------------------------------------------------------------------------

# clk_scan comes from the tester and is asynchronous to the synthesizer. In
# shift mode it meets the clock mux handshake, whose registers stay on clk_1056
# and clk_528 and pass synchronizers. The paths into the handshake are held to
# one clk_1056 period and have no hold check.
set_max_delay -ignore_clock_latency 946.97 \
    -from [get_clocks clk_scan] -to [get_clocks {clk_1056 clk_528}]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_1056 clk_528}]

# The way back reaches the core only through rate_reduced, which ends at the
# functional inputs of scan flops, and shift does not capture them. These
# paths are held to one clk_scan period and have no hold check.
set_max_delay -ignore_clock_latency 5000.0 \
    -from [get_clocks {clk_1056 clk_528}] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks {clk_1056 clk_528}] -to [get_clocks clk_scan]
