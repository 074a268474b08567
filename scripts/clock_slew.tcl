# Slew at every pin of the clock trees, at one corner and mode, against the constraints' limit

source scripts/layout_session.tcl

# The limit is the tightest set_max_transition of the mode's constraints that covers clock paths.
set limit {}
set channel [open constraints/$mode.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+(.*)$} $line -> value scope]} {
        if {[string match *-clock_path* $scope] || [string match {*current_design*} $scope]} {
            set limit [expr {$limit eq {} ? $value : min($limit, $value)}]
        }
    }
}
close $channel
if {$limit eq {}} {
    puts "clock_slew: FAIL constraints/$mode.sdc sets no transition limit on clock paths"
    exit 1
}

# clock nets, through buffers, inverters, muxes and clock gates down to the register and SRAM clock pins
set block [ord::get_db_block]
set nets {}
set level {}
foreach port {clk s_axi_aclk} {
    lappend level [[$block findBTerm $port] getNet]
}
while {[llength $level]} {
    set next {}
    foreach net $level {
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [sta::db_to_sta_inst [$iterm getInst]]
            if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set level $next
}

set pins 0
set sinks 0
set worst 0.0
set worst_pin {}
set worst_sink 0.0
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {[get_property $pin is_register_clock]} {
            incr sinks
            set worst_sink [expr {max($worst_sink, $slew)}]
        }
    }
}
if {$sinks == 0} {
    puts "clock_slew: FAIL no register clock pin found on the clock nets of $database"
    exit 1
}

puts "clock_slew: $session"
puts [format "clock_slew: %d pins on %d clock nets, %d of them register or SRAM clock pins" $pins [dict size $nets] $sinks]
puts [format "clock_slew: worst %.3f ns at %s, worst at a clock pin %.3f ns, limit %.3f ns" $worst $worst_pin $worst_sink $limit]
if {$worst > $limit} {
    puts "clock_slew: FAIL"
    exit 1
}
puts "clock_slew: pass"
