# ==============================================================================
# view_check.tcl   Port timing of the block, its model or its views
# ==============================================================================

# ------------------------------------------------------------------------------
# Design of one corner
# ------------------------------------------------------------------------------

set kind $::env(CHECK_KIND)
set corner $::env(VIEW_CORNER)

if {$kind eq "model"} {
    read_liberty $::env(CHECK_LIBERTY)
    read_verilog $::env(CHECK_WRAPPER)
    link_design bbrx_model_top
} else {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $library
    }
    if {$kind eq "readback"} {
        read_verilog $::env(CHECK_NETLIST)
        link_design bbrx
    } else {
        read_db $::env(VIEW_ODB)
    }
    read_spef $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
source $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set out [open $::env(CHECK_OUT) w]
puts $out "worst\tsetup\t[worst_slack -max]"
puts $out "worst\thold\t[worst_slack -min]"

# Worst slack of the paths that start or end at each port
foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $out "port\t[get_full_name $port]\t$setup\t$hold"
}
close $out

# ------------------------------------------------------------------------------
# Inputs as the timing model writer times them
# ------------------------------------------------------------------------------

# Each data input at zero slew, with every other data input at the largest
# slew of its table in the late analysis, as the model writer characterizes it
if {$kind eq "block" && [info exists ::env(CHECK_SLEWS)] && $::env(CHECK_SLEWS) ne ""} {
    source $::env(CHECK_SLEWS)
    set out [open $::env(CHECK_OUT).merged w]
    foreach input $merged_inputs {
        lassign $input name slew
        set port [get_ports $name]
        set_input_transition -max 0 $port
        puts $out "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
        set_input_transition -max $slew $port
    }
    close $out
    set_input_transition 0 [all_inputs]
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# The clock tree arcs of a model carry no derate, so the latency that they
# are held to is taken without one.
if {$kind eq "block"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    sta::redirect_file_begin $::env(CHECK_OUT).latency
    report_clock_latency
    sta::redirect_file_end
}
