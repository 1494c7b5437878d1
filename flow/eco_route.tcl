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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc family {master} {
    regsub {_\d+$} [string range $master 7 end] {} kind
    return $kind
}

# Free spares by kind, as the patch left them
proc free_spares {} {
    set pool [dict create]
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tielo sg13g2_tiehi} || $master in $::scan_cells} continue
        if {[[$inst getFirstOutput] getNet] ne "NULL"} continue
        dict lappend pool [family $master] $inst
    }
    return $pool
}

# Nets that repair may buffer: those of the patch and the nets beside them
set patch_nets [dict create]
set in [open $results/eco_patch_nets.txt]
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set patch_nets $name $net
    }
}
close $in

set touched [dict create]
set used {}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    # Every cell is held, so that repair can only buffer, and every net but the patch's
    set held {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[$object isDoNotTouch]} continue
        if {[string match *dbNet* $object] && ([dict exists $patch_nets [$object getName]] || [$object isSpecial])} continue
        $object setDoNotTouch 1
        lappend held $object
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer -skip_last_gasp
    repair_timing -hold -hold_margin $eco_hold_margin
    foreach object $held {
        $object setDoNotTouch 0
    }

    # Each new cell gives way to the nearest free spare of its kind, on the same nets
    set pool [free_spares]
    set new_cells [lmap inst [$block getInsts] { if {[dict exists $before [$inst getName]]} continue; set inst }]
    foreach inst $new_cells {
        set kind [family [[$inst getMaster] getName]]
        if {![dict exists $eco_repair_kinds $kind]} {
            error "eco_route: repair added [$inst getName], a [[$inst getMaster] getName], which no spare kind serves"
        }
        lassign [center $inst] x y
        set best ""
        set nearest Inf
        foreach spare_kind [dict get $eco_repair_kinds $kind] {
            if {![dict exists $pool $spare_kind]} continue
            foreach spare [dict get $pool $spare_kind] {
                lassign [center $spare] spare_x spare_y
                set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $spare
                    set best_kind $spare_kind
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            error "eco_route: no free spare for [$inst getName] ([[$inst getMaster] getName])"
        }
        dict set pool $best_kind [lsearch -all -inline -not -exact [dict get $pool $best_kind] $best]
        $best setDoNotTouch 0
        set spare_output [[$best getFirstOutput] getMTerm]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            $iterm disconnect
            if {[$iterm isOutputSignal]} {
                set target [$best getFirstOutput]
            } else {
                set target [$best getFirstInput]
                set tie [$target getNet]
                if {$tie ne "NULL"} {
                    $tie setDoNotTouch 0
                    $target disconnect
                    dict set touched [$tie getName] $tie
                }
            }
            $target connect $net
            dict set touched [$net getName] $net
            dict set patch_nets [$net getName] $net
        }
        lappend used [list round $round [$inst getName] [[$inst getMaster] getName] [$best getName] [um $nearest]]
        odb::dbInst_destroy $inst
    }
    puts "eco_route: round $round, [llength $new_cells] repair cells taken by spares"

    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
    check_routed $results/eco_route_drc.rpt
    if {![llength $new_cells]} break
    if {$round < $eco_repair_rounds} {
        read_extracted_parasitics eco_route
    }
}
set out [open $results/eco_route_spares.rpt w]
foreach entry $used {
    puts $out $entry
}
close $out

# Rerouted nets can break the antenna rule again: repair by metal bridges, since a diode is a cell
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $results/eco_route_antenna.rpt]
    if {!$violations} break
    repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
    check_routed $results/eco_route_drc.rpt
}
if {$violations} {
    error "eco_route: $violations nets over the antenna ratio after three repairs"
}

set out [open $results/eco_route_nets.txt w]
foreach name [lsort -unique [concat [dict keys $patch_nets] [dict keys $touched]]] {
    puts $out $name
}
close $out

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
