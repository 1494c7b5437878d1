# Settings of the ECO revision, by stage; the base's own settings come from flow/config.tcl

# Start: the base's final database
set eco_base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/vamos_mud"}]
set eco_start 10_fill
set eco_plan $results/eco_plan.tcl

# Patch: new cells start at the centre of what they connect to, then the legalizer takes them
# to the nearest free sites while every base cell stays locked
set eco_placement_rounds 8
set eco_wide_net 40
set eco_max_displacement 40

# New flip-flops join a leaf of their unit's branch that has room below the kit's fanout limit:
# the trellis hold the trellis control's, the buffer flag the output buffer's
set eco_clock_branches {
    u_soft.trellis_hold* control
    u_soft.buffer_high*  output
}
set eco_leaf_limit 8
set eco_scan_fanout_limit 8

# Repair: setup only to a small margin, since every repaired cell counts against the limit; the
# margin covers the 0.03 ns by which the flow's timing may read better than sign-off's
set eco_setup_margin 0.05

# Limits of the requirements: cells added plus cells moved
set eco_cell_limit 250
