source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

# The revision's final stage, its views' folder and a folder for scratch files. With
# HANDOFF_MODE set the session writes that mode's constraints, and nothing else.
if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
}
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]

# Constraints of one mode, as the timer holds them once the project's SDC is read with that mode
# on the routed block at the analysis corners. The SDC places the port budgets from the mean
# clock arrival, so the parasitics come first. The written file needs neither the mode variable
# nor the sign-off command's helper.
if {$mode ne ""} {
    read_libraries $analysis_corners
    read_db $results/$final_stage.odb
    foreach corner [dict keys $analysis_corners] {
        read_spef -corner $corner $handoff/${design}_$corner.spef
    }
    set clock_tree_built 1
    read_constraints $mode
    write_sdc -digits 6 $handoff/${design}_$mode.sdc

    # Worst slacks under the project's SDC, for the check that reads the written file back
    set out [open $work/sdc_${mode}_slacks.txt w]
    foreach corner [dict keys $analysis_corners] {
        foreach side {max min} {
            with_output_to_variable report { report_checks -path_delay $side -scenes $corner -format slack_only -digits 4 }
            puts $out "== $corner $side"
            puts $out [string trim $report]
        }
    }
    close $out
} else {
    read_libraries
    read_db $results/$final_stage.odb

    write_abstract_lef $handoff/$design.lef
    write_verilog -remove_cells $filler_cells $handoff/$design.v

    # Parasitics of the slow and fast corners, with the flow's resistances and as sign-off scales them
    restore_lef_resistances
    extract_parasitics -ext_model_file $rc_rules
    write_spef $work/$design.spef
    set in [open $work/$design.spef]
    set text [read $in]
    close $in
    file delete $work/$design.spef
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
        error "handoff_views: no *C_UNIT line in the extracted parasitics"
    }
    foreach corner $handoff_spef_corners {
        set out [open $handoff/${design}_$corner.spef w]
        puts -nonewline $out [string map [list $line "*C_UNIT [expr {$value * [dict get $capacitance_scale $corner]}] $unit"] $text]
        close $out
    }
}
