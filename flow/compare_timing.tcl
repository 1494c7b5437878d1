# Worst slacks of one corner and mode of the final stage, on the flow's own extraction or, with
# COMPARE_SPEF naming it, on sign-off's parasitics, for the table of flow against sign-off
source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
foreach lib [corner_libraries [dict get $analysis_corners $corner]] {
    read_liberty $lib
}
read_db $results/$final_stage.odb
set clock_tree_built 1
read_constraints $mode
if {[info exists ::env(COMPARE_SPEF)]} {
    read_spef $::env(COMPARE_SPEF)
} else {
    read_extracted_parasitics compare_$mode $corner
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "compare_timing: no path for $side $args"
    }
    set path [lindex $paths 0]
    format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set loop_ends [get_pins -of_objects [get_cells {u_acs.metric* u_acs.partial_* u_acs.tail_*}] -filter "name == D"]
puts "COMPARE $corner $mode setup [worst max]"
puts "COMPARE $corner $mode hold [worst min]"
puts "COMPARE $corner $mode macro_hold [worst min -to $macro_inputs]"
puts "COMPARE $corner $mode macro_setup [worst max -to $macro_inputs]"
puts "COMPARE $corner $mode loop_setup [worst max -to $loop_ends]"
