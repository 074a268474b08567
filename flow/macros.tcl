# Macro strips

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set unplaced $macros

# the instances of one strip, west to east
proc strip_members {strip} {
    global block unplaced
    set members {}
    foreach slot $strip {
        lassign $slot pattern master
        set found {}
        foreach name [lsort $unplaced] {
            if {[regexp -- $pattern [string map {\\ {}} $name]]} {
                set inst [$block findInst $name]
                if {[[$inst getMaster] getName] ne $master} {
                    error "macros: $name matches $pattern but is a [[$inst getMaster] getName], not a $master"
                }
                lappend found $inst
            }
        }
        if {![llength $found]} {
            error "macros: no macro matches $pattern ($master)"
        }
        foreach inst $found {
            set unplaced [lsearch -all -inline -not -exact $unplaced [$inst getName]]
            lappend members $inst
        }
    }
    return $members
}

proc strip_length {members gap} {
    global dbu
    set length [expr {-$gap}]
    foreach inst $members {
        set length [expr {$length + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
    }
    return $length
}

proc place_strip {members x y orient gap} {
    global dbu
    foreach inst $members {
        set x [expr {round($x / 0.48) * 0.48}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts "macros: [format %-48s [$inst getName]] [format "%8.2f %8.2f" $x $y] $orient"
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
    }
}

set south [strip_members $strip_south]
set north [strip_members $strip_north]
set centre [strip_members $strip_centre]
if {[llength $unplaced]} {
    error "macros: no strip takes [join $unplaced {, }]"
}

set macro_height [expr {double([[[lindex $south 0] getMaster] getHeight]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set gaps [dict create south $macro_gap north $macro_gap centre $centre_macro_gap]
foreach strip {south north centre} {
    set length [strip_length [set $strip] [dict get $gaps $strip]]
    puts "macros: $strip strip [format %.1f $length] um of [format %.1f $core_width] um"
    if {$length > $core_width} {
        error "macros: the $strip strip does not fit the core"
    }
}

# Lane 0 sits flush with the south edge and lane 1 flush with the north edge, both from the west corner.
place_strip $south $core_x0 $core_y0 $orient_south $macro_gap
place_strip $north $core_x0 [expr {$core_y1 - $macro_height}] $orient_north $macro_gap

# The noise and reorder macros sit at mid height, their east end a fixed gap from the east edge.
set row_height 3.78
set centre_y [expr {$core_y0 + round((($core_y1 - $core_y0 - $macro_height) / 2) / $row_height) * $row_height}]
set centre_x [expr {$core_x1 - $centre_east_gap - [strip_length $centre $centre_macro_gap]}]
place_strip $centre $centre_x $centre_y $orient_centre $centre_macro_gap

# halos and rows
foreach name $macros {
    set inst [$block findInst $name]
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
