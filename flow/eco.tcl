source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set clock_tree_built 1
load_timed_stage 8_antenna
read_extracted_parasitics eco_before
report_scene_slacks $results/eco_before_slacks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_before_electrical.rpt

# One round on extracted parasitics: limits, setup, then hold at every corner and mode; moved and
# new cells are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $results/eco_antenna.rpt]
if {$violations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    connect_supplies
    detailed_route -output_drc $results/eco_drc.rpt -verbose 1
}
check_routed $results/eco_drc.rpt

connect_supplies
check_supplies
check_constrained
check_placement -verbose
save_stage 9_eco

# Reports on a fresh extraction, which comes after the save since it drops the router's patches
read_extracted_parasitics eco
report_scene_slacks $results/eco_slacks.rpt
report_tns > $results/eco_tns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $results/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_electrical.rpt
report_design_area > $results/eco_area.rpt
