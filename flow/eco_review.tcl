# ==============================================================================
# eco_review.tcl   Worst paths through the ECO's cells, one mode at one corner
# ==============================================================================

# Reads the routed ECO database with its final extraction and one mode's
# constraints at one corner, and writes the worst setup and hold path that
# passes through a cell that the ECO added or resized, next to the worst of
# the whole block, to REVIEW_OUT (a table) and REVIEW_OUT.rpt (the paths).

# The flow names the slow and fast corners' libraries; the typical corner's
# are the platform's with the same macros.
switch $::env(REVIEW_CORNER) {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "eco_review: unknown corner $::env(REVIEW_CORNER)" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(REVIEW_ODB)
read_spef $::env(REVIEW_SPEF)
set ::clock_tree_built 1
source $::env(REVIEW_SDC)

# ------------------------------------------------------------------------------
# Cells of the ECO
# ------------------------------------------------------------------------------

# The ECO stages list each cell that they added or resized on a line
# "cell NAME". Every listed cell must be in the database.
set block [ord::get_db_block]
set pins {}
set count 0
foreach list $::env(REVIEW_CELL_LISTS) {
    set stream [open $list]
    foreach line [split [read $stream] "\n"] {
        if {[lindex $line 0] ne "cell"} {
            continue
        }
        set name [lindex $line 1]
        if {[info exists listed($name)]} {
            continue
        }
        set listed($name) 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_review: listed cell $name is not in the database"
        }
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $cell] != 1} {
            error "eco_review: listed cell $name is not in the timing graph"
        }
        incr count
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pins $pin
        }
    }
    close $stream
}
if {$count == 0 || [llength $pins] == 0} {
    error "eco_review: no cell of the ECO found in $::env(REVIEW_CELL_LISTS)"
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc worst {paths} {
    set best ""
    foreach path $paths {
        if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
            set best $path
        }
    }
    return $best
}

proc describe {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return "[format %.4f [get_property $path slack]]\t$start\t$end"
}

set out [open $::env(REVIEW_OUT) w]
puts $out "cells\t$count"
puts $out "pins\t[llength $pins]"
foreach {check delay} {setup max hold min} {
    set eco [worst [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]]
    set all [worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]]
    if {$eco eq "" || $all eq ""} {
        error "eco_review: no $check path found"
    }
    puts $out "eco_$check\t[describe $eco]"
    puts $out "block_$check\t[describe $all]"
}
close $out

# The two worst paths of the ECO's cells in full
sta::redirect_file_begin $::env(REVIEW_OUT).rpt
report_checks -through $pins -path_delay max -group_path_count 1 -format full -fields {slew cap fanout} -digits 2
report_checks -through $pins -path_delay min -group_path_count 1 -format full -fields {slew cap fanout} -digits 2
sta::redirect_file_end
