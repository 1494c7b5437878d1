source flow/config.tcl
source flow/procs.tcl

read_db $results/placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Utilization and outline: the cells after scan insertion and repair, plus the macros
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$used >= $utilization - 0.02 && $used <= $utilization + 0.10}] \
    [format "%.3f of a %.0f x %.0f um core (planned %.2f, repair may add 0.10)" $used $core_width $core_height $utilization]
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect) <= 0.1}] [format "aspect %.2f (planned %.2f)" $ratio $aspect]

# The outline frozen at RTL freeze; FROZEN_CORE and FROZEN_DIE replace the figures for the check's own test
set die [$block getDieArea]
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set frozen_core [expr {[info exists ::env(FROZEN_CORE)] ? $::env(FROZEN_CORE) : $core_size}]
set frozen_die [expr {[info exists ::env(FROZEN_DIE)] ? $::env(FROZEN_DIE) : $die_size}]
lassign $frozen_core frozen_core_width frozen_core_height
lassign $frozen_die frozen_die_width frozen_die_height
verdict frozen_core [expr {abs($core_width - $frozen_core_width) < 0.001 && abs($core_height - $frozen_core_height) < 0.001}] \
    [format "core %.2f x %.2f um (frozen %.2f x %.2f)" $core_width $core_height $frozen_core_width $frozen_core_height]
verdict frozen_die [expr {abs($die_width - $frozen_die_width) < 0.001 && abs($die_height - $frozen_die_height) < 0.001}] \
    [format "die %.2f x %.2f um (frozen %.2f x %.2f)" $die_width $die_height $frozen_die_width $frozen_die_height]

# Macros: rows, columns, orientation, flush edges, the legal grid, fixed
set by_name {}
foreach inst [macros] {
    dict set by_name [plain_name $inst] $inst
}
set row_bottoms {}
set row_tops {}
set problems {}
dict for {row plan} $macro_rows {
    foreach side {west east} {
        set name [dict get $plan $side]
        if {![dict exists $by_name $name]} {
            lappend problems "$name missing"
            continue
        }
        set inst [dict get $by_name $name]
        set box [$inst getBBox]
        set x [expr {[um [$box xMin]] - $core_left}]
        set y [expr {[um [$box yMin]] - $core_bottom}]
        if {[$inst getOrient] ne [dict get $plan orient]} {
            lappend problems "$name is [$inst getOrient]"
        }
        if {![$inst isFixed]} {
            lappend problems "$name is not fixed"
        }
        if {abs($x / $site_width - round($x / $site_width)) > 1e-6 || abs($y / $row_height - round($y / $row_height)) > 1e-6} {
            lappend problems "$name is off the grid"
        }
        if {$side eq "east" && $core_right - [um [$box xMax]] >= $site_width} {
            lappend problems "$name is not flush east"
        }
        if {$side eq "west" && abs($x - $logic_column_width) > $site_width} {
            lappend problems "$name does not stand at the logic column"
        }
        if {$row eq "N1" && $core_top - [um [$box yMax]] >= $row_height} {
            lappend problems "$name is not flush north"
        }
        if {$row eq "S2" && $y >= $row_height} {
            lappend problems "$name is not flush south"
        }
        dict lappend row_bottoms $row [um [$box yMin]]
        dict lappend row_tops $row [um [$box yMax]]
    }
}
foreach {lower upper} {S2 S1 S1 N2 N2 N1} {
    if {[dict exists $row_tops $lower] && [dict exists $row_bottoms $upper]
        && [tcl::mathfunc::max {*}[dict get $row_tops $lower]] >= [tcl::mathfunc::min {*}[dict get $row_bottoms $upper]]} {
        lappend problems "row $lower is not south of row $upper"
    }
}
verdict macros [expr {![llength $problems] && [dict size $by_name] == 8}] \
    [expr {[llength $problems] ? [join $problems "; "] : "8 in four rows, pins to the channels, on the grid, fixed"}]

# Keep-outs: no cell within the halo of a macro
set halo [dbu $macro_halo]
set intruders {}
foreach inst [macros] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            lappend intruders "[plain_name $cell] at [plain_name $inst]"
        }
    }
}
verdict keep-outs [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lrange $intruders 0 2]" : "no cell within $macro_halo um of a macro"}]

# Pin sides
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top

