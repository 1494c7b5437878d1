# Procedures that every stage of the layout shares

# With corners {name library_corner ...}, each corner gets its own libraries
proc read_libraries {{corners {}}} {
    if {![llength $corners]} {
        foreach lib $::libs {
            read_liberty $lib
        }
        return
    }
    define_corners {*}[dict keys $corners]
    dict for {name corner} $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $name $lib
        }
    }
}

proc corner_libraries {corner} {
    concat $::cell_lib_dir/sg13g2_stdcell_$corner.lib \
        [lmap master $::macro_masters { string cat $::kit/sg13g2_sram/lib/${master}_[dict get $::macro_corners $corner].lib }]
}

proc load_stage {name {corners {}}} {
    read_libraries $corners
    read_db $::results/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every mode at every corner: the corners' scenes time the first mode, and each other mode gets
# scenes of its own, named MODE_CORNER
proc load_timed_stage {name} {
    read_libraries $::analysis_corners
    read_db $::results/$name.odb
    strict_queries
    foreach mode $::modes {
        set_mode $mode
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $::sdc
    }
    foreach mode [lrange $::modes 1 end] {
        dict for {corner library_corner} $::analysis_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $library_corner]
        }
    }
    set_mode [lindex $::modes 0]
    keep_macro_hold_margin
    source $::rc_script
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold checks at the SRAMs' clock pins get the margin on top of the SDC's uncertainty, in every mode
proc keep_macro_hold_margin {} {
    set pins {}
    foreach inst [macros] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} {
                lappend pins [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {![llength $pins]} {
        error "keep_macro_hold_margin: no SRAM clock pin found"
    }
    # A pin's uncertainty replaces the clock's, so it starts from the SDC's own figure
    set in [open $::sdc]
    set text [read $in]
    close $in
    if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text -> uncertainty]} {
        error "keep_macro_hold_margin: no hold uncertainty in $::sdc"
    }
    foreach mode $::modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$uncertainty + $::macro_hold_margin}] $pins
    }
    set_mode [lindex $::modes 0]
}

# The database carries the per-cut and per-square resistances of the estimates, which setRC.tcl
# sets for placement and global routing (2 ohm a via). Extraction takes the technology LEF's
# values, as sign-off's does (20 ohm a via).
proc restore_lef_resistances {} {
    set in [open $::tech_lef]
    set layer ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    close $in
    if {![info exists resistances] || ![dict exists $resistances Via1]} {
        error "restore_lef_resistances: no layer resistances in $::tech_lef"
    }
    dict for {name ohms} $resistances {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# Parasitics of the routed wires: one extraction, whose capacitance each corner scales as the
# extraction rules' spread gives it, read into that corner's scenes of every mode, or alone into
# a session of one corner
proc read_extracted_parasitics {name {alone ""}} {
    restore_lef_resistances
    extract_parasitics -ext_model_file $::rc_rules
    write_spef [file join $::results $name].spef
    set in [open [file join $::results $name].spef]
    set text [read $in]
    close $in
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
        error "read_extracted_parasitics: no *C_UNIT line in $name.spef"
    }
    set corners [expr {$alone eq "" ? [dict keys $::analysis_corners] : [list $alone]}]
    foreach corner $corners {
        set file [file join $::results ${name}_$corner].spef
        set out [open $file w]
        puts -nonewline $out [string map [list $line "*C_UNIT [expr {$value * [dict get $::capacitance_scale $corner]}] $unit"] $text]
        close $out
        if {$alone ne ""} {
            read_spef $file
            continue
        }
        read_spef -corner $corner $file
        foreach mode [lrange $::modes 1 end] {
            read_spef -corner ${mode}_$corner $file
        }
    }
}

# Worst setup and hold slack of every scene, by path group
proc report_scene_slacks {file} {
    set out [open $file w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach side {max min} {
            with_output_to_variable report { report_checks -path_delay $side -scenes $name -format slack_only }
            puts $out "== $name [expr {$side eq "max" ? "setup" : "hold"}]"
            puts $out [string trim $report]
        }
    }
    close $out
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
    # With several modes loaded the timer also lists input ports that drive nothing (htrans[0]);
    # these are no endpoints, and sign-off's structure check judges them as unread inputs
    set endpoints {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} continue
        lappend endpoints $name
    }
    if {[llength $endpoints]} {
        puts $report
        error "check_constrained: unconstrained endpoints [lrange $endpoints 0 9]"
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

# The router's report of what it left holds nothing
proc check_routed {report} {
    if {[file size $report]} {
        error "check_routed: the router left violations, listed in $report"
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
