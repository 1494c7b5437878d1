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

# The base's timing in this flow's settings, the reference for the patch's
read_extracted_parasitics eco_base
report_scene_slacks $results/eco_base_slacks.rpt

# Fill comes out here and goes back in the fill stage wherever the new cells left it room; the
# fill stage also reads where every other cell stood
set fill [open $results/eco_base_fill.txt w]
set cells [open $results/eco_base_cells.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    puts [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $fill : $cells}] $entry
}
close $fill
close $cells
remove_fillers

global_route -start_incremental

# Logic patch
set new_cells {}
set new_flops {}
set beside [dict create]
set touched [dict create]
set ties 0

proc plan_net {name} {
    if {$name in {1'b0 1'b1}} {
        set master [expr {$name eq "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_[incr ::ties]]
        lappend ::new_cells $tie
        set net [odb::dbNet_create $::block eco_tie_net_$::ties]
        [$tie getFirstOutput] connect $net
        return $net
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc hook {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    set net [plan_net $name]
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc eco_flop {name master pins} {
    if {![dict exists $::scan_twins $master]} {
        error "eco_patch: new flip-flop $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $::block [$::db findMaster [dict get $::scan_twins $master]] $name]
    dict for {pin net} $pins {
        hook $inst $pin $net
    }
    lappend ::new_flops $inst
    lappend ::new_cells $inst
}

proc eco_cell {name master pins near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    dict for {pin net} $pins {
        hook $inst $pin $net
    }
    lappend ::new_cells $inst
    if {$near ne ""} {
        set neighbour [$::block findInst $near]
        if {$neighbour eq "NULL"} {
            error "eco_patch: the plan places $name beside $near, which the base lacks"
        }
        dict set ::beside $inst $neighbour
    }
}

proc eco_move {name pin net} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: the plan names $name, which the base lacks"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
    }
    $iterm disconnect
    hook $inst $pin $net
}

source $eco_plan

# Every new net has one driver
dict for {name net} $touched {
    set drivers [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
    incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
    if {$drivers != 1 && [llength [$net getITerms]]} {
        error "eco_patch: net $name has $drivers drivers after the patch"
    }
}

# Places: a cell that the plan puts beside a base cell goes there, every other new cell to the
# centre of the cells that it connects to, new ones included once they have a place. Wide nets
# (resets, scan enable) would pull everything to the die's middle.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_new_cells {} {
    set placed [dict create]
    for {set round 0} {$round < $::eco_placement_rounds} {incr round} {
        foreach inst $::new_cells {
            if {[dict exists $::beside $inst]} {
                $inst setLocation {*}[center [dict get $::beside $inst]]
                $inst setPlacementStatus PLACED
                dict set placed $inst 1
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::eco_wide_net} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ($round == 0 && $neighbour in $::new_cells)} continue
                    lassign [center $neighbour] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {!$count} continue
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    foreach inst $::new_cells {
        if {![dict exists $placed $inst]} {
            error "eco_patch: [$inst getName] connects to nothing with a place"
        }
    }
}
place_new_cells

# Clock: each new flip-flop joins the nearest leaf of its branch that has room, one new
# flip-flop a leaf; the cells move again with the leaf's sinks in view
proc leaves_below {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            lappend leaves {*}[leaves_below [[$inst getFirstOutput] getNet]]
        } else {
            incr sinks
        }
    }
    if {$sinks} {
        lappend leaves [list $net $sinks]
    }
    return $leaves
}

set taken {}
foreach flop $new_flops {
    set branch ""
    foreach {pattern name} $eco_clock_branches {
        if {[string match $pattern [plain_name $flop]]} {
            set branch $name
        }
    }
    set buffer [$block findInst clock_branch_$branch]
    if {$buffer eq "NULL"} {
        error "eco_patch: no clock branch for [plain_name $flop]"
    }
    lassign [center $flop] x y
    set best ""
    set nearest Inf
    foreach leaf [leaves_below [[$buffer getFirstOutput] getNet]] {
        lassign $leaf net sinks
        if {$sinks + 1 > $eco_leaf_limit || $net in $taken} continue
        lassign [center [[$net getFirstOutput] getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "eco_patch: no leaf of branch $branch has room for [plain_name $flop]"
    }
    lappend taken $best
    [$flop findITerm CLK] connect $best
    dict set touched [$best getName] $best
    puts [format "eco_patch: %s on leaf %s of branch %s, %d sinks before" [plain_name $flop] [$best getName] $branch \
        [expr {[llength [$best getITerms]] - 2}]]
}
place_new_cells

# Scan: each new flip-flop goes into the nearest link of a chain on its clock, ahead of that
# link's flip-flop, and takes that flip-flop's scan enable where it has room
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells && $inst ni $new_flops} {
        lappend scan_flops $inst
    }
}
foreach flop $new_flops {
    set clock [clock_port [$flop findITerm CLK]]
    lassign [center $flop] x y
    set ranked {}
    foreach inst $scan_flops {
        lassign [center $inst] other_x other_y
        lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
    set next ""
    foreach entry [lsort -integer -index 0 $ranked] {
        set inst [lindex $entry 1]
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [llength [$enable getITerms]] > $eco_scan_fanout_limit} continue
        if {[clock_port [$inst findITerm CLK]] ne $clock} continue
        set next $inst
        break
    }
    if {$next eq ""} {
        error "eco_patch: no scan flip-flop on $clock for [$flop getName]"
    }
    set link [$next findITerm SCD]
    set previous [$link getNet]
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    $link disconnect
    $link connect [[$flop findITerm Q] getNet]
    foreach net [list $previous [[$flop findITerm Q] getNet] [[$next findITerm SCE] getNet]] {
        dict set touched [$net getName] $net
    }
    lappend scan_flops $flop
    puts "eco_patch: [$flop getName] in the chain on $clock after [$previous getName], ahead of [$next getName]"
}

# Legal places: base cells stay locked, so only the new ones move
set statuses [dict create]
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set wanted [dict create]
foreach inst $new_cells {
    dict set wanted $inst [center $inst]
}
detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
set out [open $results/eco_patch_cells.rpt w]
foreach inst $new_cells {
    lassign [dict get $wanted $inst] x y
    lassign [center $inst] placed_x placed_y
    puts $out [format "%-44s %-18s %9.2f %9.2f  moved %6.2f um" [$inst getName] [[$inst getMaster] getName] \
        [um $placed_x] [um $placed_y] [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
close $out
puts "eco_patch: [llength $new_cells] cells added, [llength $new_flops] of them flip-flops"

# Routes: the touched nets lose their wires and are routed again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $results/eco_patch_drc.rpt -verbose 1
check_routed $results/eco_patch_drc.rpt

connect_supplies
check_supplies
check_placement -verbose
save_stage e1_patch
