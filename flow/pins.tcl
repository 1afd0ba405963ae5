# ==============================================================================
# pins.tcl   Pin placement of bbrx by interface group
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_width  [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

# Ports of a group in bus order
proc group_ports {args} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Nearest track of a layer across the edge
proc on_track {layer_name coordinate} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] == "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spreads the ports evenly over a stretch of one edge, turn about on the layers
proc place_group {ports edge begin end layers} {
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($end - $begin) / double($count - 1) : 0.0}]
    set index 0
    foreach port $ports {
        set layer  [lindex $layers [expr {$index % [llength $layers]}]]
        set along  [on_track $layer [expr {$begin + $index * $step}]]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# West edge, converter
# ------------------------------------------------------------------------------

# Branch 0 lies at the north end, next to the first raw sample buffer.
set samples [lreverse [group_ports afe_sample*]]
set outputs [concat [group_ports afe_band*] [group_ports afe_gain*]]
place_group $samples west 24.0 [expr {$::die_height - 4.0}] {M4 M6}
place_group $outputs west 4.0 20.0 {M4 M6}

# ------------------------------------------------------------------------------
# East edge, decoder
# ------------------------------------------------------------------------------

# dec_ready sits in the middle of the group, nearest the read enable.
set middle [expr {$::die_height / 2.0}]
set data   [group_ports dec_data*]
set decoder [concat [lrange $data 0 31] dec_ready dec_valid dec_last dec_error [lrange $data 32 end]]
place_group $decoder east [expr {$middle - 18.0}] [expr {$middle + 18.0}] {M4 M6}

# ------------------------------------------------------------------------------
# North edge, clocks, resets and APB
# ------------------------------------------------------------------------------

set centre [expr {$::die_width / 2.0}]
place_group {clk_1056 clk_528 clk_scan clk_66 clk_apb} north [expr {$centre - 2.0}] [expr {$centre + 2.0}] {M7}
place_group [group_ports rst_*] north [expr {$centre - 5.0}] [expr {$centre - 3.0}] {M5 M7}

set apb_inputs  [group_ports apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*]
set apb_outputs [group_ports apb_prdata* apb_pready apb_pslverr]
place_group $apb_inputs  north [expr {$centre - 40.0}] [expr {$centre - 7.0}] {M5 M7}
place_group $apb_outputs north [expr {$centre + 4.0}]  [expr {$centre + 32.0}] {M5 M7}

# ------------------------------------------------------------------------------
# South edge, scan
# ------------------------------------------------------------------------------

# Chain i starts and ends at its own place along the edge, so that chains
# stitched by location stay short.
set chains [llength [group_ports scan_in*]]
set first  10.0
set last   [expr {$::die_width - 10.0}]
set pitch  [expr {($last - $first) / ($chains - 1)}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$first + $chain * $pitch}]
    place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$x - 0.6}] [expr {$x + 0.6}] {M5 M7}
}
place_group {scan_en scan_mode} south [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5 M7}
