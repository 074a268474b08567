# Synthesis of one module alone, for an ECO's new cells
# usage: gatesyn tools/synth_module.tcl KIT_TCL TOP OUT_NETLIST SDC_OR_NONE FILE...

set argv [lassign $argv kit_tcl top out_netlist sdc]
source $kit_tcl
set_thread_count 1

foreach lib $kit(lib,slow) {
    read_liberty $lib
}
read_lef -tech $kit(tech_lef)
set_dont_use $kit(dont_use_synthesis)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl {*}$argv
link_design $top

if {$sdc ne "none"} {
    read_sdc $sdc
}
synthesize

write_netlist -flat $out_netlist
report_cell_usage
