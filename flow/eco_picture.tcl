# ==============================================================================
# eco_picture.tcl   Picture of the region that the ECO changed
# ==============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_IN)

# Wires would hide the cells, so only cell outlines are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------

# The ECO stages list the cells that they added or resized. These are
# highlighted, and the picture takes the box around the most of them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach list $::env(CELL_LISTS) {
    set stream [open $list]
    foreach line [split [read $stream] "\n"] {
        if {[lindex $line 0] ne "cell"} {
            continue
        }
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
            continue
        }
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    close $stream
}

# A tenth of the cells at each side is left out, so that a few far cells,
# such as hold buffers at scan inputs, do not widen the box.
proc span {values} {
    set sorted [lsort -real $values]
    set cut [expr {[llength $sorted] / 10}]
    return [list [lindex $sorted $cut] [lindex $sorted end-$cut]]
}
lassign [span $xs] left right
lassign [span $ys] bottom top
set margin 10.0
set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
utl::info FLW 1090 "[llength $xs] changed cells; picture of [join $area { }] um"

set scale [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 8}]
save_image -area $area -width [expr {round(($right - $left + 2 * $margin) * $scale)}] $::env(IMAGE_OUT)
