# Procedures that every stage of the layout shares

proc read_libraries {} {
    foreach lib $::libs {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::results/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# An SDC query that matches nothing stops the stage, unless it says -quiet
proc strict_queries {} {
    namespace eval ::strict {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::strict::$command] ne ""} continue
        rename ::$command ::strict::$command
        proc ::$command args [string map [list COMMAND $command] {
            set found [::strict::COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

proc read_constraints {{mode func}} {
    strict_queries
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::sdc
    source $::rc_script
    set_dont_use $::dont_use
}

# Every data pin and output is timed
proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_constrained: unconstrained endpoints"
    }
    with_output_to_variable report { check_setup -verbose -loops -generated_clocks -no_clock }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_constrained: untimed clocks or loops"
    }
}

# Every supply pin of every instance sits on a supply net of its kind
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts "unconnected supply pins: [llength $open], such as [lrange $open 0 9]"
        error "check_supplies: [llength $open] supply pins are not on a supply net"
    }
    puts "check_supplies: every supply pin connected"
}

proc connect_supplies {} {
    foreach pin $::supply_pins {
        add_global_connection -net VDD -pin_pattern "^[string map {! \\!} $pin]\$" -power
    }
    foreach pin $::ground_pins {
        add_global_connection -net VSS -pin_pattern "^[string map {! \\!} $pin]\$" -ground
    }
    global_connect
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst getFirstInput]
        }
    }
    return ""
}

# A synchronizer's first stage, which no scan chain may end on
proc first_stage {inst} {
    set name [plain_name $inst]
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc macros {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

proc macro_named {name} {
    foreach inst [macros] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    error "no macro $name"
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
    expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
