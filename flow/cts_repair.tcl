source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set clock_tree_built 1
load_timed_stage 5_1_clock_tree
estimate_parasitics -placement
report_worst_slack -max > $results/cts_before_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $results/cts_before_paths.rpt

# Setup first, then hold at every corner and mode
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

connect_supplies
check_supplies
check_constrained
check_placement -verbose

report_worst_slack -max > $results/cts_wns.rpt
report_worst_slack -min >> $results/cts_wns.rpt
report_tns > $results/cts_tns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_electrical.rpt
report_design_area > $results/cts_area.rpt

save_stage 5_2_cts_repair
