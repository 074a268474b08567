# Shared set-up of the layout stages

source build/kit/kit.tcl
source flow/settings.tcl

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
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

proc read_constraints {} {
    read_sdc constraints/flow.sdc
    source $::kit(rc)
}
