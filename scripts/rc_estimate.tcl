# Global-route estimate of every net with a unit capacitance on one layer, so that each net's estimated
# capacitance in fF is the length (um) that the estimate counts on that layer

source flow/common.tcl
read_libraries
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints
set unit_layer $::env(UNIT_LAYER)
foreach layer $::env(LAYERS) {
    set capacitance [expr {$layer eq $unit_layer ? 1.0e-3 : 1.0e-12}]
    set_layer_rc -layer $layer -resistance 1.0e-3 -capacitance $capacitance
}
estimate_parasitics -global_routing -spef_file $::env(SPEF)
