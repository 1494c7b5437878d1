source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

if {[info exists ::env(FINAL_STAGE)]} {
    set final_stage $::env(FINAL_STAGE)
}
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# One corner a session: with several loaded, a model takes the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set library_corner [dict get $handoff_corners $corner]
foreach lib [corner_libraries $library_corner] {
    read_liberty $lib
}
read_db $results/$final_stage.odb

# The hand-off SDC without the driving cells, which name the slow library and would count the
# port's driver into every arc
set clock_tree_built 1
set sdc $work/timing_model.sdc
read_constraints

# The extraction's files go to the scratch folder, away from the revision's results
set results $work
read_extracted_parasitics handoff $corner

write_timing_model -library_name ${design}_$library_corner -cell_name $design $handoff/${design}_$library_corner.lib
