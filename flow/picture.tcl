source flow/config.tcl
source flow/procs.tcl

# The placed stage unless a routed one is named, whose clock wires then join the shapes
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
set shapes_file $results/${stage}_shapes.txt
if {[info exists ::env(PICTURE_SHAPES)]} {
    set shapes_file $::env(PICTURE_SHAPES)
}
read_db $results/$stage.odb
set block [ord::get_db_block]

# Shapes for the picture, one a line: kind, group, box in microns
set out [open $shapes_file w]
proc box_line {kind group box} {
    format "%s %s %.2f %.2f %.2f %.2f" $kind $group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Cells of release 1.0's ECO revision, named eco_*
proc eco_cell {name} {
    string match eco_* $name
}

# The 12-beat hold's two flip-flops with whatever register suffix synthesis gave them. Revision 2
# and its speed grade hold them in their own RTL; the ECO revision wires spares instead.
proc hold_cell {name} {
    expr {[string match u_soft.buffer_high* $name] || [string match u_soft.trellis_hold* $name]}
}

# Spare cells: put to use where a logic spare drives a net or a flip-flop's D has left its tie
proc spare_state {inst} {
    if {![string match spare_* [$inst getName]]} {
        return ""
    }
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
        return spare
    }
    if {$master in $::scan_cells} {
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                    return spare
                }
            }
        }
        return used
    }
    expr {[[$inst getFirstOutput] getNet] eq "NULL" ? "spare" : "used"}
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]

# Registers and macros keep their instance path, which names their unit
proc unit_of_name {name} {
    set unit [lindex [split $name .] 0]
    if {[string match u_* $unit] || [string match g_* $unit]} {
        return $unit
    }
    return ""
}
set units [dict create]
set loads [dict create]
set cells {}
set eco_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[$master isBlock]} {
        puts $out [box_line macro $name [$inst getBBox]]
        dict set units $name [unit_of_name $name]
        continue
    }
    if {[$master getName] in $filler_cells} continue
    set spare [spare_state $inst]
    if {[hold_cell $name]} {
        puts $out [box_line hold $name [$inst getBBox]]
        continue
    }
    if {[eco_cell $name] || $spare eq "used"} {
        puts $out [box_line eco $name [$inst getBBox]]
        incr eco_cells
        continue
    }
    if {$spare eq "spare"} {
        puts $out [box_line spare $name [$inst getBBox]]
        continue
    }
    lappend cells $inst
    set unit [unit_of_name $name]
    if {$unit ne ""} {
        dict set units $name $unit
        continue
    }
    set names {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend names [plain_name [$load getInst]]
            }
        }
    }
    dict set loads $name $names
}

# Synthesis names its gates _N_ and the repairs name their buffers by purpose. Such a cell takes
# the unit that most of its loads have, found a level of logic per round from the registers back.
for {set round 0} {$round < 100 && [dict size $loads]} {incr round} {
    set found [dict create]
    dict for {name names} $loads {
        set votes [dict create]
        foreach load $names {
            if {[dict exists $units $load]} {
                dict incr votes [dict get $units $load]
            }
        }
        if {[dict size $votes]} {
            dict set found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {![dict size $found]} break
    dict for {name unit} $found {
        dict set units $name $unit
        dict unset loads $name
    }
}
foreach inst $cells {
    set name [plain_name $inst]
    set unit other
    if {[dict exists $units $name] && [dict get $units $name] ne ""} {
        set unit [dict get $units $name]
    }
    puts $out [box_line cell $unit [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [box_line pin [$bterm getName] $box]
        }
    }
}

# Clock nets of clk, the trunk with its delay cells and the branches
proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
set clock_nets {}
foreach net [$block getNets] {
    set driver [driver_name $net]
    if {[string match clock_trunk_* $driver] || [string match clock_pad_* $driver]} {
        lappend clock_nets trunk $net
    } elseif {[string match clock_branch_* $driver]} {
        lappend clock_nets branch $net
    }
}
if {[llength $clock_nets]} {
    lappend clock_nets trunk [[$block findBTerm clk] getNet]
}

# Clock wire segments, vias left out. A routed stage must show them.
set clock_segments 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach {group net} $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        puts $out [box_line wire $group $shape]
        incr clock_segments
    }
}
if {$stage ne "placed" && !$clock_segments} {
    error "picture: no clock wires in $stage"
}

# Straps only on a placed block, since over a routed one they hide the cells
if {![llength $clock_nets]} {
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in {Metal5 TopMetal1}} {
                    puts $out [box_line strap $layer $box]
                }
            }
        }
    }
}
close $out
puts "picture: $stage, [expr {[llength $clock_nets] / 2}] clock nets with $clock_segments wire segments, $eco_cells ECO cells"
