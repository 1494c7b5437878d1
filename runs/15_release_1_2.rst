Run 15: release 1.2, all three levels from a clean checkout
===========================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 53a531e, where the sign-off command finds the lock and compares it.
It built the base with its spares from the RTL to GDS, the ECO revision
as a metal-only change on the base's final database, and revision 2 with
its reserve, ran the sign-off command on the three configurations one
after the other and every check of our own beside them, and renewed
``runs/signoff.csv``. The run took 3 hours 50 minutes.

Summary
-------

::

    PASS base-layout 231 s
    PASS eco-layout 526 s
    PASS rev2-layout 277 s
    PASS check-floorplan 2 s
    PASS check-clock-tree 9 s
    PASS test-checks 12 s
    PASS test-check-spares 18 s
    PASS clock-latency 27 s
    PASS equivalence 37 s
    PASS scan 548 s
    PASS xcheck 1 s
    PASS check-eco 9 s
    PASS test-check-eco 11 s
    PASS check-base-layers 90 s
    PASS test-check-base-layers 105 s
    PASS eco-check-clock-tree 12 s
    PASS eco-equivalence 66 s
    PASS eco-scan 564 s
    PASS eco-xcheck 1 s
    PASS eco-trace 21 s
    PASS eco-trace-netlist 130 s
    PASS eco-clock-latency 28 s
    PASS rev2-check-floorplan 3 s
    PASS rev2-check-clock-tree 10 s
    PASS rev2-equivalence 43 s
    PASS rev2-scan 604 s
    PASS rev2-xcheck 2 s
    PASS rev2-trace 45 s
    PASS rev2-clock-latency 28 s
    PASS handoff 185 s
    PASS test-handoff-checks 16 s
    PASS check-pins 3 s
    PASS test-check-pins 5 s
    PASS trace 21 s
    PASS trace-tready-high 20 s
    PASS trace-netlist 123 s
    PASS test-trace-netlist 347 s
    PASS model-cases 5 s
    PASS model-weights 1 s
    PASS model-maxlog 2 s
    PASS model-scale 0 s
    PASS model-ber-right 1 s
    FAIL model-single-path 3 s, see build/signoff/logs/model-single-path.log
    FAIL model-ber-typical 2 s, see build/signoff/logs/model-ber-typical.log
    PASS model-rev2-single-path 2 s
    FAIL model-rev2-ber-typical 2 s, see build/signoff/logs/model-rev2-ber-typical.log
    PASS model-rev2-pairs 5 s
    PASS model-rev2-main-users 2 s
    PASS model-rev2-scale-halves 1 s
    PASS model-rev2-single-user 2 s
    PASS signoff-base 4014 s
    PASS signoff-eco 3962 s
    PASS signoff-rev2 4793 s
    FAIL model-single-path, pending: release 1.0's revisions: the model's single_path check fails: about 50% symbol errors in the left half for a single path on tap 0 or 1, in the right half on tap 3 or 4, in both on tap 2; the method has no per-burst prefilter (design review DR-15)
    FAIL model-ber-typical, pending: release 1.0's revisions: the model's ber_typical check fails: 4.1% right-half symbol errors on random five-tap channels at 20 dB against 2%, from bursts whose energy sits in the late taps (DR-15)
    FAIL model-rev2-ber-typical, pending: revision 2: the model's ber_typical check with the per-burst choice still fails at 4.05% right-half symbol errors on random five-tap channels at 20 dB against 2%; the choice keeps release 1.0's offsets on those channels, because no other offset scores higher without leaving out energy (detection algorithm document, Sample offsets)
    signoff-base: SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-eco: SIGNOFF PASS vamos_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-rev2: SIGNOFF PASS vamos_mud_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF SUMMARY OPEN: 3 failures, all pending

