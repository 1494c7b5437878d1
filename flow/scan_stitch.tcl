source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

load_stage 4_1_global_place
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flip-flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan_stitch: no clock port behind [plain_name $inst]"
    }
    dict lappend flops $port $inst
}

# Serpentine order: bands of rows from south to north, east and west in turn
set band_height [dbu 40]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / $::band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Chains by clock, cut into runs of near-equal length
set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    set ids [lmap {id chain_clock} $scan_chains { if {$chain_clock ne $clock} continue; set id }]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: no flip-flops on $clock"
    }
    set ordered [serpentine [dict get $flops $clock]]
    set start 0
    set cut 0
    foreach id $ids {
        set end [expr {[incr cut] * [llength $ordered] / [llength $ids]}]
        dict set chains $id [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    dict unset flops $clock
}
if {[dict size $flops]} {
    error "scan_stitch: flip-flops on clocks without a chain: [dict keys $flops]"
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_q_[incr ::scan_nets]]
        $q connect $net
    }
    return $net
}
set scan_nets 0

# Stitch: scan_in[i] into the first flip-flop, each Q into the next one's SCD, the last Q out
dict for {id chain} $chains {
    # A chain may not end on a synchronizer's first stage, which would then drive scan_out: the
    # last flip-flop that is none moves to the end. Swapping the last two alone goes round in
    # circles where both are first stages.
    set last [llength $chain]
    while {[incr last -1] >= 0 && [first_stage [lindex $chain $last]]} {}
    if {$last < 0} {
        error "scan_stitch: chain $id holds only first stages of synchronizers"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set net [[$block findBTerm "scan_in\[$id\]"] getNet]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
    }

    # The tie cell that held scan_out low goes
    set out [$block findBTerm "scan_out\[$id\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    foreach iterm [$tied getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
    }
    puts [format "scan_stitch: chain %d on %s, %d flip-flops, %s to %s" $id [dict get $scan_chains $id] \
        [llength $chain] [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
}

check_constrained
save_stage 4_2_scan_stitch
