# LEF abstract against the pin plan, the supply layer and the routing layers the block keeps

source build/kit/kit.tcl

read_lef $kit(tech_lef)
read_lef $::env(ABSTRACT)

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "check_abstract: $text"
}

set master [[ord::get_db] findMaster lonato_rvr]
if {$master eq "NULL" || $master eq ""} {
    error "check_abstract: $::env(ABSTRACT) holds no macro lonato_rvr"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}

# outline
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
lassign $::env(DIE) die_width die_height
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fault "outline $width x $height um, the die is $die_width x $die_height um"
}

# signal pins by edge and layer
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    if {![llength $shapes]} {
        fault "$name has no shape"
        continue
    }

    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
        foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
            if {$layer ne $::env(SUPPLY_LAYER)} {
                fault "supply pin $name has shapes on $layer"
            }
        }
        continue
    }

    incr signal_pins
    set edge ""
    foreach {side patterns} $::env(PIN_EDGES) {
        foreach pattern $patterns {
            if {$edge eq "" && [string match $pattern $name]} {
                set edge $side
            }
        }
    }
    if {$edge eq ""} {
        fault "$name has no edge in the pin plan"
        continue
    }
    set layers [dict get $::env(PIN_LAYERS) $edge]
    set touches 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $layers} {
            fault "$name is on $layer, the $edge edge takes [join $layers { or }]"
        }
        switch $edge {
            west  { set at [expr {$x0 == 0}] }
            east  { set at [expr {abs($x1 - $width) < 0.001}] }
            north { set at [expr {abs($y1 - $height) < 0.001}] }
            south { set at [expr {$y0 == 0}] }
        }
        incr touches $at
    }
    if {!$touches} {
        fault "$name does not reach the $edge edge"
    }
}
foreach name $::env(SUPPLY_PINS) {
    if {$name ni $supply_pins} {
        fault "no supply pin $name"
    }
}

# obstructions
# Every routing layer up to the block's top layer must be closed over the whole core, so that the chip routes
# nothing through the block below TopMetal2. A layer above it must stay free.
lassign $::env(CORE) core_x0 core_y0 core_x1 core_y1
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set below_top 1
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    if {!$below_top} {
        if {[llength $boxes]} {
            fault "obstruction on $name, which the block leaves to the chip"
        }
        continue
    }
    # The core is cut at every box edge, and each piece must lie inside some box.
    set xs [list $core_x0 $core_x1]
    set ys [list $core_y0 $core_y1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach x [list $x0 $x1] {
            if {$x > $core_x0 && $x < $core_x1} { lappend xs $x }
        }
        foreach y [list $y0 $y1] {
            if {$y > $core_y0 && $y < $core_y1} { lappend ys $y }
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set open 0
    for {set i 0} {$i < [llength $xs] - 1 && !$open} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        for {set j 0} {$j < [llength $ys] - 1 && !$open} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            set covered 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set open 1
                fault [format "%s is open over the core at (%.2f, %.2f)" $name $x $y]
            }
        }
    }
    if {$name eq $::env(TOP_LAYER)} {
        set below_top 0
    }
}
if {$below_top} {
    fault "the technology has no layer $::env(TOP_LAYER)"
}

puts "check_abstract: $signal_pins signal pins, supply pins [join $supply_pins {, }], [dict size $obstructions] obstructed layers"
if {[llength $faults]} {
    error "check_abstract: [llength $faults] faults in $::env(ABSTRACT)"
}
puts "check_abstract: $::env(ABSTRACT) passes"