The three model failures are the pending rows of ``signoff/pending``
(detection on random channels and release 1.0's single paths). Every new
check of this release passed, and each failure test failed its bad
input as it must: ``test-check-spares``, ``test-check-pins``,
``test-check-base-layers``, ``test-check-eco`` and ``test-trace-netlist``.

Worst paths and drop
--------------------

::

    vamos_mud
      worst setup, func, slow_1p08V_125C:
        +0.485 ns  m_axis_tready -> u_soft.head[1]$_DFFE_PP_  (port)
        +0.499 ns  rst_n -> s_axis_tready  (port)
        +0.596 ns  g_wram[3].u_wram.u_macro -> g_wram[3].u_wram.dout[52]$_DFF_P_  (SRAM read)
      worst hold, func, fast_1p32V_m40C:
        +0.111 ns  u_est.window[1]$_DFFE_PP_ -> u_est.g_lane[0].u_lane.sample_i_q[0]$_DFF_P_  (register to register)
        +0.112 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
        +0.112 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      IR drop/VDD: 0.04475 % (at most 3), 0.537 mV at clock_branch_column_north (163.44, 968.187)
      IR drop/VSS: 0.050917 % (at most 3), 0.611 mV at clkbuf_1_1_0_clknet_branch_channel_sw (140.88, 336.03)
      power_mw: 35.5165

    vamos_mud_eco
      worst setup, func, slow_1p08V_125C:
        +0.216 ns  u_seq.trl_run$_DFFE_PP_ -> u_sbuf0.u_macro  (SRAM input)
        +0.245 ns  u_sbuf0.u_macro -> u_sbuf0.b_dout[3]$_DFF_P_  (SRAM read)
        +0.255 ns  u_seq.trl_run$_DFFE_PP_ -> u_sbuf0.u_macro  (SRAM input)
      worst hold, func, fast_1p32V_m40C:
        +0.111 ns  u_est.window[1]$_DFFE_PP_ -> u_est.g_lane[0].u_lane.sample_i_q[0]$_DFF_P_  (register to register)
        +0.112 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
        +0.112 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      IR drop/VDD: 0.04475 % (at most 3), 0.537 mV at clock_branch_column_north (163.44, 968.187)
      IR drop/VSS: 0.050917 % (at most 3), 0.611 mV at clkbuf_1_1_0_clknet_branch_channel_sw (140.88, 336.03)
      power_mw: 35.5223

    vamos_mud_rev2
      worst setup, func, slow_1p08V_125C:
        +0.328 ns  g_wram[1].u_wram.u_macro -> g_wram[1].u_wram.dout[28]$_DFF_P_  (SRAM read)
        +0.341 ns  u_acs.partial_sum[11][10]$_DFF_P_ -> u_acs.metric[3][16]$_DFFE_PP_  (trellis loop)
        +0.374 ns  m_axis_tready -> u_soft.head[6]$_DFFE_PP_  (port)
      worst hold, func, fast_1p32V_m40C:
        +0.104 ns  u_soft.buffer_last[14]$_DFFE_PP_ -> u_soft.buffer_data[243]$_DFFE_PP_  (register to register)
        +0.105 ns  u_soft.buffer_last[11]$_DFFE_PP_ -> u_soft.buffer_last[10]$_DFFE_PP_  (register to register)
        +0.109 ns  u_soft.word[15]$_DFFE_PP_ -> spare_reserve_11_5_sdfrbpq_1_0  (port)
      IR drop/VDD: 0.056 % (at most 3), 0.672 mV at _075747_ (1212.95, 181.831)
      IR drop/VSS: 0.04525 % (at most 3), 0.543 mV at _059052_ (127.68, 706.566)
      power_mw: 40.5608

Hold at the SRAM inputs, as sign-off's parasitics give it
(``flow/compare_timing.tcl``, func mode): at least +0.208 ns at the fast corner and +0.541 ns at the slow one in the base and the ECO revision, +0.205 and +0.569 ns in revision 2.

The ECO revision
----------------

::

    PASS base_cells: 0 added, 0 moved, 0 resized, 0 removed; fill 0 added, 0 removed
    PASS cells: 83 spares put to use, counted as added, and 0 other cells added or moved (83, limit 250)
    PASS nets: 266 nets rerouted or new, 2 gone, of 64673
    PASS base_layers: 9 of 9 layers equal, 173250 instances compared, instances 0 added,
         0 removed, 0 moved, 0 changed master (88 s)
    PASS new_flip_flops: 2: spare_ctl_traceback_sdfrbpq_1_0 spare_out_buffer_sdfrbpq_1_0

The patch took 72 spares and repair 11 more (buffers
for the fanout of the hold's select and the trellis hold), 83
in all against the limit of 250. The sign-off command's frozen check
found base_layers, ports, pins, pin order, outline and clock tree
unchanged, and read cells_added 0, cells_moved 0, cells_removed
0, cells_resized 0 and nets_rerouted 268. Our own count of nets
is 266 rerouted or new and 2 gone: the two spare flip-flops' scan links
took the names of the hold's flip-flops. The port trace of the ECO's
final netlist equals its RTL's under stalls and with TREADY high, so the
trellis resumes after every hold.

Before and after
----------------

=================================== ============== ============== ============== ============== ============== ==============
Figure                              Base, run 12   Base, run 15   ECO, run 12    ECO, run 15    Rev2, run 12   Rev2, run 15
=================================== ============== ============== ============== ============== ============== ==============
Sign-off command                    PASS, 29       PASS, 29       PASS, 30       PASS, 30       PASS, 30       PASS, 30      
Setup, slow, func                   +0.165 ns      +0.485 ns      +0.150 ns      +0.216 ns      +0.284 ns      +0.328 ns     
Hold, worst                         +0.118 ns      +0.111 ns      +0.118 ns      +0.111 ns      +0.107 ns      +0.104 ns     
SRAM inputs, hold, fast and slow    +0.194, 0.610  +0.208, 0.541  +0.194, 0.610  +0.208, 0.541  +0.203, 0.546  +0.205, 0.569
Trellis loop, setup, slow           not read       +0.619         +0.580         +0.618         +0.394         +0.341
Insertion and skew, slow (own)      2.406, 0.496   2.472, 0.561   2.409, 0.499   2.474, 0.563   2.202, 0.493   2.364, 0.447
IR drop, VDD and VSS                0.045, 0.038%  0.045, 0.051%  0.045, 0.038%  0.045, 0.051%  0.069, 0.047%  0.056, 0.045% 
Power, workload                     33.4 mW        35.5 mW        33.5 mW        35.5 mW        39.3 mW        40.6 mW       
Clock power                         10.4 mW        11.9 mW        10.4 mW        11.9 mW        13.1 mW        13.9 mW       
Cells placed                        63,087         65,208         63,174         65,208         69,503         71,715         
Spare and tie cells                 none           1,491 + 520    none           the base's     none           1,260 + 450
Cells added or moved by the ECO                                   89             0 (83 spares)
Burst pair                          309 cycles     309 cycles     309 cycles     309 cycles     309 cycles     309 cycles    
=================================== ============== ============== ============== ============== ============== ==============

The base's worst path of release 1.1 (the estimator's ring into the
branch-metric taps, +0.165 ns) is no longer among its three worst: the
spares and the read-register bands change where cells stand, not the
logic, and the new placement left more slack there. We did not trace
that path's new slack further. Power rose by the
clocked spare flip-flops (96 in the base, 90 in revision 2) and their
tie cells, most of it in the clock network. Power is the workload's,
which sends 24 of its 30 bursts at full rate, about twice the system's
burst rate.

Pictures: ``runs/layout.png`` (base, spares dark), ``runs/layout_eco.png``
(spares put to use ringed) and ``runs/layout_rev2.png``.

What was not run
----------------

The three newer revision 2 runs stay in its extra bench, which the
sign-off command does not count at a release. Power at OFFSET_MODE 1 was
not measured.
