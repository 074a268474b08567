# ECO 1, netlist: the censored-gate counter and the register block's revision-2 logic, on release 1.0's layout

source flow/common.tcl
source flow/eco_common.tcl
load_stage eco_0_start

set block [ord::get_db_block]
set db [ord::get_db]
load_register_names $::env(RELEASE_REGISTERS)
set patch_dir $::env(ECO_PATCH_DIR)

set twins {}
dict for {plain scan} $kit(scan_twins) {
    dict set twins $plain $scan
}

# Cells of one synthesized module, as new instances. Port bits given in connections take those nets (NULL
# leaves the pins open for a later stage); the other ports and every inner net become new nets under the
# prefix. Flip-flops go in as their scan twins. Brackets are escaped, as in the release's names, so that a
# name such as u_censored.count[3] stays one net and is not read as a bit of a bus.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
proc instantiate {data_file prefix connections} {
    global block db twins added
    source $data_file
    set nets {}
    foreach {port direction} $ports {
        if {[dict exists $connections $port]} {
            dict set nets $port [dict get $connections $port]
        } else {
            dict set nets $port [odb::dbNet_create $block [escaped $prefix$port]]
        }
    }
    foreach cell $cells {
        lassign $cell name master pins
        if {[dict exists $twins $master]} {
            set master [dict get $twins $master]
        }
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
            error "eco_netlist: no cell $master"
        }
        set inst [odb::dbInst_create $block $master_object [escaped $prefix$name]]
        if {$inst eq "NULL"} {
            error "eco_netlist: instance $prefix$name exists already"
        }
        lappend added [$inst getName]
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block [escaped $prefix$net_name]]
            }
            set net [dict get $nets $net_name]
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
    }
    return $nets
}

proc bus {name width nets} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        dict set bits "$name\[$i\]" [lindex $nets $i]
    }
    return $bits
}

proc register_bus {register width pin} {
    set nets {}
    for {set i 0} {$i < $width} {incr i} {
        lappend nets [register_net "$register\[$i\]" $pin]
    }
    return $nets
}

proc input_bus {port width} {
    set nets {}
    for {set i 0} {$i < $width} {incr i} {
        lappend nets [input_net "$port\[$i\]"]
    }
    return $nets
}

set added {}

# censored-gate counter
# Its clock and reset pins are joined by the clock stage, on new leaves of their trees.
set counter_inputs [dict create \
    clk NULL \
    rst_n NULL \
    mom_valid [register_net u_reorder.mom_valid Q] \
    mom_ready [input_net mom_ready] \
    weak_censored [register_net {u_reorder.head[37]} Q]]
set counter_nets [instantiate $patch_dir/censored_count.tcl u_censored. $counter_inputs]
set censored_gates {}
for {set i 0} {$i < 16} {incr i} {
    lappend censored_gates [dict get $counter_nets "count\[$i\]"]
}

# register block
set regs_inputs [dict merge \
    [bus s_axi_araddr 12 [input_bus s_axi_araddr 12]] \
    [dict create s_axi_arvalid [input_net s_axi_arvalid] s_axi_arready [register_net u_regs.s_axi_arready Q]] \
    [bus ar_target_next 4 [register_bus u_regs.ar_target 4 D]] \
    [bus s_axi_awaddr 12 [input_bus s_axi_awaddr 12]] \
    [dict create s_axi_awvalid [input_net s_axi_awvalid] s_axi_awready [register_net u_regs.s_axi_awready Q]] \
    [bus aw_target_next 4 [register_bus u_regs.aw_target 4 D]] \
    [dict create \
        s_axi_rvalid [register_net u_regs.s_axi_rvalid Q] \
        s_axi_rready [input_net s_axi_rready] \
        ar_held [register_net u_regs.ar_held Q] \
        read_started [register_net u_regs.read_started Q] \
        aw_held [register_net u_regs.aw_held Q] \
        w_held [register_net u_regs.w_held Q] \
        write_started [register_net u_regs.write_started Q]] \
    [bus ar_target 4 [register_bus u_regs.ar_target 4 Q]] \
    [bus rdata_next 2 [register_bus u_regs.s_axi_rdata 2 D]] \
    [dict create \
        rst_n [register_net u_regs.command_valid RESET_B] \
        command_valid [register_net u_regs.command_valid Q] \
        command_dropped [register_net u_regs.command_dropped Q] \
        command_index_3 [register_net {u_regs.command_index[3]} Q]] \
    [bus censored_gates 16 $censored_gates] \
    [bus core_rdata_next 16 [register_bus u_regs.core_rdata 16 D]]]
set regs_nets [instantiate $patch_dir/regs_patch.tcl u_regs.patch. $regs_inputs]

# Every net that the new cells read or drive is touched.
set touched [dict create]
foreach inst_name $added {
    foreach iterm [[$block findInst $inst_name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# The changed registers take their revision-2 next state.
proc rewire {register output} {
    global regs_nets touched
    set iterm [[register_inst $register] findITerm D]
    set net [dict get $regs_nets $output]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "eco_netlist: $register/D from [$net getName]"
}
for {set i 0} {$i < 4} {incr i} {
    rewire "u_regs.ar_target\[$i\]" "ar_target_patched\[$i\]"
    rewire "u_regs.aw_target\[$i\]" "aw_target_patched\[$i\]"
}
for {set i 0} {$i < 2} {incr i} {
    rewire "u_regs.s_axi_rdata\[$i\]" "rdata_patched\[$i\]"
}
for {set i 0} {$i < 16} {incr i} {
    rewire "u_regs.core_rdata\[$i\]" "core_rdata_patched\[$i\]"
}

# Only the new flip-flops' clock, reset and scan pins stay open.
foreach inst_name $added {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {CLK RESET_B SCD SCE}} {
            error "eco_netlist: $inst_name/$pin is open"
        }
    }
}

write_names $flow_dir/eco_1_added.txt $added
write_nets $flow_dir/eco_1_touched.txt [dict values $touched]
puts "eco_netlist: [llength $added] cells added, [dict size $touched] nets touched"
save_stage eco_1_netlist
