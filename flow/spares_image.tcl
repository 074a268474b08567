# Picture of the whole block with the spare groups marked, and the spares that a metal-only change used

source build/kit/kit.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

set used {}
if {[info exists ::env(USED)] && [file exists $::env(USED)]} {
    set channel [open $::env(USED)]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[lindex $fields 3] eq "used"} {
            set name [lindex $fields 1]
            lappend used $name
        }
    }
    close $channel
}

set marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name]} continue
    gui::highlight_inst $name [expr {$name in $used ? 1 : 0}]
    incr marked
}
puts "spares_image: $marked spare cells marked, [llength $used] of them used"
if {$marked == 0} {
    puts "spares_image: no spare cell in $::env(LAYOUT)"
    exit 1
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] \
    [expr {[$die yMax] / $units}]]
save_image -area $area -resolution 3.0 $::env(PICTURE)

# Highlights need the GUI, so the script runs in it and ends the session itself.
exit
