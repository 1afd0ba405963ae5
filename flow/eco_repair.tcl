# ==============================================================================
# eco_repair.tcl   Timing of the changed logic on the extracted ECO layout
# ==============================================================================

set setup_margin  [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin   [expr {double($::env(ECO_HOLD_MARGIN))}]
set change_margin [expr {double($::env(ECO_CHANGE_SETUP_MARGIN))}]
set delay_cell   BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design and extracted parasitics
# ------------------------------------------------------------------------------

set libraries {}
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {$library ni $libraries} {
            read_liberty $library
            lappend libraries $library
        }
    }
}
read_db $::env(RESULTS_DIR)/eco_2_route.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# The technology LEF gives the cuts no resistance, so the extraction takes
# the via resistances of the platform's RC settings (kOhm there).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_3_input.spef
read_spef -name routed $::env(RESULTS_DIR)/eco_3_input.spef

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# As in the release's ECO stage, the full mode and then shift are timed, since
# an SDC chooses its port reference registers over the modes read before it.
# Two more modes time shift and full again at FF with ideal edges at the
# inputs, from a copy of the constraints without the port drivers, so that
# hold padding reaches the inputs that only a driver's delay kept in hold.
set ::clock_tree_built 1
set constraints_dir [file dirname $::env(BBRX_SDC)]
set scenes {}
foreach {mode sdc corners} [list \
        full        $constraints_dir/bbrx_full.sdc        $::env(CORNERS) \
        shift       $constraints_dir/bbrx_shift.sdc       $::env(CORNERS) \
        shift_ideal $::env(ECO_IDEAL_SDC_DIR)/bbrx_shift.sdc fast \
        full_ideal  $::env(ECO_IDEAL_SDC_DIR)/bbrx_full.sdc  fast] {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
        lappend scenes ${mode}_$corner
    }
    source $sdc
}

proc worst_slack {pin side} {
    set worst 1e30
    foreach scene $::scenes {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc report_scenes {stage} {
    foreach scene $::scenes {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
            if {$path eq ""} {
                continue
            }
            utl::info FLW 1060 [format "%s, %s %s: worst slack %.1f ps at %s" $stage $scene $side \
                                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}

proc pin_location {pin} {
    set box [[$::block findITerm [get_full_name $pin]] getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Hold at each input with an ideal edge, from the port to its first register
proc report_inputs {stage} {
    set inputs {}
    foreach path [find_timing_paths -path_delay min -scenes shift_ideal_fast -from [all_inputs] \
                      -slack_max 20 -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        if {![dict exists $inputs $start] || $slack < [dict get $inputs $start]} {
            dict set inputs $start $slack
        }
    }
    foreach {port slack} [lsort -stride 2 -index 1 -real $inputs] {
        utl::info FLW 1061 [format "%s, ideal edge at %s: hold %.2f ps at FF" $stage $port $slack]
    }
}

report_scenes "Routed"
report_inputs "Routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The read enables keep the windows that the release's ECO stage set.
set read_enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend read_enables [$inst getName]/ren_in
        set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/ren_in]]
    }
}

# Repair may change the new cells and their nets alone. Every other cell and
# net of the release is held, so that the release's own repairs stand.
set edit [open $::env(RESULTS_DIR)/eco_1_edit.txt]
set new_cells [dict create]
foreach line [split [read $edit] "\n"] {
    if {[lindex $line 0] eq "cell"} {
        dict set new_cells [lindex $line 1] 1
    }
}
close $edit
set free_nets [dict create]
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set free_nets [$net getName] 1
            }
        }
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        lappend held_nets $net
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 1
}

# The release's cells keep their places, also where a delay cell is put in
# beside them.
set unchanged {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
utl::info FLW 1071 "[dict size $new_cells] new cells and [dict size $free_nets] nets free for repair."

repair_design
repair_timing -setup -setup_margin $change_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $change_margin -verbose

# Hold buffers of the smallest size drove SRAM pins over the slew limit once
# their wires were routed, so slew and load are repaired again with margin.
repair_design -slew_margin 20 -cap_margin 20

# Hold repair leaves ends that only shift times, so each round puts one more
# delay cell before every end that still misses the margin in some scene,
# shift with ideal input edges among them.
set padded {}
for {set round 1} {$round <= 12} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -scenes $scenes -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[$block findITerm $name] eq "NULL"} {
            utl::error FLW 1062 "$name misses hold at a port, which padding cannot reach."
        }
        if {$name ni $short && $name ni $read_enables} {
            lappend short $name
        }
    }
    if {[llength $short] == 0} {
        break
    }
    utl::info FLW 1063 "Round $round: [llength $short] hold ends under $hold_margin ps."
    foreach name $short {
        set pin [get_pins $name]
        set iterm [$block findITerm $name]
        set net [$iterm getNet]
        set load [$iterm getInst]
        set held [list [$net isDoNotTouch] [$load isDoNotTouch]]
        $net setDoNotTouch 0
        $load setDoNotTouch 0
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [pin_location $pin] \
                      -buffer_name eco_hold_delay -net_name eco_hold_delay_net]
        $net setDoNotTouch [lindex $held 0]
        $load setDoNotTouch [lindex $held 1]
        set_dont_touch $cell
        if {$name ni $padded} {
            lappend padded $name
        }
    }
}
if {[llength $short] > 0} {
    utl::error FLW 1064 "[llength $short] hold ends still miss $hold_margin ps after padding."
}
foreach name $padded {
    set setup [worst_slack [get_pins $name] max]
    if {$setup < $setup_margin} {
        utl::error FLW 1065 [format "%s: padding left %.1f ps of setup." $name $setup]
    }
}
utl::info FLW 1066 "[llength $padded] hold ends padded: [join [lrange $padded 0 19] {, }]"
report_scenes "Repaired, new wires not extracted"

write_db $::env(RESULTS_DIR)/eco_3_repaired.odb

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Placement and routing of the repairs
# ------------------------------------------------------------------------------

set changed 0
set stream [open $::env(RESULTS_DIR)/eco_3_repair.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $stream "cell $name"
        incr changed
    } elseif {[dict exists $new_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
close $stream
utl::info FLW 1067 "$changed cells added or resized by repair."
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_3_repair_drc.rpt \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_3_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing on the routed change
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_3_routed.spef
read_spef -name routed $::env(RESULTS_DIR)/eco_3_routed.spef
report_scenes "Routed and extracted"
report_inputs "Routed and extracted"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chains are traced from each scan output back to its input, and the
# stitching report is written again with their new lengths and ends.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set domains [dict create]
set report [open $::env(ECO_START_SCAN)]
foreach line [split [read $report] "\n"] {
    if {[llength $line] >= 2} {
        dict set domains [lindex $line 0] [lindex $line 1]
    }
}
close $report

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index domain} $domains {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set members {}
    while {1} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set members [linsert $members 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 1068 "Chain $index reaches [$inst getName] ([[$inst getMaster] getName])."
        }
        if {[llength $members] > 1000} {
            utl::error FLW 1069 "Chain $index does not end."
        }
    }
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
        utl::error FLW 1070 "Chain $index does not start at scan_in\[$index\]."
    }
    puts $report [format "%2d %-32s %4d %s %s" $index $domain [llength $members] \
        [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]]]
}
close $report

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/5_route.odb
set sdc [open $::env(RESULTS_DIR)/5_route.sdc w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source $::env(BBRX_SDC)"
close $sdc
