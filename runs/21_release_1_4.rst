Run 21: release 1.4 from a clean checkout
=========================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 46049fa, in a checkout where the sign-off command finds the lock
and compares it, with an empty build folder. It built all four levels
from the RTL, ran the sign-off command two runs at a time (the speed
grade, then the base; revision 2, then the ECO revision), and every
check of our own beside them, and renewed ``runs/signoff.csv``. The whole run took 2 hours 59 minutes on
15 cores. The four sign-off runs took 87 (speed grade), 84 (revision 2),
60 (base) and 62 minutes (ECO revision), two at a time, and all four gave
SIGNOFF PASS.

The speed grade
---------------

The speed grade's final DEF is equal byte for byte to run 20's layout c,
and its sign-off run gave SIGNOFF PASS in 87 minutes::

    PASS  bench        16 of 16 items passed, 763 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  power        4 of 4 items passed, 1312 s
    PASS  slack        42 of 42 items passed, 1051 s
    PASS  clocks       16 of 16 items passed, 1319 s
    PASS  ir           2 of 2 items passed, 2068 s
    PASS  lvs          11 of 11 items passed, 2277 s
    PASS  mutants      2 of 2 items passed, 3146 s
    PASS  drc          3 of 3 items passed, 5175 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_burst_pair_cycles=309 synth_cells=57483 power_mw=20.613 period_ns=6.41
             setup_slack_ns=0.20555 hold_slack_ns=0.10377
    SIGNOFF PASS vamos_mud_rev2_156: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ========================================
Figure                          Speed grade
=============================== ========================================
Setup, slow, func               +0.206 ns at 6.410 ns
Setup, typical and fast, func   +1.349 ns and +1.971 ns
Hold, slow, typical, fast       +0.297, +0.188, +0.104 ns (both modes)
Power, typical, workload        20.61 mW (clock 7.76, sequential 8.71,
                                combinational 3.18, SRAMs 0.95)
Static IR drop                  0.047% on VDD, 0.046% on VSS
Coverage                        98.66% of lines, 97.77% of branches
Mutants                         27 of 30, control 20 of 20
Cells at synthesis, placed      57,483; 68,613 (969,058 um2, 58.4%)
DRC, LVS, antenna, routing      0, clean, 0, 0 violations
=============================== ========================================

Our own checks of the speed grade, all passed::

    PASS speed-layout 279 s
    PASS speed-check-floorplan 3 s
    PASS speed-check-clock-tree 12 s
    PASS speed-check-clock-schedule 10 s
    PASS test-speed-clock-schedule 18 s
    PASS test-speed-reserve-clock 5 s
    PASS speed-equivalence 48 s
    PASS speed-proof 141 s
    PASS test-speed-proof 544 s
    PASS speed-trace 31 s
    PASS speed-trace-netlist 111 s
    PASS test-speed-trace-netlist 109 s
    PASS speed-clock-latency 22 s
    PASS picture-gates-speed 3 s
    PASS speed-handoff 58 s
    PASS check-pins-speed 1 s

The clock tree and clock schedule checks read::

    PASS insertion delay 2.514 ns at u_soft.beat_data[10]$_DFFE_PP_/CLK (limit 2.70)
    PASS skew 0.431 ns, from 2.083 ns at u_bmu.tap_diff[2][0][0]$_DFF_P_/CLK (limit 0.60)
    PASS SRAM clock pins early by -0.009 ns, g_wram[0].u_wram.u_macro/A_CLK against the first register (limit 0.30)
    PASS spare-reserve 90 flip-flops, 0 below a clock gate
    PASS sram-branch 8 SRAMs, 10 of 10 clock pins on their branch nets through 0 to 4 lead cells,
         432 of 432 pin flip-flops below them by 1 to 4 stages
    PASS loop-buffer u_cg_select.u_cell, u_cg_even.u_cell, u_cg_rename.u_cell, u_cg_trellis.u_cell from clock_trunk_loop
    PASS gate-nesting 26 clock gates of the 26 configured, 0 below another
    PASS sram-floor earliest SRAM clock pin g_wram[0].u_wram.u_macro/A_CLK at 2.093 ns, 0.422 ns before the latest sink
    PASS mean-arrival 2.240 ns over 5676 register clock pins, without derate (limit 2.298)

Gates, SRAM inputs and the loop on the sign-off run's parasitics
(``make speed-gate-timing``)::

    GATES slow func gate_setup 0.883 u_rst_core.stage2_q$_DFF_P_/Q u_cg_bank.u_cell/GATE
    GATES slow func macro_hold 0.591 u_est.data_q[6]$_DFF_P_/Q g_wram[2].u_wram.u_macro/A_DIN[6]
    GATES slow func loop_setup 0.230 u_acs.partial_carry[11][1]$_DFF_P_/Q u_acs.tail_re[3][10]$_DFF_P_/D
    GATES fast func gate_hold 0.292 u_est.access_pipe[2]$_DFF_P_/Q u_est.u_cg_rdata.u_cell/GATE
    GATES fast func macro_hold 0.222 u_est.wram_men[2]$_DFF_P_/Q g_wram[2].u_wram.u_macro/A_MEN

Shift mode gives the same hold figures and setup slacks above 23 ns.

