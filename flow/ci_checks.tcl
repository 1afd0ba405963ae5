# ==============================================================================
# ci_checks.tcl   Constraint, macro and supply checks of a placed stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each query of the SDC is watched while it is read, and an empty answer is
# counted, since the tool only warns of it.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command watched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [watched_COMMAND {*}$args]
        if {[llength $result] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $result
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename watched_$command $command
}
foreach query $::unmatched {
    lappend failures "constraint matches nothing: $query"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/ci_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set listed [lrange [split [string trim [read $stream]] "\n"] 1 end]
close $stream

# check_setup also lists pins that only a set_max_delay times, such as the
# first stage of a reset synchronizer, so each is asked for a path.
set untimed {}
foreach pin [lmap line $listed { string trim $line }] {
    if {[llength $untimed] >= 20} {
        lappend untimed "and more"
        break
    }
    set paths [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay max]
    if {[llength $paths] == 0} {
        lappend untimed $pin
    }
}
if {[llength $untimed] > 0} {
    lappend failures "[llength $listed] unconstrained endpoints, such as [join [lrange $untimed 0 4] {, }] (all in $report)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient], which its symmetry does not allow"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 18} {
    lappend failures "[llength $macros] macros placed, 18 expected"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins are not on a supply net of their kind"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "supply net $net_name is not connected: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS constraints, endpoints, macros and supplies of $::env(CHECK_ODB)"
