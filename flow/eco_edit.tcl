# ==============================================================================
# eco_edit.tcl   Changed logic copied into the routed release
# ==============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CHANGES)

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Instances that the release has, before any edit
set ::release_insts [dict create]
foreach inst [$block getInsts] {
    dict set ::release_insts [$inst getName] 1
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 1001 "No instance $name in the routed design."
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1002 "[$inst getName] has no pin $pin."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Every edit notes its nets, whose wires the router lays again, and the new
# cells, which alone move in legalization.
set ::touched [dict create]
set ::new_insts [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1003 "No cell $master_name."
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1004 "Cannot create $name."
    }
    dict set ::new_insts $name $inst
    return $inst
}

proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------

# A copied cone reads registers by their output pins, ports, macro pins and
# tie cells. A register that the scan swap gave an inverter behind QN is read
# at that inverter.
set ::eco_nets [dict create]
set ::tie_count 0
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $::eco_nets $name]} {
                set net_name "eco_net[string trim $name _]"
                dict set ::eco_nets $name [odb::dbNet_create $::block $net_name]
            }
            return [dict get $::eco_nets $name]
        }
        reg {
            set inst [instance $name]
            if {[$inst findITerm $pin] eq "NULL" && $pin eq "Q"} {
                return [output_net [instance "${name}_scan_inv"] Y]
            }
            return [output_net $inst $pin]
        }
        pin {
            return [output_net [instance $name] $pin]
        }
        port {
            set port [$::block findBTerm $name]
            if {$port eq "NULL"} {
                set port [$::block findBTerm [db_name $name]]
            }
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                utl::error FLW 1005 "No net at input $name."
            }
            # The release buffers each input before its logic, and the copied
            # cones read the buffer, so that no port meets logic directly.
            set loads [[$port getNet] getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match "BUF*" [[$buffer getMaster] getName]]} {
                    return [output_net $buffer Y]
                }
            }
            return [$port getNet]
        }
        tie {
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set inst [new_inst $master "eco_tie_[incr ::tie_count]"]
            set net [odb::dbNet_create $::block "eco_tie_net_$::tie_count"]
            [$inst findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
            return $net
        }
    }
    utl::error FLW 1006 "Unknown reference $reference."
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# Registers are scan flops, as the scan swap makes them. One with Q gets the
# swap's inverter behind QN.
foreach entry $eco_new_registers {
    lassign $entry name master scanned outputs peers
    if {![regexp {^(DFFHQN|DFFHQ)x(\d+)_ASAP7_75t_([A-Z]+)$} $master -> kind drive flavour]} {
        utl::error FLW 1007 "$name: no scan twin for $master."
    }
    set db_register [db_name $name]
    if {$scanned} {
        set inst [new_inst SDFHx${drive}_ASAP7_75t_$flavour $db_register]
    } else {
        set inst [new_inst DFFHQNx${drive}_ASAP7_75t_$flavour $db_register]
    }
    set output [odb::dbNet_create $block "eco_${db_register}_qn"]
    [$inst findITerm QN] connect $output
    if {$kind eq "DFFHQ"} {
        set inverter [new_inst INVx3_ASAP7_75t_$flavour "${db_register}_scan_inv"]
        [$inverter findITerm A] connect $output
        [$inverter findITerm Y] connect [odb::dbNet_create $block "eco_${db_register}_q"]
    }
}

# ------------------------------------------------------------------------------
# Copied cones
# ------------------------------------------------------------------------------

set cell_count 0
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [new_inst $master "eco[string trim $name _]"]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    incr cell_count
}

set sink_count 0
foreach entry $eco_sinks {
    lassign $entry name pin reference
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1008 "$name has no pin $pin."
    }
    connect $iterm [resolve $reference]
    incr sink_count
}
utl::info FLW 1010 "Copied $cell_count cells and moved $sink_count register inputs to them."

