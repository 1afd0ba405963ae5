# ==============================================================================
# eco.tcl   Timing repair on the routed and extracted design
# ==============================================================================

set window_margin [expr {double($::env(ECO_READ_ENABLE_MARGIN))}]
set ::window_bias [expr {double($::env(ECO_READ_ENABLE_SETUP_BIAS))}]
set ::hold_bias   0.0
set setup_margin  [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin   [expr {double($::env(ECO_HOLD_MARGIN))}]
set delay_cell    BUFx2_ASAP7_75t_R
set slew_cell     BUFx4_ASAP7_75t_R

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
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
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
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
read_spef -name routed $::env(RESULTS_DIR)/5_4_eco_input.spef

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each mode gets a scene at each corner, and its SDC is read once its scenes
# exist. An SDC chooses its port reference registers over the scenes of every
# mode read before it, so only the full mode and then shift, whose clk_scan
# reaches no register in the full mode, are timed here as sign-off times them.
# The reduced mode is left out for that reason.
set ::clock_tree_built 1
set constraints_dir [file dirname $::env(BBRX_SDC)]
set scenes {}
foreach mode {full shift} {
    set_mode $mode
    foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
        lappend scenes ${mode}_$corner
    }
    source $constraints_dir/bbrx_$mode.sdc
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
            utl::info FLW 960 [format "%s, %s %s: worst slack %.1f ps at %s" $stage $scene $side \
                                   [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}

proc pin_location {pin} {
    set box [[$::block findITerm [get_full_name $pin]] getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

report_scenes "Routed"

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
set touched_nets {}

# ------------------------------------------------------------------------------
# Read enables of the deinterleaver blocks
# ------------------------------------------------------------------------------

# The delay cells at each read enable place its window between setup at SS and
# the block's hold at FF, and the window is narrow. The cells are swapped
# between the RVT, LVT and SLVT flavours, which share one footprint, and the
# mix whose smaller slack is largest is kept. A cell is added at the head of
# the chain only when hold is the side that falls short.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc delay_chain {pin} {
    set chain {}
    set driver [driver_of [[$::block findITerm [get_full_name $pin]] getNet]]
    while {$driver ne "NULL" && [string match read_enable_delay* [$driver getName]]} {
        set chain [linsert $chain 0 $driver]
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $chain
}

proc set_chain {chain mix} {
    foreach inst $chain flavour $mix {
        set cell [get_cells [$inst getName]]
        unset_dont_touch $cell
        replace_cell $cell [get_lib_cells */BUFx2_ASAP7_75t_$flavour]
        set_dont_touch $cell
    }
}

# Mixes of a chain of count cells, slower flavours first
proc chain_mixes {count} {
    set mixes {}
    for {set rvt 0} {$rvt <= $count} {incr rvt} {
        for {set lvt 0} {$rvt + $lvt <= $count} {incr lvt} {
            lappend mixes [concat [lrepeat $rvt R] [lrepeat $lvt L] [lrepeat [expr {$count - $rvt - $lvt}] SL]]
        }
    }
    return $mixes
}

# The mix is chosen with setup counted short by a bias, for the extraction of
# the chain's new wires and for the reduced mode, whose decoder budget starts
# later and which is not timed here (config.mk gives the figures).
proc best_mix {pin chain} {
    set best {}
    foreach mix [chain_mixes [llength $chain]] {
        set_chain $chain $mix
        set setup [worst_slack $pin max]
        set hold [worst_slack $pin min]
        set score [expr {min($setup - $::window_bias, $hold - $::hold_bias)}]
        if {$best eq "" || $score > [lindex $best 3]} {
            set best [list $mix $setup $hold $score]
        }
    }
    set_chain $chain [lindex $best 0]
    return $best
}

set read_enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend read_enables [$inst getName]/ren_in
    }
}

# A repair buffer between the read enable's gate and the chain delays the
# path by about twice as much at SS as at FF, which narrows the window as
# much as a delay cell does. It is taken out, and the gate is sized up to
# drive the chain itself.
foreach name $read_enables {
    set chain [delay_chain [get_pins $name]]
    if {[llength $chain] == 0} {
        continue
    }
    set head [lindex $chain 0]
    set buffer [driver_of [[$head findITerm A] getNet]]
    if {$buffer eq "NULL" || ![string match rebuffer* [$buffer getName]]} {
        continue
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set gate [driver_of $input_net]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input_net
            $load setDoNotTouch $held
        }
    }
    odb::dbInst_destroy $buffer
    set touched_nets [lsearch -all -inline -exact -not $touched_nets $output_net]
    odb::dbNet_destroy $output_net
    set unchanged [lsearch -all -inline -exact -not $unchanged $buffer]
    lappend touched_nets $input_net
    if {$gate ne "NULL"} {
        set master [[$gate getMaster] getName]
        if {[regsub {x1_ASAP7} $master {x2_ASAP7} stronger] && [llength [get_lib_cells */$stronger]]} {
            replace_cell [get_cells [$gate getName]] [get_lib_cells */$stronger]
            set unchanged [lsearch -all -inline -exact -not $unchanged $gate]
        }
    }
    utl::info FLW 967 "[$head getName]: repair buffer removed before the chain of $name."
}

foreach name $read_enables {
    set pin [get_pins $name]
    set chain [delay_chain $pin]
    set setup [worst_slack $pin max]
    set hold [worst_slack $pin min]
    utl::info FLW 961 [format "%s: %d delay cells, setup %.1f ps, hold %.1f ps" $name [llength $chain] $setup $hold]
    if {[llength $chain] == 0 || min($setup, $hold) >= $window_margin} {
        continue
    }

    # Every chain length up to eight is tried while hold falls short, and the
    # best mix of the best length is kept: a longer chain of faster cells can
    # leave a wider window than a shorter chain of slow ones.
    set best [best_mix $pin $chain]
    set best_length [llength $chain]
    set tried $best
    while {[lindex $tried 2] < $window_margin && [llength $chain] < 8} {
        set head [lindex $chain 0]

        # The head cell is held against repair, and a held cell's input takes no
        # new buffer, so the hold is lifted for the insertion.
        unset_dont_touch [get_cells [$head getName]]
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$head getName]/A] \
                      -location [pin_location [get_pins [$head getName]/A]] \
                      -buffer_name read_enable_delay -net_name read_enable_delay_net]
        set_dont_touch [get_cells [$head getName]]
        set_dont_touch $cell
        set chain [delay_chain $pin]
        lappend touched_nets [[[lindex $chain 0] findITerm A] getNet] [[$head findITerm A] getNet]
        set tried [best_mix $pin $chain]
        if {[lindex $tried 3] > [lindex $best 3]} {
            set best $tried
            set best_length [llength $chain]
        }
    }

    # Cells beyond the best length are taken off the head of the chain.
    while {[llength $chain] > $best_length} {
        set head [lindex $chain 0]
        set input_net [[$head findITerm A] getNet]
        set output_net [[$head findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                set held [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input_net
                $load setDoNotTouch $held
            }
        }
        $head setDoNotTouch 0
        odb::dbInst_destroy $head
        set touched_nets [lsearch -all -inline -exact -not $touched_nets $output_net]
        odb::dbNet_destroy $output_net
        lappend touched_nets $input_net
        set chain [delay_chain $pin]
    }
    set_chain $chain [lindex $best 0]
    set best [lreplace $best 1 2 [worst_slack $pin max] [worst_slack $pin min]]
    lassign $best mix setup hold score
    utl::info FLW 962 [format "%s: %s, setup %.1f ps, hold %.1f ps" $name [join $mix ,] $setup $hold]
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Extracted wires are slower than the global routes that the last repair saw.
# Cells of the failing paths change flavour only, so that no cell moves.
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose

# ------------------------------------------------------------------------------
# Slew repair
# ------------------------------------------------------------------------------

# Hold repair before routing can leave a weak hold buffer (HB1xp67) driving
# the long net to a macro's pins, past the Liberty limit of 320 ps at SS.
# Each net over a tighter limit gets a buffer beside its driver that takes
# over all of the net's loads. The hold padding below then restores any hold
# that the faster net gives up. The tighter limit stays set, since no later
# step reads it.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slow_nets [dict create]
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 970 "$name is over $::env(ECO_MAX_SLEW) ps of slew and is no cell pin on a net."
        }
        set net [$iterm getNet]
        if {![dict exists $slow_nets $net] || $slew > [dict get $slow_nets $net]} {
            dict set slow_nets $net $slew
        }
    }
}
dict for {net slew} $slow_nets {
    set driver_pin NULL
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver_pin [sta::find_pin $name]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin $name]
        }
    }
    if {$driver_pin eq "NULL" || [llength [$net getBTerms]] > 0} {
        utl::error FLW 971 "[$net getName] is over $::env(ECO_MAX_SLEW) ps of slew and has no cell driver or drives a port."
    }
    set cell [insert_buffer -buffer_cell $slew_cell -load_pins $loads -location [pin_location $driver_pin] \
                  -buffer_name slew_buffer -net_name slew_buffer_net]
    set_dont_touch $cell
    lappend touched_nets $net [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]
    utl::info FLW 972 [format "%s: %.1f ps of slew, %d loads moved to %s." [$net getName] $slew \
                           [llength $loads] [get_full_name $cell]]
}
utl::info FLW 973 "[dict size $slow_nets] nets over $::env(ECO_MAX_SLEW) ps of slew buffered."

