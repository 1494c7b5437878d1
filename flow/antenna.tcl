source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

set clock_tree_built 1
load_timed_stage 7_detailed_route

# Any net that the router left over the ratio gets bridges or diodes, then a route again
set violations [check_antennas -report_file $results/antenna_before.rpt]
if {$violations} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    connect_supplies
    detailed_route -output_drc $results/antenna_drc.rpt -verbose 1
    check_routed $results/antenna_drc.rpt
}
set violations [check_antennas -report_file $results/antenna.rpt]
if {$violations} {
    error "antenna: $violations nets over the antenna ratio"
}
puts "antenna: no net over the ratio"

connect_supplies
check_supplies
save_stage 8_antenna
