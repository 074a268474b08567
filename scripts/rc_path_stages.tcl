# Stage by stage, the worst setup path between each listed start and end, on the global-route estimate of the
# global-route database or, with SPEF set, on those parasitics of the routed database; with NETS set, also the
# global routes' lengths by layer of every net on those paths

source flow/common.tcl
load_stage_corners [file rootname [file tail $::env(DATABASE)]]
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -global_routing
}

proc start_object {pin} {
    if {[get_property $pin is_port]} {
        return $pin
    }
    get_property $pin instance
}

# one line a point: pair index, pin, direction, cell, net, arrival (ns)
set out [open $::env(OUT) w]
puts $out "# pair pin direction cell net arrival_ns"
set nets {}
set index 0
set channel [open $::env(PAIRS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line from to
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -from [start_object [sta::find_pin $from]] \
        -to [sta::find_pin $to]] 0]
    if {$path_end eq ""} {
        error "rc_path_stages: no path from $from to $to"
    }
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell -
        if {![get_property $pin is_port]} {
            set cell [get_property [get_property $pin instance] ref_name]
        }
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
        if {$net ne ""} {
            lappend nets $net_name
        }
        puts $out [format "%d %s %s %s %s %.4f" $index [get_full_name $pin] [get_property $pin direction] $cell \
            $net_name [get_property $point arrival]]
    }
    incr index
}
close $channel
close $out
if {[info exists ::env(NETS)]} {
    report_wire_length -net [lsort -unique $nets] -global_route -verbose -file $::env(NETS)
}
if {[info exists ::env(ESTIMATE_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
}