# ------------------------------------------------------------------------------
# Hold padding
# ------------------------------------------------------------------------------

# Hold repair times the full mode alone, so the hold ends of shift (the scan
# inputs and the reset echoes between domains) are met here. Each round puts
# one more delay cell before every end that still misses the margin in some
# scene.
set padded {}
for {set round 1} {$round <= 12} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -scenes $scenes -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[$block findITerm $name] eq "NULL"} {
            utl::error FLW 968 "$name misses hold at a port, which padding cannot reach."
        }
        if {$name ni $short && $name ni $read_enables} {
            lappend short $name
        }
    }
    if {[llength $short] == 0} {
        break
    }
    utl::info FLW 963 "Round $round: [llength $short] hold ends under $hold_margin ps."
    foreach name $short {
        set pin [get_pins $name]
        set net [[$block findITerm $name] getNet]
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [pin_location $pin] \
                      -buffer_name hold_delay -net_name hold_delay_net]
        set_dont_touch $cell
        lappend touched_nets $net [[$block findITerm $name] getNet]
        if {$name ni $padded} {
            lappend padded $name
        }
    }
}
if {[llength $short] > 0} {
    utl::error FLW 964 "[llength $short] hold ends still miss $hold_margin ps after padding."
}

foreach name $padded {
    set setup [worst_slack [get_pins $name] max]
    if {$setup < $setup_margin} {
        utl::error FLW 965 [format "%s: padding left %.1f ps of setup." $name $setup]
    }
}
utl::info FLW 966 "[llength $padded] hold ends padded."
report_scenes "Repaired, new wires not extracted"

