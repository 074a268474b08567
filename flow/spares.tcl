# Spare-cell groups for metal-only changes, placed after global placement and fixed from here on

source flow/common.tcl
load_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

# group contents, bottom row first
# Each input goes to one of the group's own ties, in the order listed, eight to a tie as the library's fanout
# limit allows. The flip-flop's D is tied low and RESET_B high.
set group_rows {
    {sdfrbp_1 tiehi_0 tielo_3 inv_2}
    {tielo_0 xnor2_1_a xnor2_1_b mux2_2 a21oi_2 o21ai_1 tielo_1}
    {tielo_2 inv_4 nand2_2 nor2_2 and2_2 or2_2 buf_4 dlygate4sd3_1}
}
set tie_order {tielo_0 tielo_1 tielo_2 tielo_3}
set input_order {xnor2_1_a xnor2_1_b mux2_2 a21oi_2 o21ai_1 inv_4 nand2_2 nor2_2 and2_2 or2_2 buf_4 dlygate4sd3_1
    inv_2 sdfrbp_1}

proc role_master {role} {
    set name [regsub {_[ab]$} $role {}]
    set name [regsub {_[0-9]+$} $name {}]
    if {$name in {tielo tiehi}} {
        return [$::db findMaster sg13g2_$name]
    }
    return [$::db findMaster sg13g2_[regsub {_[ab]$} $role {}]]
}

# footprint of one group
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set group_width 0
foreach row $group_rows {
    set width 0
    foreach role $row {
        set master [role_master $role]
        if {$master eq "NULL"} {
            error "spares: no master for $role"
        }
        incr width [$master getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}

# rows, macros and keep-outs, for the grid
file mkdir $flow_dir/spares
set floorplan [open $flow_dir/spares/floorplan.txt w]
set core [$block getCoreArea]
puts $floorplan "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $floorplan "footprint [um $group_width] [llength $group_rows]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $floorplan "row [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [um [$box dy]]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    puts $floorplan "macro [um [expr {[$box xMin] - $margin}]] [um [expr {[$box yMin] - $margin}]] \
        [um [expr {[$box xMax] + $margin}]] [um [expr {[$box yMax] + $margin}]]"
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        error "spares: placement blockages are not handled by the spare grid"
    }
}
close $floorplan
puts [exec python3 flow/spare_grid.py $flow_dir/spares/floorplan.txt --site [um $site_width] \
    --row-height [um $row_height] --reach $spare_reach --pitch $spare_pitch --row-spacing $spare_row_spacing \
    -o $flow_dir/spares/anchors.txt]

# clock of every scan flip-flop, by the port behind buffers, inverters and clock gates
set clock_of_net {}
proc clock_port {net} {
    global clock_of_net
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
        return [dict get $clock_of_net $name]
    }
    set port {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq {}} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    if {$port eq {}} {
        error "spares: clock net $name leads to no port"
    }
    dict set clock_of_net $name $port
    return $port
}

set scan_masters [dict values $kit(scan_twins)]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
        error "spares: [$inst getName] has no scan enable"
    }
    lappend flops [list [um [$box xCenter]] [um [$box yCenter]] [clock_port [[$inst findITerm CLK] getNet]] $enable]
}
puts "spares: [llength $flops] scan flip-flops"

# Placement has already buffered the scan enable, so the spare takes the leaf of its nearest flip-flop.
proc nearest_scan_enable {x y} {
    set best {}
    foreach flop $::flops {
        lassign $flop fx fy port enable
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $enable]
        }
    }
    return [lindex $best 1]
}

# The spare flip-flop takes the clock that most flip-flops around its group take.
proc local_clock {x y} {
    for {set reach 50.0} {$reach < 3000.0} {set reach [expr {2 * $reach}]} {
        set counts {}
        foreach flop $::flops {
            lassign $flop fx fy port enable
            if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
                dict incr counts $port
            }
        }
        if {[dict size $counts]} {
            set best {}
            dict for {port count} $counts {
                if {$best eq {} || $count > [dict get $counts $best]} {
                    set best $port
                }
            }
            return $best
        }
    }
    error "spares: no flip-flop near ($x, $y)"
}

# rows by their lower edge
set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_orient {x y} {
    foreach row [dict get $::rows_at $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            return [$row getOrient]
        }
    }
    error "spares: no row at ([um $x], [um $y])"
}

# groups
set channel [open $flow_dir/spares/anchors.txt]
set anchors [split [string trim [read $channel]] \n]
close $channel
set listing [open $flow_dir/spares/groups.txt w]
puts $listing "group x_um y_um clock"
set index 0
set created 0
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y
    set x0 [expr {round($anchor_x * $dbu)}]
    set y0 [expr {round($anchor_y * $dbu)}]
    set prefix [format "spare_g%03d" $index]
    set cells {}
    foreach row $group_rows level {0 1 2} {
        set y [expr {$y0 + $level * $row_height}]
        set x $x0
        foreach role $row {
            set master [role_master $role]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient [row_orient $x $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set cells $role $inst
            incr x [$master getWidth]
            incr created
        }
    }

    # ties
    set tie_nets {}
    foreach role $tie_order {
        set net [odb::dbNet_create $block ${prefix}_[string map {tielo_ lo} $role]]
        [[dict get $cells $role] findITerm L_LO] connect $net
        lappend tie_nets $net
    }
    set high [odb::dbNet_create $block ${prefix}_hi0]
    [[dict get $cells tiehi_0] findITerm L_HI] connect $high
    set pins 0
    foreach role $input_order {
        set inst [dict get $cells $role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "sdfrbp_1" && $pin ne "D"} continue
            $iterm connect [lindex $tie_nets [expr {$pins / 8}]]
            incr pins
        }
    }
    if {$pins > 8 * [llength $tie_nets]} {
        error "spares: $pins tied inputs in a group, more than its ties may drive"
    }

    # the flip-flop: clock leaf, scan enable, reset held off; the scan stage puts it on a chain
    set flop [dict get $cells sdfrbp_1]
    set box [$flop getBBox]
    set port [local_clock [um [$box xCenter]] [um [$box yCenter]]]
    [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
    [$flop findITerm SCE] connect [nearest_scan_enable [um [$box xCenter]] [um [$box yCenter]]]
    [$flop findITerm RESET_B] connect $high

    puts $listing "$prefix [format %.2f [expr {$anchor_x + [um $group_width] / 2}]] \
        [format %.2f [expr {$anchor_y + [llength $group_rows] * [um $row_height] / 2}]] $port"
    incr index
}
close $listing
global_connect
puts "spares: $index groups, $created cells"

save_stage 6_spares
