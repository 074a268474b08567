# Picture of a layout, the placed one unless LAYOUT and PICTURE name others

source build/kit/kit.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$flow_dir/8_detail_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$flow_dir/place.png"}]
read_def $layout

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}] $picture
