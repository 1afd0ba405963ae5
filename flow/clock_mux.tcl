# ==============================================================================
# clock_mux.tcl   Clock mux and test muxes fixed at the core centre
# ==============================================================================

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Occupied boxes
# ------------------------------------------------------------------------------

# Macros with their halo, placement blockages and the taps within reach of the
# centre. A row spot that touches one of them is not taken.
set ::centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ::centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::reach [expr {round(40.0 * $::dbu)}]
set halo  [expr {round(2.0 * $::dbu)}]

proc near_centre {x0 y0 x1 y1} {
    return [expr {$x1 > $::centre_x - $::reach && $x0 < $::centre_x + $::reach &&
                  $y1 > $::centre_y - $::reach && $y0 < $::centre_y + $::reach}]
}

set ::occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
    set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[near_centre {*}$corners]} {
        lappend ::occupied $corners
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[near_centre {*}$corners]} {
        lappend ::occupied $corners
    }
}

proc is_free {x0 y0 x1 y1} {
    foreach box $::occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# The free spot of a row segment nearest to x, on its sites, or an empty list
proc free_spot {row x width} {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    set start [expr {max([$box xMin], min($start, [$box xMax] - $width))}]
    for {set step 0} {$step * $site < $::reach} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                continue
            }
            if {[is_free $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
                return $candidate
            }
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Mux cells
# ------------------------------------------------------------------------------

# The three gates and the OR each take the free row spot nearest the centre,
# which the FFT stage buffers cover, so they sit together at the north edge of
# the buffers, on the side of the clock pins. The test muxes of the other
# domains join them, so that every clock pin has the same way to its gate and
# every tree starts from the centre.
set rows [lmap row [$block getRows] {
    set y [[$row getBBox] yMin]
    expr {$y >= $::centre_y && $y - $::centre_y < $::reach ? $row : [continue]}
}]

foreach name {u_clock_mux.u_gate_fast.u_cell u_clock_mux.u_gate_slow.u_cell
              u_clock_mux.u_gate_scan.u_cell u_clock_mux.u_or.u_cell
              u_test_mux_read.u_cell u_test_mux_word.u_cell u_test_mux_reg.u_cell} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 931 "The clock cell $name is missing."
    }
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
        set x [free_spot $row $::centre_x $width]
        if {$x eq {}} {
            continue
        }
        set y [[$row getBBox] yMin]
        set distance [expr {abs($x + $width / 2 - $::centre_x) + abs($y - $::centre_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $row]
        }
    }
    if {$best eq {}} {
        utl::error FLW 933 "The clock cell $name finds no free place near the centre."
    }
    lassign $best distance x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::occupied [list $x $y [expr {$x + $width}] [[$row getBBox] yMax]]
    utl::info FLW 932 [format "%-34s at %8.3f %8.3f, %5.1f um from the centre" $name \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [expr {double($distance) / $::dbu}]]
}
