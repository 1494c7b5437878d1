Run 14: release 1.1 from a clean checkout of eba0357
====================================================

One ``make signoff THREADS=8`` (without ``--record``) in a fresh clone of
commit eba0357, where the sign-off command finds the lock: release 1.1's design, with the
three newer revision 2 runs (offsets_timing, held_taps, choice_gain) in
the sign-off configuration's extra bench. It was meant to repeat run 12
on all three levels. Its sign-off run of revision 2 was stopped a few
seconds after it began, to free the machine for release 1.2's run (run
15), since only one whole sign-off runs at a time.

Summary
-------

::

    PASS base-layout 164 s, eco-layout 362 s, rev2-layout 225 s
    PASS every own check of the base, the ECO revision and revision 2
         (floorplan, clock tree, equivalence, scan, four-state, traces,
         clock latency), handoff 196 s, test-handoff-checks
    PASS model checks but the three pending ones
    FAIL model-single-path, model-ber-typical, model-rev2-ber-typical (pending)
    signoff-base: SIGNOFF PASS vamos_mud: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-eco:  SIGNOFF PASS vamos_mud_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff-rev2: stopped, no verdict

The counts are one higher than run 12's (29 and 30) because the record
check applies in a run that does not write the record.

Against run 12
--------------

=========================== ============ ============ ============ ============
Figure                      Base, run 12 Base, run 14 ECO, run 12  ECO, run 14
=========================== ============ ============ ============ ============
Setup, slow, func           +0.165 ns    +0.165 ns    +0.150 ns    +0.150 ns
Hold, worst                 +0.118 ns    +0.118 ns    +0.118 ns    +0.118 ns
IR drop VDD / VSS           0.045/0.038% 0.045/0.038% 0.045/0.038% 0.045/0.038%
Power, workload             33.4 mW      33.44 mW     33.5 mW      33.45 mW
Placed cells                63,087       63,087       63,174       63,174
=========================== ============ ============ ============ ============

The final DEFs of all three levels and revision 2's final netlist are
equal byte for byte to run 12's. Revision 2's GDS differs in its bytes
(its geometry was not compared). Revision 2's own checks passed. The
three newer runs sit in its sign-off run's extra bench, which did not
run, so they are still not in any release sign-off. Its sign-off figures
(+0.284 ns setup, +0.107 ns hold, 39.25 mW, 309 cycles) were not measured
again, so that part of the release 1.1 check stays open.
