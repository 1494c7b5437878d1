# Revision 2's layout settings: the base's, with the clock gates of its power release

source flow/config.tcl

# Revision 2 holds no spare cells of the known change, so the control and output leaves take the
# full 8 sinks like the others. The SRAMs are scheduled 0.15 ns early rather than 0.25, since the
# gated branches spread the latest sinks further and the skew limit counts the SRAM clock pins.
set adjusted {}
foreach {branch x y from leaf early units} $clock_branches {
    if {$branch in {control output}} {
        set leaf 8
    }
    if {[string match sram_* $branch]} {
        set early 0.15
    }
    lappend adjusted $branch $x $y $from $leaf $early $units
}
set clock_branches $adjusted

# Two more trunk buffers carry the clock to the estimator's small gates in the south, so that the
# band's buffers keep their loads of release 1.2
lappend clock_trunk \
    offset    700  250 band_1 \
    estimator 1200 250 spine

# Every gate takes the place of a branch buffer: it stands at the centre of its own registers and
# takes its clock from the nearest trunk buffer, so no gate adds a stage to the tree or stands
# below another. The trellis groups that load in one count of a run stand beside the trellis gate.
set clock_gate_branches {
    trellis    u_cg_trellis.u_cell                 spine     8 0.0
    bank       u_cg_bank.u_cell                    band_2    8 0.0
    rename     u_cg_rename.u_cell                  spine     8 0.0
    select     u_cg_select.u_cell                  spine     8 0.0
    even       u_cg_even.u_cell                    spine     8 0.0
    ring       u_est.u_cg_ring.u_cell              band_1    8 0.0
    window     u_est.u_cg_window.u_cell            band_1    8 0.0
    word       u_est.u_cg_word.u_cell              estimator 8 0.0
    training   u_est.u_cg_training.u_cell          estimator 8 0.0
    access     u_est.u_cg_access.u_cell            estimator 8 0.0
    rdata      u_est.u_cg_rdata.u_cell             estimator 8 0.0
    score      u_est.u_offset.u_cg_score.u_cell    offset    8 0.0
    right      u_est.u_offset.u_cg_right.u_cell    offset    8 0.0
    left       u_est.u_offset.u_cg_left.u_cell     offset    8 0.0
    settle     u_est.u_offset.u_cg_settle.u_cell   offset    8 0.0
    keep       u_est.u_offset.u_cg_keep.u_cell     offset    8 0.0
    half       u_est.u_offset.u_cg_half.u_cell     offset    8 0.0
    traceback  u_soft.u_cg_traceback.u_cell        band_3    8 0.0
    survivor0  u_cg_survivor0.u_cell               band_4    8 0.0
    survivor1  u_cg_survivor1.u_cell               band_4    8 0.0
    buffer     u_soft.u_cg_buffer.u_cell           band_3    8 0.0
    datapath   u_est.u_cg_datapath.u_cell          band_1    8 0.0
    weights0   u_cg_weights0.u_cell                offset    8 0.0
    weights1   u_cg_weights1.u_cell                offset    8 0.0
    weights2   u_cg_weights2.u_cell                estimator 8 0.0
    weights3   u_cg_weights3.u_cell                estimator 8 0.0
}
