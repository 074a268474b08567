# Shared set-up of the layout stages

source build/kit/kit.tcl
source flow/settings.tcl
# A derivative layout's own figures (the compact outline's flow/compact.tcl), read over the released ones
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

proc read_libraries {} {
    foreach lib $::kit(lib,slow) {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    set_padding
}

# Placement keeps free sites beside the cells with dense pins, in every stage that places.
proc set_padding {} {
    set_placement_padding -masters $::pad_masters -right $::pad_sites
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

proc read_constraints {} {
    read_sdc constraints/flow.sdc
    source $::kit(rc)
    source flow/layer_rc.tcl
}

# Both sign-off corners, for the stages from the clock tree on. Corners must be named before any library is read.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::kit(lib,$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage_corners {name} {
    read_corner_libraries
    read_db $::flow_dir/$name.odb
    set_padding
}

# Setup and hold of every corner, read later by the margin schedule
proc write_slack_report {stage parasitics} {
    set report [open $::flow_dir/${stage}_slack.txt w]
    puts $report "# $stage, $parasitics parasitics, slack in ns"
    puts $report "corner check worst total"
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set line [format "%s %s %.3f %.3f" [$scene name] $check $worst $total]
            puts $report $line
            puts "slack: $stage $line"
        }
    }
    close $report
}

# Start, end, slack and data path delay of each path end, one line each. The delay runs from the launching
# clock pin, so it holds the clock-to-output delay, and from the edge itself for an input port.
proc write_paths {path_ends file} {
    set channel [open $file w]
    puts $channel "# startpoint endpoint slack_ns delay_ns"
    foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set launch 0.0
        if {![get_property $start is_port]} {
            foreach pin [get_pins -of_objects [get_property $start instance]] {
                if {[get_property $pin is_register_clock]} {
                    set launch [get_property $pin arrival_max_rise]
                }
            }
        }
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        puts $channel [format "%s %s %.4f %.4f" [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack] [expr {$arrival - $launch}]]
    }
    close $channel
}
