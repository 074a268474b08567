# OpenRCX extraction of a routed DEF, the reference for the correlation of the flow's wire values

source build/kit/kit.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(LAYOUT)
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(SPEF)
