source flow/config.tcl
source flow/procs.tcl

read_db $results/placed.odb
set block [ord::get_db_block]

# Shapes for the picture, one a line: kind, group, box in microns
set out [open $results/placed_shapes.txt w]
proc box_line {kind group box} {
    format "%s %s %.2f %.2f %.2f %.2f" $kind $group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out [box_line macro [plain_name $inst] [$inst getBBox]]
        continue
    }
    set unit [lindex [split [plain_name $inst] .] 0]
    if {![string match u_* $unit] && ![string match g_* $unit]} {
        set unit other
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
close $out