# ------------------------------------------------------------------------------
# Placement and routing of the changes
# ------------------------------------------------------------------------------

# Only the new cells move, so that the routing of the rest stands.
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Read enables on the extracted wires
# ------------------------------------------------------------------------------

# The chains were set on estimated wires, which extraction read up to 6 ps
# off either way (runs L22 and L24). With the routed design extracted again,
# only the flavours of the chain cells change, which keeps their footprint
# and wires. Setup is counted short by the reduced mode's later decoder
# budget, and hold by the most that sign-off read below this extraction at a
# read enable (run full9 on L24: 5.2 ps at FF).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
read_spef -name routed $::env(RESULTS_DIR)/5_4_eco_routed.spef
set ::window_bias [expr {double($::env(ECO_READ_ENABLE_MODE_BIAS))}]
set ::hold_bias   [expr {double($::env(ECO_READ_ENABLE_HOLD_BIAS))}]
foreach name $read_enables {
    set pin [get_pins $name]
    set chain [delay_chain $pin]
    if {[llength $chain] == 0} {
        continue
    }
    utl::info FLW 969 [format "%s extracted: setup %.1f ps, hold %.1f ps" $name \
        [worst_slack $pin max] [worst_slack $pin min]]
    lassign [best_mix $pin $chain] mix setup hold
    utl::info FLW 962 [format "%s: %s, setup %.1f ps, hold %.1f ps" $name [join $mix ,] $setup $hold]
}
report_scenes "Routed and extracted, read enables set"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
