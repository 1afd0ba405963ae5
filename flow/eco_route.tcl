# ==============================================================================
# eco_route.tcl   Detailed routing of the changed nets
# ==============================================================================

read_db $::env(RESULTS_DIR)/eco_1_edit.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_2_route_antennas.log

write_db $::env(RESULTS_DIR)/eco_2_route.odb
