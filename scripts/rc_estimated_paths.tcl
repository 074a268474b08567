# The worst setup paths on the global-route estimate, in a session of their own on the saved database, with the
# committed wire values: the same list as the global-route stages write at their end

source flow/common.tcl
load_stage_corners [file rootname [file tail $::env(DATABASE)]]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

set worst {}
foreach group {clk clk_axi} {
    lappend worst {*}[find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1000 \
        -endpoint_path_count 1]
}
write_paths $worst $::env(PATHS)
