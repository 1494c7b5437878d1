Run 17: clock gating of revision 2 (release 1.3)
================================================

Release 1.3 stops the clock of revision 2's registers wherever they hold.
Revision 2 now has 26 clock gates: the trellis gate of release 1.2, the
19 gates of the first step (``rev2/rtl_gating.patch``) on groups that
share a load enable, and six more from the second step
(``rev2/rtl_hold.patch``), which clocks the estimator's datapath only
during an estimation, each weight SRAM's pin flip-flops only in the cycle
after a read, and the trellis partial sums and candidate tails only at
the end of a step's first cycle. The head and rival registers of the
trellis moved onto the selection gate. Every gate takes the place of a
branch buffer at the centre of its registers and is fed from the trunk,
so no gate stands below another.

We laid out revision 2 alone five times (a to e) while the clock tree
was set up. Each layout ran the sign-off command with ``--only
parasitics,power,slack,clocks,electrical`` and revision 2's own clock
tree check beside it. Layout e is the design that release 1.3 takes,
and it draws 18.84 mW against release 1.2's 40.56 mW and the goal of
30.0 mW.

Development layouts
-------------------

The first layout had the 19 new gates fed from the nearest trunk buffer
and the leaves of ``u_soft`` at 6 sinks. Its latest sinks were the output
buffer's 384 registers below ``u_soft.u_cg_buffer``. A gate with its
subtree came 0.1 to 0.2 ns later than a plain branch, because the gate
itself takes 0.22 to 0.26 ns and drives the first tree buffer weakly.
The trunk buffers band_1 and band_3 also drove 11 and 9 loads against 3
and 6 in release 1.2, so the trunk was 0.12 to 0.14 ns slower. In b the
buffer and traceback gates were fed from band_3 and the leaves of
``u_soft`` took 8 sinks, since revision 2 holds no spares of the known
change. The latest sink moved to ``u_vram0.dout``, because the one
traceback gate spanned both survivor banks, 500 um apart. Layout c split
the traceback gate into ``u_soft``'s part and one gate per survivor bank
and added two trunk buffers (offset at 700,250 um and estimator at
1200,250 um) for the estimator's small gates. It met the clock limits
but failed the electrical check on band_3::

    FAIL  electrical   13 of 19 items passed, 204 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_trunk_band_3/X 10 (at most 8)

Layout d fed the survivor gates from band_4, which passed, and added the
second step's datapath and weight gates. Its skew of 0.643 ns came from
the weight SRAMs' clock pins, planned 0.25 ns early. Layout e added the
trellis phase gate ``u_cg_even`` with the head and rival registers on
``u_cg_select``, and plans the SRAM clock pins 0.15 ns early.

=== ============================================== ========= ======== ====== ====== ====== ==========
Run Change                                         Insertion Skew     Power  Setup  Hold   Failed
=== ============================================== ========= ======== ====== ====== ====== ==========
a   step 1, gates from the nearest trunk buffer    2.744 ns  0.625 ns n/a    n/a    n/a    clock tree
b   buffer and traceback gates from band_3         2.783 ns  0.560 ns n/a    n/a    n/a    clock tree
c   survivor gates, two more trunk buffers         2.576 ns  0.575 ns 25.455 +0.194 +0.093 electrical
d   survivors from band_4, step 2's gates          2.546 ns  0.643 ns 19.706 +0.302 +0.107 clock tree
e   trellis phase gates, SRAMs 0.15 ns early       2.581 ns  0.478 ns 18.843 +0.302 +0.108 none
=== ============================================== ========= ======== ====== ====== ====== ==========

The limits are 2.7 ns of insertion delay and 0.6 ns of skew. Power is in
mW, setup and hold slack in ns. Layout e passed all five checks and the
clock tree check::

    PASS  electrical   19 of 19 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  slack        42 of 42 items passed, 221 s
    PASS  power        4 of 4 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 485 s
    figures: power_mw=18.843 period_ns=6.993 setup_slack_ns=0.30169 hold_slack_ns=0.10755

    PASS insertion delay 2.581 ns at u_vram0.dout[40]$_DFF_P_/CLK (limit 2.70)
    PASS skew 0.478 ns, from 2.102 ns at g_wram[1].u_wram.u_macro/A_CLK (limit 0.60)
    PASS spare-reserve 90 flip-flops, 0 below a clock gate, by branch band_east 10 channel_ne 23 channel_nw 17 channel_s 4 channel_se 5 channel_sw 8 column_north 10 spine_south 13