set west_macro_right [tcl::mathfunc::max {*}[lmap row {N1 N2 S1 S2} { um [[[dict get $by_name [dict get $macro_rows $row west]] getBBox] xMax] }]]
set east_macro_left [expr {[um [[[dict get $by_name [dict get $macro_rows N1 east]] getBBox] xMin]]}]
set channel_n_bottom [um [[[dict get $by_name [dict get $macro_rows N2 west]] getBBox] yMax]]
set channel_n_top [um [[[dict get $by_name [dict get $macro_rows N1 west]] getBBox] yMin]]
set sides [list \
    $west_pins         left   $channel_n_bottom $channel_n_top \
    $east_pins         right  $channel_n_bottom $channel_n_top \
    $clock_corner_pins bottom $core_left [expr {$core_left + 40}] \
    $test_pins         bottom $core_left [expr {$core_left + $logic_column_width}] \
    $ahb_pins          bottom $west_macro_right $east_macro_left]
set misplaced {}
set checked 0
foreach {patterns edge from to} $sides {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        incr checked
        lassign [pin_place $bterm] layer x0 y0 x1 y1
        if {$layer eq ""} {
            lappend misplaced "$name (no single pin)"
            continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        switch $edge {
            left   { set ok [expr {$x0 == $die_left && $y >= $from && $y <= $to && $layer eq $pin_layer_horizontal}] }
            right  { set ok [expr {$x1 == $die_right && $y >= $from && $y <= $to && $layer eq $pin_layer_horizontal}] }
            bottom { set ok [expr {$y0 == $die_bottom && $x >= $from && $x <= $to && $layer eq $pin_layer_vertical}] }
        }
        if {!$ok} {
            lappend misplaced "$name ($layer $x $y)"
        }
    }
}
set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
verdict pin-sides [expr {![llength $misplaced] && $checked == $ports}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their side, such as [lrange $misplaced 0 3]" : "$checked of $ports ports on their planned edge"}]

# Scan chains, traced from scan_in through buffers to scan_out
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}

# The next step of a chain from a net, through repeaters: {flop INST}, {out PORT} or {}
proc next_hop {net port} {
    set pending [list $net]
    for {set step 0} {$step < 64 && [llength $pending]} {incr step} {
        set following {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list out $bterm]
                }
            }
            foreach iterm [loads $net] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
                if {[is_repeater [$iterm getInst]]} {
                    lappend following [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
        }
        set pending $following
    }
    return {}
}
set scan_flops {}
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_cells} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_report {}
set chain_problems {}
dict for {id clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$id\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set reached_out 0
    while {1} {
        lassign [next_hop $net "scan_out\[$id\]"] kind object
        if {$kind eq "out"} {
            set reached_out 1
            break
        }
        if {$kind ne "flop"} break
        if {[dict get $scan_flops [$object getName]]} {
            lappend chain_problems "chain $id meets [plain_name $object] twice"
            break
        }
        dict set scan_flops [$object getName] 1
        dict set clocks [clock_port [$object findITerm CLK]] 1
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {!$reached_out} {
        lappend chain_problems "chain $id does not reach scan_out\[$id\]"
    }
    if {[dict keys $clocks] ne [list $clock]} {
        lappend chain_problems "chain $id holds flip-flops of [dict keys $clocks], planned $clock"
    }
    if {$last ne "" && [first_stage $last]} {
        lappend chain_problems "chain $id ends on the synchronizer stage [plain_name $last]"
    }
    lappend chain_report "$id:$clock:$length"
}
set unchained [llength [dict filter $scan_flops value 0]]
if {$unchained} {
    lappend chain_problems "$unchained scan flip-flops on no chain"
}
set plain [llength [lmap inst $cells { if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue; set inst }]]
if {$plain} {
    lappend chain_problems "$plain flip-flops without scan"
}
set synchronizers [llength [lmap inst $cells { if {![first_stage $inst]} continue; set inst }]]
if {!$synchronizers} {
    lappend chain_problems "no synchronizer first stage matches $synchronizer_first_stages"
}
verdict scan-chains [expr {![llength $chain_problems] && [dict size $scan_chains] == 8}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] "; "] : "8 chains (id:clock:length [join $chain_report { }]), [dict size $scan_flops] flip-flops, $synchronizers first stages none at an end"}]

# Scan enable: a buffer tree from the port to every SCE pin and the clock gate
set enable_loads 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout [llength [loads $net]]
    set widest [expr {max($widest, $fanout)}]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_loads
        }
    }
}
set enables [llength [lmap inst $cells { if {[$inst findITerm SCE] eq "NULL"} continue; set inst }]]
verdict scan-enable [expr {$enable_loads == $enables && $widest <= 8}] \
    "$enable_loads of $enables SCE pins on the tree from scan_en, widest fan-out $widest (limit 8)"

