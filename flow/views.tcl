# Hand-off views of the routed block: LEF abstract, Liberty timing model of one corner, netlist, parasitics
# and the functional constraints as applied to the flat layout.
#
# VIEW=lef           the abstract, from the routed database
# VIEW=lib CORNER=c  the timing model at corner c (slow, typ or fast); one corner a session, so that no corner's
#                    delays leak into another's model
# VIEW=sdc           netlist, SPEF and the written functional constraints
# The timing model is written from the functional constraints without their set_driving_cell lines: a model
# must not carry the slow library's port driver into every arc.

source flow/common.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views
set view $::env(VIEW)

proc read_functional_constraints {keep_drivers} {
    set ::clock_tree_built 1
    set channel [open constraints/func.sdc]
    set lines [split [read $channel] \n]
    close $channel
    if {!$keep_drivers} {
        set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    }
    set file [file join $::views func_model.sdc]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    read_sdc $file
    file delete $file
}

switch $view {
    lef {
        read_libraries
        read_db $flow_dir/final.odb
        write_abstract_lef $views/lonato_rvr.lef
    }
    lib {
        set corner $::env(CORNER)
        foreach lib $kit(lib,$corner) {
            read_liberty $lib
        }
        read_db $flow_dir/final.odb
        read_functional_constraints 0
        read_spef $flow_dir/final.spef
        write_timing_model -library_name lonato_rvr_$corner $views/lonato_rvr_$corner.lib
    }
    sdc {
        read_libraries
        read_db $flow_dir/final.odb
        read_functional_constraints 1
        write_sdc -map_hpins $views/lonato_rvr_func.sdc
        file copy -force $flow_dir/final.v $views/lonato_rvr.v
        file copy -force $flow_dir/final.spef $views/lonato_rvr.spef
        file copy -force $flow_dir/final.gds $views/lonato_rvr.gds
    }
    default {
        error "views: unknown VIEW $view"
    }
}
puts "views: $view written to $views"