Power by unit
-------------

``tests/power/record.sh`` makes the whole record from a sign-off folder
and its netlist. It runs the breakdown of run 16 on the power check's
per-instance table, counts each gate's enable on release 1.3's RTL and
each group's load cycles on release 1.2's, and writes every table as text
and CSV. It first compares the RTL that it is to probe with the digests
in the sign-off's report and stops if one file differs. For layout e it
read the development netlist, and the breakdown adds up to the sign-off's
figures (clock 7.088, sequential 8.087, combinational 2.785, SRAMs
0.882 mW)::

    figure         this table  sign-off  difference
    total             18.8426   18.8426     +0.0000
    clock              7.0880    7.0880     +0.0000

The table's gate column now names release 1.3's gate of every group,
with ``soft_traceback`` split into ``u_soft``'s registers and the two
survivor banks' pins. New rows hold the registers that the datapath gate
clocks and that run 16 filed with the control (``est_slot``,
``offset_datapath``), and the weight SRAMs' load flags sit with the reset
synchronizer in ``top_control``. With the ``--gated`` option the
breakdown checks that every flip-flop sits below the gate that its
group's row names, and it fails on a flip-flop in no group. Both
releases' netlists pass.

Powers in mW, before from run 16. The clock tree row holds every leaf
buffer, and the units hold their flip-flops' clock pins.

============== ========== ====== ====== =======
Unit           Flip-flops Before After  Change
============== ========== ====== ====== =======
u_est.u_offset        474  2.921  0.211  -2.710
u_est.u_power         260  1.799  0.567  -1.232
u_est.g_lane          168  1.173  0.390  -0.782
u_est                 920  5.895  1.612  -4.283
u_soft                656  3.787  1.144  -2.643
u_bmu                1035  1.508  0.905  -0.602
u_acs                1365  3.117  2.389  -0.728
u_seq                 106  0.601  0.602  +0.001
u_regs                 99  0.618  0.616  -0.002
u_ahb                 100  0.402  0.402   0.000
u_intake               65  0.608  0.676  +0.069
u_sbuf*                48  0.875  0.847  -0.028
u_vram*               128  0.895  0.280  -0.615
g_wram*               256  1.891  0.500  -1.391
clock tree              0 13.891  7.095  -6.796
spares                 90  0.562  0.562  +0.001
other                   6  0.019  0.042  +0.024
Total                5776 40.561 18.843 -21.718
============== ========== ====== ====== =======

The four flip-flops added to ``other`` are the weight SRAMs' load flags
(release 1.2 had 5,772). The clock tree by part:

============== ========== ====== ========= ======
Part           Cells 1.2  mW 1.2 Cells 1.3 mW 1.3
============== ========== ====== ========= ======
Trunk                   8  0.401        10  0.572
Branch buffers         14  0.583        14  0.631
Balance pads           46  0.230       114  0.513
Clock gates             1  0.003        26  0.065
Tree buffers          205  4.169       226  1.683
Leaf buffers          917  8.283       883  3.293
hclk tree              16  0.222        16  0.331
Total                1207 13.891      1289  7.088
============== ========== ====== ========= ======

The gated groups' flip-flops with their share of the leaf power drew
25.21 mW in release 1.2 and draw 4.98 mW, their 26 gates included.

Gates
-----

The design review's case DR-34 asks for each gate's open cycles beside
its group's load cycles in release 1.2, with no pass or fail. The probe
counts the clk edges at which a gate's enable input is high, outside core
reset and scan shift, on the workload run (47,776 cycles). Used cycles
are those of run 16, in which a group's loaded value is used, and for the
new rows ``est_slot`` and ``offset_datapath`` the cycles in which the
estimation runs.

