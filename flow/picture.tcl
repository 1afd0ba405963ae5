# ==============================================================================
# picture.tcl   Layout picture of a placed or routed bbrx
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

# The supply grid would cover the cells, and taps add nothing.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# The viewer leaves out cells drawn smaller than a few pixels, so a placed
# picture keeps about 4 pixels to the micron. A routed one is drawn smaller.
set scale [expr {[info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : 4.2}]
save_image -area [list 0 0 $width $height] -width [expr {round($width * $scale)}] $::env(IMAGE_OUT)
