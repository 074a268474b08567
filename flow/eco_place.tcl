# ECO 1, placement: the new cells in free sites near their nets, with every start cell held in place

source flow/common.tcl
source flow/eco_common.tcl
load_stage eco_1_netlist

set block [ord::get_db_block]
set added [eco_insts $flow_dir/eco_1_added.txt]

# Fill leaves for now and is put back by the fill stage, where no new cell stands.
set channel [open $flow_dir/eco_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit(fill_cells)} continue
    lassign [$inst getLocation] x y
    puts $channel "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr fillers
}
close $channel
puts "eco_place: $fillers filler cells taken out"

# start cells locked
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Each new cell starts at the mean of the placed cells on its nets; cells that see only new cells follow
# the others in a few rounds.
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
proc neighbour_mean {inst} {
    global new_names location
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $new_names $name]} {
                if {![info exists location($name)]} continue
                lassign $location($name) x y
            } else {
                lassign [$neighbour getLocation] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set mean [neighbour_mean $inst]
        if {$mean ne {}} {
            set location([$inst getName]) $mean
        }
    }
}
foreach inst $added {
    if {![info exists location([$inst getName])]} {
        error "eco_place: [$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}$location([$inst getName])
    $inst setPlacementStatus PLACED
}

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# distance from the start point, for the record
set channel [open $flow_dir/eco_place.txt w]
puts $channel "# instance master x_um y_um moved_um"
set worst 0.0
set units [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign $location([$inst getName]) x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($units)}]
    set worst [expr {max($worst, $moved)}]
    puts $channel [format "%s %s %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] $moved]
}
close $channel
puts [format "eco_place: %d cells placed, at most %.1f um from their start points" [llength $added] $worst]
save_stage eco_2_place
