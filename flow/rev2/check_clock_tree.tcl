source flow/rev2/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

# FINAL_STAGE names another revision's final database (the ECO's e3_fill)
if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
}
set clock_tree_built 1
load_stage $final_stage
set block [ord::get_db_block]

set out [open $results/clock_tree_check.rpt w]
proc verdict {ok text} {
    set line "[expr {$ok ? {PASS} : {FAIL}}] $text"
    puts $line
    puts $::out $line
    if {!$ok} {
        incr ::failures
    }
}
set failures 0

# Spare flip-flops: those of the known change and of the reserve must hang on ungated branches,
# since a spare below a gate would only load while that gate is open.
# The walk reads connections alone and runs ahead of extraction, which stops on any net whose
# metal no longer matches its pins.
set known_flops {}
set gated_flops {}
set reserve_flops 0
set reserve_gated 0
set reserve_branches [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ni $scan_cells} continue
    set iterm [$inst findITerm CLK]
    set gates {}
    set branch ""
    set reached 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        if {[llength [lmap bterm [$net getBTerms] { if {[$bterm getName] ne "clk"} continue; set bterm }]]} {
            set reached 1
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        if {[$driver findITerm GATE] ne "NULL" || [regexp {^sg13g2_s?lgcp_} [[$driver getMaster] getName]]} {
            lappend gates [plain_name $driver]
        }
        if {$branch eq "" && [regexp {^clock_branch_(.+)$} [plain_name $driver] -> found]} {
            set branch $found
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver getFirstInput]
        }
    }
    if {[string match spare_ctl_* $name] || [string match spare_out_* $name]} {
        lappend known_flops "$name [expr {$branch eq "" ? "on no branch" : "on $branch"}]"
        if {!$reached} {
            lappend gated_flops "$name not on clk"
        } elseif {[llength $gates]} {
            lappend gated_flops "$name below [join $gates { and }]"
        }
    } else {
        incr reserve_flops
        if {[llength $gates]} {
            incr reserve_gated
        }
        dict incr reserve_branches [expr {$branch eq "" ? "none" : $branch}]
    }
}
if {[llength $gated_flops]} {
    verdict 0 "spare-clock [llength $gated_flops] of [llength $known_flops] flip-flops of the known change below a clock gate or off clk: [join $gated_flops {; }]"
} elseif {![llength $known_flops]} {
    verdict [expr {"known" ni $spare_sets}] "spare-clock no flip-flop of the known change (spare_ctl_*, spare_out_*), sets $spare_sets"
} else {
    verdict 1 "spare-clock [llength $known_flops] flip-flops of the known change, none below a clock gate: [join $known_flops {, }]"
}
# Revision 2's reserve stays on ungated leaves, whatever gates its power release adds
verdict [expr {$reserve_flops > 0 && $reserve_gated == 0}] \
    "spare-reserve $reserve_flops flip-flops, $reserve_gated below a clock gate, by branch [lsort -stride 2 $reserve_branches]"

read_extracted_parasitics clock_check slow

# Test runs may tighten the limits
foreach name {clock_insertion_limit clock_skew_limit macro_clock_early_limit} {
    if {[info exists ::env([string toupper $name])]} {
        set $name $::env([string toupper $name])
    }
}

# Sinks: every clock pin that the port's net reaches through the tree's buffers, delay cells and
# gates; leaves counts the sinks on each net that drives some
proc sinks_below {net} {
    set found {}
    set here {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
            lappend found {*}[sinks_below [[$inst getFirstOutput] getNet]]
        } else {
            lappend found $iterm
            lappend here [plain_name $inst]
        }
    }
    if {[llength $here]} {
        dict set ::leaves [$net getName] $here
    }
    return $found
}
set leaves {}

# Leaf limits: the kit's fanout limit, and the smaller leaves that keep room for late flip-flops
proc leaf_limit {names} {
    set limit 8
    foreach {branch x y from leaf early units} $::clock_branches {
        foreach pattern $units {
            foreach name $names {
                if {[string match $pattern $name]} {
                    set limit [expr {min($limit, $leaf)}]
                }
            }
        }
    }
    return $limit
}

set registers {}
set macros {}
set unclocked {}
foreach iterm [sinks_below [[$block findBTerm clk] getNet]] {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list $arrival [get_full_name $pin]]
    } else {
        lappend registers [list $arrival [get_full_name $pin]]
    }
}

# Every driver of a wire has its extracted parasitics; unused SRAM outputs have no wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [lindex $line 0]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend unannotated $name
    }
}

verdict [expr {![llength $unannotated]}] "drivers of wires without parasitics: [llength $unannotated] [lrange $unannotated 0 4]"
verdict [expr {![llength $unclocked]}] "sinks without a clock arrival: [llength $unclocked] [lrange $unclocked 0 4]"
verdict [expr {[llength $registers] > 0 && [llength $macros] > 0}] \
    "sinks of clk: [llength $registers] register clock pins, [llength $macros] macro clock pins"
if {[llength $registers] && [llength $macros]} {
    set all [lsort -real -index 0 [concat $registers $macros]]
    lassign [lindex $all 0] first first_pin
    lassign [lindex $all end] last last_pin
    lassign [lindex [lsort -real -index 0 $registers] 0] first_register first_register_pin
    lassign [lindex [lsort -real -index 0 $macros] 0] first_macro first_macro_pin
    verdict [expr {$last <= $clock_insertion_limit}] \
        [format "insertion delay %.3f ns at %s (limit %.2f)" $last $last_pin $clock_insertion_limit]
    verdict [expr {$last - $first <= $clock_skew_limit}] \
        [format "skew %.3f ns, from %.3f ns at %s (limit %.2f)" [expr {$last - $first}] $first $first_pin $clock_skew_limit]
    verdict [expr {$first_register - $first_macro <= $macro_clock_early_limit}] \
        [format "SRAM clock pins early by %.3f ns, %s against the first register %s (limit %.2f)" \
        [expr {$first_register - $first_macro}] $first_macro_pin $first_register_pin $macro_clock_early_limit]
}
set crowded {}
set widest 0
dict for {net names} $leaves {
    set widest [expr {max($widest, [llength $names])}]
    if {[llength $names] > [leaf_limit $names]} {
        lappend crowded "[llength $names] on $net"
    }
}
verdict [expr {![llength $crowded]}] \
    "leaves: [dict size $leaves], widest $widest sinks, [llength $crowded] over their limit [lrange $crowded 0 4]"
puts $out "arrivals are late ones at the slow corner with maximum RC, derates included"
close $out

if {$failures} {
    error "check_clock_tree: $failures checks failed"
}
puts "check_clock_tree: all checks passed"
