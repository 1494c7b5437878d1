Run 18: release 1.3 from a clean checkout
=========================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 4c548ec, where the sign-off command finds the lock and compares it. It
built the base and the ECO revision from the RTL as in release 1.2 and
revision 2 with its 26 clock gates, ran the sign-off command on revision
2, then the base, then the ECO revision, one after the other, and every
check of our own beside them, and renewed revision 2's lines of
``runs/signoff.csv``. Revision 2's sign-off run took 64 minutes, the
base's 55 and the ECO revision's 57. All three gave SIGNOFF PASS.

The base and the ECO revision
-----------------------------

The digest check found the base's and the ECO revision's synthesized
netlists and final DEFs equal to release 1.2's table, and both sign-off
runs repeated run 15 figure for figure (base: setup +0.485 ns, hold
+0.111 ns, 35.52 mW; ECO revision: setup +0.216 ns, with base_layers kept),
so their lines of ``runs/signoff.csv`` are unchanged::

    PASS check-digests 3 s
    PASS test-check-digests 5 s
    PASS  drc          3 of 3 items passed, 3320 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vamos_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The eight SRAMs of revision 2 stand where release 1.2 put them, equal to
the base's in the DEF's macro lines.

Summary
-------

The whole run took 3 hours 22 minutes. Its summary, with the reasons of
the pending rows cut short::

    PASS base-layout 402 s
    PASS eco-layout 633 s
    PASS rev2-layout 261 s
    PASS check-floorplan 3 s
    PASS check-clock-tree 10 s
    PASS test-checks 15 s
    PASS test-check-spares 21 s
    PASS clock-latency 51 s
    PASS equivalence 49 s
    PASS scan 865 s
    PASS xcheck 1 s
    PASS check-eco 8 s
    PASS test-check-eco 9 s
    PASS check-base-layers 85 s
    PASS test-check-base-layers 137 s
    PASS check-digests 3 s
    PASS test-check-digests 5 s
    PASS eco-check-clock-tree 17 s
    PASS eco-equivalence 86 s
    PASS eco-scan 503 s
    PASS eco-xcheck 1 s
    PASS eco-trace 23 s
    PASS eco-trace-netlist 136 s
    PASS eco-clock-latency 26 s
    PASS rev2-check-floorplan 4 s
    PASS rev2-check-clock-tree 10 s
    PASS test-rev2-reserve-clock 7 s
    PASS rev2-equivalence 43 s
    PASS rev2-gating-proof 270 s
    PASS test-rev2-gating-proof 392 s
    FAIL rev2-hold-proof 88 s, see build/signoff/logs/rev2-hold-proof.log
    PASS rev2-scan 339 s
    PASS rev2-xcheck 1 s
    PASS rev2-trace 30 s
    PASS rev2-trace-netlist 90 s
    PASS test-rev2-trace-netlist 92 s
    PASS rev2-clock-latency 16 s
    PASS handoff 119 s
    PASS test-handoff-checks 10 s
    PASS check-pins 2 s
    PASS test-check-pins 2 s
    PASS trace 15 s
    PASS trace-tready-high 15 s
    PASS trace-netlist 92 s
    PASS signoff-rev2 3854 s
    PASS test-trace-netlist 334 s
    PASS model-cases 3 s
    PASS model-weights 1 s
    PASS model-maxlog 2 s
    PASS model-scale 1 s
    PASS model-ber-right 1 s
    FAIL model-single-path 1 s, see build/signoff/logs/model-single-path.log
    FAIL model-ber-typical 2 s, see build/signoff/logs/model-ber-typical.log
    PASS model-rev2-single-path 3 s
    FAIL model-rev2-ber-typical 1 s, see build/signoff/logs/model-rev2-ber-typical.log
    PASS model-rev2-pairs 4 s
    PASS model-rev2-main-users 2 s
    PASS model-rev2-scale-halves 1 s
    PASS model-rev2-single-user 3 s
    PASS signoff-base 3332 s
    PASS signoff-eco 3414 s
    PASS rev2-power-record 236 s
    == summary
    FAIL rev2-hold-proof, pending
    FAIL model-single-path, pending
    FAIL model-ber-typical, pending
    FAIL model-rev2-ber-typical, pending
    signoff-base: SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-eco: SIGNOFF PASS vamos_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-rev2: SIGNOFF PASS vamos_mud_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF SUMMARY OPEN: 4 failures, all pending

The hold proof's row in the run's copy of ``signoff/pending`` named
``hrdata[13]``, the first difference of a development run; run 18's
proof first differed at ``hrdata[0]`` in the same frame 42, and the row
now says so.

Revision 2
----------

