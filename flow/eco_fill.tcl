source flow/config.tcl
source flow/procs.tcl
source flow/eco_config.tcl
set_thread_count $thread_count

read_libraries
read_db $results/e2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The base's fill goes back wherever no new, moved or larger cell stands; the base's own cells
# sit where they sat, so only the changed ones are looked at
set base_cells [dict create]
set in [open $results/eco_base_cells.txt]
while {[gets $in line] >= 0} {
    dict set base_cells [lindex $line 0] [lrange $line 1 end]
}
close $in
set obstacles [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[dict exists $base_cells $name]
        && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu $row_height]} {
        dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped 0
set in [open $results/eco_base_fill.txt]
while {[gets $in line] >= 0} {
    lassign $line name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $obstacles $y]} {
        foreach span [dict get $obstacles $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $in
puts "eco_fill: $restored fill cells of the base back in place, $dropped left out"

# Plain fill cells only in the gaps that are left: the kit's decap cells break the Metal1 spacing
# rule beside wires
filler_placement -prefix eco_fill_ $filler_cells
connect_supplies
check_supplies
check_placement -verbose

save_stage e3_fill
write_verilog -remove_cells $filler_cells $results/final.v
