source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set clock_tree_built 1
load_timed_stage 5_2_cts_repair

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $results/global_route_before_wns.rpt
report_worst_slack -min >> $results/global_route_before_wns.rpt

# Repairs on the routes' parasitics; moved and new cells are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing

connect_supplies
check_supplies
check_constrained
check_placement -verbose

report_worst_slack -max > $results/global_route_wns.rpt
report_worst_slack -min >> $results/global_route_wns.rpt
report_tns > $results/global_route_tns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $results/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/global_route_electrical.rpt
report_design_area > $results/global_route_area.rpt

save_stage 6_global_route
