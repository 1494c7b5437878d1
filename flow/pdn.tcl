source flow/config.tcl
source flow/procs.tcl
set_thread_count $thread_count

read_db $results/2_scan_swap.odb
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: Metal1 rails, Metal5 straps across, TopMetal1 straps up, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 runs parallel to the rails, so its straps lie mid-row: a strap over a rail of the
# other net would cut that rail's via stacks to TopMetal1 along its whole length
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width -pitch $core_strap_pitch \
    -offset [expr {5.5 * $row_height}]
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -pitch $pin_strap_pitch \
    -offset [expr {$pin_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pin_strap_layer]
add_pdn_connect -grid core -layers [list $core_strap_layer $pin_strap_layer]

# SRAMs: Metal5 straps across their upright Metal4 supply pins, VDDARRAY! on VDD
define_pdn_grid -name sram -macro -cells [join [lmap master $macro_masters { string cat ^ $master \$ }] |] \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer $core_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $core_strap_layer]
add_pdn_connect -grid sram -layers [list $core_strap_layer $pin_strap_layer]

pdngen

# Every instance on the grid, no floating piece of it
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
