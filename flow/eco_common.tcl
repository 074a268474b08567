# Shared procedures of the ECO stages

# Register instance of release 1.0, by the register's name in the synthesized netlist
proc load_register_names {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line \t] source fate instance
        if {$fate eq "kept"} {
            set ::register_instance([string map {/ .} $source]) $instance
        }
    }
    close $channel
}

proc register_inst {register} {
    if {![info exists ::register_instance($register)]} {
        error "eco: register $register is not in the release's netlist"
    }
    set inst [[ord::get_db_block] findInst $::register_instance($register)]
    if {$inst eq "NULL"} {
        error "eco: register $register has no instance $::register_instance($register) in the layout"
    }
    return $inst
}

proc register_net {register pin} {
    set net [[[register_inst $register] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $register/$pin is not connected"
    }
    return $net
}

# The net that the logic of an input port reads: behind the port's input buffer where it has one
proc input_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set loads [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "input*" [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Instance names added by the ECO, one per line, kept beside the databases for the later stages
proc write_names {file names} {
    set channel [open $file w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc eco_insts {args} {
    set block [ord::get_db_block]
    set insts {}
    foreach file $args {
        foreach name [read_names $file] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: added instance $name is missing"
            }
            lappend insts $inst
        }
    }
    return $insts
}

proc write_nets {file nets} {
    write_names $file [lsort -unique [lmap net $nets {$net getName}]]
}
