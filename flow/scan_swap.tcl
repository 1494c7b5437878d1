source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}

# Every flip-flop becomes its muxed-D twin under the same name, pins and place
set swapped 0
set hooked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set old_name [$inst getName]
        set scan_inst [odb::dbInst_create $block $twin scan_swap_$swapped]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $old_name
        set inst $scan_inst
        incr swapped
    } elseif {$name ni $scan_cells} {
        continue
    }

    # Flip-flops that synthesis already made muxed-D get the enable too. Scan data pins stay
    # open until the chains are stitched, and are timed from then on.
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    [$inst findITerm SCD] disconnect
    incr hooked
}
puts "scan_swap: $swapped flip-flops swapped, $hooked on scan_en"

# Tie cells that fed the enables of muxed-D flip-flops from synthesis go with them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

connect_supplies
check_supplies

# No plain flip-flop is left
set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain [plain_name $inst]
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
}

save_stage 2_scan_swap
