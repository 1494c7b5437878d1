source flow/config.tcl
source flow/procs.tcl
source flow/eco_config.tcl
set_thread_count $thread_count

read_db $results/e3_fill.odb
set block [ord::get_db_block]

# Test runs may tighten the limit
if {[info exists ::env(ECO_CELL_LIMIT)]} {
    set eco_cell_limit $::env(ECO_CELL_LIMIT)
}

set report_file [expr {[info exists ::env(ECO_CHECK_REPORT)] ? $::env(ECO_CHECK_REPORT) : "$results/check_eco.rpt"}]
set report [open $report_file w]
set failures 0
proc verdict {passed name text} {
    set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    puts $line
    puts $::report $line
    if {!$passed} {
        incr ::failures
    }
}

# Outline, rows, pins and cells as a DEF gives them; DEF escapes brackets in names
proc read_def {file} {
    set layout [dict create outline {} rows {} pins {} cells {} nets {}]
    set in [open $file]
    set section ""
    set entry ""
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$section eq ""} {
            if {[string match "DIEAREA *" $line]} {
                dict set layout outline $line
            } elseif {[string match "ROW *" $line]} {
                dict lappend layout rows $line
            } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
                set entry ""
            } elseif {[string match "NETS *" $line]} {
                set section NETS
                set entry ""
            }
            continue
        }
        if {$line eq "END $section"} {
            set section ""
            continue
        }
        append entry " " $line
        if {![string match "*;" $line]} continue
        set name [string map {\\ {}} [lindex $entry 1]]
        if {$section eq "NETS"} {
            dict set layout nets $name [zlib crc32 $entry]
        } elseif {$section eq "COMPONENTS"} {
            if {![regexp {\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
                error "check_eco: no place for component $name in $file"
            }
            dict set layout cells $name [list [lindex $entry 2] $x $y $orient]
        } else {
            dict set layout pins $name [string trim $entry]
        }
        set entry ""
    }
    close $in
    if {![dict size [dict get $layout cells]] || ![dict size [dict get $layout pins]] || ![dict size [dict get $layout nets]]
        || [dict get $layout outline] eq ""} {
        error "check_eco: $file has no outline, components, pins or nets"
    }
    return $layout
}
set base [read_def $eco_base/$eco_start.def]
set eco [read_def $results/e3_fill.def]

# Outline and pins: unchanged, shape for shape
verdict [expr {[dict get $base outline] eq [dict get $eco outline]}] die [dict get $eco outline]
verdict [expr {[dict get $base rows] eq [dict get $eco rows]}] core "[llength [dict get $eco rows]] rows"
set changed_pins {}
dict for {name text} [dict get $base pins] {
    if {![dict exists $eco pins $name] || [dict get $eco pins $name] ne $text} {
        lappend changed_pins $name
    }
}
dict for {name text} [dict get $eco pins] {
    if {![dict exists $base pins $name]} {
        lappend changed_pins $name
    }
}
verdict [expr {![llength $changed_pins]}] pins "[dict size [dict get $eco pins]] pins, [llength $changed_pins] changed [lrange $changed_pins 0 9]"

