# Global placement

source flow/common.tcl
load_stage 5_power
read_constraints
set_dont_use $kit(dont_use)

global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target \
    -density $place_density

save_stage 6_global_place
