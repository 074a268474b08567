# Picture of the ECO's part of the layout, with its new cells marked: counter, register-block logic, buffers

source build/kit/kit.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set groups [dict create]
foreach file $::env(ADDED) {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
        if {[string match u_censored.* $name]} {
            dict lappend groups 0 $name
        } elseif {[string match u_regs.patch.* $name]} {
            dict lappend groups 1 $name
        } else {
            dict lappend groups 2 $name
        }
    }
    close $channel
}

set x_low 1e12
set y_low 1e12
set x_high 0
set y_high 0
dict for {group names} $groups {
    foreach name $names {
        set inst [$block findInst $name]
        gui::highlight_inst $name $group
        set box [$inst getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
}
set margin [expr {20 * $units}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] \
    [expr {$y_high + $margin}]] {expr {$value / double($units)}}]
puts "eco_image: [join [lmap group [dict keys $groups] {llength [dict get $groups $group]}] {, }] cells marked in {$area} um"

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal2" visible true
save_image -area $area -resolution 1.5 $::env(PICTURE)

# Highlights need the GUI, so the script runs in it and ends the session itself.
exit
