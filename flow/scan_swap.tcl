# ==============================================================================
# scan_swap.tcl   Replaces registers with scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Registers kept out of scan
# ------------------------------------------------------------------------------

# Reset synchronizers and the clock mux state by instance, and the two stages
# of every bit synchronizer, found as a stage1_q and stage2_q pair of one parent
set ::scan_excluded [dict create]
set stages [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^u_reset_[a-z]+[./]} $name]} {
        dict set ::scan_excluded $name "reset synchronizer"
    } elseif {[regexp {^u_clock_mux[./]} $name]} {
        dict set ::scan_excluded $name "clock mux state"
    } elseif {[regexp {^(.*)[./](stage[12])_q(\$.*)?$} $name -> parent stage]} {
        dict lappend stages $parent $stage $name
    }
}
dict for {parent members} $stages {
    if {[dict exists $members stage1] && [dict exists $members stage2]} {
        dict for {stage name} $members {
            dict set ::scan_excluded $name "bit synchronizer"
        }
    }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SDFH has the D, CLK and QN pins of DFFHQN and adds SE and SI, which stay open
# until the chains are stitched after global placement. DFFHQx4 has Q, so its
# scan twin gets an inverter behind QN.
set swapped [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {![regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN|SDFH|SDFL)x(\d+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind drive flavour]} {
        continue
    }
    if {[dict exists $::scan_excluded $name] || $kind eq "SDFH"} {
        continue
    }
    if {$kind ne "DFFHQN" && $kind ne "DFFHQ"} {
        lappend unknown "$name ($master_name)"
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$pin eq "Q"} {
            set inverted [odb::dbNet_create $block "${name}_scan_qn"]
            [$scan findITerm QN] connect $inverted
            set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$flavour] "${name}_scan_inv"]
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect $net
        } else {
            [$scan findITerm $pin] connect $net
        }
    }
    dict incr swapped "$master_name -> [$scan_master getName]"
}

if {[llength $unknown] > 0} {
    utl::error FLW 911 "Registers without a rising-edge scan twin: [join [lrange $unknown 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

dict for {swap count} $swapped {
    utl::info FLW 912 [format "%-50s %6d" $swap $count]
}
set reasons [dict create]
dict for {name reason} $::scan_excluded {
    dict incr reasons $reason
}
dict for {reason count} $reasons {
    utl::info FLW 913 [format "not scanned, %-30s %6d" $reason $count]
}
