# ==============================================================================
# clock_report.tcl   Insertion delay and skew of the clock trees
# ==============================================================================

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_limit [expr {double($::env(CLOCK_INSERTION_LIMIT))}]
set skew_limit      [expr {double($::env(CLOCK_SKEW_LIMIT))}]

# ------------------------------------------------------------------------------
# Design of one corner
# ------------------------------------------------------------------------------

# One corner is read at a time, so every arrival below is that corner's.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(CLOCK_ODB)
set spef [file rootname $::env(RESULTS_DIR)/$::env(CLOCK_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
report_worst_slack -max

# ------------------------------------------------------------------------------
# Clock sinks by tree
# ------------------------------------------------------------------------------

# A sink's tree is named by the cell that starts its clock net, found through
# the buffers, inverters and clock gates of the tree.
set roots {
    u_clock_mux.u_or.u_cell  core
    u_test_mux_read.u_cell   read
    u_test_mux_word.u_cell   converter
    u_test_mux_reg.u_cell    apb
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tree_of {iterm roots} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : "undriven"}]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $roots [$inst getName]]} {
            return [dict get $roots [$inst getName]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "cell [$inst getName]"
        }
    }
    return "unconnected"
}

set sinks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set pins [list [$inst findITerm CLK]]
    } elseif {[$master getType] eq "BLOCK"} {
        set pins [lmap iterm [$inst getITerms] {
            expr {[string match *clk [[$iterm getMTerm] getName]] ? $iterm : [continue]}
        }]
    } else {
        continue
    }
    foreach iterm $pins {
        dict lappend sinks [tree_of $iterm $roots] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The registers of the clock mux handshake sit on the clock pins' own nets,
# ahead of the trees, and meet the trees only through synchronizers. They are
# listed, not held to the limits.
set failures {}
set all_arrivals {}
puts [format "%-8s %-6s %-10s %6s %9s %9s %9s %7s" mode corner tree sinks "min ps" "mean ps" "max ps" "skew"]
foreach tree [lsort [dict keys $sinks]] {
    set arrivals {}
    set unclocked {}
    foreach name [dict get $sinks $tree] {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            lappend unclocked $name
        } else {
            lappend arrivals $arrival
        }
    }
    set held [expr {$tree in {core read converter apb}}]
    if {[llength $arrivals] == 0} {
        lappend failures "$tree: no sink has a clock arrival"
        continue
    }
    if {[llength $unclocked] > 0 && $held} {
        lappend failures "$tree: [llength $unclocked] sinks have no clock arrival, such as [lindex $unclocked 0]"
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-8s %-6s %-10s %6d %9.1f %9.1f %9.1f %7.1f%s" $mode $corner $tree [llength $arrivals] \
              $low $mean $high [expr {$high - $low}] [expr {$held ? "" : "  (not held)"}]]
    if {!$held} {
        if {![string match port* $tree]} {
            lappend failures "$tree: sinks on no known tree"
        }
        continue
    }
    lappend all_arrivals {*}$arrivals
    if {$high > $insertion_limit} {
        lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $tree $high $insertion_limit]
    }
    if {$high - $low > $skew_limit} {
        lappend failures [format "%s: skew %.1f ps over %.0f ps" $tree [expr {$high - $low}] $skew_limit]
    }
}

# Every tree is built to one insertion delay, so the four together are held
# to the skew limit as well.
set low  [tcl::mathfunc::min {*}$all_arrivals]
set high [tcl::mathfunc::max {*}$all_arrivals]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
puts [format "%-8s %-6s %-10s %6d %9.1f %9.1f %9.1f %7.1f" $mode $corner "all trees" [llength $all_arrivals] \
          $low $mean $high [expr {$high - $low}]]
if {$high - $low > $skew_limit} {
    lappend failures [format "all trees: skew %.1f ps over %.0f ps" [expr {$high - $low}] $skew_limit]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $mode $corner $failure"
}
puts "clock-trees: [expr {[llength $failures] ? "FAIL" : "PASS"}] $mode $corner, parasitics $parasitics"
exit [expr {[llength $failures] > 0}]
