# The speed grade's layout shapes: revision 2's with its clock gates, then each SRAM branch buffer
# and the wires of the net that it drives to its SRAM's clock pins
source flow/rev2/picture.tcl
source flow/rev2_156/config.tcl

set out [open $shapes_file a]
set sram_shape [odb::dbShape]
set sram_shapes [odb::dbWireShapeItr]
set sram_segments 0
foreach {sram macro from tap} $clock_sram_branches {
    set inst [$block findInst clock_branch_sram_$sram]
    if {$inst eq "NULL"} {
        error "picture: no SRAM branch buffer clock_branch_sram_$sram"
    }
    puts $out [box_line sram_buffer sram_$sram [$inst getBBox]]
    set wire [[[$inst getFirstOutput] getNet] getWire]
    if {$wire eq "NULL"} {
        error "picture: the net of clock_branch_sram_$sram has no wires in $stage"
    }
    $sram_shapes begin $wire
    while {[$sram_shapes next $sram_shape]} {
        if {[$sram_shape isVia]} continue
        puts $out [box_line sram_wire sram_$sram $sram_shape]
        incr sram_segments
    }
}
close $out
puts "picture: [expr {[llength $clock_sram_branches] / 4}] SRAM branches with $sram_segments wire segments"
