Run 10: revision 2, from the RTL to GDS
=======================================

Revision 2 (level ``vamos_mud_rev2``) is the ECO revision's RTL with
``rev2/rtl.patch`` and ``rev2/tb.patch`` on top, built from synthesis to
GDS by the base's scripts in ``build/vamos_mud_rev2`` (``make rev2-gds``,
8 threads). Three synthesis runs decided its shape, and the last one went
through the whole flow and the sign-off command.

Synthesis against the ceiling
-----------------------------

The first RTL kept two re-index sets of the taps in the estimator (480
flip-flops that shift by the offsets) and a bank of the right half's sums
and differences in the branch-metric array, with exact 24-bit energies.
Synthesis gave 64,086 cells, over the ceiling of 62,000::

    cells                          64086
    u_est          17265   (ECO revision 10,565)
    u_bmu           9307   (7,651)

The sets cost about 3 cells a bit. We dropped them: the branch-metric
array now copies the estimator's taps into one bank at count 0, a
register stage with no logic ahead of it, and renames them through a
multiplexer into its tap registers at count 1 (left half) and count 126
(right half). The energies became coarse (each part's ones' complement
magnitude less its low bits) and the per-half shift sums went through one
adder in two cycles. Synthesis: 60,712 cells.

The review of the specification then added two rules (design review
DR-24, keep release 1.0's offset while its head is strong, and DR-25, an
absent user leaves the minimum), which read the taps twice and compare
against P. With 8-bit magnitudes and a threshold of 192 h > P the count
rose to 62,151. Energies in units of 256 (7-bit magnitudes) and the
threshold 1024 h > P, a shift with no adder, brought it to 61,134. The
model's checks pass at both settings, so the cheaper one stands.

===================== ======== ======== ========
Figure                First    Second   Final
===================== ======== ======== ========
cells at synthesis    64,086   62,151   61,134
flip-flops            6,219             5,682
===================== ======== ======== ========

Layout
------

The final RTL (commit cd1cf09 and the bench of 3373cc5) went through
every stage with the frozen outline, SRAM placement and grid. The first
pass showed that the pins were not frozen: ``place_pins`` keeps each
group in its region but orders the pins by the netlist, so revision 2's
south edge ended at x = 1334.40 um against the base's 1386.24. The
floorplan now takes every pin from the base's floorplan DEF when
``FROZEN_PINS`` names it (commit 2f13d4b), and revision 2's pin table is
then equal to the base's line for line. Figures from the flow's own
reports and checks (``make rev2-gds``, ``make rev2-check-floorplan``,
``make rev2-check-clock-tree``) on that layout::

    floorplan: 204 pins placed as in build/vamos_mud/1_floorplan.def
    PASS utilization            0.570 of a 2167 x 1361 um core (planned 0.52, repair may add 0.10)
    PASS frozen_core            core 2166.72 x 1360.80 um (frozen 2166.72 x 1360.80)
    PASS pin-sides              204 of 204 ports on their planned edge
    PASS scan-chains            8 chains, 5682 flip-flops
    PASS insertion delay 2.340 ns at u_soft.buffer_data[211]$_DFFE_PP_/CLK (limit 2.70)
    PASS skew 0.502 ns, from 1.839 ns at u_sbuf0.u_macro/A_CLK (limit 0.60)
    global route: worst slack max 0.39, min 0.10
    after the ECO stage: setup clk +0.33 ns (slow), hold +0.10 ns (fast); router DRC 0

==================================== ============== ==============
Figure (flow's reports)              ECO revision   Revision 2
==================================== ============== ==============
cells at synthesis                   55,193         61,134
utilization after placement          0.537          0.570
setup, slow, func (flow)             +0.19          +0.33
hold, fast (flow)                    +0.11          +0.10
insertion delay, slow                2.409          2.340
skew, slow                           0.499          0.502
==================================== ============== ==============

The ECO revision's column takes the base's flow reports, since its layout
is a patch on the base. Revision 2's final netlist is equivalent to its
RTL (``make rev2-equivalence-final``), the four-state check passed
(``make rev2-xcheck``), and both port traces are equal at OFFSET_MODE 0
(``make rev2-trace``: 21,975 lines with TREADY high against the first
passing RTL, 22,704 lines under stalls against the ECO revision). Against
the ECO revision's stall trace the base's RTL fails at line 12,590, where
it moves TLAST, which shows that comparison failing on the revision that
differs (design review DR-23).

Two earlier passes of the flow, on the RTL with exact energies (60,712
cells) and on the final RTL with place_pins' own pin order, read +0.31
and +0.15 ns of setup and 0.582 and 0.490 ns of skew; both were replaced
before sign-off.

Sign-off
--------

``signoff run signoff/vamos_mud_rev2.toml --out build/signoff/rev2-run10
-j 6`` on this layout (commit 2f13d4b). A first attempt stopped at the
design check because the description listed 19 bench runs against the
command's twelve; the seven beyond twelve moved to an extra bench of the
configuration, which ``make rev2-bench`` runs too. The run had passed
these checks when the session ended, which stopped it::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  frozen       4 of 4 items passed

The frozen check confirms the base's ports, pins, pin order and outline.
Worst paths from its timing reports (ns)::

    setup, func, slow_1p08V_125C:
      +0.156  m_axis_tready -> u_soft.head[6]$_DFFE_PP_  (port)
      +0.178  m_axis_tready -> u_soft.head[4]$_DFFE_PP_  (port)
      +0.398  u_acs.partial_sum[14][0]$_DFF_P_ -> u_acs.metric[2][16]$_DFFE_PP_  (trellis loop)
    hold, func, fast_1p32V_m40C:
      +0.096  hresetn -> u_ahb.u_sync_ack.stage2_q$_DFF_PN1_  (port)
      +0.098  hresetn -> u_ahb.u_sync_ack.stage1_q$_DFF_PN1_  (port)
      +0.098  hresetn -> u_ahb.u_sync_busy.stage1_q$_DFF_PN1_  (port)
    setup, shift, slow: +29.03; hold, shift, fast: +0.096

=================================== ================ ================
Sign-off figure                     ECO rev. (run 09) Revision 2 (run 10)
=================================== ================ ================
setup, func, slow                   +0.150           +0.156
worst register-to-register setup    +0.165 (taps)    +0.398 (trellis)
hold, every corner and mode         +0.118           +0.096
=================================== ================ ================

The tap transfer, release 1.0's worst path, no longer limits: the bank
in the branch-metric array took the adders off it. The worst setup path
is now the m_axis_tready input budget into the output buffer's head.

Not reached before the stop: routing, macros, DRC and LVS from the
decks, power and IR drop, clocks, the bench on RTL and netlists (gatesim),
coverage, mutants, goals and record. Every SRAM input's hold was not read
either. These are the next run's.

What was not run
----------------

No clean-checkout ``make signoff`` of all three levels has run, so
release 1.1 is not made. The scan shift simulation of the final netlist
passed (``make rev2-scan``: ``SCAN PASS: 8 chains, 1613 shift cycles``).

The base in the build folder that this layout took its pins from was not
release 1.0's base (runs/11_revision2_signoff.rst, The base behind this
layout). The release run (run 12) built revision 2 again on release 1.0's
base.
