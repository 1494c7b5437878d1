# Settings of the ECO revision, by stage; the base's own settings come from flow/config.tcl

# Start: the base's final database
set eco_base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/vamos_mud"}]
set eco_start 10_fill
set eco_plan $results/eco_plan.tcl

# Patch: each new cell takes the nearest free spare of its kind to the centre of what it connects to
set eco_placement_rounds 8
set eco_wide_net 40
set eco_read_mux_pattern eco_mux_*

# New flip-flops take spares on their unit's branch of the clock tree: the trellis hold the
# trellis control's, the buffer flag the output buffer's
set eco_clock_branches {
    u_soft.trellis_hold* control
    u_soft.buffer_high*  output
}
set eco_spare_branches {
    control spare_ctl_*
    output  spare_out_*
}

# Repair: buffers and delay cells only, each then taken by the nearest free spare of its kind;
# setup only to a small margin, since every spare put to use counts against the limit. The
# margin covers the 0.03 ns by which the flow's timing may read better than sign-off's.
set eco_setup_margin 0.05

set eco_repair_rounds 3
set eco_repair_kinds {buf {buf} dlygate4sd3 {dlygate4sd3 buf} dlygate4sd1 {dlygate4sd3 buf} inv {inv}}

# Limits of the requirements: cells added plus cells moved, where each spare put to use counts as added
set eco_cell_limit 250