Power by unit and clock part (``make speed-power-record``, mW at the
typical corner on the workload at 6.410 ns; every column adds up to the
sign-off's own figure)::

    unit            flip-flops  sequential  combinational  clock  macro   total
    u_est (all)           1822       2.372          0.683  0.000  0.000   3.054
    u_soft                 656       1.123          0.139  0.000  0.000   1.262
    u_bmu                 1035       0.674          0.318  0.000  0.000   0.992
    u_acs                 1365       1.219          1.409  0.000  0.000   2.628
    SRAMs and wrappers     432       0.432          0.396  0.000  0.951   1.778
    clock tree               0       0.000          0.007  7.765  0.000   7.772
    spares                  90       0.612          0.004  0.000  0.000   0.616
    other units            376       2.280          0.230  0.000  0.000   2.511
    total                 5776       8.713          3.185  7.765  0.951  20.613

The other units are u_seq, u_regs, u_ahb, u_intake and the cells of no
unit; 0.092 mW of cells in the cones of several units is split among
them.

Against revision 2's 18.84 mW the speed grade draws 20.61 mW, 9.4% more,
as the 9.1% faster clock gives with the same activity a cycle. Its clock
network draws 7.77 mW against 7.09 mW. Its 126 balance pads, the SRAM
lead cells among them, take 0.62 mW, and its 11 trunk buffers, the loop
buffer among them, another 0.62 mW.

Classes before and after
------------------------

Run 19's classes on release 1.3's revision 2 (before) and on the speed
grade's final layout (after), both at 6.410 ns on sign-off's parasitics
at the slow corner, with the share of each worst slack that the clock
paths' derate takes (``flow/rev2_156/analysis.tcl``, window 1.2 ns):

================================== =============== ===============
Class, by real start and end       Before (derate) After (derate)
================================== =============== ===============
trl_count to tap_sum               -0.282 (0.116)  +0.342 (0.086)
trl_count to tap_diff              -0.227 (0.116)  +0.335 (0.086)
u_sbuf0 B_DOUT to b_dout           -0.188 (0.166)  +0.208 (0.009)
tail_im to partial_sum             -0.165 (0.125)  +0.318 (0.101)
u_sbuf0 b_dout to g_head           -0.135 (0.168)  +0.538 (0.157)
partial_sum to rival               -0.095 (0.123)  +0.344 (0.102)
weight SRAM A_DOUT to dout         -0.088 (0.111)  +0.321 (0.057)
partial_carry to tail_re           -0.083 (0.125)  +0.230 (0.102)
rival to vram_din                  -0.078 (0.123)  +0.347 (0.095)
u_sbuf1 b_dout to g_head           -0.067 (0.169)  +0.205 (0.162)
winner to trl_tail                 -0.043 (0.124)  +0.618 (0.101)
trl_bank to g_head                 -0.031 (0.122)  +0.413 (0.096)
rst_n to m_axis_tvalid             -0.016 (0.114)  +0.172 (0.113)
rst_n to s_axis_tready             -0.002 (0.114)  +0.155 (0.113)
================================== =============== ===============

Every class now passes. The SRAM reads lost almost all of their clock
derate, the loop a fifth of it; the head values from the sample pin
flip-flops kept theirs, as planned, and passed through setup repair at
6.410 ns alone. The worst of all endpoints reads +0.155 ns, on the reset
path to s_axis_tready, which sign-off times as a path delay beside the
clock groups (sign-off's setup figure, +0.206 ns, is that of the clock
groups).

Flow against sign-off at 6.410 ns, on the same final layout: the flow's
extraction reads +0.097 ns at its worst endpoint against sign-off's
+0.155 ns, 0.058 ns worse, as in run 19 (0.054 ns), with 136 and 66
endpoints under +0.3 ns.

The released levels
-------------------

The digest check found the synthesized netlists and final DEFs of the
base, the ECO revision and revision 2 equal to release 1.3's table::

    PASS vamos_mud_rev2/10_fill.def sha256 e324a41bc53d7cd69f1eb0a15562866faa9b0c25745d23195307b0a9c986cff0
    DIGESTS PASS: 10 of 10 against tools/release_1_3_digests.txt

Their sign-off runs repeated run 18 figure for figure::

    SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vamos_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vamos_mud_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.485, +0.216 and +0.302 ns, hold +0.111, +0.111 and
+0.108 ns and power 35.52, 35.52 and 18.84 mW. Their lines of
``runs/signoff.csv`` did not change; the speed grade's were added.

Summary
-------

Every step of our own passed but the four pending ones::

    FAIL rev2-hold-proof, pending: revision 2's holds (rev2/rtl_hold.patch) are not proved ...
    FAIL model-single-path, pending: release 1.0's revisions ...
    FAIL model-ber-typical, pending: release 1.0's revisions ...
    FAIL model-rev2-ber-typical, pending: revision 2 ...
    SIGNOFF SUMMARY OPEN: 4 failures, all pending

The hold proof ran with the SRAM read model and ended NOT-EQUIVALENT at
u_vram0's A_DIN[41] in frame 1844, in a cycle where neither design
enables that survivor bank (verification notes, Release 1.4). The digest
check, rev2-hold-diff, the hand-off views of all four levels with their
read-back, the pins of every level and every failure test passed.

Not run
-------

``make test-rev2-hold-proof`` joined ``make signoff`` after 46049fa and
did not run here. It passed outside this run, on the same RTL, ending
NOT-EQUIVALENT at hrdata[0] in frame 39 as it must. The pictures were
drawn again after 46049fa with the 12-beat hold named for what it is.