# Cells against the base, fill apart
set counts [dict create added {} removed {} resized {} moved {} fill_added {} fill_removed {}]
set base_cells [dict get $base cells]
set eco_cells [dict get $eco cells]
dict for {name place} $eco_cells {
    set fill [expr {[lindex $place 0] in $filler_cells}]
    if {![dict exists $base_cells $name]} {
        dict lappend counts [expr {$fill ? "fill_added" : "added"}] $name
        continue
    }
    set before [dict get $base_cells $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
        dict lappend counts resized $name
    }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} {
        dict lappend counts moved $name
    }
}
dict for {name place} $base_cells {
    if {![dict exists $eco_cells $name]} {
        dict lappend counts [expr {[lindex $place 0] in $filler_cells ? "fill_removed" : "removed"}] $name
    }
}
foreach kind {added removed resized moved fill_added fill_removed} {
    puts $report "$kind [llength [dict get $counts $kind]]: [lsort [dict get $counts $kind]]"
}
# Spares put to use: a logic spare whose output drives a net, a flip-flop whose D left its tie.
# Each counts as a cell added against the limit, since the change could not be made without it.
proc tie_kind {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string map {sg13g2_tielo lo sg13g2_tiehi hi} [[[$iterm getInst] getMaster] getName]]
        }
    }
    return ""
}
set used {}
set used_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
    if {$master in $scan_cells} {
        if {[tie_kind [[$inst findITerm D] getNet]] ne "lo"} {
            lappend used [$inst getName]
            lappend used_flops $inst
        }
    } elseif {[[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend used [$inst getName]
    }
}
puts $report "spares_used [llength $used]: [lsort $used]"
set disturbed [expr {[llength [dict get $counts added]] + [llength [dict get $counts moved]]}]
set unchanged [expr {!$disturbed && ![llength [dict get $counts resized]] && ![llength [dict get $counts removed]]
    && ![llength [dict get $counts fill_added]] && ![llength [dict get $counts fill_removed]]}]
verdict $unchanged base_cells [format "%d added, %d moved, %d resized, %d removed; fill %d added, %d removed" \
    [llength [dict get $counts added]] [llength [dict get $counts moved]] \
    [llength [dict get $counts resized]] [llength [dict get $counts removed]] \
    [llength [dict get $counts fill_added]] [llength [dict get $counts fill_removed]]]
set counted [expr {$disturbed + [llength $used]}]
verdict [expr {$counted <= $eco_cell_limit}] cells [format "%d spares put to use, counted as added, and %d other cells added or moved (%d, limit %d)" \
    [llength $used] $disturbed $counted $eco_cell_limit]

# Nets whose wiring or pins differ from the base's
set rerouted {}
dict for {name text} [dict get $eco nets] {
    if {![dict exists $base nets $name] || [dict get $base nets $name] ne $text} {
        lappend rerouted $name
    }
}
set gone 0
dict for {name text} [dict get $base nets] {
    if {![dict exists $eco nets $name]} {
        incr gone
    }
}
puts $report "nets_rerouted [llength $rerouted]: [lsort $rerouted]"
verdict 1 nets [format "%d nets rerouted or new, %d gone, of %d" [llength $rerouted] $gone [dict size [dict get $eco nets]]]

# SRAMs: same place and orientation
set moved_macros {}
foreach inst [macros] {
    set name [plain_name $inst]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [dict get $eco_cells $name]} {
        lappend moved_macros $name
    }
}
verdict [expr {[llength [macros]] && ![llength $moved_macros]}] macros "[llength [macros]] SRAMs, [llength $moved_macros] moved [lrange $moved_macros 0 7]"

# Spare flip-flops put to use: each on a leaf of its planned branch, which is ungated, and in a chain
set new_flops $used_flops
verdict [expr {[llength $new_flops] > 0}] new_flip_flops "[llength $new_flops]: [lmap inst $new_flops { plain_name $inst }]"

proc branch_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        foreach {pattern branch} $::eco_clock_branches {
            if {[$inst getName] eq "clock_branch_$branch"} {
                return $branch
            }
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

foreach flop $new_flops {
    set net [[$flop findITerm CLK] getNet]
    set sinks [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
    set branch [branch_of $net]
    set expected ""
    foreach {name pattern} $eco_spare_branches {
        if {[string match $pattern [plain_name $flop]]} {
            set expected $name
        }
    }
    verdict [expr {$branch ne "" && $branch eq $expected && $sinks <= 8}] clock_leaf \
        "[plain_name $flop] on [$net getName] of branch '$branch' (its group's is '$expected'), $sinks sinks, limit 8"
}

# Chains: from each scan output back to its scan input, through the flip-flops' scan data pins
set chained [dict create]
foreach {id clock} $scan_chains {
    set out [$block findBTerm "scan_out\[$id\]"]
    set net [$out getNet]
    set length 0
    set reached 0
    for {set step 0} {$step < 100000} {incr step} {
        if {[llength [lmap bterm [$net getBTerms] { if {[$bterm getName] ne "scan_in\[$id\]"} continue; set bterm }]]} {
            set reached 1
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $scan_cells} {
            dict set chained [$inst getName] $id
            incr length
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst getFirstInput] getNet]
        }
        if {$net eq "NULL"} break
    }
    verdict $reached chain_$id "$length flip-flops from scan_in\[$id\] to scan_out\[$id\] on $clock"
}
foreach flop $new_flops {
    set name [$flop getName]
    verdict [dict exists $chained $name] chain_member "[plain_name $flop] in chain [expr {[dict exists $chained $name] ? [dict get $chained $name] : "none"}]"
}

close $report
if {$failures} {
    error "check_eco: $failures checks failed, see $report_file"
}
puts "check_eco: every check passed"
