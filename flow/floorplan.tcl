# ==============================================================================
# floorplan.tcl   Macro placement of bbrx along the data flow
# ==============================================================================

set block [ord::get_db_block]
set ::dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::core_x      [expr {double([$core xMin]) / $::dbu}]
set ::core_y      [expr {double([$core yMin]) / $::dbu}]
set ::core_width  [expr {double([$core xMax] - [$core xMin]) / $::dbu}]
set ::core_height [expr {double([$core yMax] - [$core yMin]) / $::dbu}]

# Macro pins lie on M4 at multiples of 48 nm from the macro origin, and the
# M4 tracks start 12 nm above the die edge, so the origins stay on 48 nm in y.
# In x they only keep to the manufacturing grid, so that macros can abut.
set ::grid_x 0.001
set ::grid_y 0.048

set ::channel 4.32

# Instances of one master whose names carry the pattern and an index, by index
proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[regexp "${pattern}(\\d+)" [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 901 "Expected $count $master_name macros named ${pattern}N, found [llength $found]."
    }
    set insts {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend insts [lindex $entry 1]
    }
    return $insts
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc macro_width {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Places a macro by its lower left corner in core coordinates. The pins of every
# kit macro are on its west edge in R0, so MY turns them east.
proc place_in_core {inst x y orientation} {
    set x [snap [expr {$::core_x + $x}] $::grid_x]
    set y [snap [expr {$::core_y + $y}] $::grid_y]
    if {$x + [macro_width $inst] > $::core_x + $::core_width} {
        set x [expr {$x - $::grid_x}]
    }
    if {$y + [macro_height $inst] > $::core_y + $::core_height} {
        set y [expr {$y - $::grid_y}]
    }
    set location [list $x $y]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Stacks macros from north to south, centred on a height, with a blocked channel
# between neighbours
proc place_column {insts x centre orientation} {
    set height [macro_height [lindex $insts 0]]
    set count  [llength $insts]
    set total  [expr {$count * $height + ($count - 1) * $::channel}]
    set top    [expr {$centre + $total / 2.0}]
    set index  0
    foreach inst $insts {
        set y [expr {$top - ($index + 1) * $height - $index * $::channel}]
        place_in_core $inst $x $y $orientation
        if {$index > 0} {
            block_box [box_between [lindex $insts [expr {$index - 1}]] $inst]
        }
        incr index
    }
}

# The gap between two placed macros, over the stretch that they share
proc box_between {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} {
        set x1 [expr {min([$a xMax], [$b xMax])}]
        set x2 [expr {max([$a xMin], [$b xMin])}]
        set y1 [expr {max([$a yMin], [$b yMin])}]
        set y2 [expr {min([$a yMax], [$b yMax])}]
    } else {
        set x1 [expr {max([$a xMin], [$b xMin])}]
        set x2 [expr {min([$a xMax], [$b xMax])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        set y2 [expr {max([$a yMin], [$b yMin])}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# The box around placed macros
proc box_around {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc block_box {box} {
    odb::dbBlockage_create [ord::get_db_block] {*}$box
}

set middle [expr {$::core_height / 2.0}]

# The plan gives the regions along the data flow for a core 210 um wide. A
# core of another width stretches them in proportion.
set ::stretch [expr {$::core_width / 210.0}]
proc plan_x {x} {
    return [expr {$x * $::stretch}]
}

# ------------------------------------------------------------------------------
# Raw sample buffers
# ------------------------------------------------------------------------------

# Stacked at mid-height west of the correlators, pins east
set raw [find_macros fakeram7_128x64 raw_ram 4]
place_column $raw [plan_x 14.0] $middle MY

# ------------------------------------------------------------------------------
# FFT stage buffers
# ------------------------------------------------------------------------------

# A 2 by 2 group at the centre of the FFT region (84 to 130 um), backs together
# and pins facing the butterflies on either side
set stage [find_macros fakeram7_64x28 stage_ram 4]
set stage_centre [plan_x [expr {(84.0 + 130.0) / 2.0}]]
set stage_width  [macro_width [lindex $stage 0]]
set west_x [expr {$stage_centre - $stage_width}]
set east_x $stage_centre
place_column [lrange $stage 0 1] $west_x $middle R0
place_column [lrange $stage 2 3] $east_x $middle MY
block_box [box_around $stage]

# ------------------------------------------------------------------------------
# FFT output buffers
# ------------------------------------------------------------------------------

# Stacked at mid-height between the FFT and the combiner, pins east
set spectrum [find_macros fakeram7_128x64 spectrum_ram 4]
place_column $spectrum [plan_x 130.0] $middle MY

# ------------------------------------------------------------------------------
# Channel estimate buffers
# ------------------------------------------------------------------------------

# One pair on the north edge and one on the south edge of the combiner region
# (147 to 190 um), backs together against the east end of the region with pins
# facing outward. The combiner logic fills the 81 um between the pairs, and the
# FFT output buffers keep a gap of about 10 um to the western pins.
set channel_rams [find_macros fakeram_256x64 channel_ram 4]
set channel_width  [macro_width [lindex $channel_rams 0]]
set channel_height [macro_height [lindex $channel_rams 0]]
set pair_x  [expr {[plan_x 190.0] - 2 * $channel_width}]
set east_x  [expr {[plan_x 190.0] - $channel_width}]
set north_y [expr {$::core_height - $channel_height}]

place_in_core [lindex $channel_rams 0] $pair_x  $north_y R0
place_in_core [lindex $channel_rams 1] $east_x  $north_y MY
place_in_core [lindex $channel_rams 2] $pair_x  0.0 R0
place_in_core [lindex $channel_rams 3] $east_x  0.0 MY

# ------------------------------------------------------------------------------
# Deinterleaver blocks
# ------------------------------------------------------------------------------

# Stacked at mid-height beside the decoder pins, pins east, leaving room for
# the read logic and the output registers between the blocks and the pins
set blocks [find_macros fakeregfile_128x64 block_ram 2]
place_column $blocks [plan_x 190.0] $middle MY

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach inst [concat $raw $stage $spectrum $channel_rams $blocks] {
    set box [$inst getBBox]
    utl::info FLW 902 [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}