# Routing layers: signals on Metal1 to Metal5, the grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            dict set grid_layers [[$box getTechLayer] getName] 1
        }
    }
}
set signal_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set signal_pin_layers [[$box getTechLayer] getName] [$bterm getSigType]
        }
    }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set ok [expr {$lowest in $allowed && $highest in $allowed
    && [lsort [dict keys $grid_layers]] eq [lsort {Metal1 Metal5 TopMetal1}]
    && ![dict exists $signal_pin_layers TopMetal2]}]
dict for {layer kind} $signal_pin_layers {
    if {$kind eq "SIGNAL" && $layer ni $allowed} {
        set ok 0
    }
}
verdict routing-layers $ok "signals $lowest to $highest, grid on [lsort [dict keys $grid_layers]], pins on [lsort [dict keys $signal_pin_layers]]"

# Cell ceiling of the specification (section Size). Test runs may tighten the limits.
set cell_ceiling 62000
foreach name {spare_read_distance spare_tie_fanout cell_ceiling} {
    if {[info exists ::env([string toupper $name])]} {
        set $name $::env([string toupper $name])
    }
}

# Spare cells by group: spare_<group>_<cell>_<index> and the group's ties spare_<group>_tie{lo,hi}<index>
set spare_groups [dict create]
set spare_points [dict create]
set spare_problems {}
set spare_cells 0
set tie_cells 0
set spare_area 0.0
foreach inst $cells {
    set name [plain_name $inst]
    if {![string match spare_* $name]} continue
    set group ""
    if {[regexp {^spare_(reserve_(\d+)_(\d+))_} $name -> group column row]} {
        set x [expr {[lindex $spare_reserve_offset 0] + $column * [lindex $spare_reserve_pitch 0]}]
        set y [expr {[lindex $spare_reserve_offset 1] + $row * [lindex $spare_reserve_pitch 1]}]
        dict set spare_points $group [list reserve $x $y]
    } else {
        foreach {known mix x y} $spare_known_groups {
            if {[string match spare_${known}_* $name] && [string length $known] > [string length $group]} {
                set group $known
                dict set spare_points $group [list $mix $x $y]
            }
        }
    }
    if {$group eq ""} {
        lappend spare_problems "$name in no planned group"
        continue
    }
    dict lappend spare_groups $group $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} {
        incr tie_cells
    } else {
        incr spare_cells
    }
}

# Rows by their bottom edge
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}

