source flow/config.tcl
source flow/procs.tcl
source flow/eco_config.tcl
set_thread_count $thread_count

read_libraries
read_db $results/e2_route.odb
set block [ord::get_db_block]

# The base's cells, fill included, stand as they stood: a metal-only change adds, moves, resizes
# and removes none of them
set base_cells [dict create]
set in [open $results/eco_base_cells.txt]
while {[gets $in line] >= 0} {
    dict set base_cells [lindex $line 0] [lrange $line 1 end]
}
close $in
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $base_cells $name]
        || [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
        lappend changed $name
    }
    dict unset base_cells $name
}
if {[llength $changed] || [dict size $base_cells]} {
    error "eco_fill: [llength $changed] cells new or changed ([lrange $changed 0 9]), [dict size $base_cells] gone"
}
puts "eco_fill: every cell of the base in its place, fill unchanged"

connect_supplies
check_supplies
check_placement -verbose

save_stage e3_fill
write_verilog -remove_cells $filler_cells $results/final.v
