# ECO 1, detailed routing, antennas, fill and the final database

source flow/common.tcl
source flow/eco_common.tcl
load_stage_corners eco_4_global_route
set ::clock_tree_built 1
read_constraints
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set added_names [concat [read_names $flow_dir/eco_1_added.txt] [read_names $flow_dir/eco_3_added.txt] \
    [read_names $flow_dir/eco_4_added.txt]]

# Wires of untouched nets are loaded and kept; the router moves one only to make way.
lassign [split $kit(signal_layers) -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options -output_drc $flow_dir/eco_5_detail_route_drc.rpt

# antenna rounds, with every cell but the new diodes held
set antennas [check_antennas -report_file $flow_dir/eco_5_detail_route_antennas.txt]
set round 0
while {$antennas > 0 && $round < $antenna_rounds} {
    incr round
    puts "eco_detail_route: antenna round $round, $antennas violations"
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    detailed_route {*}$route_options -output_drc $flow_dir/eco_5_detail_route_drc.rpt
    set antennas [check_antennas -report_file $flow_dir/eco_5_detail_route_antennas.txt]
}
puts "eco_detail_route: $antennas antenna violations after $round repair rounds"

# Fill: the start's filler cells go back where no new cell stands, and new ones fill what is left.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $added_names && ![string match ANTENNA_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set restored 0
set displaced {}
set channel [open $flow_dir/eco_fillers.txt]
while {[gets $channel line] >= 0} {
    lassign $line name master x y orient
    set master_object [$db findMaster $master]
    set x_end [expr {$x + [$master_object getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span low high
            if {$low < $x_end && $high > $x} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        lappend displaced $name
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
write_names $flow_dir/eco_displaced_fillers.txt $displaced
puts "eco_detail_route: $restored filler cells back in place, [llength $displaced] displaced"
filler_placement -prefix ECO1_FILLER_ $kit(fill_cells)
global_connect
check_placement

# router's own check of the finished layout
detailed_route -check_only -output_drc $flow_dir/eco_5_detail_route_drc.rpt
set channel [open $flow_dir/eco_5_detail_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco_detail_route: $markers router DRC violations"

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage eco_5_detail_route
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
write_slack_report eco_5_detail_route extracted
