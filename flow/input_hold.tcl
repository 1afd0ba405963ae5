# ==============================================================================
# input_hold.tcl   Hold at every input with an ideal edge
# ==============================================================================

foreach library $::env([string toupper $::env(HOLD_CORNER)]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

set ::clock_tree_built 1
source $::env(HOLD_SDC)

# Worst hold of the paths that start at each input, clock ports aside
set worst [dict create]
foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $::env(HOLD_LIMIT) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
        dict set worst $port [list $slack [get_full_name [get_property $path endpoint]]]
    }
}

set stream [open $::env(HOLD_OUT) w]
foreach {port entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry slack end
    puts $stream [format "%-16s %8.2f  %s" $port $slack $end]
}
close $stream
utl::info FLW 1080 "[dict size $worst] inputs under $::env(HOLD_LIMIT) ps of hold in $::env(HOLD_SDC) at $::env(HOLD_CORNER)."
