# Timing of the placed layout

source flow/common.tcl
load_stage_corners 8_detail_place
read_constraints
estimate_parasitics -placement

set report $flow_dir/place_timing.txt
set summary [open $report w]
puts $summary "corner $kit(corner,slow), derates and uncertainty from constraints/flow.sdc, placement parasitics"
puts $summary "setup worst slack [format %.3f [sta::worst_slack -max]] ns"
puts $summary "setup total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# scan_en tree
set block [ord::get_db_block]
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set sinks 0
set widest 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                incr buffers
                lappend next [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
}
puts "place_report: scan_en reaches $sinks pins through $buffers buffers and inverters in [expr {$depth - 1}] levels, widest net $widest loads"

report_design_area
write_slack_report 8_place_report placement
report_worst_slack -max
report_tns
