# Constant nets: one tie cell for each load, in place of the buffered constant trees, before the clock trees

source flow/common.tcl
load_stage_corners 8_detail_place
read_constraints
set_dont_use $kit(dont_use)

set block [ord::get_db_block]

# constant nets
# Synthesis ties each constant to one cell, and repair before the tree buffered these nets down to the fanout
# limit with weak buffers and inverters. The router's timer takes a constant net to have no edges, so it never
# sizes them, but sign-off times their slew (1.7 ns at reset pins of lane 1). Every load gets a tie cell of its
# own instead, and the buffers go.
set tie_masters [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]
set tie_net(1) NULL
set tie_net(0) NULL
set repeaters {}
# The spare groups' ties are their own, and stay as the spare stage made them.
set spare_ties {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && [[$inst getMaster] getName] in $tie_masters} {
        lappend spare_ties $inst
    }
}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $tie_masters || $inst in $spare_ties} continue
    set value [expr {$cell eq [lindex $kit(tie_high) 0]}]
    set level [list [list [[$inst findITerm [expr {$value ? [lindex $kit(tie_high) 1] : [lindex $kit(tie_low) 1]}]] getNet] $value]]
    if {$tie_net($value) eq "NULL"} {
        set tie_net($value) [lindex $level 0 0]
    }
    while {[llength $level]} {
        set next {}
        foreach item $level {
            lassign $item net value
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                set port_buffer 0
                foreach pin [$load getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
                        set port_buffer 1
                    }
                }
                if {$port_buffer} {
                    # Sign-off wants a buffer at every output port, constant ones too, so these stay.
                    if {$net ne $tie_net($value)} {
                        $iterm disconnect
                        $iterm connect $tie_net($value)
                    }
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend next [list [[$load findITerm X] getNet] $value]
                    lappend repeaters $load
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [list [[$load findITerm Y] getNet] [expr {!$value}]]
                    lappend repeaters $load
                } elseif {$net ne $tie_net($value)} {
                    $iterm disconnect
                    $iterm connect $tie_net($value)
                }
            }
        }
        set level $next
    }
}
foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# ties left without a load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
puts "ties: [llength $repeaters] buffers and inverters taken off constant nets"
set spare_loads {}
foreach inst $spare_ties {
    set_dont_touch [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [[$iterm getNet] getName]
            lappend spare_loads [$inst getName] [llength [[$iterm getNet] getITerms]]
        }
    }
}
repair_tie_fanout -separation 1.0 [join $kit(tie_high) /]
repair_tie_fanout -separation 1.0 [join $kit(tie_low) /]
foreach {name pins} $spare_loads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ties: spare tie $name was removed"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[llength [[$iterm getNet] getITerms]] != $pins} {
            error "ties: spare tie $name lost loads"
        }
        unset_dont_touch [[$iterm getNet] getName]
    }
    unset_dont_touch $name
}
puts "ties: [expr {[llength $spare_loads] / 2}] spare ties kept as placed"
detailed_placement
check_placement
save_stage 9_ties
