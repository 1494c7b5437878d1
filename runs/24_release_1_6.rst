Run 24: release 1.6, the output buffer's mend, from a clean checkout
====================================================================

The base revision dropped the rest of a burst after a TREADY stall of 31
cycles that began with one beat stored. The 16 entries were full after 30
cycles, and the beat that arrived at the edge where TREADY returned was
counted as an overflow although that edge's pop freed the oldest entry.
The soft-value unit now writes such a beat into the freed entry and calls
an overflow only a beat that meets 16 stored beats with no pop at its
edge (commit aba12c4). The RTL is shared, so every level was built again
from the new RTL, none by an ECO on its old database.

The new stall test (``make stall``) passed 114 of 114 cases on the mended
RTL. On the unmended one (``make test-stall``) it failed 23 of 114, all with
the stall starting one cycle after a beat's acceptance, at beats 1 to 11
and 29 to 40, each burst cut at beat ``k + 16``:

::

    STALL FAIL k=4 phase=A: 21 beats of 58, TLAST on beat 20, beat 20 is e1e1e1e1 2a5 1,
        expected e1e1e1e1 2a5 0, STATUS.OVERFLOW set, OVERFLOWS reads 1
    STALL TESTS FAIL 23 of 114

Development build
-----------------

All five levels were first laid out at THREADS=8 in a development build.
The base, revision 2, the speed grade and the compact level reached GDS
in 107 to 171 s each. The ECO revision stopped in its patch stage:

::

    Error: eco_patch.tcl, 104 eco_patch: eco_mux_90 takes no read data from an SRAM

The plan's 48 hold multiplexers stand at the SRAM read pins that their
data come from, which the patch finds by following buffers back from the
multiplexer. The new base's repair drives u_sbuf1.b_dout[1] from its read
pin through an inverter pair, so the search ended at an inverter. The
patch now follows inverters as well, and places a multiplexer whose data
still come through logic by its nets, with a line in the log (commit
cde0094). The ECO revision then reached GDS with 69 spares in the patch
and 80 after its repair.

``signoff run --only slack,electrical`` on each development layout, with
its own ``--out``, read before the release run started:

=================== ========== ==========
Level               Setup (ns) Hold (ns)
=================== ========== ==========
base                +0.425     +0.097
ECO revision        +0.093     +0.097
revision 2          +0.207     +0.117
speed grade         +0.132     +0.106
compact level       +0.149     +0.072
=================== ========== ==========

