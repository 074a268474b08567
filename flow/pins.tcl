# Pins by edge

source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# strip edges from the placed macros
set south_top [$core yMin]
set north_bottom [$core yMax]
set north_east [$core xMin]
set centre_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } elseif {[$box yMax] == [$core yMax]} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        set north_east [expr {max($north_east, [$box xMax])}]
    } else {
        set centre_top [expr {max($centre_top, [$box yMax])}]
    }
}
set margin [expr {round($pin_edge_margin * $dbu)}]
proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# ports of each edge
set assigned {}
foreach edge {west east north} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern [set pins_$edge] {
            if {[string match $pattern $name]} {
                if {[dict exists $assigned $name]} {
                    error "pins: $name matches both [dict get $assigned $name] and $edge"
                }
                dict set assigned $name $edge
                lappend names $name
                break
            }
        }
    }
    set ports($edge) $names
    puts "pins: $edge [llength $names] ports"
}
foreach bterm [$block getBTerms] {
    if {![dict exists $assigned [$bterm getName]]} {
        error "pins: no edge for port [$bterm getName]"
    }
}

# The samples and test pins enter between the lane strips, the moments leave above the centre strip, and
# the register interface sits east of the north strip.
set west_region "left:[microns [expr {$south_top + $margin}]]-[microns [expr {$north_bottom - $margin}]]"
set east_region "right:[microns [expr {$centre_top + $margin}]]-[microns [expr {$north_bottom - $margin}]]"
set north_region "top:[microns [expr {$north_east + $margin}]]-[microns [expr {[$core xMax] - $margin}]]"
puts "pins: west $west_region, east $east_region, north $north_region"

set_io_pin_constraint -pin_names $ports(west) -region $west_region
set_io_pin_constraint -pin_names $ports(east) -region $east_region
set_io_pin_constraint -pin_names $ports(north) -region $north_region
place_pins -hor_layers $kit(pin_layer_horizontal) -ver_layers $kit(pin_layer_vertical)

save_stage 3_pins
