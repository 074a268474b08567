# Hand-off views of the routed block, one view a session

source flow/common.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views
set view $::env(VIEW)

# constraints of a mode, optionally without their port drivers
proc read_mode_constraints {mode keep_drivers} {
    set ::clock_tree_built 1
    set channel [open constraints/$mode.sdc]
    set lines [split [read $channel] \n]
    close $channel
    if {!$keep_drivers} {
        set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    }
    set file [file join $::views ${mode}_session.sdc]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    read_sdc $file
    file delete $file
}

switch $view {
    lef {
        # The chip may route nothing through the block below TopMetal2, so every layer that the block uses is
        # closed over the whole outline rather than around its shapes.
        read_libraries
        read_db $flow_dir/final.odb
        write_abstract_lef -bloat_occupied_layers $views/lonato_rvr.lef
    }
    lib {
        # A model is written alone in its session from the functional constraints without their port drivers,
        # so that neither another corner's delays nor the slow library's driver enter its arcs.
        set corner $::env(CORNER)
        foreach lib $kit(lib,$corner) {
            read_liberty $lib
        }
        read_db $flow_dir/final.odb
        read_mode_constraints func 0
        read_spef $flow_dir/final_$corner.spef
        write_timing_model -library_name lonato_rvr_$corner $views/lonato_rvr_$corner.lib
    }
    sdc {
        set mode $::env(MODE)
        read_libraries
        read_db $flow_dir/final.odb
        read_mode_constraints $mode 1
        write_sdc -map_hpins $views/lonato_rvr_$mode.sdc
    }
    default {
        error "views: unknown VIEW $view"
    }
}
puts "views: $view written to $views"
