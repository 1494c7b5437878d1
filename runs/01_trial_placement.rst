Run 01: trial netlist through placement
=======================================

The first full-size synthesis of the whole RTL, taken through the floorplan,
scan swap, power grid, first global placement, scan stitching and
timing-driven placement. It fixed LANES and the outline.

Cell count against LANES
------------------------

Synthesis at the slow corner, every LANES, same RTL otherwise:

====== ======== ============== ============ ==================
LANES  Cells    No buffers     Flip-flops   Cell area (um2)
====== ======== ============== ============ ==================
1      55,620   54,151         4,836        714,536
2      58,379                                745,533
3      60,843                                773,150
4      63,402                                806,152
====== ======== ============== ============ ==================

Every value lies well above the estimate of 31,000, and LANES = 1 comes
nearest, so the RTL's default is now 1. The estimator reads one weight word
every four cycles whatever LANES is, so more lanes would change no port's
timing and buy nothing but area. Most of the count is the trellis:
u_acs holds about 30,000 cells (sixteen branch units of about 1,200 each
with their squares and carry-save trees), u_bmu 7,600, the estimator 8,000
and u_soft 4,900. The function is what the detection algorithm document
asks for, so nothing was cut to approach the estimate.

Floorplan and placement
-----------------------

The outline follows from 771,552 um2 of cells after the scan swap plus
751,616 um2 of macros at 52%: a core of 2164.80 x 1360.80 um (1.59:1).
Channel N gets 62% of the free height because intake, trellis and output
buffer need about 510,000 um2 there against 135,000 um2 of estimator in
channel S.

==================================== =================
Figure                               Value
==================================== =================
Utilization at the floorplan          51.7%
Utilization after placement          53.7%
Worst setup slack (slow, func)       +0.54 ns
Total negative slack                 0
Global-route trial, overflow         3 gcell edges, one track each
==================================== =================

The worst path is the survivor-bank read (u_vram0 macro to its pin
flip-flop). The trellis loop's worst stage, from the carry-save partial sum
to the path metric, has +0.58 ns. Paths into the SRAMs have at least 2.2 ns.
Timing is with ideal clocks, scan flip-flops, 5% derates and 0.2 ns of
uncertainty. Clock tree and routing were not run here.

Checks seen to fail
-------------------

The flow was made to stop once on each of: an output delay removed (an
unconstrained endpoint), a port name that matches nothing, overlapping
macros, and a disconnected VDDARRAY! pin. The floorplan check failed once on
each of its items (utilization, a cell in a keep-out, a pin on the wrong
side, a flipped macro, a chain ending on a synchronizer's first stage, a
chain mixing clk and hclk, a disconnected scan enable, TopMetal2 as top
layer). Equivalence failed on a netlist with one gate changed.