# ------------------------------------------------------------------------------
# Locations of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells on its nets, in
# rounds, so that a chain of new cells reaches in from both ends. On a net of
# more than 16 pins only the driver of an input, or the readers of an output,
# count, since a wide net would pull the cell to the middle of the die.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
    set moved 0
    set locations [dict create]
    dict for {name inst} $::new_insts {
        if {[dict exists $placed $name]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[llength [$net getITerms]] > 16 && [$iterm isOutputSignal] == [$other isOutputSignal]} {
                    continue
                }
                set neighbour [$other getInst]
                set neighbour_name [$neighbour getName]
                if {$neighbour_name eq $name} {
                    continue
                }
                if {[dict exists $::release_insts $neighbour_name] || [dict exists $placed $neighbour_name]} {
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
            set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
            dict set locations $name [list $x $y]
            incr moved
        }
    }
    dict for {name location} $locations {
        [dict get $::new_insts $name] setLocation {*}$location
        [dict get $::new_insts $name] setPlacementStatus PLACED
        dict set placed $name 1
    }
    if {$moved == 0} {
        break
    }
}
if {[dict size $placed] < [dict size $::new_insts]} {
    utl::error FLW 1011 "[expr {[dict size $::new_insts] - [dict size $placed]}] new cells meet no placed cell."
}

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------

# New registers are grouped by place, up to a leaf net's load of the tree
# (64 sinks on a BUFx12f), and each group gets a leaf buffer of its own, of
# the master of the nearest leaf of its clock and on that leaf's input net.
# Hanging them on the leaves of the release instead took leaves hundreds of
# microns away once the near ones were full, and their long wires cost old
# paths up to 115 ps (run record of the ECO stage). A group of a few
# registers takes the nearest leaf nets, a few registers a net.
set cluster_limit   $::env(ECO_CLOCK_CLUSTER)
set clock_net_limit $::env(ECO_CLOCK_NET_SINKS)

# Groups are halved along their longer side until each holds at most limit
# registers and spans at most ECO_CLOCK_SPAN um in width and height together.
proc split_groups {items limit} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {$::env(ECO_CLOCK_SPAN) * [$::block getDbUnitsPerMicron]}]
    if {[llength $items] <= $limit && $width + $height <= $span} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

