# ==============================================================================
# report_place_modes.tcl   Placed setup timing of one mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MODE_ODB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slow corner, ideal clocks, wires from the placement
set report [open $::env(REPORTS_DIR)/place_$::env(MODE_NAME).txt w]
puts $report "mode $::env(MODE_NAME) database $::env(MODE_ODB)"
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"
close $report
report_checks -path_delay max -corner slow -format end -group_path_count 5
