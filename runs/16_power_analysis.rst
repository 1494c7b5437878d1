Run 16: where revision 2's power goes
======================================

Revision 2 of release 1.2 draws 40.56 mW at the typical corner on the
testbench's workload, and release 1.3 is to bring it to its goal of
30.0 mW by clock gating registers. To see which registers pay for what,
we summed the per-instance power of the sign-off command's power check
on release 1.2's revision 2, rebuilt from commit f629f52, by unit and by
register group. Only the parasitics and power checks ran in that
sign-off run. Both passed, and the total of 40.561 mW is the same figure
as run 15's. Beside it we counted on the RTL workload run how often each
group loads.

::

    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  power        4 of 4 items passed, 287 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=40.561

How it was counted
------------------

``flow/power_breakdown.py`` reads the power check's table of internal,
switching and leakage power per instance together with the final
netlist. The timer books a net's switching power on the cell that drives
it, so the power of a leaf clock net sits in its leaf buffer and a
flip-flop's own figure holds its clock pin and its Q net. Flip-flops,
SRAMs and the ties named after them go to their unit by name. The
synthesized logic has no hierarchy left in its names, so each such cell
goes to the units whose registers, macros or ports its output cone
reaches. Cells that feed more than one unit are split evenly among
them (0.044 mW in all). The clock network is whatever the clk and hclk
ports reach through buffers and the trellis gate's clock pin. Every
column adds up to the sign-off's own figure to the last digit it
reports:

::

    figure         this table  sign-off  difference
    total             40.5608   40.5608     +0.0000
    sequential        22.7803   22.7803     +0.0000
    combinational      3.0063    3.0063     +0.0000
    clock             13.8911   13.8911     +0.0000
    macro              0.8831    0.8831     +0.0000

A flip-flop's internal power is split into its clock pin and its data
by a fit over all flip-flops of a type, internal = a CLK + b Q, using
the transition densities that the power check itself used. It gives
19.9 fJ per clock transition and 48 fJ per Q transition for
``sg13g2_sdfrbpq_1``, so a flip-flop clocked in every cycle spends
5.7 uW on its clock pin whatever its data does. The clock pins take
21.4 mW of the 22.3 mW of internal power of all flip-flops.

The register groups are the rows of ``flow/power_groups.csv``, matched
on the flat netlist names. The probe in ``tests/power`` is bound into
``vamos_mud``, builds with the bench as ``tb/run.sh`` does and counts,
at every clk edge outside core reset and scan shift, the cycles in which
each group's enable is high (47,776 cycles in the workload run, 33,411
hclk cycles for the AHB groups). A name that does not exist stops the
build, and ``tests/power/test_failures.sh`` shows this for a missing
signal below ``vamos_mud`` and at its top, together with cut-short
probe counts, a missing power table and an unreadable row.

Units
-----

Powers in mW. The clock tree is a row of its own, and 8.57 mW of its
13.89 mW is in the 934 leaf cells.

============== ========== ========== ============= ====== ===== ======
Unit           Flip-flops Sequential Combinational Clock  Macro Total
============== ========== ========== ============= ====== ===== ======
u_est.u_offset        474      2.801         0.120  0.000 0.000  2.921
u_est.u_power         260      1.611         0.189  0.000 0.000  1.799
u_est.g_lane          168      1.012         0.161  0.000 0.000  1.173
u_est                 920      5.708         0.187  0.000 0.000  5.895
u_soft                656      3.649         0.138  0.000 0.000  3.787
u_bmu                1035      1.218         0.290  0.000 0.000  1.508
u_acs                1365      1.719         1.398  0.000 0.000  3.117
u_seq                 106      0.599         0.002  0.000 0.000  0.601
u_regs                 99      0.604         0.014  0.000 0.000  0.618
u_ahb                 100      0.384         0.018  0.000 0.000  0.402
u_intake               65      0.495         0.113  0.000 0.000  0.608
u_sbuf*                48      0.285         0.267  0.000 0.323  0.875
u_vram*               128      0.690         0.038  0.000 0.167  0.895
g_wram*               256      1.432         0.065  0.000 0.393  1.891
clock tree              0      0.000         0.000 13.891 0.000 13.891
spares                 90      0.560         0.001  0.000 0.000  0.562
other                   2      0.013         0.006  0.000 0.000  0.019
Total                5772     22.780         3.006 13.891 0.883 40.561
============== ========== ========== ============= ====== ===== ======

Nearly all the power is clock: the flip-flops' clock pins and the tree
make up about 35 of the 40.6 mW, while the logic draws 3.0 mW and the
SRAMs 0.9 mW. The estimator (``u_est`` with its three parts) draws
11.8 mW with 1,822 flip-flops clocked in every cycle, although it runs
for 271 cycles per burst.

Register groups
---------------

The saving of a group is its clock-pin power plus its share of the leaf
power (in proportion to clock pins), cut to the cycles in which it
loads. The trellis groups sit below the trellis gate, whose clock runs
in 7,620 of the 47,776 cycles, so their saving is taken against those
cycles. Powers in mW.

