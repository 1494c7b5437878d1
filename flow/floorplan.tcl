source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

# Netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $results/synth.v
link_design $design
read_constraints
check_constrained

# Buffers from synthesis were chosen before the cells had places; placement and repair choose anew
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]

# Outline: cells after the scan swap plus macros, at the planned utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

proc on_grid {value pitch {direction down}} {
    if {$direction eq "up"} {
        return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
    }
    expr {$pitch * floor($value / $pitch + 1e-6)}
}

set macro_width 0.0
set heights {}
foreach inst [macros] {
    set master [$inst getMaster]
    set macro_width [expr {max($macro_width, [um [$master getWidth]])}]
    dict set heights [plain_name $inst] [um [$master getHeight]]
}

if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_total [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_total * $aspect)}]
    set core_height [expr {$core_total / $core_width}]
}

# Columns: west logic column, west macros, spine, east macros flush with the east edge
# The core's edges fall on the site and row grid, so a flush macro stands within one site or row of its edge
set west_x [on_grid $logic_column_width $site_width]
set core_width [on_grid $core_width $site_width]
set east_x [on_grid [expr {$core_width - $macro_width}] $site_width]
set spine_width [expr {$east_x - $west_x - $macro_width}]

# Rows: S2 on the south edge, channel S, S1, band, N2, channel N, N1 on the north edge
proc row_height {row} {
    set tallest 0.0
    foreach side {west east} {
        set tallest [expr {max($tallest, [dict get $::heights [dict get $::macro_rows $row $side]])}]
    }
    return $tallest
}
set free_height [expr {$core_height - [row_height S2] - [row_height S1] - [row_height N2] - [row_height N1]}]
set channel_s [expr {$free_height * [dict get $channel_share south]}]
set band [expr {$free_height * [dict get $channel_share band]}]
set channel_n [expr {$free_height * [dict get $channel_share north]}]

set s2_bottom 0.0
set s1_bottom [on_grid [expr {[row_height S2] + $channel_s}] $row_height up]
set n2_bottom [on_grid [expr {$s1_bottom + [row_height S1] + $band}] $row_height up]
set n2_top [expr {$n2_bottom + [row_height N2]}]
set n1_bottom [on_grid [expr {$n2_top + $channel_n}] $row_height up]
set core_height [on_grid [expr {$n1_bottom + [row_height N1]}] $row_height up]

# With the outline frozen, N1 stays flush with the north edge and channel N takes what is left
if {[llength $core_size]} {
    set core_height [lindex $core_size 1]
    set n1_bottom [on_grid [expr {$core_height - [row_height N1]}] $row_height]
}

# The frozen outline holds only if the rows still give it
if {[llength $core_size]} {
    lassign $core_size frozen_width frozen_height
    if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
        error [format "floorplan: the rows give a core of %.2f x %.2f um, not the frozen %.2f x %.2f um" \
            $core_width $core_height $frozen_width $frozen_height]
    }
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: logic column %.2f um, spine %.2f um, channel S %.2f, band %.2f, channel N %.2f um" \
    $west_x $spine_width [expr {$s1_bottom - [row_height S2]}] [expr {$n2_bottom - $s1_bottom - [row_height S1]}] \
    [expr {$n1_bottom - $n2_top}]]

# Die and rows
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer {TopMetal1 TopMetal2} {
    make_tracks $layer
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros: pin edges face the channels; MX rows hang from their top edge
foreach inst [macros] {
    set macro_by_name([plain_name $inst]) $inst
}
set row_bottoms [dict create S2 $s2_bottom S1 $s1_bottom N2 $n2_bottom N1 $n1_bottom]
dict for {row plan} $macro_rows {
    set orient [dict get $plan orient]
    foreach side {west east} {
        set name [dict get $plan $side]
        if {![info exists macro_by_name($name)]} {
            error "floorplan: no macro $name in the netlist"
        }
        set inst $macro_by_name($name)
        set height [dict get $heights $name]
        set x [expr {$side eq "west" ? $west_x : $east_x}]
        set y [dict get $row_bottoms $row]
        if {$row eq "N1"} {
            set y [on_grid [expr {$core_height - $height}] $row_height]
        } elseif {$orient eq "MX"} {
            set y [on_grid [expr {$y + [row_height $row] - $height}] $row_height]
        }
        place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        unset macro_by_name($name)
    }
}
if {[array size macro_by_name]} {
    error "floorplan: macros without a place: [array names macro_by_name]"
}

# Keep-out around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: every level takes release 1.0's pins from the pin table
set handle [open $pin_table]
set lines [split [string trim [read $handle]] \n]
close $handle

set die_box [$block getDieArea]
set die [list [um [$die_box xMin]] [um [$die_box yMin]] [um [$die_box xMax]] [um [$die_box yMax]]]
if {![regexp {^# die (.+)$} [lindex $lines 1] -> table_die] || [llength $table_die] != 4} {
    error "floorplan: $pin_table has no die line"
}
foreach ours $die theirs $table_die {
    if {![string is double -strict $theirs] || abs($ours - $theirs) > 0.0005} {
        error "floorplan: die of $pin_table is $table_die um, the floorplan's is $die um"
    }
}
if {[lindex $lines 2] ne "port,layer,x,y,width,height,edge,order"} {
    error "floorplan: $pin_table has no header row"
}

set rows {}
foreach line [lrange $lines 3 end] {
    set fields [split $line ,]
    lassign $fields name layer x y width height edge order
    if {[llength $fields] != 8 || $name eq "" || $layer eq "" || $edge ni {west south east north}
        || ![string is integer -strict $order] || $order < 1} {
        error "floorplan: malformed row in $pin_table: $line"
    }
    foreach number [list $x $y $width $height] {
        if {![string is double -strict $number]} {
            error "floorplan: malformed row in $pin_table: $line"
        }
    }
    if {[dict exists $rows $name]} {
        error "floorplan: port $name has two rows in $pin_table"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: $pin_table names $name, which is no port"
    }
    dict set rows $name [list $layer $x $y $width $height]
}

foreach bterm [$block getBTerms] {
    if {![dict exists $rows [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no row in $pin_table"
    }
}

dict for {name row} $rows {
    lassign $row layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "floorplan: [dict size $rows] pins placed from $pin_table"

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Supplies
connect_supplies
check_supplies

# Macros on the legal grid, inside the core and apart
set core [$block getCoreArea]
set placed {}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro [plain_name $inst] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [dbu $site_width] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
        error "floorplan: macro [plain_name $inst] is off the site grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: macros [plain_name $inst] and [plain_name $other] overlap"
        }
    }
    lappend placed $inst
}

save_stage 1_floorplan
