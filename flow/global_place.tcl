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

# A first placement by wire length alone gives the flip-flops the places that the chains follow
global_placement -density $place_density -skip_io

save_stage 4_1_global_place
