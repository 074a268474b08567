# Buffering, legal placement and setup repair

source flow/common.tcl
load_stage 7_scan_stitch
read_constraints
set_dont_use $kit(dont_use)
estimate_parasitics -placement

# A buffer at every switching port, as sign-off wants.
buffer_ports -inputs -outputs

# Design rules, which also build the trees of scan_en and the resets.
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage 8_detail_place
