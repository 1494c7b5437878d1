Run 22: the compact level's floorplan
=====================================

The compact level ``vamos_mud_rev2_156_compact`` is the speed grade's RTL
and constraints in the next chip's slot of at most 2,500,000 um2
(specification, Compact level). This record gives the measurement that
the outline was derived from, each floorplan that was laid out, and what
was read at placement and global route before any detailed route. Every
layout was built at THREADS=8 in the level's own folder. Figures marked
"flow" are the flow's own (estimates at placement, global-route
parasitics, or its extraction after the ECO stage); the others are the
sign-off command's.

Release 1.4's digest table came first: a clean checkout of bbcdf1a built
at THREADS=8 (``make speed-gds gds eco-layout rev2-gds``) gave the speed
grade's synthesized netlist sha256 a9277c4b... and final DEF 4678ec5c...,
equal to the figures of the release 1.4 check, and the three older
levels equal to release 1.3's table. ``tools/release_1_4_digests.txt``
was written from that build before any file that release 1.4 reads
changed, and run 21's own build passed the check against it (19 of 19).

Measurement
-----------

``flow/compact/measure.py`` on release 1.4's final speed grade layout
(``build/vamos_mud_rev2_156/10_fill.def`` with its ``final.v``) gives
each unit's placed area by region, after the scan swap, the clock tree
and every repair. Units follow ``flow/unit_cells.py``: registers by
name, combinational cells with the nearest registers they feed.

============== ========== ==============================================
Unit           um2        Where in the speed grade
============== ========== ==============================================
u_acs          375,153    channel N (304,226), spine beside N1 and N2
                          (48,375), band (17,955)
u_est          228,689    channel S (106,345), band (42,634), channel N
                          (49,355), spine beside S1 and S2 (16,568)