# A group's cells stand within reach of its point: spares.tcl centres each line of at most
# spare_row_width on the point, snapped to a site, in the nearest free row whose centre lies
# within 40 um of the point in y, and never moves a line sideways
set reach_x [expr {$spare_row_width / 2 + $site_width}]
set reach_y 40.0
set known_found 0
set reserve_found 0
lassign $spare_trellis_region trellis_left trellis_bottom trellis_right trellis_top
dict for {group members} $spare_groups {
    lassign [dict get $spare_points $group] mix point_x point_y
    set set_name [expr {$mix eq "reserve" ? "reserve" : "known"}]
    if {$set_name ni $spare_sets} {
        lappend spare_problems "$group of the $set_name set, which this level does not take"
    }
    if {$set_name eq "known"} {
        incr known_found
    } else {
        incr reserve_found
        regexp {_(\d+)_(\d+)$} $group -> column row
        if {$point_x > $trellis_left && $point_x < $trellis_right && $point_y > $trellis_bottom && $point_y < $trellis_top
            && ($column + $row) % 2} {
            lappend spare_problems "$group at a point that the trellis region leaves out"
        }
    }

    # Mix
    set kinds [dict create]
    foreach inst $members {
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {[regexp "^spare_${group}_tie(lo|hi)\\d+\$" $name -> level]} {
            if {$master ne "sg13g2_tie$level"} {
                lappend spare_problems "$name is a $master"
            }
            continue
        }
        if {![regexp "^spare_${group}_(.+)_\\d+\$" $name -> kind] || "sg13g2_$kind" ne $master} {
            lappend spare_problems "$name is a $master"
        }
        dict incr kinds $master
    }
    set planned [dict create {*}[dict get $spare_mixes $mix]]
    if {[lsort -stride 2 [dict get $kinds]] ne [lsort -stride 2 [dict get $planned]]} {
        lappend spare_problems "$group holds [dict get $kinds], planned $mix"
    }

    # Status, row, site and reach
    foreach inst $members {
        set name [plain_name $inst]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend spare_problems "$name is [$inst getPlacementStatus]"
        }
        set on_row 0
        if {[dict exists $row_segments [$box yMin]]} {
            foreach segment [dict get $row_segments [$box yMin]] {
                lassign $segment left right pitch orient
                if {[$box xMin] >= $left && [$box xMax] <= $right && ([$box xMin] - $left) % $pitch == 0
                    && [$inst getOrient] eq $orient} {
                    set on_row 1
                }
            }
        }
        if {!$on_row} {
            lappend spare_problems "$name off the rows and sites at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
        }
        set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        if {[um [$box xMin]] < $point_x - $reach_x || [um [$box xMax]] > $point_x + $reach_x
            || abs($centre_y - $point_y) > $reach_y + 1e-6} {
            lappend spare_problems [format "%s at (%.2f, %.2f), away from its point (%.0f, %.0f)" \
                $name [um [$box xMin]] [um [$box yMin]] $point_x $point_y]
        }
    }
}
if {"known" in $spare_sets} {
    foreach {group mix x y} $spare_known_groups {
        if {![dict exists $spare_groups $group]} {
            lappend spare_problems "$group missing"
        }
    }
}
if {"reserve" in $spare_sets && !$reserve_found} {
    lappend spare_problems "no reserve group"
}
set found {}
if {"known" in $spare_sets} {
    lappend found "$known_found known groups as planned"
}
if {"reserve" in $spare_sets} {
    lappend found "$reserve_found reserve groups with the reserve mix"
}
verdict spare-groups [expr {![llength $spare_problems]}] [expr {[llength $spare_problems]
    ? "[join [lrange $spare_problems 0 3] {; }] ([llength $spare_problems] in all)"
    : "[join $found {, }], all [expr {$spare_cells + $tie_cells}] cells FIRM on rows and sites, within $reach_x um in x and $reach_y um in y of their points"}]

# Ties: inputs on tie nets of their own group, outputs open but a flip-flop's Q, which the chain takes
set tie_problems {}
set tied_inputs 0
set open_outputs 0
set tie_nets [dict create]
dict for {group members} $spare_groups {
    foreach inst $members {
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie(lo|hi)$} $master]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$master in $scan_cells && $pin eq "Q"} continue
                if {$net ne "NULL"} {
                    lappend tie_problems "$name/$pin drives [$net getName]"
                } else {
                    incr open_outputs
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend tie_problems "$name/$pin open"
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [plain_name [$other getInst]]
                }
            }

            # A flip-flop's clock, scan enable and scan input come from the clock, the enable tree and the chain
            if {$master in $scan_cells && $pin in {CLK SCE SCD}} {
                if {[string match spare_*_tie* $driver]} {
                    lappend tie_problems "$name/$pin tied"
                } elseif {$pin ne "SCD" && [clock_port $iterm] ne [dict get {CLK clk SCE scan_en} $pin]} {
                    lappend tie_problems "$name/$pin not on [dict get {CLK clk SCE scan_en} $pin]"
                }
                continue
            }
            set level [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
            if {![regexp "^spare_${group}_tie$level\\d+\$" $driver]} {
                lappend tie_problems "$name/$pin on [$net getName], not a tie$level of $group"
                continue
            }
            incr tied_inputs
            dict set tie_nets [$net getName] 1
        }
    }
}
set widest_tie 0
dict for {group members} $spare_groups {
    foreach inst $members {
        if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} {
            lappend tie_problems "[plain_name $inst] drives nothing"
            continue
        }
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr fanout
            if {![string match spare_${group}_* [plain_name [$iterm getInst]]]} {
                lappend tie_problems "[$net getName] reaches [plain_name [$iterm getInst]] outside $group"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend tie_problems "[$net getName] reaches a port"
        }
        set widest_tie [expr {max($widest_tie, $fanout)}]
        if {$fanout > $spare_tie_fanout} {
            lappend tie_problems "[$net getName] holds $fanout loads"
        }
    }
}
verdict spare-ties [expr {![llength $tie_problems] && ($tied_inputs > 0 || ![llength $spare_sets])}] [expr {[llength $tie_problems]
    ? "[join [lrange $tie_problems 0 3] {; }] ([llength $tie_problems] in all)"
    : "$tied_inputs inputs on [dict size $tie_nets] tie nets of their own groups, widest $widest_tie loads (limit $spare_tie_fanout), $open_outputs outputs open"}]

