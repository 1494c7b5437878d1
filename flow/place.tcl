source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

load_stage 4_2_scan_stitch
set block [ord::get_db_block]
set macro_places [concat {*}[lmap inst [macros] { list $inst [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin] }]]

# Port buffers; the test controls stand under case analysis, which buffer_ports passes over
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port -net_name ${port}_port
}

# Timing-driven placement from the first one's places
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Slew, load and fan-out, the scan enable's tree included
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement

# The placed design holds to the flow's rules
connect_supplies
check_supplies
check_constrained
check_placement -verbose
foreach {inst orient x y} $macro_places {
    if {[$inst getOrient] ne $orient || [[$inst getBBox] xMin] != $x || [[$inst getBBox] yMin] != $y || ![$inst isFixed]} {
        error "place: macro [plain_name $inst] moved"
    }
}

# Timing
report_worst_slack -max > $results/place_wns.rpt
report_tns > $results/place_tns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $results/place_paths.rpt
report_checks -path_delay max -from [get_pins {u_bmu.*/CLK u_acs.*/CLK}] -to [get_pins {u_bmu.*/D u_acs.*/D}] \
    -group_path_count 3 -format full_clock_expanded > $results/place_trellis.rpt
set sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
report_checks -path_delay max -from $sram -group_path_count 5 -format full_clock_expanded > $results/place_sram_read.rpt
report_checks -path_delay max -to $sram -group_path_count 5 -format full_clock_expanded > $results/place_sram_inputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt
report_design_area > $results/place_area.rpt

save_stage placed
write_verilog $results/placed.v