Release 1.6's digest table (``tools/release_1_6_digests.txt``) was written
from this build before the release run, so that the run is held to the
layouts that were read here.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit 4dfb9a0 with an empty build folder (the clone was taken as commit
e7a5d61, which was then split in two so that the digest table stands in
a tools/ commit of its own, 6b2976c and 4dfb9a0; 4dfb9a0's tree is
e7a5d61's file for file), in a checkout where the
sign-off command finds the lock. It built all five levels, ran the
sign-off command two runs at a time and every own check beside them, and
renewed ``runs/signoff.csv``. It started at 10:50 and ended at 12:56,
2 h 06 min in all. A CI rehearsal on a clean clone of 02d826d (taken as
7b587c1, the same tree) with an
empty HOME (507 s, passed) and the development sign-off runs above shared
the machine with it for its first 40 minutes.

=========================== ============================================= ==========
Level                       Sign-off command                              Time
=========================== ============================================= ==========
vamos_mud_rev2_156_compact  SIGNOFF PASS, 29 passed (frozen, rebuilt,     38 min
                            levels, faults and record not applicable)
vamos_mud_rev2              SIGNOFF PASS, 30 passed                       44 min
vamos_mud_rev2_156          SIGNOFF PASS, 30 passed                       38 min
vamos_mud_eco               SIGNOFF PASS, 30 passed                       35 min
vamos_mud                   SIGNOFF PASS, 29 passed                       29 min
=========================== ============================================= ==========

The summary ended SIGNOFF SUMMARY OPEN with 4 failures, all of them
pending: revision 2's hold proof and the model checks single_path
(release 1.0's offsets), ber_typical and its revision 2 form. Every
other own check passed, stall and test-stall among them. The digest
check passed 23 of 23, so the clean checkout's netlists and final DEFs
equal the development build's byte for byte.

=================== ============== ============== ============== ============== ==============
Figure              Base           ECO revision   Revision 2     Speed grade    Compact level
=================== ============== ============== ============== ============== ==============
Setup, slow (ns)    +0.425         +0.093         +0.206         +0.132         +0.149
Run 23              +0.485         +0.216         +0.302         +0.206         +0.099
Hold, worst (ns)    +0.097         +0.097         +0.117         +0.106         +0.072
Run 23              +0.111         +0.111         +0.108         +0.104         +0.103
Power (mW)          35.00          35.01          18.82          20.63          19.46
Run 23              35.52          35.52          18.84          20.61          19.34
Cells (sign-off)    55,263         55,201         56,165         57,381         57,381
Run 23              55,182         55,185         56,105         57,483         57,483
Insertion, skew     2.445, 0.545   2.446, 0.546   2.662, 0.450   2.592, 0.481   2.240, 0.491
Run 23              2.472, 0.561   2.474, 0.563   2.581, 0.478   2.514, 0.431   2.231, 0.468
Drop VDD, VSS (%)   0.076, 0.052   0.076, 0.052   0.057, 0.077   0.042, 0.048   0.177, 0.042
=================== ============== ============== ============== ============== ==============

Insertion and skew are the own clock tree check's, at the slow corner.
The base's worst setup path is an estimator power sum
(``u_seq.est_bank`` to ``u_est.u_power.partial_sum_i[2]``). The ECO
revision's is the hold multiplexer that the patch above placed by the
inverter pair:

::

    setup/func/slow_1p08V_125C 0.093283 ns (at least 0),
        u_sbuf1.u_macro/B_DOUT[1] to u_sbuf1.b_dout[1]$_DFF_P_/D

The ECO revision disturbs no base cell (0 added, moved, resized or
removed, fill unchanged, base_layers equal on 9 of 9 layers) and puts
80 spares to use (limit 250) with 253 nets rerouted, against 83 spares
and 268 nets on release 1.2's base. Revision 2's insertion delay, 2.662
ns, is the closest figure to its limit (2.70 ns). The speed grade's mean
register arrival is 2.272 ns (limit 2.298) and the compact level's 2.000
ns. The compact level's worst hold is scan_en into a scan enable in
shift mode; in functional mode it is +0.090 ns.

Gate and SRAM input slacks on the run's parasitics, func mode
(``make speed-gate-timing`` and ``make compact-gate-timing`` in the run,
``make rev2-gate-timing`` and ``flow/compare_timing.tcl`` for the base and
the ECO revision after it, on the release build):

=================== ================== ================== ==================
Level               SRAM inputs, hold  Gate enables,      Gate enables,
                    fast, slow (ns)    setup slow (ns)    hold fast (ns)
=================== ================== ================== ==================
base                +0.209, +0.596     n/a                n/a
ECO revision        +0.208, +0.596     n/a                n/a
revision 2          +0.254, +0.648     +1.083             +0.329
speed grade         +0.218, +0.552     +0.450             +0.325
compact level       +0.224, +0.605     +0.686             +0.246
=================== ================== ================== ==================

With OFFSET_MODE 1 (``make speed-choice-power`` and ``make
compact-choice-power`` on the release build after the run) the workload
drew 20.61 mW in the speed grade and 19.43 mW in the compact level,
against 20.63 and 19.46 mW at OFFSET_MODE 0.

Coverage and mutants are as in run 23 for every level: the base 99.49%
of lines and 98.41% of branches, 27 of 30 and 20 of 20, with the same
three survivors as before (the estimator's cancel stuck at 0, trl_run
stuck at 1 in the bank-1 read enable, and the trellis gate's test enable
stuck at 1). The mend added no survivor. Each level's burst pair takes
309 cycles.

Not checked, or weaker than before
----------------------------------

- The ECO revision's setup fell from +0.216 to +0.093 ns and the compact
  level's hold from +0.103 to +0.072 ns. Both are met, and neither was
  worked on further.
- The mend lets m_axis_tready reach the output buffer's write pointer and
  write enables. In the compact level's setup by class (``make
  compact-analysis``) that path reads +0.295 ns at the slow corner
  (``m_axis_tready -> u_soft.write_pointer``); it was not read by class in
  the other levels, whose worst setup paths lie elsewhere.
- Revision 2's hold proof stays pending. rev2-hold-diff and its test
  passed.
- The layout pictures in runs/ are this run's, but for
  ``placed_compact.png`` and ``congestion_compact.png``, which are run
  22's.
