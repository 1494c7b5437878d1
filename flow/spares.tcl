source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

load_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Free row segments, and the spare boxes already taken in each row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set taken [dict create]

proc overlaps {row_y x0 x1} {
    if {![dict exists $::taken $row_y]} {
        return 0
    }
    foreach span [dict get $::taken $row_y] {
        lassign $span left right
        if {$x0 < $right && $left < $x1} {
            return 1
        }
    }
    return 0
}

# A line of cells in the nearest row that has room for it at x, on the site grid
proc place_line {masters x y} {
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    set ranked [lsort -integer -index 0 [lmap row $::rows {
        lassign $row left bottom right top
        list [expr {abs(($bottom + $top) / 2 - $y)}] $row
    }]]
    foreach entry $ranked {
        lassign [lindex $entry 1] left bottom right top orient pitch
        if {abs(($bottom + $top) / 2 - $y) > [dbu 40]} {
            break
        }
        set x0 [expr {$left + $pitch * round(double($x - $width / 2 - $left) / $pitch)}]
        if {$x0 < $left || $x0 + $width > $right || [overlaps $bottom $x0 [expr {$x0 + $width}]]} continue
        dict lappend ::taken $bottom [list $x0 [expr {$x0 + $width}]]
        return [list $x0 $bottom $orient]
    }
    return ""
}

# Ties: each tie cell of a group holds at most spare_tie_fanout inputs
proc tie {group kind iterm} {
    global ties
    set key $group/$kind
    if {![dict exists $ties $key] || [dict get $ties $key count] >= $::spare_tie_fanout} {
        set index [expr {[dict exists $ties $key] ? [dict get $ties $key index] + 1 : 0}]
        set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set inst [odb::dbInst_create $::block [$::db findMaster $master] spare_${group}_tie$kind$index]
        set net [odb::dbNet_create $::block spare_${group}_$kind$index]
        [$inst getFirstOutput] connect $net
        dict set ties $key [dict create index $index count 0 net $net]
        lappend ::group_cells $inst
    }
    $iterm connect [dict get $ties $key net]
    dict set ties $key count [expr {[dict get $ties $key count] + 1}]
}
set ties [dict create]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set placed_groups 0
set spare_count 0
set tie_count 0
set spare_area 0.0

proc add_group {group mix x y} {
    set ::group_cells {}
    set spares {}
    foreach {master_name count} [dict get $::spare_mixes $mix] {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $::block $master spare_${group}_[string range $master_name 7 end]_$index]
            lappend spares $inst
        }
    }

    # Inputs tied low; a flip-flop gets the clock, scan enable and its reset tied high, and the
    # chains take its scan input when they are stitched
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $::clock_net }
                SCE { $iterm connect $::scan_enable }
                SCD {}
                RESET_B { tie $group hi $iterm }
                default { tie $group lo $iterm }
            }
        }
    }
    set cells [concat $spares $::group_cells]

    # Lines of at most spare_row_width, from the group's point outwards
    set lines {}
    set line {}
    set width 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$width + $cell_width > [dbu $::spare_row_width] && [llength $line]} {
            lappend lines $line
            set line {}
            set width 0
        }
        lappend line $inst
        incr width $cell_width
    }
    lappend lines $line
    foreach line $lines {
        set spot [place_line [lmap inst $line { $inst getMaster }] [dbu $x] [dbu $y]]
        if {$spot eq ""} {
            foreach inst $cells {
                foreach iterm [$inst getITerms] {
                    $iterm disconnect
                }
                odb::dbInst_destroy $inst
            }
            return 0
        }
        lassign $spot x0 bottom orient
        foreach inst $line {
            $inst setOrient $orient
            $inst setLocation $x0 $bottom
            $inst setPlacementStatus FIRM
            incr x0 [[$inst getMaster] getWidth]
        }
    }

    # Only the flip-flops stay free of dont_touch, which would stop the clock tree and the chains
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getName] ni $::scan_cells} {
            $inst setDoNotTouch 1
        }
        set ::spare_area [expr {$::spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    incr ::spare_count [llength $spares]
    incr ::tie_count [llength $::group_cells]
    incr ::placed_groups
    return 1
}

# Known change first, then the reserve on its grid
set core [$block getCoreArea]
if {"known" in $spare_sets} {
    foreach {group mix x y} $spare_known_groups {
        if {![add_group $group $mix $x $y]} {
            error "spares: group $group finds no free rows near ($x, $y)"
        }
    }
}
if {"reserve" in $spare_sets} {
    lassign $spare_reserve_pitch pitch_x pitch_y
    lassign $spare_reserve_offset offset_x offset_y
    lassign $spare_trellis_region trellis_left trellis_bottom trellis_right trellis_top
    set missed 0
    for {set column 0} {$offset_x + $column * $pitch_x < [um [$core xMax]]} {incr column} {
        for {set row 0} {$offset_y + $row * $pitch_y < [um [$core yMax]]} {incr row} {
            set x [expr {$offset_x + $column * $pitch_x}]
            set y [expr {$offset_y + $row * $pitch_y}]
            if {$x > $trellis_left && $x < $trellis_right && $y > $trellis_bottom && $y < $trellis_top &&
                ($column + $row) % 2} continue
            if {![add_group reserve_${column}_$row reserve $x $y]} {
                incr missed
            }
        }
    }
    puts "spares: $missed reserve points fall on macros or find no room"
}
foreach tie_net [dict values $ties] {
    [dict get $tie_net net] setDoNotTouch 1
}

connect_supplies
check_supplies
puts [format "spares: %d groups, %d spare cells and %d tie cells, %.0f um2, sets: %s" \
    $placed_groups $spare_count $tie_count $spare_area $spare_sets]

save_stage 3_1_spares