=========================== ================== ========== ====== ====== ======
Gate                        Group              Flip-flops Open   Load   Used
=========================== ================== ========== ====== ====== ======
u_est.u_cg_ring             est_ring                  660  6,720  6,720
u_est.u_cg_word             est_word                   48  1,650  1,650
u_est.u_cg_training         est_training               52    810    810
u_est.u_cg_window           est_window                 24    660    660
u_est.u_cg_access           est_access                 33  2,048  2,048
u_est.u_cg_rdata            est_rdata                  32  2,048  2,048
u_est.u_offset.u_cg_score   offset_score              185    210    210
u_est.u_offset.u_cg_right   offset_right               44     33     33
u_est.u_offset.u_cg_left    offset_left                44    128    128
u_est.u_offset.u_cg_settle  offset_settle              45     30     30
u_est.u_offset.u_cg_keep    offset_keep                44     30     30
u_est.u_offset.u_cg_half    offset_half                29     60     60
u_soft.u_cg_traceback       soft_traceback            126  3,810  3,810
u_cg_survivor0              survivor0_pins             64  3,810  3,810
u_cg_survivor1              survivor1_pins             64  3,810  3,810
u_soft.u_cg_buffer          soft_buffer               384  1,740  1,740
u_cg_bank                   bmu_bank                  281     30     30
u_cg_rename                 bmu_rename                260     60     60
u_cg_select                 acs_select                220  3,870  3,870
u_cg_select                 acs_rival                 208  3,870  7,620  3,660
u_cg_select                 bmu_head                  384  3,870  7,620  3,660
u_cg_even                   acs_partial               864  3,810  7,620  3,660
u_cg_even                   bmu_tail                   96  3,810  7,620  3,870
u_cg_weights0               wram0_pins                 64    392 47,776    392
u_cg_weights1               wram1_pins                 64    504 47,776    504
u_cg_weights2               wram2_pins                 64    336 47,776    336
u_cg_weights3               wram3_pins                 64    448 47,776    448
u_est.u_cg_datapath         est_lanes                 168  8,160 47,776  6,600
u_est.u_cg_datapath         est_power_pipeline        255  8,160 47,776    840
u_est.u_cg_datapath         est_slot                   18  8,160 47,776  8,130
u_est.u_cg_datapath         offset_datapath            68  8,160 47,776  8,130
u_est.u_cg_datapath         offset_energy              15  8,160 47,776    600
u_est.u_cg_datapath         power_shift                 5  8,160     30
u_cg_trellis                bmu_other                  14  7,620  7,620
u_cg_trellis                acs_other                  73  7,620  7,620
=========================== ================== ========== ====== ====== ======

The first step's gates and the trellis gate open in as many cycles as
their groups loaded in release 1.2. Each weight gate opens in as many
cycles as its pins' value was used, the cycles after a read of its SRAM,
where release 1.2 loaded the pins in every cycle. Several gates open more
often than a group below them loads or is used. ``u_cg_datapath`` opens
for the whole estimation, 272 cycles in each of the 30 bursts, while the
lanes' sums are used in 6,600 cycles, the residual power in 840 and the
reliability shift (``power_shift``) loads in 30. ``u_cg_select`` opens
in the 3,870 selection cycles, and the rivals and head values are used in
3,660 cycles. ``u_cg_even`` opens in 3,810 cycles, and the partial sums
are used in 3,660.

The gate-level activity that the power check used agrees with these
counts to within a cycle for 22 of the gates. The trellis gate and
``u_cg_bank``, ``u_cg_select`` and ``u_cg_even`` run 47 cycles more
there, in the reset that the probe leaves out (the gate-level run counts
47,822 clk cycles, the probe 47,776 outside reset). Their
enables hold ``trellis_clock_enable``, which is high in reset, and
``trl_count`` is 0 there, so the bank, selection and even registers load
in reset as they did below the trellis gate in release 1.2.

Reserve spares
--------------

