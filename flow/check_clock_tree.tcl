source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

# FINAL_STAGE names another revision's final database (the ECO's e3_fill)
if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
}
set clock_tree_built 1
load_stage $final_stage
read_extracted_parasitics clock_check slow
set block [ord::get_db_block]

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
