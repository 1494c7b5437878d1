source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

# A session with CLOCK_LATENCY_CORNER set measures that corner. Without it the corners' sections
# are gathered into the revision's table.
if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
}
set work $::env(HANDOFF_WORK)
set groups {clk_registers clk_srams hclk_registers}
set group_titles {clk_registers {clk registers} clk_srams {clk SRAM pins} hclk_registers {hclk registers}}

# Clock pins below a net, through the tree's buffers, delay cells and gates
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
            lappend found {*}[sinks_below [[$inst getFirstOutput] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The late arrival of the clock's rising edge, from the timer's report of the pin; empty where the
# report has no section for that edge of that clock
proc rising_arrival {pin clock} {
    with_output_to_variable report { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late] || ![string is double -strict $late]} {
        return ""
    }
    return $late
}

proc measure {corner} {
    set library_corner [dict get $::handoff_corners $corner]
    foreach lib [corner_libraries $library_corner] {
        read_liberty $lib
    }
    read_db $::results/$::final_stage.odb
    set ::clock_tree_built 1
    if {[info exists ::env(CLOCK_LATENCY_SDC)]} {
        set ::sdc $::env(CLOCK_LATENCY_SDC)
    }
    read_constraints
    # Insertion without the block's derates, since the chip applies its own to its clock paths
    unset_timing_derate

    # The extraction's files go to the scratch folder, away from the revision's results
    set results $::results
    set ::results $::work
    read_extracted_parasitics clock_latency $corner
    set ::results $results
    set block [ord::get_db_block]

    # Clock pins of every SRAM, A_CLK and on the two-port ones B_CLK too, which must all be on clk
    set sram_pins {}
    foreach inst [macros] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
                lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }

    set arrivals [dict create]
    set missing {}
    foreach clock {clk hclk} {
        foreach iterm [sinks_below [[$block findBTerm $clock] getNet]] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set group [expr {[[$inst getMaster] isBlock] ? "${clock}_srams" : "${clock}_registers"}]
            set arrival [rising_arrival $name $clock]
            if {$arrival eq ""} {
                lappend missing $name
                continue
            }
            dict lappend arrivals $group $arrival
            if {$group eq "clk_srams"} {
                set sram_pins [lsearch -all -inline -not -exact $sram_pins $name]
            }
        }
    }

    if {[llength $missing]} {
        error "clock_latency: $corner: [llength $missing] clock pins without an arrival of their clock, such as [lrange $missing 0 4]"
    }
    if {[llength $sram_pins]} {
        error "clock_latency: $corner: SRAM clock pins not reached from clk: $sram_pins"
    }

    set out [open $::work/clock_latency_$corner.txt w]
    puts $out "corner $corner $library_corner"
    foreach group $::groups {
        if {![dict exists $arrivals $group]} continue
        set values [dict get $arrivals $group]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%s %d %.3f %.3f %.3f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    close $out

    puts "clock_latency: $corner measured"
}

proc table {file} {
    set rows {}
    set problems {}
    dict for {corner library_corner} $::handoff_corners {
        set path $::work/clock_latency_$corner.txt
        if {![file exists $path]} {
            lappend problems "no section file for $corner"
            continue
        }
        set in [open $path]
        set lines [split [string trim [read $in]] \n]
        close $in
        if {[lindex $lines 0] ne "corner $corner $library_corner"} {
            lappend problems "$path does not begin with its corner"
        }
        set found [dict create]
        foreach line [lrange $lines 1 end] {
            if {[llength $line] != 5 || [lindex $line 0] ni $::groups || ![string is integer -strict [lindex $line 1]]} {
                lappend problems "$corner: unread line '$line'"
                continue
            }
            dict set found [lindex $line 0] [lrange $line 1 end]
        }
        foreach group $::groups {
            if {![dict exists $found $group]} {
                lappend problems "$corner: no section $group"
                continue
            }
            lappend rows [list $corner [dict get $::group_titles $group] {*}[dict get $found $group]]
        }
    }
    if {[llength $problems]} {
        error "clock_latency: [join $problems {; }]"
    }

    set out [open $file w]
    puts $out "Clock insertion delay of $::design in $::results/$::final_stage, in ns, from the clock port to the clock pins,"
    puts $out "on extracted wires and without the SDC's derates"
    puts $out ""
    puts $out [format "%-6s %-16s %6s %7s %7s %7s" Corner Pins Count Min Mean Max]
    foreach row $rows {
        puts $out [format "%-6s %-16s %6d %7.3f %7.3f %7.3f" {*}$row]
    }
    close $out
    puts "clock_latency: wrote $file"
}

if {[info exists ::env(CLOCK_LATENCY_CORNER)]} {
    measure $::env(CLOCK_LATENCY_CORNER)
} else {
    table $::env(CLOCK_LATENCY_TABLE)
}