# Read bits to free spare multiplexers, by Manhattan distance from the pin to the cell's centre (DR-27)
if {"known" in $spare_sets} {
    set read_problems {}
    set read_bits 0
    set worst 0.0
    set worst_pin ""
    set edge_groups {}
    foreach {bank macro} {bank0 u_sbuf0.u_macro bank1 u_sbuf1.u_macro} {
        set muxes {}
        set centres [dict create]
        dict for {group members} $spare_groups {
            if {![string match ${bank}_* $group]} continue
            foreach inst $members {
                set box [$inst getBBox]
                set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
                set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
                dict lappend centres $group [list $x $y]
                if {[[$inst getMaster] getName] eq "sg13g2_mux2_1" && [[$inst findITerm X] getNet] eq "NULL"} {
                    lappend muxes [list $x $y]
                }
            }
        }
        set inst [macro_named $macro]
        set pins_y {}
        set far_bits {}
        foreach iterm [$inst getITerms] {
            if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
            incr read_bits
            set box [$iterm getBBox]
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            lappend pins_y $y
            set nearest Inf
            foreach mux $muxes {
                lassign $mux mux_x mux_y
                set nearest [expr {min($nearest, abs($mux_x - $x) + abs($mux_y - $y))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_pin "$macro/B_DOUT\[$bit\]"
            }
            if {$nearest > $spare_read_distance} {
                lappend far_bits $bit
            }
        }
        if {![llength $pins_y]} {
            lappend read_problems "$macro has no read bit in use"
            continue
        }

        # Bits too far, as ranges
        set ranges {}
        foreach bit [lsort -integer $far_bits] {
            if {[llength $ranges] && $bit == [lindex $ranges end 1] + 1} {
                lset ranges end 1 $bit
            } else {
                lappend ranges [list $bit $bit]
            }
        }
        if {[llength $ranges]} {
            lappend read_problems "$macro bits [join [lmap range $ranges { join [lsort -unique -integer $range] - }] { }] over [format %.0f $spare_read_distance] um"
        }

        # Groups along the read-pin edge: centre within the read distance of the pins' row, between the macro's ends
        set edge [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
        set macro_box [$inst getBBox]
        set along 0
        dict for {group points} $centres {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            if {abs($y - $edge) <= $spare_read_distance && $x >= [um [$macro_box xMin]] && $x <= [um [$macro_box xMax]]} {
                incr along
            }
        }
        if {$along < 4} {
            lappend read_problems "$bank has $along groups along the edge of $macro"
        }
        lappend edge_groups "$bank $along"
    }
    verdict spare-read-distance [expr {![llength $read_problems]}] [format "%d read bits, worst %.1f um at %s (limit %.0f), groups along the edge %s%s" \
        $read_bits $worst $worst_pin $spare_read_distance [join $edge_groups ", "] \
        [expr {[llength $read_problems] ? "; [join $read_problems {; }]" : ""}]]
} else {
    puts [format "%-4s %-22s %s" SKIP spare-read-distance "no known change in the sets of this level ($spare_sets)"]
}

# Share of the synthesized size, against the specification's ceiling
set synthesized ""
set synthesized_area ""
if {[file exists $results/synth_summary.txt]} {
    set in [open $results/synth_summary.txt]
    set summary [read $in]
    close $in
    regexp {^cells\s+(\d+)\n} $summary -> synthesized
    regexp -line {^standard cell area um2\s+([0-9.]+)$} $summary -> synthesized_area
}
if {$synthesized eq "" || $synthesized_area eq ""} {
    verdict spare-count 0 "no cell count or area in $results/synth_summary.txt"
} else {
    verdict spare-count [expr {$synthesized <= $cell_ceiling}] [format \
        "%d synthesized cells (ceiling %d); spares %d cells and %d ties, %.1f%% of the count, %.0f um2, %.1f%% of %.0f um2; %d with spares" \
        $synthesized $cell_ceiling $spare_cells $tie_cells [expr {100.0 * ($spare_cells + $tie_cells) / $synthesized}] \
        $spare_area [expr {100.0 * $spare_area / $synthesized_area}] $synthesized_area [expr {$synthesized + $spare_cells + $tie_cells}]]
}

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
