# Synthesis of lonato_rvr with gatesyn
# usage: gatesyn tools/synth.tcl KIT_TCL FILE_LIST SDC OUT_DIR THREADS

lassign $argv kit_tcl file_list sdc out_dir threads
source $kit_tcl
file mkdir $out_dir
set_thread_count $threads

# libraries, cells first since the first sets the units
foreach lib $kit(lib,slow) {
    read_liberty $lib
}
read_lef -tech $kit(tech_lef)
set_dont_use $kit(dont_use_synthesis)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file

# The top-level units stay apart so that cells can be counted by unit, and the synchronizer wrappers stay
# apart so that layout can find their stages by module.
set units {rvr_demod rvr_lane rvr_sequencer rvr_dealias rvr_reorder rvr_regs}
set_keep_hierarchy {*}$units rvr_*sync
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl {*}$sources
link_design lonato_rvr

# synchronizer instances, for the scan stitcher
set sync_file [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical *] {
    set module [get_property $cell ref_name]
    if {[string match rvr_sync* $module] || [string match rvr_reset_sync* $module]} {
        puts $sync_file "[string map {/ .} [get_full_name $cell]] $module"
    }
}
close $sync_file

# instantiated clock gates are kept as written
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/lonato_rvr.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