Revision 2's final DEF is byte for byte the DEF of run 17's layout e,
and its sign-off run gave the same figures, now with the goal met and the
record written::

    PASS  drc          3 of 3 items passed, 3843 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vamos_mud_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=56105 cell_area_um2=9.5152e+05 power_mw=18.843 setup_slack_ns=0.30169 hold_slack_ns=0.10755

Its power of 18.84 mW (goal 30.0) holds 7.09 mW of clock network, 8.09
sequential, 2.79 combinational and 0.88 in the SRAMs. ``make
rev2-power-record`` runs only once all three sign-off runs end, so the
record was also made by hand from this run's folder with
``tests/power/record.sh``, and every table equals run 17's: the units,
the clock network by part and the gates' open cycles. Coverage is 98.66%
of lines and 97.77% of branches, and the mutants 27 of 30 and 20 of 20
(run 17 discusses the three survivors).

======================= ============= ============= ========
Power (mW)              Release 1.2   Release 1.3   Change
======================= ============= ============= ========
estimator               11.79         2.78          -9.01
soft output             3.79          1.14          -2.64
trellis                 4.63          3.29          -1.33
SRAM pins and SRAMs     3.66          1.63          -2.03
control and AHB         2.23          2.30          +0.07
spares and others       0.58          0.60          +0.02
clock tree              13.89         7.10          -6.80
total                   40.56         18.84         -21.72
======================= ============= ============= ========

The estimator's and the soft output's registers idle between estimations
and tracebacks, and the clock tree below their gates with them. The
weight SRAMs' pins now load 1,680 times on the workload instead of in
every cycle.

Worst paths of revision 2 at the slow corner (setup, function mode) and
the fast corner (hold), as the sign-off run reports them::

    worst setup, func, slow_1p08V_125C:
      +0.302 ns  u_seq.trl_count[5] -> u_bmu.tap_sum[0][1][11]
      +0.308 ns  u_seq.trl_count[5] -> u_bmu.tap_sum[0][1][12]
      +0.358 ns  u_seq.trl_count[5] -> u_bmu.tap_diff[1][1][11]
    worst hold, func, fast_1p32V_m40C:
      +0.107 ns  u_est.word_held[38] -> u_est.training_0[21]
      +0.108 ns  u_est.word_held[53] -> u_est.training_1[21]
      +0.110 ns  u_est.word_held[22] -> u_est.training_1[23]

The worst setup paths run from the trellis count through the tap bank's
renaming into the renamed tap registers below ``u_cg_rename``. The worst
hold paths are scan-chain links from the held weight word to the
training fields, each into the scan data input of a register below
another gate, repaired to the 0.1 ns margin.

The clock gates' enables, the SRAM inputs and the trellis loop, from
``flow/rev2/gate_timing.tcl`` (``make rev2-gate-timing``, added after
4c548ec) on this sign-off run's parasitics; the figures equal run 17's
(slack in ns):

======= ===== ========== ========= ========== ==========
Corner  Mode  Gate setup Gate hold SRAM input Trellis
                                   hold       loop setup
======= ===== ========== ========= ========== ==========
slow    func  +1.076     +0.768    +0.669     +0.418
fast    func  +4.673     +0.285    +0.221     +4.247
slow    shift +25.437    +0.768    +0.669     +33.425
fast    shift +28.190    +0.285    +0.221     +37.254
======= ===== ========== ========= ========== ==========

The worst gate setup ends at ``u_est.u_offset.u_cg_right``, whose enable
holds the 22-bit compare of the right half's score, and the worst gate
hold at ``u_est.u_cg_rdata``, whose enable is a register. The clock tree
check on the final layout::

    PASS insertion delay 2.581 ns at u_vram0.dout[40]$_DFF_P_/CLK (limit 2.70)
    PASS skew 0.478 ns, from 2.102 ns at g_wram[1].u_wram.u_macro/A_CLK (limit 0.60)
    PASS spare-reserve 90 flip-flops, 0 below a clock gate

Release 1.2's hold path to the reserve
--------------------------------------

In release 1.2 one of revision 2's three worst hold paths ended at a
reserve spare flip-flop: ``u_soft.word[15]`` to
``spare_reserve_11_5_sdfrbpq_1_0`` at +0.109 ns. The pin is the spare's
scan data input SCD, and the link is the scan chain, which was stitched by
location: ``u_soft.word[15]``'s Q drives the spare's SCD directly, with
no logic between them. The two hung on different branches (output and
channel_ne), so their clocks differed by the skew between the branches,
and the path is timed for hold in both modes. It had only its wire and
what the hold repair added, and the repair stops once a path meets its
margin of 0.1 ns, which is why it stood among the worst. In release 1.3 ``u_soft.word`` is below ``u_soft.u_cg_traceback``
and the chains were stitched again; the worst hold paths now end at the
training fields (``u_est.word_held`` to ``u_est.training_0``, +0.107 ns,
again links of the chains) and no spare is among the worst three.
