# The compact level's global placement: the block's (flow/global_place.tcl), with placement
# regions for the trellis side and the estimator side before the first placement.
source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

load_stage 3_1_spares
set block [ord::get_db_block]

# The flip-flops that take the sample inputs straight from their pins stay in the west logic
# column, beside channel N, so that the 3.1 ns outside leave the register its whole period
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set channel_bottom [expr {[[[macro_named [dict get $macro_rows N2 west]] getBBox] yMax] + $halo}]
set channel_top [expr {[[[macro_named [dict get $macro_rows N1 west]] getBBox] yMin] - $halo}]
set region [odb::dbRegion_create $block s_axis_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $channel_bottom \
    [expr {[$core xMin] + [dbu $logic_column_width] - $halo}] $channel_top
set fenced 0
foreach bterm [$block getBTerms] {
    if {![string match s_axis_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_cells} {
            $region addInst [$iterm getInst]
            incr fenced
        }
    }
}
puts "global_place: $fenced sample input flip-flops in the west logic column"

# Read registers of the sample banks in a band along each bank's read-pin edge, where the known
# change's spare multiplexers stand
foreach name [expr {"known" in $spare_sets ? $read_register_banks : {}}] {
    set macro [macro_named $name]
    set box [$macro getBBox]
    set registers {}
    set pin_y 0
    foreach iterm [$macro getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_y [[$iterm getBBox] yMin]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_cells} {
                lappend registers [$load getInst]
            }
        }
    }
    if {![llength $registers]} {
        error "global_place: no read registers at $name"
    }
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
        set top [expr {[$box yMin] - $halo}]
        set bottom [expr {$top - [dbu $read_register_band]}]
    } else {
        set bottom [expr {[$box yMax] + $halo}]
        set top [expr {$bottom + [dbu $read_register_band]}]
    }
    set region [odb::dbRegion_create $block read_registers_[string map {. _} $name]]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
    foreach inst $registers {
        $region addInst $inst
    }
    puts "global_place: [llength $registers] read registers of $name in a band of $read_register_band um along its pins"
}

# The compact level's placement regions (run records, floorplan attempts): the trellis side in
# channel N, the spine beside rows N1 and N2 and the band's east part; the estimator side in
# channel S, the spine beside rows S1 and S2, the band's west part and the west column below
# channel N. Registers and clock gates join by unit; a combinational cell joins the region that
# every one of its assigned loads lies in, found backwards from the registers; the rest join the
# side of most of their neighbours. The regions hold for the first placement only (see below).
proc macro_box {row side} {
    set box [[macro_named [dict get $::macro_rows $row $side]] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set column_x [expr {[$core xMin] + [dbu $logic_column_width]}]
lassign [macro_box S1 west] - - spine_x1 -
set n2_top [lindex [macro_box N2 west] 3]
lassign [macro_box N1 west] - n1_bottom - -
lassign [macro_box N1 east] spine_x2 - - -
lassign [macro_box S1 west] - s1_bottom - s1_top
lassign [macro_box S2 west] - - - s2_top
set n2_bottom [lindex [macro_box N2 west] 1]
set band_split [expr {$spine_x1 + [dbu $compact_band_split]}]
set region_boxes [dict create \
    trellis_side [list \
        [list $column_x $n2_top [$core xMax] $n1_bottom] \
        [list $spine_x1 $n1_bottom $spine_x2 [$core yMax]] \
        [list $spine_x1 $n2_bottom $spine_x2 $n2_top] \
        [list $band_split $s1_top [$core xMax] $n2_bottom]] \
    estimator_side [list \
        [list $column_x $s2_top [$core xMax] $s1_bottom] \
        [list $spine_x1 [$core yMin] $spine_x2 $s2_top] \
        [list $spine_x1 $s1_bottom $spine_x2 $s1_top] \
        [list $column_x $s1_top $band_split $n2_bottom] \
        [list [$core xMin] [$core yMin] $column_x $n2_bottom]]]
set members [dict create]
foreach {side patterns} $compact_region_units {
    set region [odb::dbRegion_create $block $side]
    $region setRegionType INCLUSIVE
    foreach box [dict get $region_boxes $side] {
        odb::dbBox_create $region {*}$box
    }
    dict set regions $side $region
}
set region_of [dict create]
set sequential_masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [$inst getRegion] ne "NULL"} continue
    set name [plain_name $inst]
    if {[string match spare_* $name]} continue
    if {[regexp {_(s?df|dl|slgcp|lgcp)} $master]} {
        foreach {side patterns} $compact_region_units {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    dict set region_of $inst $side
                }
            }
        }
        dict set sequential_masters $inst 1
    }
}
set assigned [dict size $region_of]
for {set pass 0} {$pass < $compact_region_depth} {incr pass} {
    set added {}
    foreach inst [$block getInsts] {
        if {[dict exists $region_of $inst] || [dict exists $sequential_masters $inst]} continue
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [$inst getRegion] ne "NULL"} continue
        if {[[$inst getMaster] isBlock] || [string match spare_* [plain_name $inst]]} continue
        set sides {}
        set free 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set other [$load getInst]
                if {[dict exists $region_of $other]} {
                    dict set sides [dict get $region_of $other] 1
                } else {
                    set free 1
                }
            }
        }
        if {[dict size $sides] == 1} {
            lappend added $inst [dict keys $sides]
        }
    }
    if {![llength $added]} break
    foreach {inst side} $added {
        dict set region_of $inst $side
    }
}
# Every other movable cell joins the side of most of the cells it connects to, and what is still
# free joins the trellis side: a cell left out of both regions would be pushed into what they
# leave, the west column, far from its logic
set walked [dict size $region_of]
for {set pass 0} {$pass < $compact_region_depth} {incr pass} {
    set added {}
    foreach inst [$block getInsts] {
        if {[dict exists $region_of $inst]} continue
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [$inst getRegion] ne "NULL"} continue
        if {[[$inst getMaster] isBlock] || [string match spare_* [plain_name $inst]]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [dict exists $region_of $cell]} {
                    dict incr votes [dict get $region_of $cell]
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            lappend added $inst $best
        }
    }
    if {![llength $added]} break
    foreach {inst side} $added {
        dict set region_of $inst $side
    }
}
set voted [expr {[dict size $region_of] - $walked}]
set defaulted 0
foreach inst [$block getInsts] {
    if {[dict exists $region_of $inst]} continue
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [$inst getRegion] ne "NULL"} continue
    if {[[$inst getMaster] isBlock] || [string match spare_* [plain_name $inst]]} continue
    dict set region_of $inst trellis_side
    incr defaulted
}
puts "global_place: $voted cells by their neighbours' side, $defaulted more to the trellis side"

set counts [dict create]
dict for {inst side} $region_of {
    [dict get $regions $side] addInst $inst
    dict incr counts $side
}
puts "global_place: $assigned registers and gates by unit, [expr {$walked - $assigned}] more cells backwards from them; by region: $counts"

# A first placement by wire length alone gives the flip-flops the places that the chains follow
global_placement -density $place_density -skip_io

# The regions steer the first placement only. The detailed placer keeps a region's rows for its
# members alone, and the repairs' and the clock tree's buffers join no region, so the two sides'
# regions go once their cells stand; later placements start from these places.
dict for {side region} $regions {
    odb::dbRegion_destroy $region
}
puts "global_place: regions [dict keys $regions] removed after the first placement"

save_stage 4_1_global_place
