# ==============================================================================
# clock_balance.tcl   Macro clock pins and one insertion delay for all trees
# ==============================================================================

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::delay_cell BUFx4f_ASAP7_75t_SL

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre_of {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register_clock {iterm} {
    return [expr {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Register clock pins of a tree, and the nets that drive them, found from its
# root net through buffers, inverters and clock gates. Nets behind a clock
# gate are not counted as leaves.
proc tree_sinks {root} {
    set pins {}
    set leaves {}
    set pending [list [list $root 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net gated
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_register_clock $iterm]} {
                lappend pins "[$inst getName]/CLK"
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$gated || [string match ICG* $master]}]]
                    }
                }
            }
        }
        if {$registers > 0 && !$gated} {
            lappend leaves $net
        }
    }
    return [list $pins $leaves]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Adds delay cells in front of a pin, or behind a driver when the pin is an
# output, until its arrival, or the mean arrival of the given sinks, is less
# than three quarters of a cell's delay short of the target.
proc pad {pin_name target sinks} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set output [$iterm isOutputSignal]
    set measured [expr {$output ? [mean_arrival $sinks] : [arrival $pin_name]}]
    set count 0
    set step 0.0
    while {$target - $measured > 0.75 * max($step, 10.0) && $count < 40} {
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        if {$output} {
            set cell [insert_buffer -buffer_cell $::delay_cell -net [$iterm getNet] -location [list $x $y] \
                          -buffer_name clock_delay -net_name clock_delay_net]
        } else {
            set cell [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin_name] -location [list $x $y] \
                          -buffer_name clock_delay -net_name clock_delay_net]
        }
        set_dont_touch $cell
        incr count
        estimate_parasitics -placement
        set before $measured
        set measured [expr {$output ? [mean_arrival $sinks] : [arrival $pin_name]}]
        set step [expr {$measured - $before}]
    }
    utl::info FLW 951 [format "%-34s %2d delay cells, %7.1f ps for a target of %7.1f ps" $pin_name $count $measured $target]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each macro clock pin gets a copy of the nearest leaf buffer of its old
# clock's tree, fed from the same net. A macro pin loads a net like forty
# registers, so a leaf that took it as well would clock its registers late.
# A macro's clock gate takes the place of that copy.
estimate_parasitics -placement
set leaves_of [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {![dict exists $leaves_of $net_name]} {
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            utl::error FLW 942 "The clock net $net_name of $inst_name/$pin_name is gone after the tree."
        }
        set leaves [lindex [tree_sinks $root] 1]
        dict set leaves_of $net_name [lmap net $leaves { list [driver_of $net] {*}[centre_of [[[driver_of $net] getInst] getBBox]] }]
    }
    lassign [centre_of [$iterm getBBox]] x y
    set best {}
    foreach leaf [dict get $leaves_of $net_name] {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    if {$best eq {}} {
        utl::error FLW 943 "The tree of $net_name has no register leaves for $inst_name/$pin_name."
    }
    lassign $best distance driver
    set leaf_buffer [$driver getInst]
    $iterm connect [[$leaf_buffer findITerm A] getNet]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set_dont_touch [get_cells $inst_name]
        utl::info FLW 945 [format "%-40s %-5s takes the input of %-20s %6.1f um away" $inst_name $pin_name [$leaf_buffer getName] $distance]
        continue
    }
    set copy [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins "$inst_name/$pin_name"] \
                  -location [list $x $y] -buffer_name clock_macro -net_name clock_macro_net]
    set_dont_touch $copy
    utl::info FLW 944 [format "%-40s %-5s copies %-28s %6.1f um away" $inst_name $pin_name [$leaf_buffer getName] $distance]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock pins to their gates
# ------------------------------------------------------------------------------

# Each mode reaches a tree through its own gate input. The tree builder puts
# buffers between the centre buffers of cts_pre.tcl and the gates, to balance
# branches that the trees below are balanced for anyway, so every gate input
# goes straight onto its clock's centre buffer, and the buffers that are left
# without a load are removed. The inputs are then brought to the latest
# arrival among them, so that a tree ends at the same time in every mode.
set sources {
    u_clock_mux.u_gate_fast.u_cell/CLK clk_1056
    u_clock_mux.u_gate_slow.u_cell/CLK clk_528
    u_clock_mux.u_gate_scan.u_cell/CLK clk_scan
    u_test_mux_read.u_cell/A1          clk_1056
    u_test_mux_read.u_cell/B1          clk_scan
    u_test_mux_word.u_cell/A1          clk_66
    u_test_mux_word.u_cell/B1          clk_scan
    u_test_mux_reg.u_cell/A1           clk_apb
    u_test_mux_reg.u_cell/B1           clk_scan
}
set centre_nets [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(clk_[a-z0-9]+)_centre\d*$} [$inst getName] -> port]} {
        dict set centre_nets $port [[$inst findITerm Y] getNet]
    }
}
dict for {pin port} $sources {
    if {![dict exists $centre_nets $port]} {
        utl::error FLW 953 "The centre buffer of $port is missing."
    }
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $centre_nets $port]
}

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
}
utl::info FLW 954 "Gate inputs moved onto the centre buffers, $removed tree buffers without a load removed."
estimate_parasitics -placement

set latest [tcl::mathfunc::max {*}[lmap pin [dict keys $sources] { arrival $pin }]]
foreach pin [dict keys $sources] {
    pad $pin $latest {}
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Trees that end early get delay cells at their root until their mean arrival
# meets the latest tree's, because shift mode times the paths between all of
# them on one clock. That is the core tree, unless the gates above moved it.
set roots {u_clock_mux.u_or.u_cell/Y u_test_mux_read.u_cell/Y u_test_mux_word.u_cell/Y u_test_mux_reg.u_cell/Y}
set sinks_of [dict create]
foreach root $roots {
    dict set sinks_of $root [lindex [tree_sinks [[$block findITerm $root] getNet]] 0]
}
set latest [tcl::mathfunc::max {*}[lmap root $roots { mean_arrival [dict get $sinks_of $root] }]]
utl::info FLW 952 [format "latest tree mean arrival %.1f ps" $latest]
foreach root $roots {
    pad $root $latest [dict get $sinks_of $root]
}
