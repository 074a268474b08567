# Global routing, antenna diodes and repair on the routes

source flow/common.tcl
source tools/route_overflow.tcl
source tools/route_estimate.tcl
load_stage_corners 10_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $kit(dont_use)

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
global_route -congestion_report_file $flow_dir/11_global_route_congestion.rpt -verbose

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $flow_dir/11_global_route_antennas.txt

# repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
# No cell is sized down here. On release 1.0 this repair sized 7,966 cells down for area on paths that met, such as
# two buf_2 on 180 and 370 um of wire to buf_1. A weak driver on a long wire turns the estimate's error in
# capacitance into the most delay, and the worst of the 1,000 worst paths was read 5.60% slower than extracted.
repair_timing -setup -setup_margin $setup_margin_global_route -skip_size_down
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit(dont_use)
detailed_placement
set overflow [route_overflow {global_route -end_incremental}]
check_placement

# Detailed routing starts only from a global route without overflow, unless signoff/pending lists it as open
# for this layout's sign-off configuration.
set open_row {}
set channel [open signoff/pending]
foreach line [split [read $channel] \n] {
    if {[regexp "^\\s*${signoff_name}:flow:global_route_overflow\\s+\\S" $line]} {
        set open_row [string trim $line]
    }
}
close $channel
puts "global_route: final route overflow $overflow tracks"
if {$overflow > 0} {
    if {$open_row eq {}} {
        # the routes and placement that overflowed, for the congestion map
        write_guides $flow_dir/11_global_route.guide
        write_def $flow_dir/11_global_route.def
        error "global_route: the final global route overflows by $overflow tracks; see $flow_dir/11_global_route_congestion.rpt"
    }
    puts "global_route: overflow left open by signoff/pending: $open_row"
}

# The stage's figures come from an estimate worked out anew from the final routes, as a new session's would be.
fresh_route_estimate
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_slack_report 11_global_route "global route"

# worst setup paths at the slow corner, for the correlation of estimated and extracted delays
set worst {}
foreach group {clk clk_axi} {
    lappend worst {*}[find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1000 \
        -endpoint_path_count 1]
}
write_paths $worst $flow_dir/11_global_route_paths.txt

# route guides, for the congestion map (make congestion-map)
write_guides $flow_dir/11_global_route.guide
save_stage 11_global_route
