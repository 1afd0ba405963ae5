# ==============================================================================
# view_netlist.tcl   Flat netlist of the routed block
# ==============================================================================

read_db $::env(VIEW_ODB)

# Taps, fill and decap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(VIEW_OUT)
