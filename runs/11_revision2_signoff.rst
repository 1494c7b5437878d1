Run 11: revision 2's whole sign-off run
=======================================

``signoff run signoff/vamos_mud_rev2.toml --out build/signoff/rev2-run11``
at commit 0cf5110, on the layout of run 10 (built by ``make rev2-gds``,
which found every stage up to date with that commit). Run 10's sign-off run
had been stopped after 14 checks; this one ran every check to the end in
67 minutes, the deck DRC taking 61 of them.

Verdict
-------

::

    SIGNOFF FAIL vamos_mud_rev2 (not signed off): 30 passed; failed: record;
      not applicable: rebuilt, levels, faults

The one failure is the record check: ``runs/signoff.csv`` has no row for
``vamos_mud_rev2`` yet, and a run with ``--record`` writes it. Every other
check passed, among them those that run 10 did not reach::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed

Figures
-------

From ``flow/signoff_excerpt.py build/signoff/rev2-run11`` and the run's
report (ns unless named)::

    worst setup, func, slow_1p08V_125C:
      +0.156  m_axis_tready -> u_soft.head[6]$_DFFE_PP_  (port)
      +0.178  m_axis_tready -> u_soft.head[4]$_DFFE_PP_  (port)
      +0.398  u_acs.partial_sum[14][0]$_DFF_P_ -> u_acs.metric[2][16]$_DFFE_PP_  (trellis loop)
    worst setup, shift, slow_1p08V_125C:
      +18.280  rst_n -> m_axis_tvalid  (port)
    worst hold, func and shift, fast_1p32V_m40C:
      +0.096  hresetn -> u_ahb.u_sync_ack.stage2_q$_DFF_PN1_  (port)
      +0.098  hresetn -> u_ahb.u_sync_ack.stage1_q$_DFF_PN1_  (port)
      +0.098  hresetn -> u_ahb.u_sync_busy.stage1_q$_DFF_PN1_  (port)
    IR drop/VDD: 0.064 % (at most 3), 0.766 mV at u_est.ring_q[3][16]
    IR drop/VSS: 0.055 % (at most 3), 0.663 mV
    power: 39.0 mW (typical, workload at OFFSET_MODE 0), clock 12.9 mW
    synthesised cells 61,126 (without the flow's buffers), placed 69,652
    routing: 0 opens of 70,281 nets, 0 shorts, 0 violations
    DRC: 862 rules, 0 markers; LVS: every pin and port on its net
    coverage: lines 98.7% (889 of 901), branches 98.0% (435 of 444)
    mutants: 28 of 30 (3 equivalent) and 19 of 20 in control logic
      (1 equivalent); by the description's own bench alone, which binds at
      a release, 27 of 30 and 18 of 20
    clock port skew, slow: clk 0.174 ns, hclk 0.004 ns; clock slew 54.9 ps
    burst pair: 309 cycles (at most 600)

Hold at the SRAM inputs as sign-off reads it (``flow/compare_timing.tcl``
on this run's SPEF of each corner): at least +0.210 ns at the fast corner
(u_vram1 A_ADDR[5]) and +0.574 ns at the slow one (g_wram[3] A_DIN[1]), in
both modes. The same script gives the trellis loop +0.398 ns of setup at
the slow corner.

Against the ECO revision
------------------------

Sign-off figures of the ECO revision (run 09, commit a29c492) and of
revision 2 (this run):

=================================== ================= =================
Figure                              ECO revision      Revision 2
=================================== ================= =================
Setup, slow, func                   +0.150            +0.156
Worst register-to-register setup    +0.150 (taps)     +0.398 (trellis)
Trellis loop, setup, slow           +0.580            +0.398
Hold, every corner and mode         +0.118            +0.096
SRAM inputs, hold, fast             +0.194            +0.210
SRAM inputs, hold, slow             +0.610            +0.574
IR drop, VDD and VSS                0.045%, 0.038%    0.064%, 0.055%
Power, typical, workload            33.5 mW           39.0 mW
Clock network power                 10.4 mW           12.9 mW
Cells, synthesised (sign-off count) 55,185            61,126
Cells, placed                       63,174            69,652
Cell area                           858,772 um2       961,812 um2
Coverage, lines and branches        98.5%, 97.6%      98.7%, 98.0%
Mutants, all and control            28 of 30, 20/20   28 of 30, 19/20
Burst pair                          309 cycles        309 cycles
=================================== ================= =================

The tap transfer no longer limits setup, because the bank in the
branch-metric array took the adders off it. The worst setup path is now
the m_axis_tready input budget into the output buffer's head, and the
trellis loop comes next with 0.18 ns less than in release 1.0. Its logic
did not change, and the cause was not traced; revision 2 places 10% more
cells in the same core. Power rises by
5.5 mW, about as the cell count, with 760 more flip-flops (5,682) in the
clock network. Both workloads run at OFFSET_MODE 0; the choice's own
activity was not measured.

Mutant survivors
----------------

The mutant check listed three survivors. We wrote each into a copy of
revision 2's RTL and ran the nineteen bench runs and both port trace
comparisons on it (scratch folders under ``build/rev2_mut``):

=============================================================== ===========================================
Survivor                                                        With the mutant written in
=============================================================== ===========================================
u_seq.est_cancel stuck at 0 (``vamos_seq.sv`` line 148 in our  all 19 runs and both traces pass
copy)
trl_run stuck at 1 in the bank-1 copy of the sample banks'     all 19 runs and both traces pass; the same
read enable (``vamos_mud.sv`` line 379)                         fault in the bank-0 copy fails every run
``cycle == POWER_SUM + 1`` stuck at 1 in the enable of          all 19 runs and both traces pass
``power_half`` (``vamos_est_offset.sv`` line 242)
=============================================================== ===========================================

The first two are release 1.0's survivors in the same logic, and the
reasons of the verification document (Mutants) hold for revision 2. The
third is new: the mutant loads ``power_half`` in every running cycle, not
only in cycles 256 and 257. The register is read only when
``shift_phase`` loads a shift, in the cycle after cycle 256 (left half)
and after cycle 257 (right half), and in both of those cycles it holds the
value loaded in cycle 256 or 257, the same with and without the mutant.
That is reasoning, not a proof; no test can see the mutant if it holds.

The base behind this layout
---------------------------

The layout of runs 10 and 11 was built in the working build folder, whose
base had been synthesised again earlier the same day. That base is not
release 1.0's: its synthesis gave 55,623 cells against run 09's 55,190,
and 112 of its 206 pins lie elsewhere than the release base's (by up to
131 um). The cause was not traced. Synthesis of the same RTL at 4 threads
also gives 55,190 cells, so the thread count is not it. The build stamps
record file contents only, so a result built under other settings is not
redone. Revision 2 took its pins from that base, and the frozen check
compared it with that base, so both checks held only against it. The clean
build of the release run (run 12) took them from a base that repeats run
09 figure for figure, with its picture equal byte for byte, and its
revision 2 is a different layout (insertion delay 2.202 against 2.340 ns).
The release's figures are run 12's.

What was not run
----------------

The ``--record`` run that writes revision 2's row of
``runs/signoff.csv`` is the release run (run 12).
