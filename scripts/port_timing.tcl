# Setup, hold and clock-to-output at the block's ports, from the flat layout or from its timing model

source build/kit/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set corner $::env(CORNER)
set netlist $::env(NETLIST)
set output $::env(OUTPUT)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]

# design
# The corner's cell libraries are read for the model too, where they give the port drivers.
foreach lib $kit(lib,$corner) {
    read_liberty $lib
}
if {$model eq ""} {
    read_verilog $netlist
    link_design lonato_rvr
} else {
    # The model stands as one cell in a wrapper that has the netlist's own ports.
    read_liberty $model
    set channel [open $netlist]
    set names {}
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
        }
    }
    close $channel
    if {![llength $names]} {
        error "port_timing: no port declarations in $netlist"
    }
    set wrapper [file rootname $output]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module lonato_rvr_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  lonato_rvr block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design lonato_rvr_model
}

# constraints
# The written SDC is read without its port delays, and without its port drivers unless PORT_DRIVERS is 1. Each
# compared port then gets a zero delay against its own clock at the clock pin, and the clocks lose their
# uncertainty, so that a port's slack gives the model's figure directly (with the drivers' own delays in it,
# where they are kept). Both sessions keep the derates, because the model's setup and hold arcs already hold
# them and its clock-to-output arcs take them like any cell's.
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set dropped {^\s*(set_driving_cell|set_input_delay|set_output_delay|current_design)\s}
if {[info exists ::env(PORT_DRIVERS)] && $::env(PORT_DRIVERS)} {
    set dropped {^\s*(set_input_delay|set_output_delay|current_design)\s}
}
set kept [lsearch -all -inline -not -regexp [split $text \n] $dropped]
set stripped [file rootname $output].sdc
set channel [open $stripped w]
puts $channel [join $kept \n]
close $channel
read_sdc $stripped

foreach from [all_clocks] {
    set_clock_uncertainty 0 $from
    foreach to [all_clocks] {
        set_clock_uncertainty -from $from -to $to 0
    }
}

if {$model eq "" && [info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

# ports and their clocks
set skipped [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
if {[info exists ::env(SKIP_PORTS)]} {
    lappend skipped {*}$::env(SKIP_PORTS)
}
set compared {}
foreach {pattern clock} $::env(PORT_CLOCKS) {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[dict exists $compared $name] || $name in $skipped} continue
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        dict set compared $name [get_clocks $clock]
    }
}
if {![dict size $compared]} {
    error "port_timing: no port matches $::env(PORT_CLOCKS)"
}

# figures
# With zero port delays and no uncertainty, an input's setup time is the period less its late slack and its hold
# time the negative of its early slack. An output's late and early clock-to-output delays are the period less
# the late slack and the early slack itself.
set channel [open $output w]
puts $channel "# port check edge ns, corner $corner, [expr {$model eq "" ? "flat layout" : $model}]"
dict for {name clock} $compared {
    set port [get_ports $name]
    set period [get_property $clock period]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "port_timing: $name has no $edge slack (late $late, early $early)"
        }
        if {$input} {
            puts $channel [format "%s setup %s %.4f" $name $edge [expr {$period - $late}]]
            puts $channel [format "%s hold %s %.4f" $name $edge [expr {-$early}]]
        } else {
            puts $channel [format "%s output_late %s %.4f" $name $edge [expr {$period - $late}]]
            puts $channel [format "%s output_early %s %.4f" $name $edge $early]
        }
    }
}
close $channel
puts "port_timing: [dict size $compared] ports written to $output"
