# ECO 2, netlist: revision 3 on spare cells of ECO 1's routed layout, with nets changed only

source flow/common.tcl
source flow/eco_common.tcl
load_stage eco2_0_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters [list [lindex $kit(tie_low) 0] [lindex $kit(tie_high) 0]]
set tie_high_master [lindex $kit(tie_high) 0]

proc centre {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
            return 1
        }
    }
    return 0
}

# Free spares: logic cells whose every input hangs on a tie and whose outputs are open
set tie_highs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_high_master} {
        lappend tie_highs $inst
    }
}

set free_spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] in $tie_masters} continue
    set inputs 0
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            incr inputs
            if {![tie_driven [$iterm getNet]]} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free && $inputs > 0} {
        lappend free_spares $inst
    }
}
if {[llength $free_spares] == 0} {
    error "eco2_netlist: the layout has no free spare cells"
}

# Groups are clusters of spares less than 30 um apart; the grid keeps groups far further apart than that.
set link [expr {30 * $dbu}]
set members {}
foreach inst $free_spares {
    dict set members $inst [list $inst]
}
set leader {}
foreach inst $free_spares {
    dict set leader $inst $inst
}
for {set i 0} {$i < [llength $free_spares]} {incr i} {
    set a [lindex $free_spares $i]
    set point [centre $a]
    for {set j [expr {$i + 1}]} {$j < [llength $free_spares]} {incr j} {
        set b [lindex $free_spares $j]
        if {[distance $point [centre $b]] >= $link} continue
        set root_a [dict get $leader $a]
        set root_b [dict get $leader $b]
        if {$root_a eq $root_b} continue
        foreach member [dict get $members $root_b] {
            dict set leader $member $root_a
        }
        dict lappend members $root_a {*}[dict get $members $root_b]
        dict unset members $root_b
    }
}
set spares {}
dict for {root insts} $members {
    set name [expr {[regexp {^(spare_g[0-9]+)_} [$root getName] -> prefix] ? $prefix : "group at [centre $root]"}]
    dict set spares $name $insts
}

# The group with the most free spares gives the cell types that one group offers.
set largest {}
dict for {group insts} $spares {
    if {[llength $insts] > [llength $largest]} {
        set largest $insts
    }
}
set group_masters [lmap inst $largest {[$inst getMaster] getName}]
puts "eco2_netlist: [dict size $spares] spare groups, one holds: [lsort $group_masters]"

# points and plan, found by function in this layout's netlist
write_verilog $flow_dir/eco2_0_start.v
set plan_file $flow_dir/eco2_plan.tsv
puts [exec python3 scripts/eco2_points.py --netlist $flow_dir/eco2_0_start.v --liberty [lindex $kit(lib,slow) 0] \
    --registers $::env(RELEASE_REGISTERS) --spares $group_masters -o $plan_file]

set cells {}
set connections {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name region master
            dict set cells $name [dict create region $region master $master inputs [lrange $fields 4 end]]
        }
        connect {
            lappend connections [lrange $fields 1 end]
        }
    }
}
close $channel

proc plan_net {source} {
    if {![string match net:* $source]} {
        return NULL
    }
    set net [[ord::get_db_block] findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
        error "eco2_netlist: no net [string range $source 4 end]"
    }
    return $net
}

proc plan_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2_netlist: no instance $name"
    }
    return $inst
}

# Each region's spares come from the one group nearest the pins that the region changes, among the groups
# that still hold every type it needs.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

set regions [lsort -unique [concat [lmap connection $connections {lindex $connection 0}] \
    [lmap {name cell} $cells {dict get $cell region}]]]
