# Worst paths through the ECO's new cells, at one corner and mode of the routed layout
# ADDED lists the files that name the new cells; the rest is as scripts/layout_session.tcl takes it.

source scripts/layout_session.tcl
puts "eco_paths: $session"

set names {}
foreach file $::env(ADDED) {
    set channel [open $file]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
}
# A later repair stage may take out a cell that an earlier stage added.
set groups [dict create counter {} register_logic {} buffers {}]
set gone {}
foreach name $names {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {$cell eq {}} {
        lappend gone $name
        continue
    }
    if {[string match u_censored.* $name]} {
        dict lappend groups counter $cell
    } elseif {[string match u_regs.patch.* $name]} {
        dict lappend groups register_logic $cell
    } else {
        dict lappend groups buffers $cell
    }
}

if {[llength $gone]} {
    puts "eco_paths: [llength $gone] listed cells are no longer in the layout: [join $gone {, }]"
}
if {[llength $gone] == [llength $names]} {
    puts "eco_paths: FAIL none of the listed cells is in the layout"
    exit 1
}

# The path's own check; the clock and repair buffers are reached through their flip-flops.
set check [expr {$corner eq "fast" ? "min" : "max"}]
puts [format "%-15s %-5s %8s  %s" group check slack "startpoint -> endpoint"]
dict for {group cells} $groups {
    set pins [get_pins -of_objects $cells -filter "direction == output"]
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack]
    set paths [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 2]
    if {![llength $paths]} {
        puts [format "%-15s %-5s %8s  %s" $group $check - "no timed path"]
        continue
    }
    foreach path $paths {
        puts [format "%-15s %-5s %8.3f  %s -> %s" $group $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
