# ==============================================================================
# gate_review.tcl   Worst enable paths of the clock gates
# ==============================================================================

# One mode at one corner, on the routed database and its extraction. Writes
# the worst setup and hold slack at the enable pin of every clock gate to
# REVIEW_OUT (a table), and the worst path of each check in full to
# REVIEW_OUT.rpt.

switch $::env(REVIEW_CORNER) {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "gate_review: unknown corner $::env(REVIEW_CORNER)" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(REVIEW_ODB)
read_spef $::env(REVIEW_SPEF)
set ::clock_tree_built 1
source $::env(REVIEW_SDC)

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend enables [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/ENA]
    }
}
if {[llength $enables] == 0} {
    error "gate_review: the database has no clock gate"
}

# ------------------------------------------------------------------------------
# Slack at each enable
# ------------------------------------------------------------------------------

# A gate whose enable no timed path reaches (held by case analysis in a mode)
# is listed as untimed, not left out.
proc worst_slack {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return untimed
    }
    return [format %.2f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set out [open $::env(REVIEW_OUT) w]
puts $out "gate\tsetup_ps\thold_ps"
foreach pin $enables {
    puts $out "[get_full_name [get_property $pin instance]]\t[worst_slack $pin max]\t[worst_slack $pin min]"
}
close $out

sta::redirect_file_begin $::env(REVIEW_OUT).rpt
report_checks -to $enables -path_delay max -group_path_count 1 -format full -fields {slew cap fanout} -digits 2
report_checks -to $enables -path_delay min -group_path_count 1 -format full -fields {slew cap fanout} -digits 2
sta::redirect_file_end