proc nearest {places x y {skip {}}} {
    set best ""
    set best_distance 0
    foreach place $places {
        lassign $place peer peer_x peer_y
        if {[dict exists $skip [$peer getName]]} {
            continue
        }
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    return $best
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Registers of the release by clock root, with places and scan state
set group_places [dict create]
dict for {root members} $eco_clock_groups {
    set places {}
    foreach member $members {
        set peer [instance $member]
        set scan_input [$peer findITerm SI]
        set peer_scanned [expr {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"}]
        lappend places [list $peer {*}[centre $peer] $peer_scanned]
    }
    dict set group_places $root $places
}

set new_by_root [dict create]
foreach entry $eco_new_registers {
    lassign $entry name master scanned outputs root
    set inst [instance $name]
    dict lappend new_by_root $root [list $inst {*}[centre $inst]]
}

set leaf_count 0
set clock_net_added [dict create]
dict for {root items} $new_by_root {
    set places [dict get $group_places $root]
    foreach group [split_groups $items $cluster_limit] {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
        set peer [lindex [nearest $places $x $y] 0]
        set leaf_net [[$peer findITerm CLK] getNet]
        set leaf [clock_driver $leaf_net]
        if {[llength $group] > $clock_net_limit && $leaf ne "NULL" && [regexp {^(BUF|CKBUF)} [[$leaf getMaster] getName]]} {
            incr leaf_count
            set buffer [new_inst $::env(ECO_CLOCK_LEAF_CELL) "eco_clock_leaf_$leaf_count"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            connect [$buffer findITerm A] [[$leaf findITerm A] getNet]
            set net [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_count"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach item $group {
                connect [[lindex $item 0] findITerm CLK] $net
            }
            utl::info FLW 1018 "[llength $group] new registers of $root on eco_clock_leaf_$leaf_count, beside [$leaf getName]."
            continue
        }
        foreach item $group {
            lassign $item inst item_x item_y
            set full [dict create]
            dict for {net_name count} $clock_net_added {
                if {$count >= $clock_net_limit} {
                    foreach place $places {
                        if {[[[[lindex $place 0] findITerm CLK] getNet] getName] eq $net_name} {
                            dict set full [[lindex $place 0] getName] 1
                        }
                    }
                }
            }
            set peer [lindex [nearest $places $item_x $item_y $full] 0]
            set clock_net [[$peer findITerm CLK] getNet]
            dict incr clock_net_added [$clock_net getName]
            connect [$inst findITerm CLK] $clock_net
        }
    }
}

# The release's chains, traced from each scan output back to its input
proc chain_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set chain_of [dict create]
set chain_length [dict create]
foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
        continue
    }
    set net [$port getNet]
    set length 0
    while {$net ne "NULL"} {
        set source [chain_source $net]
        if {$source eq "NULL"} {
            break
        }
        if {[string match SDF* [[$source getMaster] getName]]} {
            dict set chain_of [$source getName] $index
            incr length
            set net [[$source findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    dict set chain_length $index $length
}

# The pin that takes the chain on from a register: the next scan input or the
# chain's output buffer, or the first of a row of delay cells that lead only
# there.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        set reader [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$reader getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "A" && [string match scan_out_buffer_* [$reader getName]])} {
            return $iterm
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
            set output [[$reader findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 2 && [chain_next $output] ne "NULL"} {
                return $iterm
            }
        }
    }
    return NULL
}

# A scanned new register joins the chain behind the nearest scanned register
# of its clock whose chain is under the release's length limit. That
# register takes no other.
set chain_limit $::env(ECO_CHAIN_LIMIT)
set chained [dict create]
foreach entry $eco_new_registers {
    lassign $entry name master scanned outputs root
    set inst [instance $name]
    if {!$scanned} {
        utl::warn FLW 1012 "$name stays out of the chains, as the scan swap keeps its kind."
        continue
    }
    set scan_places {}
    foreach place [dict get $group_places $root] {
        set peer_name [[lindex $place 0] getName]
        if {[lindex $place 3] && [dict exists $chain_of $peer_name] && \
            [dict get $chain_length [dict get $chain_of $peer_name]] < $chain_limit} {
            lappend scan_places $place
        }
    }
    lassign [centre $inst] x y
    set place [nearest $scan_places $x $y $chained]
    if {$place eq ""} {
        utl::error FLW 1017 "$name: no register of $root is left on a chain with room."
    }
    set nearest [lindex $place 0]
    dict set chained [$nearest getName] 1
    set index [dict get $chain_of [$nearest getName]]
    dict incr chain_length $index
    dict set chain_of [$inst getName] $index
    connect [$inst findITerm SE] [[$nearest findITerm SE] getNet]

    set link [output_net $nearest QN]
    set next [chain_next $link]
    if {$next eq "NULL"} {
        utl::error FLW 1019 "[$nearest getName] leads to no scan input."
    }
    connect $next [[$inst findITerm QN] getNet]
    connect [$inst findITerm SI] $link
}
utl::info FLW 1013 "[llength $eco_new_registers] new registers: $leaf_count new clock leaf buffers, [dict size $chained] joined to chains."

# ------------------------------------------------------------------------------
# Removed registers
# ------------------------------------------------------------------------------

# The chain closes over a removed register: what read its output in the chain
# reads its scan input.
foreach name $eco_removed_registers {
    set inst [instance $name]
    set scan_input [$inst findITerm SI]
    set output [[$inst findITerm QN] getNet]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" && $output ne "NULL"} {
        set link [$scan_input getNet]
        foreach iterm [$output getITerms] {
            set reader [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* [[$reader getMaster] getName]]) || \
                ($pin eq "A" && [string match scan_out_buffer_* [$reader getName]])} {
                connect $iterm $link
            }
        }
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    utl::info FLW 1014 "$name removed."
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Logic cells, repair buffers and ties whose outputs reach nothing go, round
# after round. Registers, macros, taps, fill and the clock network stay.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed [dict create]
for {set round 0} {$round < 100} {incr round} {
    set gone 0
    foreach inst [$block getInsts] {
        if {![dead $inst]} {
            continue
        }
        set name [$inst getName]
        set kind [expr {[dict exists $::new_insts $name] ? "new" : \
                            [regexp {^_\d+_$} $name] ? "synthesized" : "repair"}]
        dict incr removed $kind
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        dict unset ::new_insts $name
        odb::dbInst_destroy $inst
        incr gone
    }
    if {$gone == 0} {
        break
    }
}
dict for {kind count} $removed {
    utl::info FLW 1015 "Dead logic removed: $count $kind cells."
}

# Nets left without pins go, wires and all.
set net_count 0
dict for {name net} $::touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched $name
        odb::dbNet_destroy $net
        incr net_count
    }
}
utl::info FLW 1016 "[dict size $::new_insts] new cells, [dict size $::touched] nets to route again, $net_count empty nets removed."

# ------------------------------------------------------------------------------
# Placement and global routes of the change
# ------------------------------------------------------------------------------

# Only the new cells move. Global placement spreads them from their starting
# places over the free room around, with every other cell fixed, since a
# change of thousands of cells heaped at their mean places crowded the
# routes (run record of the ECO stage), and legalization then puts them in
# free sites.
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_insts [$inst getName]]} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
set ::clock_tree_built 1
source $::env(BBRX_SDC)
global_placement -incremental -routability_driven -timing_driven -density $::env(ECO_PLACE_DENSITY)
detailed_placement

