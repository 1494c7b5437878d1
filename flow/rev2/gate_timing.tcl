# Worst slacks of one corner and mode at revision 2's clock gates, the SRAM inputs and the trellis
# loop, on sign-off's parasitics (GATE_SPEF) or the flow's own extraction
source flow/rev2/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
foreach lib [corner_libraries [dict get $analysis_corners $corner]] {
    read_liberty $lib
}
read_db $results/$final_stage.odb
set clock_tree_built 1
read_constraints $mode
if {[info exists ::env(GATE_SPEF)]} {
    read_spef $::env(GATE_SPEF)
} else {
    read_extracted_parasitics gate_timing_$mode $corner
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "gate_timing: no path for $side $args"
    }
    set path [lindex $paths 0]
    format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Every gate of the configuration must be in the netlist
set enables {}
foreach {branch name from leaf early} $clock_gate_branches {
    set pin [get_pins -quiet $name/GATE]
    if {![llength $pin]} {
        error "gate_timing: no gate $name"
    }
    lappend enables $pin
}
set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set loop_ends [get_pins -of_objects [get_cells {u_acs.metric* u_acs.partial_* u_acs.tail_*}] -filter "name == D"]
puts "GATES $corner $mode [llength $enables] gates"
puts "GATES $corner $mode gate_setup [worst max -to $enables]"
puts "GATES $corner $mode gate_hold [worst min -to $enables]"
puts "GATES $corner $mode macro_hold [worst min -to $macro_inputs]"
puts "GATES $corner $mode loop_setup [worst max -to $loop_ends]"
