# ==============================================================================
# bbrx_ports.tcl   Port drivers, loads and budgets in functional modes
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# West edge, converter on clk_66
# ------------------------------------------------------------------------------

set converter [at_mean_arrival clk_66]
set_input_delay  {*}$converter -max 7000.0 [get_ports afe_sample*]
set_input_delay  {*}$converter -min    0.0 [get_ports afe_sample*]
set_output_delay {*}$converter -max 6000.0 [get_ports {afe_band* afe_gain*}]
set_output_delay {*}$converter -min    0.0 [get_ports {afe_band* afe_gain*}]

# ------------------------------------------------------------------------------
# East edge, decoder on clk_1056
# ------------------------------------------------------------------------------

set decoder [at_mean_arrival clk_1056]
set_input_delay  {*}$decoder -max 615.0 [get_ports dec_ready]
set_input_delay  {*}$decoder -min   0.0 [get_ports dec_ready]
set_output_delay {*}$decoder -max 615.0 [get_ports {dec_data* dec_valid dec_last dec_error}]
set_output_delay {*}$decoder -min   0.0 [get_ports {dec_data* dec_valid dec_last dec_error}]

# ------------------------------------------------------------------------------
# North edge, APB on clk_apb
# ------------------------------------------------------------------------------

set apb [at_mean_arrival clk_apb]
set_input_delay  {*}$apb -max 4000.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -min    0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min    0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ------------------------------------------------------------------------------
# South edge, scan pins
# ------------------------------------------------------------------------------

# The scan pins stand still in functional operation and belong to no functional
# clock. They are bounded to one clk_scan period and have no hold check. scan_en
# stays free, so that the shift paths are timed here too.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports {scan_en scan_in*}]
set_max_delay -ignore_clock_latency 5000.0 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports {scan_en scan_in*}]
set_false_path -hold -to [get_ports scan_out*]
