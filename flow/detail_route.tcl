# Detailed routing, antennas, fill and the final database

source flow/common.tcl
load_stage_corners 11_global_route
set ::clock_tree_built 1
read_constraints
set_dont_use $kit(dont_use)

lassign [split $kit(signal_layers) -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options -output_drc $flow_dir/12_detail_route_drc.rpt

# antenna rounds
set antennas [check_antennas -report_file $flow_dir/12_detail_route_antennas.txt]
set round 0
while {$antennas > 0 && $round < $antenna_rounds} {
    incr round
    puts "detail_route: antenna round $round, $antennas violations"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route {*}$route_options -output_drc $flow_dir/12_detail_route_drc.rpt
    set antennas [check_antennas -report_file $flow_dir/12_detail_route_antennas.txt]
}
puts "detail_route: $antennas antenna violations after $round repair rounds"

# Fill cells only: the kit's decap cells break rule M1.b next to routed Metal1.
filler_placement $kit(fill_cells)
global_connect
check_placement

# router's own check of the finished layout
detailed_route -check_only -output_drc $flow_dir/12_detail_route_drc.rpt
set channel [open $flow_dir/12_detail_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detail_route: $markers router DRC violations"

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 12_detail_route
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $flow_dir/final.spef

# Corner parasitics. The kit's extraction rules are nominal only, and sign-off times the slow corner with their
# capacitance scaled by 1.12 and the fast corner by 0.88, so the flow's reading of the routed block does the same.
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    exec python3 scripts/scale_spef.py $flow_dir/final.spef $scale -o $flow_dir/final_$corner.spef
}
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_slack_report 12_detail_route extracted
