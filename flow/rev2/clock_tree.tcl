source flow/rev2/config.tcl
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
dict for {name net} $trunk {
    if {$name ne "clk"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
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
    $clock_pin connect [dict get $trunk $from]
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
detailed_placement

# Trees below the branches, one leaf size at a time; hclk gets a small tree of its own
set by_leaf [dict create 8 [list [[[$block findBTerm hclk] getNet] getName]]]
dict for {branch net} $branch_nets {
    dict lappend by_leaf [dict get $branch_leaf $branch] [$net getName]
}
foreach leaf [lsort -integer -decreasing [dict keys $by_leaf]] {
    clock_tree_synthesis -clk_nets [dict get $by_leaf $leaf] -sink_clustering_size $leaf \
        -buf_list $clock_leaf_cells -max_skew $clock_max_skew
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

set branch_sinks [dict create]
dict for {branch net} $branch_nets {
    dict set branch_sinks $branch [sinks_below $net]
}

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
