# ==============================================================================
# report_place.tcl   Timing, cells and congestion of the placed bbrx
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Setup timing
# ------------------------------------------------------------------------------

# Setup slack is worst at the slow corner, which the paths are taken from.
report_wns -max > $report_dir/place_wns.txt
report_tns -max > $report_dir/place_tns.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -format full_clock > $report_dir/place_paths.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/place_failing.tsv

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts [dict create]
set flavours [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict incr counts macro
        continue
    }
    regexp {^([A-Za-z]+)} $master -> kind
    dict incr counts $kind
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set stream [open $report_dir/place_cells.txt w]
foreach kind [lsort [dict keys $counts]] {
    puts $stream [format "%-12s %7d" $kind [dict get $counts $kind]]
}
puts $stream [format "%-12s %7d" total [llength [$block getInsts]]]
dict for {flavour count} $flavours {
    puts $stream [format "flavour %-4s %7d" $flavour $count]
}
close $stream

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A trial global route, not saved, so that congestion is read before the tree.
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
