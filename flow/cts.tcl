# Clock trees, SRAM clock taps and repair behind the trees; builds and repairs trees only

source flow/common.tcl
load_stage_corners 9_ties
read_constraints
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trees of clk and clk_axi
# The leaves drive 8 pins at most, the fanout limit of the libraries, which binds clock nets too. Clock nets keep
# the default routing rule: with the double-spaced rule on half the levels, three of the 1,000 worst setup paths
# read 5.9% slower on global routes than extracted, against 3.8% at most without it.
clock_tree_synthesis -buf_list [concat $kit(clock_buffers) $kit(clock_inverters)] -root_buf $clock_root_buffer \
    -sink_clustering_size 8 -max_skew $clock_max_skew -apply_ndr none
estimate_parasitics -placement

proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_memory]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# ungated nets of the clk tree that carry the clock upright
set taps {}
set level [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $level]} {
    set next {}
    foreach item $level {
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} continue
            if {$cell in $kit(clock_buffers)} {
                set output [[$iterm getInst] findITerm X]
                set flip 0
            } elseif {$cell in $kit(clock_inverters)} {
                set output [[$iterm getInst] findITerm Y]
                set flip 1
            } else {
                continue
            }
            set polarity [expr {$inverted ^ $flip}]
            lappend next [list [$output getNet] $polarity]
            if {!$polarity} {
                lappend taps [list [$output getNet] [arrival $output]]
            }
        }
    }
    set level $next
}
puts "cts: [llength $taps] upright nets in the clk tree"

# SRAM clock taps
# Each SRAM clock pin gets a buffer of its own, fed from a point of the clk tree that is early enough for the
# 5.0 to 5.3 ns read of the macro to start ahead of the registers that take its data. The buffer stands where
# the tree net comes nearest the pin, so that the net itself carries only a short stub.
proc choose_tap {x y wanted} {
    set best {}
    foreach item $::taps {
        lassign $item net early
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found tap_x tap_y
            set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $::dbu}]
            set cost [expr {abs($early + $::tap_delay + $distance * $::tap_delay_per_um - $wanted) + $distance * 0.0005}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $net $early $tap_x $tap_y]
            }
        }
    }
    lrange $best 1 end
}

set tap_delay 0.12
set tap_delay_per_um 0.0001
set register_arrival [register_mean clk]
set target [expr {$register_arrival - $macro_clock_advance}]
puts [format "cts: clk registers at %.3f ns, SRAM clock pins aimed at %.3f ns" $register_arrival $target]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [choose_tap $pin_x $pin_y $target] net early tap_x tap_y
    set buffer [insert_buffer -buffer_cell $macro_tap_buffer -load_pins [sta::db_to_sta_pin $pin] \
        -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
        -buffer_name macro_clock_tap -net_name macro_clock_tap]
    set tap([$inst getName]) [sta::sta_to_db_inst $buffer]
    set input [$tap([$inst getName]) findITerm A]
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement

# A second pick corrects the taps that missed by more than 50 ps.
foreach inst $macros {
    set pin [$inst findITerm A_CLK]
    set miss [expr {[arrival $pin] - $target}]
    if {abs($miss) <= 0.05} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [choose_tap $pin_x $pin_y [expr {$target - $miss}]] net early tap_x tap_y
    set input [$tap([$inst getName]) findITerm A]
    $input disconnect
    $input connect $net
    $tap([$inst getName]) setLocation $tap_x $tap_y
}
estimate_parasitics -placement
foreach inst $macros {
    set input [$tap([$inst getName]) findITerm A]
    puts [format "cts: %-44s clock at %.3f ns from %s" [$inst getName] [arrival [$inst findITerm A_CLK]] \
        [[$input getNet] getName]]
}

# clk_axi balanced to clk
# The AXI clock pin is near its registers, so its tree is shallower than that of clk. Buffers at its root make up
# the difference, since every crossing between the clocks is timed as a single-cycle path.
set gap [expr {[register_mean clk] - [register_mean clk_axi]}]
puts [format "cts: clk_axi registers %.3f ns ahead of clk" $gap]
while {$gap > $clock_balance_tolerance} {
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets -of_objects [get_ports s_axi_aclk]] \
        -buffer_name clk_axi_delay -net_name clk_axi_delay
    estimate_parasitics -placement
    set gap [expr {[register_mean clk] - [register_mean clk_axi]}]
    puts [format "cts: clk_axi registers %.3f ns ahead of clk" $gap]
}
detailed_placement

# constraints against the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency

# repair
repair_timing -setup -setup_margin $setup_margin_cts
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit(dont_use)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_slack_report 10_cts placement
save_stage 10_cts