set used {}
set region_group {}
set region_first {}
set spare_of {}
foreach region $regions {
    set points {}
    foreach connection $connections {
        lassign $connection connection_region inst_name pin source
        if {$connection_region ne $region} continue
        lappend points [centre [plan_inst $inst_name]]
        set net [plan_net $source]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [centre [$iterm getInst]]
                }
            }
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set anchor [list $x $y]
    set needed {}
    dict for {name cell} $cells {
        if {[dict get $cell region] eq $region} {
            lappend needed $name
        }
    }
    if {$needed eq {}} continue

    set best {}
    dict for {group insts} $spares {
        set free {}
        foreach inst $insts {
            if {$inst ni $used} {
                lappend free $inst
            }
        }
        set choice {}
        foreach name $needed {
            set master [dict get $cells $name master]
            set found {}
            foreach inst $free {
                if {[[$inst getMaster] getName] eq $master && $inst ni $choice} {
                    set found $inst
                    break
                }
            }
            if {$found eq {}} {
                set choice {}
                break
            }
            lappend choice $found
        }
        if {$choice eq {}} continue
        set gap [distance $anchor [centre [lindex $choice 0]]]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $group $choice]
        }
    }
    if {$best eq {}} {
        error "eco2_netlist: no spare group holds the cells of $region"
    }
    lassign $best gap group choice
    foreach name $needed inst $choice {
        dict set spare_of $name $inst
        lappend used $inst
    }
    dict set region_group $region $group
    dict set region_first $region [lindex $needed 0]
    puts [format "eco2_netlist: %s takes %d spares of group %s, %.1f um from its pins" $region [llength $needed] \
        $group [expr {double($gap) / $dbu}]]
}

# The tie-high of a region's group, or the nearest one with room for a pin more under the library's
# fanout limit of eight
set tie_fanout 8
proc tie_high_net {region} {
    set point [centre [dict get $::spare_of [dict get $::region_first $region]]]
    set ordered {}
    foreach tie $::tie_highs {
        lappend ordered [list [distance $point [centre $tie]] $tie]
    }
    foreach item [lsort -integer -index 0 $ordered] {
        set net [[[lindex $item 1] findITerm [lindex $::kit(tie_high) 1]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 < $::tie_fanout} {
            return $net
        }
    }
    error "eco2_netlist: no tie-high cell with room near the spares of $region"
}

proc source_net {region source} {
    if {$source eq "tie:high"} {
        return [tie_high_net $region]
    }
    if {[string match cell:* $source]} {
        return [dict get $::output_net [string range $source 5 end]]
    }
    if {$source eq "tie:low"} {
        error "eco2_netlist: a tie-low source is not planned for"
    }
    return [plan_net $source]
}

# spare outputs on new nets, then their inputs taken from the ties
set output_net {}
dict for {name inst} $spare_of {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "eco2_$name"]
            $iterm connect $net
            dict set output_net $name $net
            touch $net
        }
    }
}
set report {}
dict for {name inst} $spare_of {
    set region [dict get $cells $name region]
    set nets {}
    foreach assignment [dict get $cells $name inputs] {
        regexp {^([^=]+)=(.*)$} $assignment -> pin source
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [source_net $region $source]
        $iterm connect $net
        touch $net
        lappend nets "$pin=[$net getName]"
    }
    lappend nets "out=[[dict get $output_net $name] getName]"
    lappend report [list [dict get $region_group $region] [$inst getName] [[$inst getMaster] getName] $region [join $nets " "]]
}

# pins of existing cells moved to their new nets
set rewired {}
foreach connection $connections {
    lassign $connection region inst_name pin source
    set iterm [[plan_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    set net [source_net $region $source]
    $iterm disconnect
    $iterm connect $net
    touch $old
    touch $net
    lappend rewired [list $inst_name $pin [$old getName] [$net getName]]
    puts "eco2_netlist: $inst_name/$pin from [$old getName] to [$net getName]"
}

# A net left with its driver alone is removed, and the driver's output stays open as a spare's does.
set removed {}
dict for {name net} $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed $name
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# spares used, rewired pins and touched nets
set channel [open $flow_dir/eco2_spares.txt w]
puts $channel "# spare cells used: group, instance, master, region, pins and their nets"
foreach line $report {
    puts $channel [join $line \t]
}
puts $channel "# pins connected anew: instance, pin, old net, new net"
foreach line $rewired {
    puts $channel "rewired\t[join $line \t]"
}
puts $channel "# nets removed, their driver left open"
foreach name $removed {
    puts $channel "removed\t$name"
}
puts $channel "# touched nets, routed again"
foreach name [lsort [dict keys $touched]] {
    puts $channel "touched\t$name"
}
close $channel
write_nets $flow_dir/eco2_1_touched.txt [dict values $touched]
write_names $flow_dir/eco2_1_removed.txt $removed
puts "eco2_netlist: [dict size $spare_of] spare cells used, [llength $rewired] pins rewired,\
    [dict size $touched] nets touched, [llength $removed] removed"
save_stage eco2_1_netlist
