source flow/config.tcl
source flow/procs.tcl
source flow/eco_config.tcl
set_thread_count $thread_count

set clock_tree_built 1
load_timed_stage e1_patch
set block [ord::get_db_block]
read_extracted_parasitics eco_patch
report_scene_slacks $results/eco_patch_slacks.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $results/eco_patch_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/eco_patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_patch_electrical.rpt

# Repair stays on the patch: every cell and net of the base that shares no net with a new cell
# is held, so that repair cannot reach into the base, whose timing is the base flow's own
set base_cells [dict create]
set in [open $results/eco_base_cells.txt]
while {[gets $in line] >= 0} {
    dict set base_cells [lindex $line 0] 1
}
close $in
set free [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    dict set free $inst 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set free $net 1
        foreach other [$net getITerms] {
            dict set free [$other getInst] 1
        }
    }
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[dict exists $free $object] || [$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
}
puts "eco_route: [dict size $free] cells and nets free for repair, [llength $held] held"

# Cells as the patch left them, to lock the ones that repair does not touch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# One round on extracted parasitics, as the base's ECO stage does it
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
foreach object $held {
    $object setDoNotTouch 0
}

set statuses [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        dict set statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco_route: repair added or resized [llength $changed] cells"
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
check_routed $results/eco_route_drc.rpt

# Rerouted nets can break the antenna rule again, so check and repair until none is left
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $results/eco_route_antenna.rpt]
    if {!$violations} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement -max_displacement $eco_max_displacement
    connect_supplies
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
    check_routed $results/eco_route_drc.rpt
}
if {$violations} {
    error "eco_route: $violations nets over the antenna ratio after three repairs"
}

connect_supplies
check_supplies
check_constrained
check_placement -verbose
save_stage e2_route

# Reports on a fresh extraction, after the save since it drops the router's patches
read_extracted_parasitics eco_route
report_scene_slacks $results/eco_route_slacks.rpt
report_tns > $results/eco_route_tns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $results/eco_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/eco_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_route_electrical.rpt
report_design_area > $results/eco_route_area.rpt
