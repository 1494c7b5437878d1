source flow/config.tcl
source flow/procs.tcl
source flow/eco_config.tcl
set_thread_count $thread_count

# The base's final database, timed as its own stages time it
set clock_tree_built 1
set eco_results $results
set results $eco_base
load_timed_stage $eco_start
set results $eco_results
set block [ord::get_db_block]
set db [ord::get_db]

read_extracted_parasitics eco_base
report_scene_slacks $results/eco_base_slacks.rpt

# Every cell of the base, fill included, as it stands: the patch keeps all of them
set out [open $results/eco_base_cells.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
close $out

# Plan: read whole, then applied once every new cell has its spare
set plan_cells {}
set plan_moves {}
proc eco_flop {name master pins} {
    lappend ::plan_cells [list $name [dict get $::scan_twins $master] $pins]
}
proc eco_cell {name master pins near} {
    lappend ::plan_cells [list $name $master $pins]
}
proc eco_move {name pin net} {
    lappend ::plan_moves [list $name $pin $net]
}
source $eco_plan

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A cell's kind without its drive strength: nor2_2 and nor2_1 are both nor2
proc family {master} {
    regsub {_\d+$} [string range $master 7 end] {} kind
    return $kind
}

# Where each new cell wants to be: the centre of the base cells on its nets, and of the new cells
# there once they have a place. Wide nets (resets, scan enable) would pull it to the die's middle.
set users [dict create]
foreach entry $plan_cells {
    lassign $entry name master pins
    dict for {pin net} $pins {
        dict lappend users $net $name
    }
}
set moved_onto [dict create]
foreach move $plan_moves {
    lassign $move name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: the plan names $name, which the base lacks"
    }
    dict lappend moved_onto $net $inst
}
set wanted [dict create]

# The hold multiplexers stand at the read pins that their data come from, through the base's
# buffers and inverter pairs, so that the groups along each bank's edge serve them and the read pins see short wires
proc read_pin {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$driver getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}
# A hold multiplexer whose data come through logic rather than buffers is placed as any new cell
set at_read_pin [dict create]
foreach entry $plan_cells {
    lassign $entry name master pins
    if {![string match $eco_read_mux_pattern $name]} continue
    set pin [read_pin [$block findNet [dict get $pins A0]]]
    if {$pin eq ""} {
        puts "eco_patch: $name takes no read data from an SRAM, and is placed by its nets"
        continue
    }
    dict set wanted $name $pin
    dict set at_read_pin $name 1
}

for {set round 0} {$round < $eco_placement_rounds} {incr round} {
    foreach entry $plan_cells {
        lassign $entry name master pins
        if {[dict exists $at_read_pin $name]} continue
        set points {}
        dict for {pin net_name} $pins {
            if {$net_name in {1'b0 1'b1}} continue
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [llength [$net getITerms]] <= $eco_wide_net} {
                foreach iterm [$net getITerms] {
                    lappend points [center [$iterm getInst]]
                }
            }
            if {[dict exists $moved_onto $net_name]} {
                foreach inst [dict get $moved_onto $net_name] {
                    lappend points [center $inst]
                }
            }
            foreach other [dict get $users $net_name] {
                if {$other ne $name && [dict exists $wanted $other]} {
                    lappend points [dict get $wanted $other]
                }
            }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set wanted $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# Free spares by kind: a logic spare whose output is open, a flip-flop whose D is still tied
proc tie_kind {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            return [string map {sg13g2_tielo lo sg13g2_tiehi hi} [$master getName]]
        }
    }
    return ""
}
set pool [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
    if {$master in $scan_cells} {
        if {[tie_kind [[$inst findITerm D] getNet]] ne "lo"} continue
    } elseif {[[$inst getFirstOutput] getNet] ne "NULL"} {
        continue
    }
    dict lappend pool [family $master] $inst
}

# Nearest free spare of the kind; flip-flops only from the groups on their planned clock branch
proc take_spare {name master} {
    set kind [family $master]
    set pattern spare_*
    if {$master in $::scan_cells} {
        foreach {plan_pattern branch} $::eco_clock_branches {
            if {[string match $plan_pattern $name]} {
                set pattern [dict get $::eco_spare_branches $branch]
            }
        }
    }
    if {![dict exists $::wanted $name]} {
        error "eco_patch: $name connects to nothing with a place"
    }
    lassign [dict get $::wanted $name] x y
    set best ""
    set nearest Inf
    foreach inst [expr {[dict exists $::pool $kind] ? [dict get $::pool $kind] : {}}] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "eco_patch: no free spare $kind ($pattern) for $name"
    }
    dict set ::pool $kind [lsearch -all -inline -not -exact [dict get $::pool $kind] $best]
    return [list $best $nearest]
}

# Spares: flip-flops first, since few stand on the right branch, then multiplexers, then the rest
set order {}
foreach pass {flop mux other} {
    foreach entry $plan_cells {
        set master [lindex $entry 1]
        set is_flop [expr {$master in $scan_cells}]
        set is_mux [string match *mux* $master]
        if {($pass eq "flop" && $is_flop) || ($pass eq "mux" && $is_mux) || ($pass eq "other" && !$is_flop && !$is_mux)} {
            lappend order $entry
        }
    }
}
set spare_of [dict create]
set out [open $results/eco_patch_cells.rpt w]
foreach entry $order {
    lassign $entry name master pins
    lassign [take_spare $name $master] spare distance
    dict set spare_of $name $spare
    lassign [center $spare] x y
    puts $out [format "%-36s %-18s %-40s %-20s %9.2f %9.2f  %7.2f um from its point" $name $master [$spare getName] \
        [[$spare getMaster] getName] [um $x] [um $y] [um $distance]]
}
close $out

global_route -start_incremental

# Connections: a spare's pins leave their ties for the plan's nets. The flip-flop's Q net stays
# the scan chain's link and takes the plan's name.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc hook {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$name in {1'b0 1'b1}} {
        if {[tie_kind $old] eq [expr {$name eq "1'b0" ? "lo" : "hi"}]} return
        error "eco_patch: [$inst getName]/$pin wants $name, which its group does not tie it to"
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    $iterm connect $net
    touch $net
}

foreach entry $order {
    lassign $entry name master pins
    set spare [dict get $spare_of $name]
    $spare setDoNotTouch 0
    if {$master in $scan_cells} {
        set link [[$spare findITerm Q] getNet]
        set q_name [dict get $pins Q]
        if {[$block findNet $q_name] ne "NULL"} {
            error "eco_patch: net $q_name exists ahead of its flip-flop"
        }
        $link rename $q_name
        touch $link
        dict unset pins Q
    }
    dict for {pin net} $pins {
        hook $spare $pin $net
    }
}
foreach move $plan_moves {
    lassign $move name pin net
    hook [$block findInst $name] $pin $net
}

# Every net of the patch has one driver. A tie left without loads keeps its net, so that every
# cell keeps a connection and no netlist view reads it as removed.
dict for {name net} $touched {
    set drivers [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
    incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
    if {$drivers != 1} {
        error "eco_patch: net $name has $drivers drivers after the patch"
    }
}

# Routes: the touched nets lose their wires and are routed again
set out [open $results/eco_patch_nets.txt w]
dict for {name net} $touched {
    puts $out $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $out
global_route -end_incremental
detailed_route -output_drc $results/eco_patch_drc.rpt -verbose 1
check_routed $results/eco_patch_drc.rpt

check_supplies
check_placement -verbose
puts "eco_patch: [dict size $spare_of] spares put to use, [llength $plan_moves] base pins moved, [dict size $touched] nets rerouted"
save_stage e1_patch