u_bmu          149,080    channel N (82,464), band (28,643), spine (31,790)
u_soft          85,631    channel N (34,448), band (47,221)
top             32,060    channel N, channel S
spares          20,575    the reserve's 90 groups
g_wram          19,851    channel S
u_regs, u_seq,  58,019    channel S and the spine (AHB, registers,
others                    sequencer), channel N (banks' wrappers, intake)
all            969,058    58.4% of the 2,948,470 um2 core with the macros
============== ========== ==============================================

=========================== ============ =========== ========
Group of regions            Cells um2    Free um2    Density
=========================== ============ =========== ========
channel N                   513,051      1,031,016   0.498
band                        130,767        216,997   0.603
channel S                   159,633        383,708   0.416
spine beside N1, N2          68,809        121,377   0.567
spine beside S1, S2          52,004        101,788   0.511
all                         969,058      2,083,794   0.465
=========================== ============ =========== ========

Free area is each region's rectangle less the macros and their 10 um
keep-outs. The trellis side (u_acs, u_bmu, u_soft, the survivor and
sample banks' wrappers, the intake) comes to about 650,000 um2, the
estimator side (u_est, the weight banks' wrappers, u_regs, u_ahb) to
about 300,000 um2. In a core of 1979.52 x 1224.72 um, with 1,561,780 um2
free beside the macros, the same cells fill 62%, so both channels must
run near that: channel N takes 0.64 of the height beside the macro rows,
channel S 0.275 and the band 0.085 (DR-43).

Floorplans
----------

========== ================================================ ========= ========= ======== ======== ========
Floorplan  Macro places and regions                         Ch. N     Ch. S     Band     Spine N  Spine S
========== ================================================ ========= ========= ======== ======== ========
1          block's arrangement, west column 30.72 um,       0.593     0.575     0.540    0.578    0.567
           no regions
2          macro columns 9.6 um east (west column           0.596     0.580     0.531    0.594    0.574
           40.32 um), trellis side and estimator side in
           placement regions for the first placement
2, trunk   as 2, the corner buffer feeding band_1, band_2   0.597     0.591     0.533    0.587    0.569
           and the spine side by side
========== ================================================ ========= ========= ======== ======== ========

Densities are at placement (cells over free area, as above). The final
layout of floorplan 2 with the shorter trunk reads channel N 0.621,
channel S 0.626, band 0.579, spine 0.605 and 0.613, all 0.610.

========== =============== =============== =============== ============ ======= ======= =============
Floorplan  Setup at        Setup at GR     GR edges over   Insertion,   Mean    Hold    Setup after
           placement       before, after   adjusted cap.   skew         arrival         ECO stage
========== =============== =============== =============== ============ ======= ======= =============
1          -0.40 flow      -0.35, +0.15    397 (853        n/m          n/m     +0.08   -0.08 flow,
           (TNS -27.6)     flow            tracks)                              flow    path delay
                                                                                        -0.04
2          -0.16 flow      +0.10, +0.12    113 (261)       n/m, latest  2.312   +0.10   +0.01 flow,
           (TNS -2.1)      flow                            sink 2.578   (over)  flow    path delay
                                                                                        -0.05
2, trunk   -0.03 flow      -0.06, +0.11    168 (349)       2.231, 0.468 1.971   +0.10   +0.10 flow,
           (TNS -0.07)     flow                                                 flow    path delay
                                                                                        +0.22
========== =============== =============== =============== ============ ======= ======= =============

Setup in ns at the slow corner in func mode, clk's group unless named;
"path delay" is the bound on rst_n to the stream handshakes. Every gcell
edge over the adjusted capacity still had free tracks, so the real
overflow was 0 in every floorplan. Insertion, skew and the mean register
arrival (slow, no derate) are the clock tree and clock schedule checks'
on the final layout. n/m: not measured. Power was measured on the final
layout only (below).

Floorplan 1 kept the block's arrangement in the new outline. The placer
spread the trellis (u_acs) and the output buffer (u_soft) into channel
S's east half, between u_wram2 and u_wram3, and the estimator into
channel N's west end, so loop and output wires crossed the macro rows:
setup at placement read -0.40 ns, and the worst path after the ECO stage
was a loop stage through a 1.1 ns net across the spine (u_acs.tail_re to
partial_sum). Global route left 397 gcell edges over the adjusted
capacity, most at the spine's mouths. The floorplan check also failed
pin-sides: the 18 test ports stood at x = 51 to 154 um, outside the
30.72 um west column that the check holds them to.

Floorplan 2 widens the west column to 40.32 um, so the clock corner and
the test ports stand below it at 4 tracks, moves both macro columns'
inner edge 9.6 um east (spine 369.92 um), and adds placement regions for
the first placement (``flow/compact/global_place.tcl``, specification,
Compact level). The first try kept the regions through detailed
placement, which failed (DPL-0036, 799 sites short): the detailed placer
keeps a region's rows for its members, and repair buffers join none. The
second removed them after the first placement, but left about 5,600
cells that fed both sides out of both regions, so the placer pushed them
into the west column; the sequencer's control branch then came out the
latest, and padding the loop unit ahead of it moved the latest with it,
so the tree's balancing diverged (12 rounds, to 3.175 ns). The third put
u_seq and the bank gate on the trellis side and gave every other cell
the side of most of its neighbours. It separated the two sides cleanly
(``runs/placed_compact.png``), setup at placement came to -0.16 ns and
global route to 113 edges over the adjusted capacity. The AHB pin
cluster was also moved west to end 10 um short of the east macro column,
since the check holds it to the spine.

Its clock tree, with the speed grade's chain of eight trunk buffers along
the band, put the latest branch at 2.235 ns and the final mean register
arrival at 2.312 ns, over the limit of 2.298 ns, which also took the
reset bound to the stream handshakes to -0.05 ns (the output budgets
count from the mean arrival). The trunk was then changed so that the
corner buffer feeds band_1, band_2 and the spine side by side and the
spine feeds the east: the latest branch fell to 1.892 ns at the tree, the
final mean arrival to 1.971 ns, and the reset bound rose to +0.22 ns.
This is a clock change within floorplan 2, not a third floorplan
(DR-45). No floorplan missed the outline goal, so the level keeps the
slot's outline.

Sign-off of floorplan 2 with the shorter trunk
----------------------------------------------

The sign-off command's whole run on that layout (built at commit 7234861,
run in a folder of its own, 64 min) passed every check but record, which
fails until a recording run has written the level's lines to
``runs/signoff.csv`` (29 passed). Its figures: setup +0.099 ns at 6.410 ns
(slow corner, func), hold +0.103 ns (fast corner), 19.34 mW on the
workload (clock 6.74 mW), static drop 0.20% on VDD and 0.05% on VSS, no
router or DRC violation, LVS and antenna clean, 57,483 cells at synthesis,
952,034 um2 of cells placed (70.3% of the core with the macros). The
release run's compact level (run 23) has this final DEF byte for byte.

Setup by class on its parasitics (``make compact-analysis``), worst path
of each class within 0.3 ns, with the part of each slack that the clock
paths' derate takes:

=========================================== ======== ======= ==========
Class (start to end)                        Slack    Derate  Endpoints
=========================================== ======== ======= ==========
u_sbuf0 B_DOUT to its pin flip-flops        +0.095   0.010   24
rst_n to s_axis_tready (bound)              +0.212   0.098   1
u_acs.metric to u_acs.vram_din              +0.225   0.102   3
s_axis_tvalid to u_intake.in_drop           +0.238   0.188   1
u_sbuf1 B_DOUT to its pin flip-flops        +0.239   0.008   23
u_acs.partial_carry to tail_im (loop)       +0.244   0.112   5
u_acs.partial_sum to rival (loop)           +0.246   0.114   7
u_est.cycle to u_offset.energy              +0.249   0.032   3
u_wram B_DOUT to its pin flip-flops         +0.261   0.051   7
u_acs.partial_carry to tail_re (loop)       +0.264   0.113   6
=========================================== ======== ======= ==========

No endpoint fails; 91 endpoints are under +0.3 ns. The sample bank's
read binds as in the speed grade (+0.164 ns there in run 20), the loop
stages sit at +0.244 ns and more with about 0.11 ns of derate a stage.

The flow against sign-off: the flow's ECO stage read +0.10 ns setup (clk)
and +0.22 ns on the reset bound on its own extraction, and +0.10 ns hold
at the fast corner; sign-off read +0.099 ns and +0.103 ns.

Gates and SRAM inputs on the same parasitics (``make
compact-gate-timing``): the 26 gates' enables at +0.666 ns setup (slow)
and +0.232 ns hold (fast), the SRAM inputs' hold at +0.617 ns (slow) and
+0.222 ns (fast), the loop at +0.244 ns.

Power with the per-burst choice on
----------------------------------

The integration notes have revision 2's chips write OFFSET_MODE 1, while
sign-off measures power on the workload run at OFFSET_MODE 0. The locked
bench's workload run takes ``+offsets=choice``, which sets OFFSET_MODE 1
for the whole sustained workload, so the sign-off command's power check
was run alone on it (``tests/power/compact_choice.toml`` and
``tests/power/speed_choice.toml``, each including the level's
configuration and naming that run as the power workload), and the
project's power record on the result (``make compact-choice-power``,
``make speed-choice-power``):

=============== ============== ============== ==========
Level           OFFSET_MODE 0  OFFSET_MODE 1  Change
=============== ============== ============== ==========
speed grade     20.61 mW       20.59 mW       -0.1%
compact level   19.34 mW       19.32 mW       -0.1%
=============== ============== ============== ==========

The choice costs no measurable power on this workload. Both figures are
measured on the typical corner with the kit's SRAM Liberty, on a sustained
run of the locked bench, not estimates. The power records are in
build/signoff/compact_choice_power and speed_choice_power. Revision 2 at
143 MHz was not measured with the choice.
