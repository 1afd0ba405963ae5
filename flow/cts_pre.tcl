# ==============================================================================
# cts_pre.tcl   Clock wires and macro clock pins before the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at about 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the 18 macros on a tree of their own, clocked well
# before the registers around them. Their clock pins are taken off the clock
# nets here and hung on the register tree of their domain once it is built.
# A macro clocked through the clock gate of its wrapper keeps that gate, and
# the gate's clock pin is taken off instead. The gate then drives the macro
# alone, in the place of the leaf buffer copy of an ungated macro, so it is
# sized like that copy.
set ::macro_clock_pins {}
set macro_gate_cell ICGx4_ASAP7_75t_SL
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set gate NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
                set gate [$pin getInst]
            }
        }
        if {$gate ne "NULL"} {
            set gate_clock [$gate findITerm CLK]
            lappend ::macro_clock_pins [list [$gate getName] CLK [[$gate_clock getNet] getName]]
            $gate_clock disconnect
            $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 941 "Took [llength $::macro_clock_pins] macro clock pins off their clock nets."

# ------------------------------------------------------------------------------
# Clock pins to the centre
# ------------------------------------------------------------------------------

# Every clock pin reaches the mux and the test muxes at the centre the same
# way: a buffer at the pin drives the 100 um of wire, and a second one at the
# centre drives the gates. The same two cells on every clock keep the modes
# apart by no more than the wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mux_box [[$block findInst u_clock_mux.u_or.u_cell] getBBox]
set centre [list [expr {double([$mux_box xMin]) / $dbu}] [expr {double([$mux_box yMax]) / $dbu + 1.0}]]
foreach port {clk_1056 clk_528 clk_66 clk_apb clk_scan} {
    set box [[$block findBTerm $port] getBBox]
    set pin [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu - 4.0}]]
    # Each insertion names the net that the new buffer takes over from the
    # driver, so the wire to the centre is named second.
    set near [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets $port] -location $pin \
                  -buffer_name ${port}_pin -net_name ${port}_gates]
    set far [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [[[$block findInst [get_full_name $near]] findITerm Y] getNet] \
                  -location $centre -buffer_name ${port}_centre -net_name ${port}_trunk]
    set_dont_touch $near
    set_dont_touch $far
}

# The clock mux and test mux cells of the RTL are RVT. Their SLVT twins have
# the same footprint and take about 12 ps off every tree.
foreach name {u_clock_mux.u_gate_fast.u_cell u_clock_mux.u_gate_slow.u_cell u_clock_mux.u_gate_scan.u_cell
              u_clock_mux.u_or.u_cell u_test_mux_read.u_cell u_test_mux_word.u_cell u_test_mux_reg.u_cell} {
    set inst [$block findInst $name]
    set twin [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    $inst swapMaster [[ord::get_db] findMaster $twin]
}
