# ECO 1, clock, reset, scan enable and chain: the new flip-flops on new leaves of the existing trees

source flow/common.tcl
source flow/eco_common.tcl
load_stage_corners eco_2_place
read_constraints
set_dont_use $kit(dont_use)

set block [ord::get_db_block]
set db [ord::get_db]
load_register_names $::env(RELEASE_REGISTERS)
set added [eco_insts $flow_dir/eco_1_added.txt]
set scan_masters [dict values $kit(scan_twins)]
set max_sinks 8

set flops {}
foreach inst $added {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}
puts "eco_clock: [llength $flops] new flip-flops"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Groups of at most max_sinks flip-flops: the two nearest groups merge while they fit.
set groups {}
foreach inst $flops {
    lappend groups [list $inst]
}
while 1 {
    set best {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
            set a [lindex $groups $i]
            set b [lindex $groups $j]
            if {[llength $a] + [llength $b] > $max_sinks} continue
            set gap [distance [mean_point $a] [mean_point $b]]
            if {$best eq {} || $gap < [lindex $best 0]} {
                set best [list $gap $i $j]
            }
        }
    }
    if {$best eq {}} break
    lassign $best gap i j
    set merged [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
}
puts "eco_clock: [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] flip-flops"

# Buffers of a tree, found from its root net through buffers and inverters. A new buffer copies the
# polarity of the sibling that it stands beside.
proc tree_buffers {root} {
    set buffers {}
    set level [list $root]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set level $next
    }
    return $buffers
}

# A new buffer beside the tree's nearest buffer whose input net can take one more sink, of the same cell,
# fed from that net, driving the given pins.
set new_buffers {}
set new_nets {}
proc add_leaf {candidates pins name net_name} {
    global block new_buffers new_nets max_sinks
    set point [mean_point [lmap iterm $pins {$iterm getInst}]]
    set chosen NULL
    foreach inst [lsort -command [list closer $point] $candidates] {
        set parent [[$inst findITerm A] getNet]
        if {[sink_count $parent] < $max_sinks} {
            set chosen $inst
            break
        }
    }
    if {$chosen eq "NULL"} {
        error "eco_clock: no buffer near [join $point {, }] can feed $name"
    }
    set parent [[$chosen findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$chosen getMaster] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType [$parent getSigType]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend new_buffers $buffer
    lappend new_nets $net $parent
    puts "eco_clock: $name ([[$chosen getMaster] getName]) beside [$chosen getName], from [$parent getName], [llength $pins] sinks"
}
proc closer {point a b} {
    expr {[distance $point [centre $a]] - [distance $point [centre $b]]}
}

# clock leaves of the ungated core clock
set clock_leaves {}
foreach inst [tree_buffers [[$block findBTerm clk] getNet]] {
    if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
        lappend clock_leaves $inst
    }
}
puts "eco_clock: [llength $clock_leaves] leaf buffers of clk"
set index 0
foreach group $groups {
    add_leaf $clock_leaves [lmap inst $group {$inst findITerm CLK}] clkbuf_leaf_eco1_${index}_clk clknet_leaf_eco1_${index}_clk
    incr index
}

# Core reset and scan enable reach the new flip-flops the same way, from the buffers of their trees. The
# core reset's tree is found from a register of the moment port beside the counter.
set reset_root [[[register_inst u_reorder.mom_valid] findITerm RESET_B] getNet]
while 1 {
    set driver [driver_of $reset_root]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set reset_root [[[$driver getInst] findITerm A] getNet]
}
puts "eco_clock: core reset tree from [$reset_root getName]"
# Only buffers that drive such pins themselves are taken, since the trees also feed logic, some of it through
# inverters.
proc driving {buffers pin} {
    set chosen {}
    foreach inst $buffers {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin} {
                lappend chosen $inst
                break
            }
        }
    }
    return $chosen
}
set reset_buffers [driving [tree_buffers $reset_root] RESET_B]
set scan_buffers [driving [tree_buffers [input_net scan_en]] SCE]
if {![llength $reset_buffers] || ![llength $scan_buffers]} {
    error "eco_clock: the core reset tree has [llength $reset_buffers] buffers and scan_en's [llength $scan_buffers]"
}
set index 0
foreach group $groups {
    add_leaf $reset_buffers [lmap inst $group {$inst findITerm RESET_B}] eco1_reset_buffer_$index eco1_reset_$index
    add_leaf $scan_buffers [lmap inst $group {$inst findITerm SCE}] eco1_scan_enable_buffer_$index eco1_scan_enable_$index
    incr index
}

# Scan chain: the new flip-flops go in ahead of the nearest register of a clk chain, in nearest-neighbour
# order from the register that fed it.
set sync_prefixes {}
set channel [open $::env(SYNCHRONIZERS)]
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        lappend sync_prefixes "[lindex $line 0]."
    }
}
close $channel
set new_names [lmap inst $added {$inst getName}]
set point [mean_point $flops]
set successor NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[$inst getName] in $new_names} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock_net getName]]} continue
    set synchronizer 0
    foreach prefix $sync_prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
            set synchronizer 1
        }
    }
    if {$synchronizer} continue
    if {$successor eq "NULL" || [distance $point [centre $inst]] < [distance $point [centre $successor]]} {
        set successor $inst
    }
}
set link [[$successor findITerm SCD] getNet]
set source [driver_of $link]
set here [centre [$source getInst]]
set order {}
set left $flops
while {[llength $left]} {
    set nearest [lindex [lsort -command [list closer $here] $left] 0]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set here [centre $nearest]
}
[[lindex $order 0] findITerm SCD] connect $link
for {set i 1} {$i < [llength $order]} {incr i} {
    [[lindex $order $i] findITerm SCD] connect [[[lindex $order [expr {$i - 1}]] findITerm Q] getNet]
}
set scan_in [$successor findITerm SCD]
$scan_in disconnect
$scan_in connect [[[lindex $order end] findITerm Q] getNet]
lappend new_nets $link [[[lindex $order end] findITerm Q] getNet]
puts "eco_clock: [llength $order] flip-flops into the chain ahead of [$successor getName], after [[$source getInst] getName]"

# new buffers legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_buffers} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

write_names $flow_dir/eco_3_added.txt [lmap inst $new_buffers {$inst getName}]
write_nets $flow_dir/eco_3_touched.txt $new_nets
save_stage eco_3_clock
