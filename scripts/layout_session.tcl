# One corner and mode of a built layout, for the measuring scripts
# DATABASE names the .odb; CORNER is slow, typ or fast; MODE names an SDC of constraints/; SPEF, if set, holds
# extracted parasitics, which are otherwise estimated from placement.

source build/kit/kit.tcl
set database $::env(DATABASE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {![info exists kit(lib,$corner)]} {
    puts "no corner $corner in the kit set-up"
    exit 1
}

foreach lib $kit(lib,$corner) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $kit(rc)
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set session "$database, $mode, $kit(corner,$corner), parasitics $parasitics"
