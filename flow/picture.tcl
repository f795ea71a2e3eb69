# Layout picture

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$build/$stage.png"}]

# Read the layout
set views_only 1
source flow/libraries.tcl
read_def $build/$stage.def

# Draw cells, macros and pins without the supply wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/Metal1" visible false
save_image -width $width $picture
