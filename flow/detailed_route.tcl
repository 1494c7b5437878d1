source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set clock_tree_built 1
load_timed_stage 6_global_route

detailed_route -output_drc $results/detailed_route_drc.rpt -verbose 1
check_routed $results/detailed_route_drc.rpt
check_antennas -report_file $results/detailed_route_antenna.rpt

connect_supplies
check_supplies
save_stage 7_detailed_route
