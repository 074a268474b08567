# Scan chains by location

source flow/common.tcl
load_stage 6_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $kit(scan_twins)]

proc plain_name {name} {
    string map {\\ {}} $name
}

# clock port behind a clock pin, through buffers, inverters and clock gates
set roots {}
proc clock_root {net} {
    global roots
    if {[dict exists $roots [$net getName]]} {
        return [dict get $roots [$net getName]]
    }
    set root {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [list [$bterm getName] 0]
        }
    }
    if {$root eq {}} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[string match sg13g2_buf_* $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lassign [clock_root [[$inst findITerm A] getNet]] port inverted
            set root [list $port [expr {!$inverted}]]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
    dict set roots [$net getName] $root
    return $root
}

# synchronizers, whose stages must stay together and in order
set sync_prefixes {}
set sync_file [open $flow_dir/synth/synchronizers.txt]
foreach line [split [read $sync_file] \n] {
    if {[llength $line] >= 1} {
        lappend sync_prefixes "[lindex $line 0]."
    }
}
close $sync_file

# scan flip-flops by clock; a unit is one flip-flop or one synchronizer's stages
set units {}
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] port inverted
    if {$inverted} {
        error "scan_stitch: [$inst getName] takes the falling edge of $port, and chains hold rising-edge registers only"
    }
    set name [plain_name [$inst getName]]
    set group {}
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} {
            set group $prefix
        }
    }
    if {$group ne {}} {
        dict lappend groups $port,$group $inst
    } else {
        dict lappend units $port [list $inst]
    }
}

# the instance that drives a data pin, through any buffers placement put in between
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# a synchronizer's stages in data order, first stage first
dict for {key members} $groups {
    lassign [split $key ,] port prefix
    set previous {}
    foreach inst $members {
        set source [data_source [$inst findITerm D]]
        if {$source in $members} {
            dict set previous [$inst getName] $source
        }
    }
    set first {}
    foreach inst $members {
        if {![dict exists $previous [$inst getName]]} {
            lappend first $inst
        }
    }
    if {[llength $first] != 1} {
        error "scan_stitch: synchronizer $prefix has no single first stage"
    }
    set ordered $first
    while {[llength $ordered] < [llength $members]} {
        set next {}
        foreach inst $members {
            if {[dict exists $previous [$inst getName]] && [dict get $previous [$inst getName]] eq [lindex $ordered end]} {
                set next $inst
            }
        }
        if {$next eq {}} {
            error "scan_stitch: synchronizer $prefix stages do not form one line"
        }
        lappend ordered $next
    }
    dict lappend units $port $ordered
}

proc unit_location {unit} {
    set box [[lindex $unit 0] getBBox]
    list [$box xCenter] [$box yCenter]
}

proc is_synchronizer {unit} {
    expr {[llength $unit] > 1}
}

# Units are cut into bands of equal register count from south to north, and each band is walked west to
# east in columns, alternately up and down.
proc make_chains {units count} {
    global dbu
    set total 0
    set located {}
    foreach unit $units {
        incr total [llength $unit]
        lassign [unit_location $unit] x y
        lappend located [list $y $x $unit]
    }
    set located [lsort -integer -index 0 $located]
    set chains {}
    set band {}
    set filled 0
    set index 0
    foreach item $located {
        lappend band $item
        incr filled [llength [lindex $item 2]]
        if {$filled >= round(double($total) * ($index + 1) / $count) && $index < $count - 1} {
            lappend chains $band
            set band {}
            incr index
        }
    }
    lappend chains $band

    set column [expr {100 * $dbu}]
    set result {}
    foreach band $chains {
        set walked {}
        foreach item $band {
            lassign $item y x unit
            set bin [expr {$x / $column}]
            set key [expr {$bin % 2 ? -$y : $y}]
            lappend walked [list $bin $key $unit]
        }
        set walked [lsort -integer -index 1 $walked]
        set walked [lsort -integer -index 0 $walked]
        set order [lmap item $walked { lindex $item 2 }]

        # no chain ends on a synchronizer
        if {[is_synchronizer [lindex $order end]]} {
            for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
                if {![is_synchronizer [lindex $order $i]]} break
            }
            if {$i < 0} {
                error "scan_stitch: a chain holds only synchronizers"
            }
            set last [lindex $order $i]
            set order [lreplace $order $i $i]
            lappend order $last
        }
        set flops {}
        foreach unit $order {
            lappend flops {*}$unit
        }
        lappend result $flops
    }
    return $result
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[plain_name [$inst getName]]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The scan output ports are tied low until now: move each onto the last register of its chain.
proc drive_output {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set sinks 0
            foreach iterm [$old getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr sinks
                }
            }
            if {$sinks == 0} {
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

if {![dict exists $units clk] || ![dict exists $units s_axi_aclk]} {
    error "scan_stitch: found registers on [join [dict keys $units] {, }], not on both clk and s_axi_aclk"
}
if {[llength [dict keys $units]] != 2} {
    error "scan_stitch: registers on clocks other than clk and s_axi_aclk: [join [dict keys $units] {, }]"
}
set chains [make_chains [dict get $units clk] $core_chains]
lappend chains {*}[make_chains [dict get $units s_axi_aclk] 1]

set report [open $flow_dir/scan_chains.txt w]
puts $report "chain clock length first last"
set index 0
foreach flops $chains {
    set clock [expr {$index == $axi_chain ? "clk_axi" : "clk"}]
    set net [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
    }
    drive_output "scan_out\[$index\]" $net
    puts $report "$index $clock [llength $flops] [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]"
    puts "scan_stitch: chain $index on $clock, [llength $flops] registers"
    incr index
}
close $report

save_stage 7_scan_stitch