# The clock leaf groups were formed at the registers' first places, and
# placement spread them: on E4 one leaf drove its registers 130 um off. The
# registers of the leaf buffers on each input net are therefore grouped
# again at their placed centres, each group gets one of those buffers (or a
# new one), and each buffer goes to the centre of its group.
set leaves_by_input [dict create]
foreach inst [$block getInsts] {
    if {[string match "eco_clock_leaf_*" [$inst getName]]} {
        dict lappend leaves_by_input [[[$inst findITerm A] getNet] getName] $inst
    }
}
dict for {input leaves} $leaves_by_input {
    set items {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] ne $leaf} {
                lappend items [list [$iterm getInst] {*}[centre [$iterm getInst]]]
            }
        }
    }
    set groups [split_groups $items $cluster_limit]
    set master $::env(ECO_CLOCK_LEAF_CELL)
    while {[llength $leaves] < [llength $groups]} {
        incr leaf_count
        set buffer [new_inst $master "eco_clock_leaf_$leaf_count"]
        connect [$buffer findITerm A] [$block findNet $input]
        set net [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_count"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend leaves $buffer
    }
    foreach group $groups leaf [lrange $leaves 0 [expr {[llength $groups] - 1}]] {
        set net [[$leaf findITerm Y] getNet]
        set xs {}
        set ys {}
        foreach item $group {
            lassign $item register x y
            connect [$register findITerm CLK] $net
            lappend xs $x
            lappend ys $y
        }
        $leaf setLocation [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}] \
                          [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
        $leaf setPlacementStatus PLACED
    }
    foreach leaf [lrange $leaves [llength $groups] end] {
        set net [[$leaf findITerm Y] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
    }
    utl::info FLW 1025 "[llength $items] new registers on $input regrouped on [llength $groups] clock leaves."
}
detailed_placement

# Placement may size and buffer the new logic, so the new cells are found
# again by name.
proc find_new_insts {} {
    set ::new_insts [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::release_insts [$inst getName]]} {
            dict set ::new_insts [$inst getName] $inst
        }
    }
}
find_new_insts

# The new logic is repaired on the wires that its placement gives, before it
# is routed, with every cell and net of the release held. Repair on routed
# wires alone changed a few cells at a time and left 230 ps of setup open.
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $::new_insts [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
        lappend held_insts $inst
        $inst setDoNotTouch 1
    }
}
set free_nets [dict create]
dict for {name inst} $::new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set free_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_CHANGE_SETUP_MARGIN) -verbose

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
find_new_insts
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement

dict for {name inst} $::new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
# Timing-driven placement may buffer a touched net again under new names, so
# each net is found by its name, and one that is gone was replaced by nets of
# new cells, which are touched above.
dict for {name net} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        dict unset ::touched $name
        continue
    }
    dict set ::touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set stream [open $::env(RESULTS_DIR)/eco_1_edit.txt w]
dict for {name inst} $::new_insts {
    puts $stream "cell $name"
}
dict for {name net} $::touched {
    puts $stream "net $name"
}
close $stream
write_db $::env(RESULTS_DIR)/eco_1_edit.odb
