# Clock insertion delay from the clk pin to every register and SRAM clock pin, at one corner

source scripts/layout_session.tcl
set limit 3.0

# A clock port that drives registers straight has no tree to measure.
foreach port {clk s_axi_aclk} {
    set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
    if {$fanout > 8} {
        puts "insertion_delay: FAIL $port drives $fanout pins straight, so $database has no clock tree"
        exit 1
    }
}

# late rising arrival at each sink, derates included
proc sink_arrivals {clock} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    list $flops $macros
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%6d %7.3f %7.3f %7.3f %7.3f" [llength $values] $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]
}

puts "insertion_delay: $session"
puts [format "%-8s %-8s %6s %7s %7s %7s %7s" clock sinks count min max mean skew]
set worst 0.0
foreach clock {clk clk_axi} {
    lassign [sink_arrivals $clock] flops macros
    if {![llength $flops]} {
        puts "insertion_delay: FAIL no register is clocked by $clock"
        exit 1
    }
    puts [format "%-8s %-8s %s" $clock registers [summary $flops]]
    if {[llength $macros]} {
        puts [format "%-8s %-8s %s" $clock macros [summary $macros]]
    }
    puts [format "%-8s %-8s %s" $clock all [summary [concat $flops $macros]]]
    set mean($clock) [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    if {$clock eq "clk"} {
        set worst [tcl::mathfunc::max {*}$flops {*}$macros]
    }
}
puts [format "insertion_delay: register means of clk_axi and clk differ by %.3f ns" [expr {$mean(clk_axi) - $mean(clk)}]]

if {$corner eq "slow" && $worst > $limit} {
    puts [format "insertion_delay: FAIL clk reaches a sink after %.3f ns, over the %.1f ns limit" $worst $limit]
    exit 1
}
puts [format "insertion_delay: pass, latest clk sink at %.3f ns" $worst]
