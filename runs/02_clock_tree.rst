Run 02: clock tree, trunk and branches
======================================

The first trees on the placed design of run 01, at the slow corner on
placement estimates. Each try took under a minute, so the tree was judged
here and not after routing.

Tree builder alone below the trunk
----------------------------------

We placed the trunk by script (eight sg13g2_buf_16 from the southwest corner
north along the west column and east along the band) and eight branch
buffers, moved every clk sink to its nearest branch and let the tree builder
build below each branch net and below u_cg_trellis::

    clock_tap_spine_s   Latency 453.8 - 602.5 ps, skew 148.7 ps
    _000520_            Latency 957.9 - 1128.2 ps, skew 170.3 ps  (2039 sinks)
    [WARNING CTS-0928] By the timer the registers of clk lie 1581.9 ps apart

    latency 0.68 to 2.26 ns, skew 1.58 ns

Diagnosis: with a list of nets the tree builder balances each tree on its
own, and none against another or against the trunk ahead of it. The branches
near the corner arrive 1.4 ns before the trellis, whose 2039 sinks need a
tree five to seven levels deep. ``repair_clock_tree`` leaves a tree with
skew on purpose as it is (CTS-0923).

Fix: ``flow/clock_tree.tcl`` balances the branches itself. It measures the
mean arrival below each branch and puts delay cells ahead of every branch
that is early, until all meet the latest one. The trees are built with
``-max_skew 0.1``.

Balancing that overshoots
-------------------------

The first balance rounds took sg13g2_dlygate4sd3_1 as 0.5 ns and
sg13g2_dlygate4sd1_1 as 0.2 ns. Driving a branch buffer they gave about
0.7 ns and 0.35 ns, so a padded branch overtook the latest one and the
target moved after it::

    round 1, latest branch mean 2.059 ns
    round 5, latest branch mean 2.250 ns
    round 10, latest branch mean 2.424 ns   (still early branches: stopped)

Fix: each delay cell counts with the most that it gave (0.75, 0.40 and
0.12 ns for sg13g2_buf_2), and a branch within 0.1 ns of the target is left
alone. The balance then ended in six rounds with every branch between
1.95 and 2.05 ns.

SRAM clock pins
---------------

With both corners and both modes loaded, the balanced tree showed hold
misses at the SRAMs' data inputs::

    u_vram0.u_macro/A_DIN[21]   shift_slow  required 2.87  actual 2.20  -0.67
    u_vram0.u_macro/A_DIN[21]   fast        required 1.27  actual 0.96  -0.31

The macros ask for up to 1.1 ns of hold at the slow corner. The
specification lets their clock pins come up to 0.3 ns early, which helps
this hold and their read paths alike, so the ten SRAM clock pins now hang on
four branches of their own that are balanced 0.25 ns ahead of the rest.
Repair after the tree then found 296 hold misses, the worst -0.373 ns, and
cleared them to the 0.1 ns margin with 251 hold buffers.

================================= ============ =============
Figure (slow, placement)          Tree alone   Balanced
================================= ============ =============
Insertion delay, latest           2.26 ns      2.29 ns
Skew over all clk sinks           1.58 ns      0.58 ns
Trellis branch mean               2.06 ns      2.26 ns
SRAM clock pins against the rest  --           0.25 ns early
================================= ============ =============

The skew here is report_clock_latency's, early against late derate; the
routed figure without that spread is in run 03.
