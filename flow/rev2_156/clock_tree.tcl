source flow/rev2_156/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

load_stage placed
set block [ord::get_db_block]
set db [ord::get_db]

proc place_clock_cell {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {inst name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    return $net
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Trunk rule: double width and spacing on the trunk's layers
set trunk_rule {}
foreach layer $clock_trunk_layers {
    lappend trunk_rule $layer *2
}
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule

# Sinks of clk come off the port's net, which then feeds the trunk alone
set clk_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clk_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
foreach iterm $sinks {
    $iterm disconnect
}

# Trunk
set trunk [dict create clk $clk_net]
foreach {name x y from} $clock_trunk {
    set inst [place_clock_cell clock_trunk_$name $clock_trunk_cell $x $y]
    [$inst findITerm A] connect [dict get $trunk $from]
    dict set trunk $name [clock_net $inst clknet_trunk_$name]
}

proc trunk_point {name} {
    foreach {trunk_name x y from} $::clock_trunk {
        if {$trunk_name eq $name} {
            return [list $x $y]
        }
    }
    error "clock_tree: no trunk buffer $name"
}

# Loop buffer: placed at the spine for now, and moved beside the loop once its gates stand
lassign $clock_loop_buffer loop_name loop_from
set loop_inst [place_clock_cell clock_trunk_$loop_name $clock_trunk_cell {*}[trunk_point spine]]
[$loop_inst findITerm A] connect [dict get $trunk $loop_from]
dict set trunk $loop_name [clock_net $loop_inst clknet_trunk_$loop_name]

dict for {name net} $trunk {
    if {$name ne "clk"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# SRAM branches: the SRAMs' clock pins wait aside until the trees below are built; ungated pin
# flip-flops leave the general branches for their SRAM's
set sram_pins [dict create]
set sram_taps [dict create]
set feeds $trunk
foreach {sram macro from tap} $clock_sram_branches {
    set macro_inst [$block findInst $macro]
    if {$macro_inst eq "NULL"} {
        error "clock_tree: no SRAM $macro"
    }
    set pins {}
    set rest {}
    foreach iterm $sinks {
        if {[$iterm getInst] eq $macro_inst} {
            $iterm disconnect
            lappend pins $iterm
        } else {
            lappend rest $iterm
        }
    }
    if {![llength $pins]} {
        error "clock_tree: SRAM $macro has no clock pin on clk"
    }
    set sinks $rest
    dict set sram_pins $sram $pins
    set inst [place_clock_cell clock_branch_sram_$sram $clock_branch_cell {*}[trunk_point $from]]
    [$inst findITerm A] connect [dict get $trunk $from]
    set net [clock_net $inst clknet_branch_sram_$sram]
    dict set feeds sram_$sram $net
    if {[$block findInst $tap] ne "NULL"} {
        dict set sram_taps $sram [list gate $tap]
        continue
    }
    set registers {}
    set rest {}
    foreach iterm $sinks {
        if {[string match $tap [plain_name [$iterm getInst]]]} {
            lappend registers $iterm
        } else {
            lappend rest $iterm
        }
    }
    if {![llength $registers]} {
        error "clock_tree: no pin flip-flops $tap on clk"
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        lassign [center $iterm] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        $iterm connect $net
    }
    $inst setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    dict set sram_taps $sram [list registers $tap]
    puts "clock_tree: SRAM branch $sram, [llength $registers] pin flip-flops $tap, from $from"
}

# Sinks to branches: by unit first, else the nearest branch point
set gate_names [dict create]
foreach {branch name from leaf early} $clock_gate_branches {
    dict set gate_names $name $branch
}
set members [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[dict exists $gate_names [plain_name $inst]]} continue
    set chosen ""
    foreach {branch x y from leaf early units} $clock_branches {
        foreach pattern $units {
            if {[string match $pattern [plain_name $inst]]} {
                set chosen $branch
            }
        }
    }
    if {$chosen eq ""} {
        lassign [center $iterm] sink_x sink_y
        set nearest Inf
        foreach {branch x y from leaf early units} $clock_branches {
            if {[llength $units]} continue
            set distance [expr {abs([dbu $x] - $sink_x) + abs([dbu $y] - $sink_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set chosen $branch
            }
        }
    }
    dict lappend members $chosen $iterm
}

# Branch buffers stand at the centre of their sinks
set branch_nets [dict create]
set branch_leaf [dict create]
set branch_early [dict create]
foreach {branch x y from leaf early units} $clock_branches {
    if {![dict exists $members $branch]} {
        error "clock_tree: branch $branch has no sinks"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $members $branch] {
        lassign [center $iterm] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
    }
    set count [llength [dict get $members $branch]]
    set inst [place_clock_cell clock_branch_$branch $clock_branch_cell \
        [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
    [$inst findITerm A] connect [dict get $trunk $from]
    set net [clock_net $inst clknet_branch_$branch]
    foreach iterm [dict get $members $branch] {
        $iterm connect $net
    }
    dict set branch_nets $branch $net
    dict set branch_leaf $branch $leaf
    dict set branch_early $branch $early
    puts "clock_tree: branch $branch, $count sinks, from $from"
}

# Gated branches: the gate moves to the centre of its own sinks and takes the trunk's clock
foreach {branch name from leaf early} $clock_gate_branches {
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm $sinks {
        if {[$iterm getInst] eq $inst} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq ""} {
        error "clock_tree: gate $name is not on clk"
    }
    $clock_pin connect [dict get $feeds $from]
    set net [[$inst getFirstOutput] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [center $iterm] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        incr count
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set branch_nets $branch $net
    dict set branch_leaf $branch $leaf
    dict set branch_early $branch $early
    puts "clock_tree: gated branch $branch, $count sinks below $name, from $from"
}

# The loop buffer stands at the mean of its gates, and an SRAM branch buffer beside its gate
set sum_x 0
set sum_y 0
foreach name $clock_loop_gates {
    set box [[$block findInst $name] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
}
$loop_inst setLocation [expr {$sum_x / [llength $clock_loop_gates]}] [expr {$sum_y / [llength $clock_loop_gates]}]
dict for {sram tap} $sram_taps {
    lassign $tap kind name
    if {$kind ne "gate"} continue
    set box [[$block findInst $name] getBBox]
    [$block findInst clock_branch_sram_$sram] setLocation [$box xMin] [$box yMin]
}
detailed_placement

# Trees below the branches, one leaf size at a time; hclk gets a small tree of its own
set by_leaf [dict create 8 [list [[[$block findBTerm hclk] getNet] getName]]]
dict for {branch net} $branch_nets {
    dict lappend by_leaf [dict get $branch_leaf $branch] [$net getName]
}
dict for {sram tap} $sram_taps {
    if {[lindex $tap 0] eq "registers"} {
        dict lappend by_leaf 8 [[dict get $feeds sram_$sram] getName]
    }
}
foreach leaf [lsort -integer -decreasing [dict keys $by_leaf]] {
    clock_tree_synthesis -clk_nets [dict get $by_leaf $leaf] -sink_clustering_size $leaf \
        -buf_list $clock_leaf_cells -max_skew $clock_max_skew
}


# Each SRAM's clock pins join its branch's net, a stage above its pin flip-flops
dict for {sram pins} $sram_pins {
    set net [[[$block findInst clock_branch_sram_$sram] getFirstOutput] getNet]
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "clock_tree: SRAM branch $sram drives [llength [$net getITerms]] pins on [$net getName]"
}

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Sinks below a net: register and macro clock pins, through the tree's buffers and gates
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
            lappend found {*}[sinks_below [[$inst getFirstOutput] getNet]]
        } else {
            lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock_tree: [$net getName] has no driver"
}

# Balancing units: the SRAM branches by their registers alone, padded ahead of the branch buffer
# so that SRAM and flip-flops move together; the loop's gates as one unit, padded ahead of the
# loop buffer so that the loop's stages keep sharing their clock; every other branch alone
proc registers_only {pins} {
    lmap pin $pins { if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue; set pin }
}
set tapped_gates [lmap {sram tap} $sram_taps { if {[lindex $tap 0] ne "gate"} continue; lindex $tap 1 }]
set units [dict create]
dict for {branch net} $branch_nets {
    set head [driver $net]
    if {[plain_name $head] in $tapped_gates || [plain_name $head] in $clock_loop_gates} continue
    dict set units $branch $net
}
dict for {sram tap} $sram_taps {
    dict set units sram_$sram [dict get $feeds sram_$sram]
    dict set branch_early sram_$sram 0.0
}
dict set units loop [dict get $trunk $loop_name]
dict set branch_early loop 0.0
set branch_nets $units
set branch_sinks [dict create]
dict for {branch net} $branch_nets {
    if {$branch eq "loop"} continue
    dict set branch_sinks $branch [registers_only [sinks_below $net]]
}
set loop_sinks {}
foreach name $clock_loop_gates {
    lappend loop_sinks {*}[sinks_below [[[$block findInst $name] getFirstOutput] getNet]]
}
dict set branch_sinks loop $loop_sinks

# Balance: each round puts one delay cell ahead of every branch that is early by more than the
# tolerance, the largest cell that the lag covers, until all branches meet the latest one, less
# their planned earliness
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set means [dict map {branch pins} $branch_sinks { expr {[mean_arrival $pins] + [dict get $branch_early $branch]} }]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {branch mean} $means {
        set lag [expr {$target - $mean}]
        if {$lag <= $clock_balance_tolerance} continue
        set cell [lindex $clock_balance_cells end-1]
        # The smallest cell serves where the lag is under its delay
        foreach {candidate delay} $clock_balance_cells {
            if {$delay <= $lag} {
                set cell $candidate
                break
            }
        }
        set head [driver [dict get $branch_nets $branch]]
        set input [$head findITerm A]
        if {$input eq "NULL"} {
            set input [$head findITerm CLK]
        }
        set box [$head getBBox]
        insert_buffer -buffer_cell $cell -load_pins [get_pins "[$head getName]/[[$input getMTerm] getName]"] \
            -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clock_pad_$branch -net_name clknet_pad_$branch
        incr padded
    }
    puts [format "clock_tree: round %d, latest branch mean %.3f ns, %d branches padded" $round $target $padded]
    if {!$padded} break
    estimate_parasitics -placement
}
if {$padded} {
    error "clock_tree: branches still early after $clock_balance_rounds rounds"
}
dict for {branch pins} $branch_sinks {
    puts [format "clock_tree: branch %-14s mean %.3f ns over %d sinks, planned %.2f ns early" $branch [mean_arrival $pins] \
        [llength $pins] [dict get $branch_early $branch]]
}

# SRAM leads: each SRAM's clock pins get delay cells of their own until they arrive no more than
# the planned lead ahead of their pin flip-flops' mean, since the skew limit counts the SRAM pins
# and the gate and leaves below a branch can put its flip-flops far behind them
dict for {sram pins} $sram_pins {
    set macro [[lindex $pins 0] getInst]
    set clock_pins [lmap iterm $pins { get_pins "[$macro getName]/[[$iterm getMTerm] getName]" }]
    for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
        set lag [expr {[mean_arrival [dict get $branch_sinks sram_$sram]] - $clock_sram_lead \
            - [mean_arrival $clock_pins]}]
        if {$lag <= $clock_sram_lead_tolerance} break
        set cell [lindex $clock_balance_cells end-1]
        foreach {candidate delay} $clock_balance_cells {
            if {$delay <= $lag} {
                set cell $candidate
                break
            }
        }
        set box [$macro getBBox]
        set pin_box [[lindex $pins 0] getBBox]
        insert_buffer -buffer_cell $cell -load_pins $clock_pins \
            -location [list [um [$pin_box xMin]] [um [$pin_box yMin]]] \
            -buffer_name clock_pad_sram_${sram}_$round -net_name clknet_pad_sram_${sram}_$round
        estimate_parasitics -placement
    }
    puts [format "clock_tree: SRAM %s clock pins at %.3f ns, %.3f ns ahead of its %d pin flip-flops" [plain_name $macro] \
        [mean_arrival $clock_pins] [expr {[mean_arrival [dict get $branch_sinks sram_$sram]] - [mean_arrival $clock_pins]}] \
        [llength [dict get $branch_sinks sram_$sram]]]
}

# Repair keeps the cells that we placed by hand
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]] ||
        [string match clock_pad_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

connect_supplies
check_supplies
check_placement -verbose
estimate_parasitics -placement
report_cts -out_file $results/clock_tree_cts.rpt
report_clock_latency > $results/clock_tree_latency.rpt

save_stage 5_1_clock_tree
