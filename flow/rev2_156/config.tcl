# Layout settings of the 156 MHz speed grade: revision 2's, with the core clock at 6.410 ns

source flow/rev2/config.tcl

set sdc constraints/vamos_mud_rev2_156.sdc

# Clock tree. Each SRAM hangs on a branch of its own with its pin flip-flops, and its clock pin
# joins that branch a stage above them: the SRAM is early against its own flip-flops, and the
# read path shares its clock up to the branch, so the derate on the unshared part stays small.
# A tap names the gate of the pin flip-flops, or the flip-flops themselves where they are ungated.
# The SRAM branches replace revision 2's four SRAM branches.
set clock_sram_branches {
    sbuf0 u_sbuf0.u_macro            band_1    {u_sbuf0.b_dout*}
    sbuf1 u_sbuf1.u_macro            band_1    {u_sbuf1.b_dout*}
    vram0 u_vram0.u_macro            band_3    u_cg_survivor0.u_cell
    vram1 u_vram1.u_macro            band_3    u_cg_survivor1.u_cell
    wram0 {g_wram[0].u_wram.u_macro} offset    u_cg_weights0.u_cell
    wram1 {g_wram[1].u_wram.u_macro} offset    u_cg_weights1.u_cell
    wram2 {g_wram[2].u_wram.u_macro} estimator u_cg_weights2.u_cell
    wram3 {g_wram[3].u_wram.u_macro} estimator u_cg_weights3.u_cell
}

# The trellis loop's gates and the control branch that counts its steps take their clock from one
# buffer beside the loop, fed from the band at the depth of the spine, so that the loop's stages
# share their clock up to that buffer. The buffer stands at the mean of the gates it feeds.
set clock_loop_buffer {loop band_2}
set clock_loop_gates {u_cg_select.u_cell u_cg_even.u_cell u_cg_rename.u_cell u_cg_trellis.u_cell}
set clock_loop_branches {control}

set adjusted {}
foreach {branch x y from leaf early units} $clock_branches {
    if {[string match sram_* $branch]} continue
    if {$branch in $clock_loop_branches} {
        set from [lindex $clock_loop_buffer 0]
    }
    lappend adjusted $branch $x $y $from $leaf $early $units
}
set clock_branches $adjusted

set adjusted {}
foreach {branch name from leaf early} $clock_gate_branches {
    if {$name in $clock_loop_gates} {
        set from [lindex $clock_loop_buffer 0]
    }
    foreach {sram macro sram_from tap} $clock_sram_branches {
        if {$tap eq $name} {
            set from sram_$sram
        }
    }
    lappend adjusted $branch $name $from $leaf $early
}
set clock_gate_branches $adjusted

# Each SRAM's clock pins are planned this far ahead of the mean of their own pin flip-flops, as
# revision 2 planned its SRAMs against the tree's mean, within the tolerance
set clock_sram_lead 0.15
set clock_sram_lead_tolerance 0.05

# Clock schedule check. The port budgets count from the mean register arrival, so it stays at or
# below release 1.3's, which the integration notes give at the slow corner without derate.
set clock_register_mean_limit 2.298
set clock_phase_gates {u_cg_select.u_cell u_cg_even.u_cell}
set clock_sram_registers {
    sbuf0 u_sbuf0.b_dout*
    sbuf1 u_sbuf1.b_dout*
    vram0 u_vram0.dout*
    vram1 u_vram1.dout*
    wram0 g_wram?0?.u_wram.dout*
    wram1 g_wram?1?.u_wram.dout*
    wram2 g_wram?2?.u_wram.dout*
    wram3 g_wram?3?.u_wram.dout*
}
