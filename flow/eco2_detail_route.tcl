# ECO 2, detailed routing and antennas on the touched nets, and the final database

source flow/common.tcl
source flow/eco_common.tcl
load_stage_corners eco2_2_global_route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Wires of untouched nets are loaded and kept; the router moves one only to make way. Antennas are cured
# with metal bridges only, because a diode would be a new cell.
lassign [split $kit(signal_layers) -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas -verbose 1]
detailed_route {*}$route_options -output_drc $flow_dir/eco2_3_detail_route_drc.rpt
set antennas [check_antennas -report_file $flow_dir/eco2_3_detail_route_antennas.txt]
if {$antennas > 0} {
    puts "eco2_detail_route: $antennas antenna violations, repaired by jumpers"
    repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
    detailed_route {*}$route_options -output_drc $flow_dir/eco2_3_detail_route_drc.rpt
    set antennas [check_antennas -report_file $flow_dir/eco2_3_detail_route_antennas.txt]
}
puts "eco2_detail_route: $antennas antenna violations"
if {[llength [$block getInsts]] != $cells_before} {
    error "eco2_detail_route: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# router's own check of the finished layout
detailed_route -check_only -output_drc $flow_dir/eco2_3_detail_route_drc.rpt
set channel [open $flow_dir/eco2_3_detail_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco2_detail_route: $markers router DRC violations"

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage eco2_3_detail_route
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $flow_dir/final.spef
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    exec python3 scripts/scale_spef.py $flow_dir/final.spef $scale -o $flow_dir/final_$corner.spef
}
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_slack_report eco2_3_detail_route extracted

# A metal-only change has no repair to fall back on, so the stage fails on what is left.
set worst {}
foreach scene [sta::scenes] {
    foreach side {max min} {
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
}
if {$markers > 0 || $antennas > 0 || [tcl::mathfunc::min {*}$worst] < 0} {
    error "eco2_detail_route: $markers DRC violations, $antennas antenna violations, worst slack        [tcl::mathfunc::min {*}$worst] ns"
}
