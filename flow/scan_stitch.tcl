# ==============================================================================
# scan_stitch.tcl   Scan chains of bbrx by clock domain and location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set ::chain_limit 600

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
    }
    return $net
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# A register's domain is the cell that starts its clock net: the OR of the core
# clock mux, a test mux or a clock port. Buffers, inverters and clock gates on
# the way are passed through.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : "unclocked"}]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    return "unclocked"
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Every domain gets the chains that its registers need, and the rest go one at
# a time to the domain with the longest chains.
set scan_inputs [lsort -dictionary [lmap port [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$port getName]] ? [$port getName] : [continue]}
}]]
set chain_count [llength $scan_inputs]
set chains_of [dict create]
set used 0
dict for {domain insts} $domains {
    set need [expr {([llength $insts] + $::chain_limit - 1) / $::chain_limit}]
    dict set chains_of $domain $need
    incr used $need
}
if {$used > $chain_count} {
    utl::error FLW 921 "The registers need $used chains of at most $::chain_limit, the design has $chain_count."
}
for {} {$used < $chain_count} {incr used} {
    set longest ""
    set length 0
    dict for {domain insts} $domains {
        set average [expr {double([llength $insts]) / [dict get $chains_of $domain]}]
        if {$average > $length} {
            set longest $domain
            set length $average
        }
    }
    dict incr chains_of $longest
}

# A domain is cut into upright strips of equal count, one a chain. Each chain
# runs north through the west half of its strip and back south through the
# east half, so it starts and ends near its pins on the south edge.
proc by_x {a b} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
set chains {}
dict for {domain insts} $domains {
    set count [dict get $chains_of $domain]
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set size [expr {([llength $placed] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set strip [lrange $placed $first [expr {$first + $size - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set members [lmap entry [concat $west $east] { lindex $entry 0 }]
        set mean_x [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
        lappend chains [list $mean_x $domain $members]
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Chains are numbered from west to east, as their pins are.
set chains [lsort -integer -index 0 $chains]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain mean_x domain members
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_qn"]
            $output connect $net
        }
    }

    # Every chain reaches scan_out through a buffer of its own, so that no port
    # meets the functional logic on the last register's output.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    $buffer setLocation {*}[centre $last]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm Y] connect $net
    $scan_out connect $net

    # Names are written as the netlist has them, without the escapes of the database.
    puts $report [format "%2d %-32s %4d %s %s" $index $domain [llength $members] \
        [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]]]
    incr index
}
close $report

# ------------------------------------------------------------------------------
# Unused ties
# ------------------------------------------------------------------------------

proc remove_unused_ties {block} {
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Scan flops and every clock gate outside the core clock mux and the test muxes
# take scan_en as their test enable. The mux gates keep their own, because
# scan_en must never open a functional clock in shift.
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
        lappend sinks [$inst findITerm SE]
    } elseif {[regexp {^ICG} $master] && ![regexp {^u_(clock_mux|test_mux_[a-z]+)[./]} [$inst getName]]} {
        lappend sinks [$inst findITerm SE]
    }
}
set scan_en [$block findBTerm scan_en]
set port_net [$scan_en getNet]
if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_en]
    $scan_en connect $port_net
}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}
remove_unused_ties $block

# The tree is built bottom up: sinks are halved along the longer side of their
# box until a group fits one buffer, which sits at the group's centre.
proc iterm_centre {iterm} {
    return [centre [$iterm getInst]]
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

# Keeps a buffer off the macros and their halos.
proc clear_of_macros {block x y} {
    set halo [expr {2 * $::dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set left   [expr {[$box xMin] - $halo}]
        set right  [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top    [expr {[$box yMax] + $halo}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

set levels {{BUFx4f_ASAP7_75t_R 32} {BUFx8_ASAP7_75t_R 16} {BUFx12f_ASAP7_75t_R 16}}
set items [lmap iterm $sinks { list $iterm {*}[iterm_centre $iterm] }]
set level 0
set buffers 0
while {[llength $items] > 1 && $level < [llength $levels]} {
    lassign [lindex $levels $level] master_name limit
    set next {}
    set group_index 0
    foreach group [split_groups $items $limit] {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
        lassign [clear_of_macros $block $x $y] x y
        set name "scan_en_tree_${level}_$group_index"
        set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffers
    }
    set items $next
    incr level
}
foreach item $items {
    [lindex $item 0] connect $port_net
}

global_connect

utl::info FLW 922 "Stitched $chain_count chains over [dict size $domains] clock domains; scan_en reaches [llength $sinks] pins through $buffers buffers."
