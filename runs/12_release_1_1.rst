Run 12: release 1.1, all three levels from a clean checkout
===========================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 46691da, where the sign-off command finds the lock and compares it. It
built the base from the RTL to GDS, the ECO revision on the base's final
database and revision 2 from its patched RTL with the base's pins, ran the
sign-off command on the three configurations one after the other, and
every check of our own beside them. ``--record`` wrote revision 2's row of
``runs/signoff.csv``; the rows of the other two were unchanged. The run
took 3 hours 8 minutes.

Summary
-------

::

    PASS base-layout 160 s
    PASS eco-layout 372 s
    PASS rev2-layout 190 s
    PASS check-floorplan, check-clock-tree, test-checks, clock-latency,
         equivalence, scan (479 s), xcheck
    PASS check-eco, test-check-eco, eco-check-clock-tree, eco-equivalence,
         eco-scan (535 s), eco-xcheck, eco-trace, eco-clock-latency
    PASS rev2-check-floorplan, rev2-check-clock-tree, rev2-equivalence,
         rev2-scan (536 s), rev2-xcheck, rev2-trace, rev2-clock-latency
    PASS handoff 140 s, test-handoff-checks
    PASS trace, trace-tready-high
    PASS model-cases, model-weights, model-maxlog, model-scale, model-ber-right
    FAIL model-single-path, model-ber-typical            (pending)
    PASS model-rev2-single-path, model-rev2-pairs, model-rev2-main-users,
         model-rev2-scale-halves, model-rev2-single-user
    FAIL model-rev2-ber-typical                          (pending)
    PASS signoff-base 3296 s
    PASS signoff-eco 3641 s
    PASS signoff-rev2 3663 s
    signoff-base: SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-eco: SIGNOFF PASS vamos_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-rev2: SIGNOFF PASS vamos_mud_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF SUMMARY OPEN: 3 failures, all pending

The three failures are the model's checks of detection that stand in
``signoff/pending``: single_path and ber_typical for release 1.0's
revisions, and ber_typical with revision 2's choice (4.05%). The record
check is not applicable in a run that writes the record.

Base and ECO revisions
----------------------

Both repeat run 09 figure for figure: setup +0.165 and +0.150 ns, hold
+0.118 ns, the same worst paths, power 33.4 and 33.5 mW, the same drop,
cells and mutant counts. The base's routed picture is equal byte for byte
to run 09's. The clock tree checks read 2.406 and 2.409 ns of insertion
with 0.496 and 0.499 ns of skew, and the port traces of both match.

Revision 2
----------

::

    worst setup, func, slow_1p08V_125C:
      +0.284 ns  u_seq.trl_count[3]$_DFFE_PP_ -> u_bmu.tap_diff[2][1][12]$_DFFE_PP_  (register to register)
      +0.332 ns  u_seq.trl_count[3]$_DFFE_PP_ -> u_bmu.tap_sum[2][1][11]$_DFFE_PP_  (register to register)
      +0.346 ns  u_seq.trl_count[3]$_DFFE_PP_ -> u_bmu.tap_sum[2][1][12]$_DFFE_PP_  (register to register)
    worst setup, shift, slow_1p08V_125C:
      +18.432 ns  rst_n -> m_axis_tvalid  (port)
      +18.545 ns  rst_n -> s_axis_tready  (port)
      +23.784 ns  rst_n -> u_est.wram_wen[2]$_DFF_P_  (port)
    worst hold, func and shift, fast_1p32V_m40C:
      +0.107 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      +0.107 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
      +0.109 ns  hresetn -> u_ahb.pending$_DFFE_PN0P_  (port)
    IR drop/VDD: 0.069 % (at most 3), 0.833 mV at _059173_ (24.85, 658.051)
    IR drop/VSS: 0.047 % (at most 3), 0.569 mV at clock_branch_channel_sw (358.8, 298.23)
    power_mw: 39.25 (typical, workload at OFFSET_MODE 0), clock 13.10
    synth_cells: 61126, placed_cells: 69503, cell area 963,907 um2
    routing: 0 of 70,132 nets open, 0 shorts, 0 violations; DRC 862 rules, 0 markers; LVS clean
    frozen: ports, pins, pin_order, outline, 0 changes against this run's base
    coverage: lines 98.7%, branches 98.0%
    mutants: 28 of 30, 19 of 20 (27 and 18 by the description's runs alone)
    burst pair: 309 cycles

Hold at the SRAM inputs as sign-off reads it (``flow/compare_timing.tcl``
on this run's SPEF of each corner): at least +0.203 ns at the fast corner
(g_wram[2] A_MEN) and +0.546 ns at the slow one (g_wram[3] A_DIN[4]), in
both modes. The trellis loop has +0.394 ns of setup at the slow corner.
Our own clock tree check reads 2.202 ns of insertion and 0.493 ns of skew
(limits 2.7 and 0.6 ns), and the scan shift passes on all 8 chains (1,613
shift cycles). The final netlist is equivalent to its RTL (the
equivalence tool, and the sign-off command's equiv and rtl checks). The
pin table of revision 2's hand-off views equals the base's line for line.
The mutant survivors are run 11's three, argued in that record and in the
verification document.

Against the ECO revision and against run 11
-------------------------------------------

Run 11 signed off a revision 2 layout whose base was not release 1.0's
(runs/11_revision2_signoff.rst); this run built it on the base that
repeats run 09.

=================================== ================= ================= =================
Figure                              ECO (run 12)      Rev. 2 (run 11)   Rev. 2 (run 12)
=================================== ================= ================= =================
Setup, slow, func                   +0.150            +0.156            +0.284
Worst setup path                    tap transfer      m_axis_tready     trellis count to
                                                      input budget      tap registers
Trellis loop, setup, slow           +0.580            +0.398            +0.394
Hold, every corner and mode         +0.118            +0.096            +0.107
SRAM inputs, hold, fast             +0.194            +0.210            +0.203
SRAM inputs, hold, slow             +0.610            +0.574            +0.546
IR drop, VDD and VSS                0.045%, 0.038%    0.064%, 0.055%    0.069%, 0.047%
Power, typical, workload            33.5 mW           39.0 mW           39.3 mW
Insertion and skew, slow (own)      2.409, 0.499      2.340, 0.502      2.202, 0.493
Mean clk arrival, slow              2.196 (base)      2.125             1.994
Cells, placed                       63,174            69,652            69,503
=================================== ================= ================= =================

Revision 2's worst setup path now starts at the trellis count in the
sequencer and ends at the branch-metric array's tap registers, the
renaming multiplexer's select. It has 0.13 ns more than the ECO
revision's tap transfer. Release 1.0's mean clk arrival is the base's;
the chip balances each instance to the revision it takes (integration
notes, Revision 2).

What was not run
----------------

The three runs that commit 6321018 added to revision 2's bench
(offsets_timing, held_taps and choice_gain) came after this commit, so
this run's sign-off of revision 2 did not include them; ``make
rev2-bench`` and CI run them. Power at OFFSET_MODE 1 was not measured.
