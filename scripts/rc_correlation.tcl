# Wire lengths by layer and the delays of the estimated worst paths, on the routed layout with OpenRCX parasitics

source flow/common.tcl
read_libraries
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)
set folder $::env(RC_DIR)

report_wire_length -net * -detailed_route -verbose -file $folder/wire_length.txt

# Nets with a non-default rule or of a clock are wider or spaced, so they stay out of the fit.
set channel [open $folder/special_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        puts $channel [$net getName]
    }
}
close $channel

# the worst path between each start and end of the estimated list
proc start_object {pin} {
    if {[get_property $pin is_port]} {
        return $pin
    }
    get_property $pin instance
}

set pairs {}
set channel [open $::env(PATHS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 4 && ![string match #* $line]} {
        lappend pairs [lrange $line 0 1]
    }
}
close $channel

# One search takes most pairs. An end with many paths from other starts of the list loses some, which are
# then searched one by one.
set starts [lsort -unique [lmap pair $pairs { start_object [sta::find_pin [lindex $pair 0]] }]]
set ends [lsort -unique [lmap pair $pairs { sta::find_pin [lindex $pair 1] }]]
set found {}
foreach path_end [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1000000 \
        -endpoint_path_count 50] {
    set key [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $found $key]} {
        dict set found $key $path_end
    }
}
set alone 0
foreach pair $pairs {
    if {[dict exists $found $pair]} continue
    set path_end [lindex [find_timing_paths -path_delay max -from [start_object [sta::find_pin [lindex $pair 0]]] \
        -to [sta::find_pin [lindex $pair 1]]] 0]
    if {$path_end ne ""} {
        dict set found $pair $path_end
        incr alone
    }
}
puts "rc_correlation: [dict size $found] pairs found, $alone of them alone"
write_paths [lmap pair $pairs { expr {[dict exists $found $pair] ? [dict get $found $pair] : [continue]} }] \
    $folder/extracted_paths.txt
