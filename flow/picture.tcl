# Layout picture

source flow/common.tcl
set stage $::env(STAGE)
set image $::env(IMAGE)

# Read the kit's views and the stage's DEF
foreach file $lef_files {
    read_lef $file
}
read_def $build_dir/$stage.def

# Draw cells, macros and pins, without the power grid and the routing
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
# Give the area, since a window that was never drawn has no size
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.25 $image
