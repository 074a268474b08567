# A hand-off SDC must read on the hand-off netlist alone, with no file of ours behind it

source build/kit/kit.tcl

set sdc $::env(SDC)
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[\s\[;])source\s} $line]} {
        error "check_sdc: $sdc sources another file: $line"
    }
}

foreach lib $kit(lib,slow) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lonato_rvr
read_sdc $sdc

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [lsort $::env(CLOCKS)]} {
    error "check_sdc: $sdc creates the clocks {$clocks}, expected {$::env(CLOCKS)}"
}
puts "check_sdc: $sdc reads alone, clocks [join $clocks {, }]"
