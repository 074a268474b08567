# ECO 1, global route and repair: new and touched nets only, with every start cell and net left as it is

source flow/common.tcl
source flow/eco_common.tcl
source tools/route_overflow.tcl
source tools/route_estimate.tcl
load_stage_corners eco_3_clock
set ::clock_tree_built 1
read_constraints
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

set added_names [concat [read_names $flow_dir/eco_1_added.txt] [read_names $flow_dir/eco_3_added.txt]]
set touched_names [lsort -unique [concat [read_names $flow_dir/eco_1_touched.txt] [read_names $flow_dir/eco_3_touched.txt]]]

# The edits of the earlier stages are taken into this session's incremental route by clearing the touched
# nets' wires and joining their pins again.
global_route -start_incremental
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_global_route: touched net $name is missing"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
set overflow [route_overflow {global_route -end_incremental}]
puts "eco_global_route: [llength $touched_names] touched nets routed, overflow $overflow tracks"

# Repair may size and buffer only what the ECO added or touched.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $added_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $touched_names]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Start cells are held from here on: with the spare groups in the base, repair's own legalization once moved a
# start cell by a site beside a new buffer.
set before [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added_names} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental
repair_design
# As in the release's global route, no cell is sized down (see flow/global_route.tcl).
repair_timing -setup -setup_margin $setup_margin_global_route -skip_size_down
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit(dont_use)

# Cells that repair added are placed with every other cell held.
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repaired [$inst getName]
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set overflow [route_overflow {global_route -end_incremental}]
check_placement
puts "eco_global_route: repair added [llength $repaired] cells; final route overflow $overflow tracks"
if {$overflow > 0} {
    error "eco_global_route: the global route overflows by $overflow tracks"
}

# nets that repair touched
set repaired_nets {}
foreach name $repaired {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend repaired_nets $net
        }
    }
}
write_names $flow_dir/eco_4_added.txt $repaired
write_nets $flow_dir/eco_4_touched.txt $repaired_nets

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
fresh_route_estimate
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_slack_report eco_4_global_route "global route"

# worst setup paths at the slow corner, for the correlation of estimated and extracted delays
set worst {}
foreach group {clk clk_axi} {
    lappend worst {*}[find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1000 \
        -endpoint_path_count 1]
}
write_paths $worst $flow_dir/eco_4_global_route_paths.txt
save_stage eco_4_global_route