============== ========================== ========== ========== ========== =========== ====== ======
Group          Gate in release 1.3        Flip-flops Clock pins Leaf share Load cycles Duty   Saving
============== ========================== ========== ========== ========== =========== ====== ======
est_ring       u_est.u_cg_ring                   660      3.736      1.492        6720 0.1407  4.492
est_word       u_est.u_cg_word                    48      0.265      0.098        1650 0.0345  0.350
est_training   u_est.u_cg_training                52      0.287      0.109         810 0.0170  0.389
est_window     u_est.u_cg_window                  24      0.135      0.054         660 0.0138  0.186
est_access     u_est.u_cg_access                  33      0.161      0.074        2048 0.0429  0.225
est_rdata      u_est.u_cg_rdata                   32      0.199      0.076        2048 0.0429  0.263
offset_score   u_est.u_offset.u_cg_score         185      1.072      0.378         210 0.0044  1.444
offset_right   u_est.u_offset.u_cg_right          44      0.264      0.077          33 0.0007  0.341
offset_left    u_est.u_offset.u_cg_left           44      0.253      0.083         128 0.0027  0.336
offset_settle  u_est.u_offset.u_cg_settle         45      0.274      0.087          30 0.0006  0.361
offset_keep    u_est.u_offset.u_cg_keep           44      0.270      0.085          30 0.0006  0.355
offset_half    u_est.u_offset.u_cg_half           29      0.172      0.059          60 0.0013  0.231
soft_traceback u_soft.u_cg_traceback             254      1.345      0.689        3810 0.0797  1.871
soft_buffer    u_soft.u_cg_buffer                384      2.095      0.716        1740 0.0364  2.709
bmu_bank       u_cg_bank                         281      0.285      0.083          30 0.0006  0.366
bmu_rename     u_cg_rename                       260      0.234      0.078          60 0.0013  0.309
acs_select     u_cg_select                       220      0.221      0.067        3870 0.0810  0.143
Total                                           2639     11.266      4.304                    14.369
============== ========================== ========== ========== ========== =========== ====== ======

The planned second step holds operands that load in every cycle (or in
every trellis cycle) but are used in far fewer. For these we counted the
cycles in which the loaded value is used: for the weight SRAM pins the
cycle after a read of that macro (``$past(u_est.wram_ren[i])``), for the
sample bank pins the cycle after a port B read, for the lanes
``u_est.lane_cycle``, for the residual power pipeline the estimator
cycles 227 to 254, for the trellis partial sums each step's compare
cycle, for the rivals each survivor write, for the head values the first
cycle of each step and for the tails each selection.

================== ========== ========== ========== =========== =========== ====== ======
Group              Flip-flops Clock pins Leaf share Load cycles Used cycles Duty   Saving
================== ========== ========== ========== =========== =========== ====== ======
wram0_pins                 64      0.351      0.103       47776         392 0.0082  0.451
wram1_pins                 64      0.356      0.104       47776         504 0.0105  0.455
wram2_pins                 64      0.353      0.157       47776         336 0.0070  0.507
wram3_pins                 64      0.356      0.150       47776         448 0.0094  0.502
sbuf0_pins                 24      0.133      0.068       47776        2490 0.0521  0.190
sbuf1_pins                 24      0.134      0.063       47776        2490 0.0521  0.187
est_lanes                 168      0.960      0.384       47776        6600 0.1381  1.158
est_power_pipeline        255      1.534      0.616       47776         840 0.0176  2.112
acs_partial               864      0.872      0.254        7620        3660 0.0766  0.588
acs_rival                 208      0.208      0.059        7620        3660 0.0766  0.140
bmu_head                  384      0.387      0.111        7620        3660 0.0766  0.260
bmu_tail                   96      0.094      0.028        7620        3870 0.0810  0.060
Total                    2279      5.739      2.099                                 6.610
================== ========== ========== ========== =========== =========== ====== ======

The gating step's groups would save about 14.4 mW, which would bring
revision 2 to about 26.2 mW. The 3.8 mW to the goal has to cover what
the estimate leaves out: the gate cells, the tree above them, which
keeps running, and the wires from each gate to its leaves. The hold
step adds up to 6.6 mW if the holds stop the clocks as well. Holding
the data alone saves only on the data side, which in these flip-flops
is 0.4 mW of internal power and 0.17 mW on their Q nets, plus part of
the logic they feed.

Of the groups outside both steps, the 90 spare flip-flops stand out.
They sit on the clock tree and in the scan chains, serve no function
until an ECO uses them and draw 0.56 mW, with another 0.47 mW of leaf
power. Twelve leaf buffers
drive spares alone. The sequencer's tags and last-burst registers and
the register file's event counters load in at most 90 cycles of the run
and would save about 1.0 mW between them. The stream head
(``soft_stream``) loads in every cycle, because its enable is high
whenever the output buffer is empty.

The probe also counted the gates of release 1.3's gated RTL in its
present state, with the ``gate`` column, and the workload passed. Every
gate's enable was high in exactly as many cycles as the release 1.2
enable of its group, from 6,720 for ``u_cg_ring`` down to 30 for
``u_cg_settle``, ``u_cg_keep`` and ``u_cg_bank``.

Unchecked
---------

The activity behind the power table comes from the final netlist's run
without cell delays, so glitch power is not in it, and its 47,822 clk
cycles include reset while the probe counts the 47,776 outside it on the
RTL. The split into clock pin and data is a fit (residual 0.28 uW per
flip-flop), not a figure of the Liberty tables. The layout's DEF was not
read, only the netlist. The savings are estimates from release 1.2's
netlist and were not checked against a sign-off of release 1.3. The
probe and the failure tests have no make target yet.
