source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set handoff $::env(HANDOFF_DIR)
read_libraries
read_db $results/$final_stage.odb

write_abstract_lef $handoff/$design.lef
write_verilog -remove_cells $filler_cells $handoff/$design.v

# Parasitics of the slow and fast corners, as sign-off scales them
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff/$design.spef
set in [open $handoff/$design.spef]
set text [read $in]
close $in
file delete $handoff/$design.spef
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
    error "handoff_views: no *C_UNIT line in the extracted parasitics"
}
foreach corner $handoff_spef_corners {
    set out [open $handoff/${design}_$corner.spef w]
    puts -nonewline $out [string map [list $line "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"] $text]
    close $out
}
