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

# tracks of a layer across the edge, in database units
proc edge_tracks {layer edge} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        error "pins: $layer has no tracks"
    }
    return [lsort -integer [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]]
}
proc track_at_or_after {tracks value} {
    foreach track $tracks {
        if {$track >= $value} {
            return $track
        }
    }
    error "pins: no track at or after [microns $value]"
}

# A derivative takes the released layout's pin plan: the same layers, edges and order, with the same spacing where
# its regions are long enough. Each edge's pins start at the start of its region and are squeezed evenly only where
# the released span is longer than the region; every pin lies on a track of its layer, pins that shared a place on
# two layers still do, and the others stay at least two tracks apart.
proc place_planned_pins {} {
    global block dbu core margin south_top north_bottom north_east centre_top ports pin_plan
    set die [$block getDieArea]
    set regions [dict create \
        west [list [expr {$south_top + $margin}] [expr {$north_bottom - $margin}]] \
        east [list [expr {$centre_top + $margin}] [expr {$north_bottom - $margin}]] \
        north [list [expr {$north_east + $margin}] [expr {[$core xMax] - $margin}]]]
    set channel [open $pin_plan]
    set planned [dict create]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line edge name layer along width height
        if {![dict exists $regions $edge] || [lsearch -exact $ports($edge) $name] < 0} {
            error "pins: the plan puts $name on the $edge edge, which this floorplan does not"
        }
        dict lappend planned $edge [list $name $layer [expr {round($along * $dbu)}] $width $height]
    }
    close $channel
    foreach edge {west east north} {
        if {[llength [dict get $planned $edge]] != [llength $ports($edge)]} {
            error "pins: the plan has [llength [dict get $planned $edge]] pins on the $edge edge, the design [llength $ports($edge)]"
        }
    }

    foreach edge {west east north} {
        lassign [dict get $regions $edge] low high
        set pins [dict get $planned $edge]
        # Each gap keeps its least width (none for a shared place, two tracks otherwise) and gives up the same
        # share of the rest, so that the last pin lands a few tracks inside the region.
        set least_total 0
        set spare_total 0
        set previous {}
        set gaps {}
        foreach pin $pins {
            lassign $pin name layer old
            set tracks($layer) [edge_tracks $layer $edge]
            set pitch($layer) [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
            if {$previous eq ""} {
                set least 0
                set gap 0
            } else {
                set gap [expr {$old - $previous}]
                set least [expr {$gap == 0 ? 0 : 2 * $pitch($layer)}]
                if {$gap < $least} {
                    error "pins: $name is closer to the pin before it than two tracks in the plan"
                }
            }
            lappend gaps [list $least $gap]
            incr least_total $least
            incr spare_total [expr {$gap - $least}]
            set previous $old
        }
        set room [expr {$high - $low - 4 * $pitch($layer) - $least_total}]
        set squeeze [expr {$spare_total > $room ? double($room) / $spare_total : 1.0}]
        if {$squeeze < 0} {
            error "pins: the $edge edge's [llength $pins] pins do not fit its region even at two tracks apart"
        }
        set target $low
        set previous_new {}
        foreach pin $pins gap $gaps {
            lassign $pin name layer old width height
            lassign $gap least spare
            set target [expr {$target + $least + ($spare - $least) * $squeeze}]
            if {$previous_new ne "" && $least == 0} {
                set new $previous_new
                if {[lsearch -exact $tracks($layer) $new] < 0} {
                    error "pins: $name cannot share the place of the pin before it on $layer"
                }
            } else {
                set wanted [expr {round($target)}]
                if {$previous_new ne ""} {
                    set wanted [expr {max($wanted, $previous_new + $least)}]
                }
                set new [track_at_or_after $tracks($layer) $wanted]
            }
            if {$new > $high} {
                error "pins: the $edge edge's pins do not fit its region ([microns $low] to [microns $high] um)"
            }
            switch $edge {
                west {set location [list [expr {[microns [$die xMin]] + $width / 2}] [microns $new]]}
                east {set location [list [expr {[microns [$die xMax]] - $width / 2}] [microns $new]]}
                north {set location [list [microns $new] [expr {[microns [$die yMax]] - $height / 2}]]}
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
            set previous_new $new
        }
        puts "pins: $edge edge from the plan, [llength $pins] pins from [microns [lindex $pins 0 2]] to\
            [microns [lindex $pins end 2]] um as released, here from [microns $low] to [microns $previous_new] um,\
            spare room between them squeezed to [format %.3f $squeeze]"
    }
}

if {$pin_plan eq ""} {
    set_io_pin_constraint -pin_names $ports(west) -region $west_region
    set_io_pin_constraint -pin_names $ports(east) -region $east_region
    set_io_pin_constraint -pin_names $ports(north) -region $north_region
    place_pins -hor_layers $kit(pin_layer_horizontal) -ver_layers $kit(pin_layer_vertical)
} else {
    place_planned_pins
}

save_stage 3_pins
