# Layout picture

source flow/common.tcl
set stage $::env(STAGE)
set image $::env(IMAGE)

# Read the kit's views and the stage's DEF
foreach file $lef_files {
    read_lef $file
}
read_def $build_dir/$stage.def

# Draw cells, macros and pins without the power grid; show the signal routing only where ROUTING is set
if {![info exists ::env(ROUTING)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
# Give the area, since a window that was never drawn has no size
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# Draw at RESOLUTION um a pixel; cells vanish above about 0.3
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.5}]
save_image -area $area -resolution $resolution $image
