# Verilog netlist of a layout database, without fill and decap cells
# DATABASE names the .odb and NETLIST the file to write.

source build/kit/kit.tcl
foreach lib $kit(lib,slow) {
    read_liberty $lib
}
read_db $::env(DATABASE)
write_verilog -remove_cells [concat $kit(fill_cells) sg13g2_decap_*] $::env(NETLIST)
