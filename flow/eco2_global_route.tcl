# ECO 2, global route: the touched nets only, with every cell and every other net left as it is

source flow/common.tcl
source flow/eco_common.tcl
source tools/route_overflow.tcl
source tools/route_estimate.tcl
load_stage_corners eco2_1_netlist
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

# The netlist stage's edits join this session's incremental route: the touched nets lose their wires and
# their pins are joined again.
set touched_names [read_names $flow_dir/eco2_1_touched.txt]
global_route -start_incremental
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2_global_route: touched net $name is missing"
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
puts "eco2_global_route: [llength $touched_names] touched nets routed, overflow $overflow tracks"
if {$overflow > 0} {
    error "eco2_global_route: the global route overflows by $overflow tracks"
}

# Repair could only resize or add cells, which a metal-only change must not do, so slack is reported here
# and the detailed route stage fails on a violation.
fresh_route_estimate
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_slack_report eco2_2_global_route "global route"

# worst setup paths at the slow corner, for the correlation of estimated and extracted delays
set worst {}
foreach group {clk clk_axi} {
    lappend worst {*}[find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1000 \
        -endpoint_path_count 1]
}
write_paths $worst $flow_dir/eco2_2_global_route_paths.txt
save_stage eco2_2_global_route