The 90 reserve flip-flops stay on ungated leaves, and the clock tree check
finds none below a gate. Their clock pins draw 0.560 mW. Of the 54 leaf
buffers that drive them, 32 drive nothing else and draw 0.620 mW, so the
reserve costs 1.18 mW of clock, 6.3 % of revision 2's power. In release
1.2 it was 0.81 mW (12 leaf buffers alone, 0.253 mW). Most registers now
hang on leaves below their gates, so more of the ungated leaves carry
spares alone. By clock pins the reserve's share of all leaf power is
0.767 mW (0.466 mW in release 1.2).

Whole sign-off of layout e
--------------------------

A whole sign-off run on layout e (rebuilt at THREADS=8 as layout f, with
the same DEF) passed 29 checks and failed two, both on figures that the
run could not yet have: the goals check asked that the pending row of
the power goal be removed, since nothing fails under it, and the record
check found the figures far from release 1.2's record (power 18.843 mW
against 40.561, 56,105 synthesized cells against 61,126). Both were
settled before the release run, which writes the record anew. Its
figures::

    PASS  drc          3 of 3 items passed, 5283 s
    PASS  lvs          11 of 11 items passed, 1841 s
    PASS  mutants      2 of 2 items passed, 2624 s
            note: survivor 2 (all): vamos_seq.sv:137: u_seq.est_cancel stuck at 0
            note: survivor 10 (all): vamos_mud.sv:431: u_seq.trl_run stuck at 1 in 'trl_run && trl_bank == bank', in the logic of sb_ren
            note: survivor 19 (all): clock_gate.sv:9: u_est.u_cg_datapath.enable stuck at 1 at pin GATE of u_est.u_cg_datapath.u_cell
    FAIL  goals        3 of 4 items passed
            fail pending/power_mw: nothing fails under the pending row vamos_mud_rev2:goals:power_mw: remove the row
    figures: synth_cells=56105 cell_area_um2=9.5152e+05 power_mw=18.843 setup_slack_ns=0.30169 hold_slack_ns=0.10755

Coverage is 98.66% of lines and 97.77% of branches (release 1.2:
98.67% and 97.97%), and the mutants 27 of 30 and 20 of 20 (release 1.2:
28 of 30 and 19 of 20). The mutants are drawn afresh from the changed
RTL, so the two sets are not the same. Of the three survivors, the
datapath gate's enable stuck at 1 is invisible at the ports by design:
the gate then runs in every cycle, as release 1.2's registers did, and
only power changes. The bench did not catch the other two,
``u_seq.est_cancel`` stuck at 0 (the cancel of an estimation whose frame
is dropped) and ``trl_run`` stuck at 1 in the select of the sample banks'
read enables. They are release 1.0's two survivors of the same logic,
and the verification notes (section Mutants) argue from the RTL that
neither shows at the ports: a dropped burst's estimation runs on, but the
sequencer never starts a trellis on its result, and bank 1's stale read
enable only reloads that bank's output register while nothing reads it.
With each fault written into a copy of the RTL, the bench and both port
traces passed. That is reasoning and simulation, not a proof. Release
1.4 tried both as proofs with the SRAM read model against revision 2's
RTL: the cancel stuck at 0 differs at weight SRAM 0's address pin in
frame 636 (the cancelled estimation goes on reading the SRAM), a test gap
at an SRAM pin that no run or trace shows at the ports, and the trl_run
fault ended undecided after 2,193 s. The bench is locked, so they stand
as listed weaknesses. Own checks on the same layout: the floorplan and clock tree
checks, the port traces of RTL and final netlist with their failure test,
the four-state check with the SRAM wrappers, equivalence of the final
netlist with the RTL, the scan shift through all eight chains and
test-rev2-reserve-clock all passed.

Unchecked
---------

These are development layouts. The power check's activity leaves out
glitch power, and the split of a flip-flop's internal power into clock
pin and data is run 16's fit, which in the groups whose clock now stops
also books the data pin's power on the clock pin (``bmu_bank``'s 281
flip-flops show 0.113 mW with their clock running in 77 of the
gate-level run's 47,822 cycles). The development run's RTL is the
committed revision 2 with both steps, and the record matched its 21
files to the sign-off's digests. The sample banks' pin flip-flops
(``sbuf0_pins``, ``sbuf1_pins``) keep their clock in release 1.3.
