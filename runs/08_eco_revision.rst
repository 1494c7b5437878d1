Run 08: the ECO revision on the base's routed database
======================================================

The ECO revision (the 12-beat hold of the traceback and the trellis) was
built as a scripted patch on the base's final routed database, first on
the base rebuilt from commit 663e895 with the old flow settings, then on
the second flow trial of run 07 (``ECO_BASE=build/exp2``). Commits ec089fc
and f53d000. The release run (run 09) repeats it on the release base.

What the patch is
-----------------

``flow/eco_plan.py`` simulates the base's final netlist against the
patched RTL's synthesis and finds where the new flip-flops must act.
On the first base it gave:

=============================================== =====
Cells added                                     Count
=============================================== =====
scan flip-flops (buffer_high, trellis_hold)     2
tie cells for their reset pins                  2
AND and OR gates on the three enables           14
select gates of the hold multiplexers           2
hold multiplexers on the sample banks' pins     48
next state of the new flip-flops                6
buffers from the patch's own repair             8
total                                           82
=============================================== =====

That is 70 logic gates and two flip-flops, against the requirements'
"under 80 gates and two flops"; with the ties and the repair buffers the
cells other than the flip-flops come to exactly 80. No base cell was
moved, resized or removed, and fill was taken out only where new cells
went.

The 48 hold multiplexers were not foreseen. In the base the sample banks'
capture enable is constant 1, so synthesis had dropped the hold path of
their pin flip-flops (design review DR-20). The 48 are the read sample
bits, I and Q; the eight ignored TDATA bits have no flip-flops since
commit 663e895.

A crossed scan chain
--------------------

On the second trial base the first ECO run passed equivalence but not our
own check::

    FAIL chain_2: 209 flip-flops from scan_in[2] to scan_out[2] on clk
    FAIL chain_member: u_soft.buffer_high$_DFF_P_ in chain none

Tracing chain 2 back from scan_out[2] reached scan_in[3] through
``eco_hold_16``, an OR gate of the trellis hold. The planner had gated the
input of ``rebuffer3617``, a repair buffer that drives functional loads
and also the scan data pin of the next flip-flop in chain 2. In functional
mode that is correct, which is why equivalence (scan_en held at 0) passed,
but in shift mode the chain ran through the gate. The planner now never
gates a combinational cell that reaches a scan data pin or a scan output
(498 cells on that base). Run again::

    PASS cells: 87 added, 2 moved (89, limit 250); 2 resized, 0 removed; fill 151 added, 177 removed
    PASS clock_leaf: u_soft.buffer_high$_DFF_P_ on clknet_leaf_5_clknet_branch_output of branch 'output', 5 sinks, limit 8
    PASS clock_leaf: u_soft.trellis_hold$_DFF_P_ on clknet_leaf_1_clknet_branch_control of branch 'control', 2 sinks, limit 8
    PASS chain_member: u_soft.buffer_high$_DFF_P_ in chain 2
    PASS chain_member: u_soft.trellis_hold$_DFF_P_ in chain 3

The equivalence tool proved the run's final netlist equal to the patched
RTL (its verdict line is quoted in tools/README.rst, Log excerpts).

Sign-off on the first base
--------------------------

On the first base, ``signoff run signoff/vamos_mud_eco.toml --only
lock,frozen,equiv``, ``--only rtl`` and ``--only slack,electrical`` all
passed::

    PASS  frozen  6 of 6 items passed
      pass ports / pins / pin_order / outline / clock_tree: 0 changes
      note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=82 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=226 eco_cells_disturbed=82
    PASS  equiv: 4922 of 4922 registers, 79 of 79 outputs, 2308 of 2308 macro inputs
    PASS  rtl:   4932 of 4932 registers, 79 of 79 outputs

================== ================= ================
Slack (ns), func   Base, sign-off    ECO, sign-off
================== ================= ================
Setup, slow        +0.446            +0.424
Hold, slow         +0.339            +0.338
Setup, fast        +2.650            +2.651
Hold, fast         +0.114            +0.114
================== ================= ================

The ECO's worst setup path is an SRAM read into a pin flip-flop through
one of the new hold multiplexers. DRC, LVS and antennas were not run on
these trials; the release run (run 09) runs every check on both
revisions.
