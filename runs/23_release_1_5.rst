Run 23: release 1.5 from a clean checkout
=========================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 883077e, in a checkout where the sign-off command finds the lock.
It built all five levels at THREADS=8, ran the sign-off command two runs
at a time (the compact level, then the speed grade, then the base in one
line; revision 2, then the ECO revision in the other) and every check of
our own beside them, and renewed ``runs/signoff.csv`` with the compact
level's lines. It started at 00:34 and ended at 04:40, 4 h 06 min in all.
For its first 90 minutes, run 22's development sign-off run of the same
compact layout and a CI rehearsal on a clean clone (19 min 23 s, passed)
ran on the same machine; they shared no folder with it.

Verdicts
--------

=========================== ============================================= ==========
Level                       Sign-off command                               Time
=========================== ============================================= ==========
vamos_mud_rev2_156_compact  SIGNOFF PASS, 29 passed (frozen, rebuilt,      75 min
                            levels, faults and record not applicable)
vamos_mud_rev2              SIGNOFF PASS, 30 passed                        84 min
vamos_mud_rev2_156          SIGNOFF PASS, 30 passed                        72 min
vamos_mud_eco               SIGNOFF PASS, 30 passed                        67 min
vamos_mud                   SIGNOFF PASS, 29 passed                        62 min
=========================== ============================================= ==========

The summary ended SIGNOFF SUMMARY OPEN: 4 failures, all pending. The four failures are the pending ones:
revision 2's hold proof (NOT-EQUIVALENT, as in run 21) and the model
checks single_path (release 1.0's offsets), ber_typical and its revision 2
form. Every other own check passed, test-rev2-hold-proof among them, which
run 21 did not run.

The digest check passed 19 of 19 against release 1.4's table: the four
released levels' synthesized netlists and final DEFs, the speed grade's
stamps of its settings, stage file, clock tree script, overlay and
constraints, and the synthesis and layout settings (threads 8 and the
tool versions) of every level's stamps. Its test failed as required on
each bad input, the speed grade's DEF with one byte changed and its
settings stamped with other content among them.

The compact level
-----------------

Its final DEF equals run 22's last layout byte for byte (sha256
6100b054...), so run 22's figures, setup by class and gate slacks hold
for it. Its synthesized netlist equals the speed grade's
(compact-synth-same).

================================ ==========================================
Figure                           Value
================================ ==========================================
Die                              1999.68 x 1247.40 um, 2,494,401 um2 (goal
                                 at most 2,500,000)
Core, utilization                1979.52 x 1224.72 um; 68.4% after
                                 placement (planned 66%), 70.3% final
Setup, slow, func, 6.410 ns      +0.099 ns
Hold, every corner and mode      +0.103 ns (fast, func)
Power, typical, workload         19.34 mW (clock 6.74 mW), goal 30.0 mW
Static drop                      0.20% VDD, 0.05% VSS
Cells at synthesis               57,483 (ceiling 62,000)
Cells placed, area               67,507, 952,034 um2
Wire                             3.40 m, 495,648 vias, 0 router violations
Burst pair                       309 cycles
Coverage, mutants                98.66% and 97.77%; 27 of 30, 20 of 20
Insertion, skew (own check)      2.231 ns, 0.468 ns
Mean register arrival            1.971 ns (limit 2.298)
Earliest SRAM clock pin          u_sbuf0 B_CLK at 1.816 ns, 0.415 ns before
                                 the latest sink (limit 0.60)
Clock places                     146 trunk, branch and lead cells, none in a
                                 macro or its keep-out
Reserve spares                   51 groups, 714 cells, 255 ties, 51
                                 flip-flops on ungated leaves
Scan                             8 chains, 5,737 flip-flops, 1,629 shift
                                 cycles
Traces of the final netlist      equal with TREADY high (21,973 lines) and
                                 under stalls (22,702 lines)
Pins                             final DEF and abstract equal to the
                                 level's table
================================ ==========================================

Power by unit (``make compact-power-record`` on this run's power check,
mW): the clock tree 6.749, u_acs 2.616, u_est with its lanes, power and
offset units 3.046, u_soft 1.251, u_bmu 0.964, the SRAMs with their pin
flip-flops 1.751 (macros 0.951), the 51 spare flip-flops 0.348, the rest
2.615; 19.340 in all. Gate and SRAM input slacks on this run's
parasitics (``make compact-gate-timing``) and setup by class (``make
compact-analysis``) equal run 22's.

The released levels
-------------------

The four released levels gave every figure of run 21, and the digest
check holds their netlists and final DEFs equal to release 1.4's:

=================== ========== ========== ======== ==========
Level               Setup (ns) Hold (ns)  Power    Cells
=================== ========== ========== ======== ==========
speed grade         +0.206     +0.104     20.61    57,483
revision 2          +0.302     +0.108     18.84    56,105
ECO revision        +0.216     +0.111     35.52    55,185
base                +0.485     +0.111     35.52    55,182
=================== ========== ========== ======== ==========

