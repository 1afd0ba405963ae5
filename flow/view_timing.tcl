# ==============================================================================
# view_timing.tcl   SDC or timing model of one mode at one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Design of one corner
# ------------------------------------------------------------------------------

# With both corners loaded, the fast model would take the slow corner's clock
# to output and hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
source $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set out $::env(VIEW_OUT)
if {$::env(VIEW_KIND) eq "sdc"} {
    # The written file states no units, so they are put at its head.
    write_sdc -digits 4 $out.body
    set body [open $out.body]
    set sdc [open $out w]
    puts $sdc "set_units -time ps -capacitance fF"
    fcopy $body $sdc
    close $body
    close $sdc
    file delete $out.body
} else {
    write_timing_model -library_name bbrx_$::env(VIEW_MODE)_$corner -cell_name bbrx $out
}
