Integration notes
=================

These notes are for the chip team that places two instances of
``vamos_mud``, one per receive branch, next to the channel decoder. Both
instances and the decoder share one clock root. Release 1.0 has two
revisions with the same ports and the same layout plan, and revision 2
keeps them too. Release 1.2 puts spare cells into every level and makes
the ECO revision a change of the metal and via layers alone. Release 1.4
adds a speed grade of revision 2 at 156 MHz for the next modem chip, and
release 1.5 the same speed grade in a smaller outline for that chip's
slot of at most 2,500,000 um2 per instance. The chip takes the revision
that matches the decoder's stepping and the modem firmware.

Revisions
---------

========= ===================================== ============================================== =======================================
Revision  Decoder stepping                      Soft stream when TREADY stays low in a burst   Modem firmware
========= ===================================== ============================================== =======================================
base      holds TREADY low only between bursts  after 32 cycles or more the rest of the burst   release 1.0's (writes CTRL 7:0 only)
                                                can be dropped, and OVERFLOW is then set
ECO       the next stepping, which may hold     the traceback and the trellis hold once 12     release 1.0's
          TREADY low at any beat                beats are stored, and no beat is lost
rev2      either stepping                       as the ECO revision                            writes CTRL.OFFSET_MODE = 1 (bit 8) to
                                                                                               have the offsets chosen per burst; with
                                                                                               bit 8 at 0 it behaves as the ECO
                                                                                               revision
rev2_156  either stepping                       as the ECO revision                            as revision 2
compact   either stepping                       as the ECO revision                            as revision 2
========= ===================================== ============================================== =======================================

The port list is identical in both revisions, pin for pin, and so is the
register map. Only the soft stream's behaviour under a long stall within a
burst differs, as the interface document describes in its section "Output
hold in the ECO revision". With TREADY held high every port of the two
revisions behaves the same, cycle for cycle. A base instance behind a
decoder of the next stepping would cut bursts short, so both instances must
be of the revision that suits the decoder.

The ECO revision adds two flip-flops and changes three enables next to
the output buffer's occupancy register. From release 1.2 it does so by
wiring spare cells that the base already holds, so it adds, moves and
removes no cell. Its outline, pins, cells, clock tree and supply grid
therefore stay those of the base, and only its metal and via masks
differ.

Levels and chips
----------------

Each level is closed at one core clock. The two instances of a chip
share the decoder's clock root, so both are of the level closed at that
root's frequency.

========================== ================== ================================ ==========================================
Level                      Core clock         Chip                             Masks
========================== ================== ================================ ==========================================
vamos_mud                  143 MHz, 6.993 ns  the present modem chip, the      a full set
                                              decoder's present stepping
vamos_mud_eco              143 MHz, 6.993 ns  the present modem chip, the      metal and via masks over the base of the
                                              decoder's next stepping          same release
vamos_mud_rev2             143 MHz, 6.993 ns  a chip that keeps the 143 MHz    a full set of its own
                                              root
vamos_mud_rev2_156         156 MHz, 6.410 ns  the next modem chip, whose       a full set of its own, with revision 2's
                                              decoder and clock root run at    outline, pins, SRAM placement and grid
                                              156 MHz, in a slot of the
                                              present size
vamos_mud_rev2_156_compact 156 MHz, 6.410 ns  the next modem chip, in its      a full set of its own, with an outline of
                                              slot of at most 2,500,000 um2    1999.68 x 1247.40 um, its own pins, grid
                                              per instance                     feed points, clock tree and spares
========================== ================== ================================ ==========================================

The speed grade has revision 2's function, registers, ports, pins,
outline, SRAM placement and grid, so it takes the same slot in the chip
and the same firmware. Its cells and clock tree are its own, since it is
laid out again for 6.410 ns. The fabric clock hclk stays at 100 MHz.
Against that asynchronous 10 ns clock the bridge's clk side takes 12.8
to 19.2 ns instead of 14.0 to 21.0 ns, so an AHB access to the core may
finish one hclk cycle earlier than at 143 MHz, and a register write may
take effect on another clk cycle, as the interface document allows.

Tape-out and the decoder stepping
---------------------------------

The chip tapes out the base revision of release 1.2 now, for the
decoder's present stepping. When the next stepping is approved, the ECO
revision's metal and via masks replace the base's, and every other mask
is used again as it stands. The ECO's masks fit only a base that holds
the same spare cells in the same places, so the base must come from the
same release as the ECO revision. On release 1.0's base, which has no
spares, the stepping would need new base layers as well.

Revision 2 is a separate design with a full mask set of its own, since
its cells differ from the base's from the lowest layer up. It serves
both steppings without a change.

Masks of the ECO revision
-------------------------

The ECO revision changes the signal wiring and nothing else. Against the
base of the same release its layers stand as follows:

================================== ==========================================================
Layers                             ECO revision against the base
================================== ==========================================================
Every layer below Metal1           unchanged, contacts included
Metal1 to Metal5, Via1 to Via4     changed (new wires, vias and antenna jumpers)
TopVia1, TopMetal1                 unchanged (the supply straps and pins)
TopVia2, TopMetal2                 the chip's, with nothing of the block
================================== ==========================================================

The ECO revision's sign-off configuration keeps the base's layers below
Metal1, its ports, pins, pin order, outline and clock tree, with no cell
added or moved. ``make check-base-layers`` compares the two GDS on every
layer below Metal1 and fails on any difference.

Views
-----

``make handoff`` builds the views, tables and picture of both revisions,
and ``make handoff-base`` or ``make handoff-eco`` those of one. Each revision's files
go to a folder of its own, ``build/handoff/vamos_mud`` for the base and
``build/handoff/vamos_mud_eco`` for the ECO revision. The cell is called
``vamos_mud`` in both, so only the folder tells them apart. Nothing in these
folders is committed.

=============================== ==============================================================
File                            Contents
=============================== ==============================================================
vamos_mud.gds                   the layout, cells and SRAMs merged, pins on their text layers
vamos_mud.lef                   the abstract, with outline, pins and obstructions on Metal1 to
                                Metal5
vamos_mud.v                     the final netlist with its scan chains, fill cells left out
vamos_mud_slow_1p08V_125C.lib   timing view at the slow corner
vamos_mud_typ_1p20V_25C.lib     timing view at the typical corner
vamos_mud_fast_1p32V_m40C.lib   timing view at the fast corner
vamos_mud_slow.spef             parasitics at the slow corner (maximum RC)
vamos_mud_fast.spef             parasitics at the fast corner (minimum RC)
vamos_mud_func.sdc              constraints of the functional mode
vamos_mud_shift.sdc             constraints of the scan shift mode
clock_latency.txt               the clock insertion delays of the Clock section
pin_table.txt                   the pins by edge and layer, in order along each edge
routed.png                      the routed block with its units, SRAMs and clock trunk
=============================== ==============================================================

Each timing view is written in a session of its own, because a session
with several corners loaded gives the fast view the slow corner's
clock-to-output times. The views are of the functional mode and come from
the block's SDC without its ``set_driving_cell`` lines, so that the port's
assumed driver is not counted into every arc. They carry the clock tree
delay of clk and hclk.

The two SDC files are written by the layout tool from the block's own SDC,
read with each mode set on the routed block and its parasitics. The block's
SDC places its port budgets against the mean clock arrival at its
registers, and the written files do this with ``-reference_pin`` on the
register whose arrival is nearest that mean. They need neither the mode
variable nor the sign-off command's helper that the block's own SDC uses.

The parasitics come from one extraction with the technology LEF's
resistances. Its capacitance is scaled by 1.12 for the slow corner and by
0.88 for the fast one, as sign-off scales them.

The target reads its views back before it finishes. The LEF and the three
timing views are loaded in one session, and every view must have exactly
the LEF's pins and a clock tree delay for both clocks. The netlist is then
linked with both SPEF files. Every net of the SPEF must be found by its
name, and every driver of a loaded wire must have parasitics. Each mode's
SDC is read on top, and its worst slacks by corner and path group must
equal to 0.1 ps those that the block's own SDC gives on the same layout.
``make test-handoff-checks`` shows these checks failing on a renamed LEF
pin, a renamed SPEF net and a clock of another period.

Every level's views were built and read back in release 1.3's run (run
18, commit 4c548ec), and every check passed. The base's and the ECO
revision's views come from databases equal byte for byte to release
1.2's.

Pins
----

The signal pins stand on the west, south and east edges, none on the
north. The west and east pins are on Metal3 and the south pins on Metal2,
four routing tracks apart. The supply pins are the TopMetal1 straps of the
Power section.

====== ======= ===== ================ =============== ===========
Edge   Layer   Pins  First (um)       Last (um)       Pitch (um)
====== ======= ===== ================ =============== ===========
west   Metal3  49    y = 722.40       y = 1221.36     1.68
south  Metal2  110   x = 36.48        x = 1386.24     1.92
east   Metal3  45    y = 722.40       y = 796.32      1.68
====== ======= ===== ================ =============== ===========

Coordinates count from the die's lower left corner, and the pitch is the
smallest spacing between neighbours. Along each edge the pins stand in
groups:

====== ==================== ==========================================================
Edge   Span (um)            Pins
====== ==================== ==========================================================
west   722.40 to 749.28     s_axis_tready, s_axis_tuser, s_axis_tlast, s_axis_tvalid
west   750.96 to 756.00     s_axis_tdata[31:28], which the block ignores
west   950.88 to 992.88     s_axis_tdata, the 24 bits that carry I and Q
west   1216.32 to 1221.36   s_axis_tdata[15:12], which the block ignores
south  36.48 to 38.40       rst_n and clk, at the southwest corner
south  51.84 to 65.28       scan_in
south  136.32 to 153.60     scan_out, test_mode, scan_en
south  950.40               htrans[0], which the block never reads
south  1217.28 to 1386.24   the other AHB-Lite pins, hclk among them
east   722.40 to 796.32     every m_axis pin
====== ==================== ==========================================================

The bits of a bus are not in index order along the edge. ``make
pin-table`` writes each edge's full order to ``pin_table.txt``, with runs
of consecutive bits written as ``name[first:last]``. These tables are
those of the release run (run 09, commit a29c492), whose die is the frozen
2186.88 x 1383.48 um. The ECO revision keeps the base's pins, which its
sign-off configuration's frozen check and ``make check-eco`` confirm.

From release 1.2 the pins and their order are those of release 1.0 in
every level. Each level's floorplan places its 204 signal pins from one
committed pin table, written once from release 1.0's base (run 09, which
run 12 repeated), and stops on a port that the table lacks.
``make check-pins`` compares the final layout and the abstract of every
level with the table (layer, shape, place, names and order along each
edge), so the tables above hold for every level of release 1.2.

Clock
-----

The clk pin sits at the southwest corner of the block, next to the chip's
clock root. hclk enters on the south edge among the AHB-Lite pins and has
a small tree of its own. The block's tree is built to at most 2.7 ns of insertion delay
and 0.6 ns of skew at the slow corner, counted on late arrivals with the
SDC's 5% derate. The port budgets count from the mean clock arrival at the
block's registers, so the chip must balance that mean arrival against the
decoder's registers and the other instance. The SRAM clock pins are
clocked about 0.3 ns ahead of the registers on purpose, for the SRAMs' read
paths and the hold of their inputs.

The table gives the insertion delay from the clock port to each clock pin,
on extracted wires and without the SDC's derates, since the chip applies
its own. ``make clock-latency`` measures it in one session per corner and
fails if a clock pin has no arrival of its clock or a corner's report
lacks a section.

========= ======== ==================== ================================
Revision  Corner   Clock pins           Min, mean and max (ns)
========= ======== ==================== ================================
base      slow     4,916 clk registers  1.987, 2.218, 2.328
base      slow     10 SRAM clock pins   1.809, 1.895, 1.990
base      slow     100 hclk registers   0.298, 0.300, 0.304
base      typical  4,916 clk registers  1.255, 1.401, 1.482
base      typical  10 SRAM clock pins   1.143, 1.205, 1.258
base      typical  100 hclk registers   0.189, 0.191, 0.195
base      fast     4,916 clk registers  0.853, 0.944, 1.014
base      fast     10 SRAM clock pins   0.782, 0.825, 0.853
base      fast     100 hclk registers   0.129, 0.131, 0.135
ECO       slow     4,916 clk registers  1.987, 2.218, 2.329
ECO       slow     10 SRAM clock pins   1.809, 1.896, 1.990
ECO       slow     100 hclk registers   0.298, 0.300, 0.304
ECO       typical  4,916 clk registers  1.255, 1.401, 1.482
ECO       typical  10 SRAM clock pins   1.143, 1.206, 1.259
ECO       typical  100 hclk registers   0.189, 0.191, 0.195
ECO       fast     4,916 clk registers  0.853, 0.944, 1.014
ECO       fast     10 SRAM clock pins   0.782, 0.825, 0.853
ECO       fast     100 hclk registers   0.129, 0.131, 0.135
========= ======== ==================== ================================

The base's skew is 0.545 ns against the 0.6 ns limit, mostly from the
branches that reach the spare flip-flops (0.496 ns in release 1.1, before
the spares).

Both revisions' figures come from release 1.6's run (run 24, commit
4dfb9a0). The spare flip-flops are clk registers like the others, 96 of
them in the base. The ECO revision wires two of them into its logic and
keeps the base's clock tree and sinks, so its arrivals are the base's.
The SRAM clock pins are A_CLK of the six single-port SRAMs and A_CLK and
B_CLK of the two two-port ones. Release 1.1's base had a mean of 2.196 ns
at the slow corner.

Compact level
-------------

The compact level ``vamos_mud_rev2_156_compact`` is the speed grade's
function, registers, ports and firmware in an outline of 1999.68 x
1247.40 um (2,494,401 um2), for the next modem chip's slot of at most
2,500,000 um2 per instance (specification, Compact level). Both
instances of that chip are this level. Its pins, feed points and clock
latency are its own, so a chip cannot take the speed grade's views for it.

Pins
~~~~

The 204 signal pins keep release 1.0's edges, layers, shapes and order
along each edge, at places of the level's own
(``constraints/vamos_mud_rev2_156_compact_pins.csv``), four tracks apart
as before:

====== ==================== ==========================================================
Edge   Span (um)            Pins
====== ==================== ==========================================================
west   656.46 to 683.34     s_axis_tready, s_axis_tuser, s_axis_tlast, s_axis_tvalid
west   685.02 to 690.06     s_axis_tdata[31:28], which the block ignores
west   853.44 to 895.44     s_axis_tdata, the 24 bits that carry I and Q
west   1082.34 to 1087.38   s_axis_tdata[15:12], which the block ignores
south  10.56 to 12.48       rst_n and clk, at the southwest corner
south  14.40 to 27.84       scan_in
south  29.76 to 47.04       scan_out, test_mode, scan_en
south  840.00               htrans[0], which the block never reads
south  1025.76 to 1194.72   the other AHB-Lite pins, hclk among them
east   656.46 to 730.38     every m_axis pin (east edge at x = 1999.68)
====== ==================== ==========================================================

``make check-pins-compact`` compares the final layout and the hand-off
abstract with the table.

Supply feed
~~~~~~~~~~~

The TopMetal1 straps keep the block's places from the die's west edge:
27 VSS straps at x = 28.83 + 75 k um and 26 VDD straps at x = 66.33 +
75 k um. The chip's TopMetal2 straps are taken, as for the other levels,
to run east-west 100 um apart from the block's origin, VDD at y = 100 +
200 k um (six, to y = 1100) and VSS at y = 200 + 200 k um (six, to
y = 1200). The sign-off configuration feeds the block at their 156 VDD
and 162 VSS crossings; a chip that places the instance off that pitch
must feed it at crossings of its own and check the drop again.

Clock latency
~~~~~~~~~~~~~

The compact level's trunk is shorter than the speed grade's (the corner
buffer feeds the band's three buffers side by side), so its clock comes
about 0.27 ns earlier at the slow corner. Measured as in the Clock
section on the release run's final layout:

======== ==================== ================================
Corner   Clock pins           Min, mean and max (ns)
======== ==================== ================================
slow     5,637 clk registers  1.666, 2.000, 2.133
slow     10 SRAM clock pins   1.694, 1.760, 1.817
slow     100 hclk registers   0.286, 0.290, 0.293
typical  5,637 clk registers  1.086, 1.303, 1.430
typical  10 SRAM clock pins   1.103, 1.148, 1.190
typical  100 hclk registers   0.182, 0.186, 0.189
fast     5,637 clk registers  0.750, 0.903, 1.016
fast     10 SRAM clock pins   0.758, 0.802, 0.836
fast     100 hclk registers   0.125, 0.128, 0.131
======== ==================== ================================

The port budgets count from the mean register arrival, so they stand as
for every level, now from 2.000 ns at the slow corner; the chip's root
balances both instances and the decoder against these figures. Its views
are in build/handoff/vamos_mud_rev2_156_compact after ``make
compact-handoff``.

Power
-----

The supply pins are the TopMetal1 straps (VDD and VSS). TopMetal2 stays
with the chip, which crosses the TopMetal1 straps and feeds them there. The
block's static drop is held to 3% per rail at the crossings stated in the
sign-off configuration (``power.sources``). These assume the chip's
TopMetal2 straps run east to west 100 um apart, VDD and VSS in turn. The
chip's own drop adds to the block's, so the chip must share the budget
between the levels.

========== ====== ======== ========= ====== ========== ============= ====== ==========================
Revision   Total  Internal Switching Clock  Sequential Combinational SRAMs  Source
========== ====== ======== ========= ====== ========== ============= ====== ==========================
base       35.00  27.13    7.86      11.40  19.60      3.11          0.88   run 24, release 1.6
ECO        35.01  27.13    7.87      11.40  19.60      3.12          0.88   run 24, release 1.6
revision 2 18.82  13.62    5.20      7.09   8.08       2.78          0.88   run 24, release 1.6
speed      20.63  14.88    5.73      7.92   8.70       3.07          0.95   run 24, release 1.6
compact    19.46  13.86    5.58      6.78   8.50       3.23          0.95   run 24, release 1.6
========== ====== ======== ========= ====== ========== ============= ====== ==========================

Figures are in mW at the typical corner, leakage (0.01 mW) included in
the totals. The sign-off command measures power at the typical corner
with the activity of the testbench's workload, with TREADY high, so every
level runs the same traffic. That workload sends 24 of its 30 bursts at
full rate, about twice the system's burst rate, so its activity is about
twice that of service; a chip can scale the switching part to its own
traffic. The clock column is the clock network, and the sequential one
the flip-flops with their clock pins. Release 1.1's base drew 33.4 mW
(clock 10.4 mW): the difference is mostly the 96 clocked spare
flip-flops and the clock tree that reaches them. The static drop was
0.076% on VDD and 0.052% on VSS in the base and the ECO revision.

Revision 2 drew 40.56 mW in release 1.2 (clock 13.89 mW, sequential
22.78 mW), with only the trellis behind a clock gate. Release 1.3 clocks
its registers through 26 gates (specification, Power) and it draws
18.82 mW against a goal of 30.0 mW. Its gated branches idle between
estimations and tracebacks, so in service, with bursts at the system's
rate, the saving is larger than on the workload. Its reserve of 90 spare
flip-flops stays on ungated leaves and costs about 1.2 mW of clock. Its
static drop was 0.057% on VDD and 0.077% on VSS. Revision 2 runs the workload at OFFSET_MODE 0;
its power at OFFSET_MODE 1 was measured for the speed grade and the
compact level only (below).

The compact level (row compact) runs the speed grade's workload at
6.410 ns and draws 19.46 mW, 5.7% less than the speed grade: its trunk and
wires are shorter and its reserve holds 51 spare flip-flops against 90.
Its static drop was 0.18% on VDD and 0.04% on VSS; the worst VDD point is
in the west column beside u_sbuf1, which no VDD strap of TopMetal1
crosses.

With revision 2's per-burst choice on (OFFSET_MODE 1), as the chips
write it, the same workload drew 20.61 mW in the speed grade and 19.43 mW
in the compact level (``make speed-choice-power`` and ``make
compact-choice-power`` on run 24's build, the sign-off command's power
check on the locked bench's workload run at +offsets=choice): the choice
costs no measurable power. Revision 2 at 143 MHz was not measured with it.

The speed grade (row speed) runs the same workload at 6.410 ns, so it
does the same work in 9% less time and draws 20.63 mW, 9.6% more than
revision 2, against the same goal of 30.0 mW. Its static drop was 0.042%
on VDD and 0.048% on VSS. runs/21_release_1_4.rst gives release 1.4's
power by unit and by part of the clock network.

Resets and test
---------------

Both resets are asynchronous inputs and must stay low for at least 100 ns
(see the interface document), and clk must run for at least 4 cycles
while rst_n is low, at power-up too. rst_n is synchronized inside the
block on both edges, and hresetn is released synchronously. In scan shift
mode test_mode is 1, scan_en shifts and both clocks run at 25 MHz. With
test_mode at 1 the rst_n synchronizer passes rst_n straight through.
hresetn has no synchronizer and drives the fabric side directly in both
modes. Chains 0 to 6 hold clk
flip-flops and chain 7 the hclk ones. From release 1.2 the spare
flip-flops are in chains 0 to 6 as well.

Spare cells
-----------

Every level of release 1.2 holds spare cells for a later change in the
metal and via layers. They stand in groups at fixed sites, placed ahead
of the logic cells and fixed from then on. The specification's section
"Spare cells" gives every group's point and the full mix.

========= ===== ===== ============================================ =============================================
Group     Base  Rev2  Where                                        Spares in each group
========= ===== ===== ============================================ =============================================
bank      8     0     four along the read-pin edge of each sample  9 multiplexers, 1 NOR with one input
                      bank, every read bit within 100 um of a      inverted, 1 inverter, 3 buffers, 1 delay cell
                      free multiplexer
control   5     0     the trellis enable logic (2), the sequencer, 1 multiplexer, 1 AND, 3 OR, 2 NAND, 2 NOR,
                      the traceback enable, the output buffer      3 NOR with one input inverted, 1 AOI, 1 OAI,
                                                                   2 inverters, 3 buffers, 2 delay cells,
                                                                   1 scan flip-flop (2 at the output buffer)
reserve   90    90    a 160 um grid over the logic channels,       1 multiplexer, 1 AND, 1 OR, 1 NAND, 1 NOR,
                      every other point in the trellis loop's      1 NOR with one input inverted, 1 AOI, 1 OAI,
                      region                                       2 inverters, 2 buffers, 1 delay cell,
                                                                   1 scan flip-flop
========= ===== ===== ============================================ =============================================

The base holds 1,491 spares and 520 tie cells, revision 2 1,260 and
450. Each cell is named after its group, for example
``spare_bank0_2_mux2_1_4`` or ``spare_reserve_3_5_sdfrbpq_1_0``. Every
input is tied low through a tie cell of its own group, a flip-flop's
reset high, and every output is open, so a change connects a spare by
moving its inputs from the tie to the nets it needs and wiring its
output. The spare flip-flops are in the scan chains with D tied low and
hang on ungated leaves of clk: those of the control groups on the
branch ``control``, out_buffer's on ``output``, and the reserve's on the
nearest branch. None of them is below a clock gate.

The ECO revision uses some of the base's spares for the known change.
What it leaves free is what a further change can use, and
``make check-eco`` lists the spares put to use by name.

Detection limit
---------------

Each half of the trellis decides its symbols from the two taps at its
head. The left half gives the data symbols 3 to 60 (soft beats 0 to 28). It
runs backward in time and decides from taps 4 and 3. The right half gives
the symbols 87 to 144 (beats 29 to 57) and decides from taps 0 and 1. A
channel whose energy sits only on taps that a half does not use leaves that
half nothing to decide on, and about half of its bits come out wrong even
without noise. This is design review case DR-15. It is open, and both
revisions have it.

The model's single-path check puts all of both users' energy on one tap at
25 dB and counts the symbol errors of each half:

====== =================== ====================
Tap    Left half           Right half
====== =================== ====================
0      50.8% (fails)       0.00% (detected)
1      49.6% (fails)       0.00% (detected)
2      47.8% (fails)       47.6% (fails)
3      0.00% (detected)    48.9% (fails)
4      0.00% (detected)    50.5% (fails)
====== =================== ====================

The left half therefore detects a single path on taps 3 and 4 and the
right half on taps 0 and 1. Tap 2 defeats both, and no timing offset serves
both halves when the channel has a single path. The modem can allow for it
as follows:

- The synchronization should keep a dominant single path off tap 2.
- A path on tap 0 or 1 keeps the right half and loses the left, which is
  the usual case for an early path. A path on tap 3 or 4 does the reverse.
- When the modem's own channel knowledge shows such a channel, the decoder
  can treat the soft values of the half that cannot see the energy as
  erasures. The block itself gives no sign of it.

Energy spread over the taps serves both halves. On channels whose taps fall
by a factor of 0.45 to 0.7 from each tap to the next, starting at tap 0,
the right half made no error at 30 dB (model check ber_right). The left
half, whose head taps are the weakest on such channels, is not served
there. On random
five-tap channels at 20 dB the right half made 4.1% and the left half 1.6%
symbol errors (model check ber_typical).

Revision 2
----------

Revision 2 chooses a sample offset for each half of the trellis per burst
from both users' tap energies (detection algorithm document, Sample
offsets). The firmware turns it on by writing 1 to CTRL bit 8
(OFFSET_MODE) together with its SOFT_GAIN in bits 7:0, for example
``0x110`` for a gain of 16. The reset value 0 keeps release 1.0's offsets,
and the block then behaves as the ECO revision at every port, cycle for
cycle. A write takes effect from the next burst whose estimation starts.
LAST_OFFSETS (0x2024) gives the newest trellis's offsets and the
reliability shift of each half, which firmware can log per burst.

With OFFSET_MODE 1 the model's single-path check reads, at 25 dB, both
users on one tap, with their taps at least 30 degrees from collinear as
the check keeps them (two users with equal or opposite taps cannot be told
apart):

====== =================== ==================== ==========================
Tap    Left half           Right half           Offsets chosen (s, t)
====== =================== ==================== ==========================
0      0.00%               0.00%                1, 0
1      0.00%               0.00%                2, 0
2      0.00%               0.00%                3, 1
3      0.00%               0.00%                4, 2
4      0.00%               0.00%                4, 3
====== =================== ==================== ==========================

A single user with the other absent is served the same way (model check
single_user). Users on neighbouring taps are served. Users whose energy
lies two or more taps apart with strong taps on both sides are not: with
user 0 on taps 0 and 1 and user 1 on tap 2, all at amplitude 400, the
right half keeps t = 0 and loses user 1. On random five-tap channels at
20 dB the right half still makes 4.05% symbol errors, because the rule
keeps release 1.0's offsets on those channels.

Revision 2 has the same ports, pins and pin order as release 1.0 (its
floorplan places them from the pin table of the Pins section), the same
outline, SRAM placement and grid, and a clock tree built by the same
scripts. Release 1.3 adds 26 clock gates, each in the place of a branch
buffer, two trunk buffers for the estimator's small gates and SRAM clock
pins planned 0.15 ns early rather than 0.25. Its clock insertion delay,
measured as in the Clock section on release 1.6's final layout (run 24):

======== ==================== ================================
Corner   Clock pins           Min, mean and max (ns)
======== ==================== ================================
slow     5,676 clk registers  2.165, 2.376, 2.535
slow     10 SRAM clock pins   2.106, 2.197, 2.305
slow     100 hclk registers   0.288, 0.293, 0.296
typical  5,676 clk registers  1.361, 1.494, 1.616
typical  10 SRAM clock pins   1.324, 1.385, 1.454
typical  100 hclk registers   0.183, 0.187, 0.190
fast     5,676 clk registers  0.924, 1.003, 1.103
fast     10 SRAM clock pins   0.901, 0.942, 0.994
fast     100 hclk registers   0.125, 0.128, 0.131
======== ==================== ================================

The mean at the slow corner is 0.222 ns later than release 1.2's
(2.154 ns), since a gate and the weak first stage of its subtree take
longer than a branch buffer, and the SRAM clock pins now come 0.18 ns
before the registers' mean rather than 0.26. A chip that balances an
instance against the decoder must take the mean of the release it uses.
Its clock tree also reaches the reserve's 90 spare flip-flops. Its power
is in the Power section. Release 1.6's views of every level were built
and read back (``make handoff``, every check passed, run 24). Further
figures are in runs/17_power_gating.rst, runs/24_release_1_6.rst and the
README.

Speed grade
-----------

The speed grade ``vamos_mud_rev2_156`` is revision 2 laid out again at
6.410 ns (specification, Speed grade). Its clock tree keeps revision 2's
trunk, branches and 26 gates. Each SRAM hangs on a branch of its own with
its pin flip-flops, and the trellis's gates take their clock from one
buffer beside the loop. Its clock insertion delay, measured as in the
Clock section on release 1.6's final layout (run 24):

======== ==================== ================================
Corner   Clock pins           Min, mean and max (ns)
======== ==================== ================================
slow     5,676 clk registers  2.010, 2.272, 2.468
slow     10 SRAM clock pins   2.057, 2.104, 2.258
slow     100 hclk registers   0.303, 0.307, 0.310
typical  5,676 clk registers  1.275, 1.433, 1.575
typical  10 SRAM clock pins   1.298, 1.330, 1.424
typical  100 hclk registers   0.192, 0.195, 0.197
fast     5,676 clk registers  0.859, 0.967, 1.079
fast     10 SRAM clock pins   0.881, 0.908, 0.967
fast     100 hclk registers   0.130, 0.133, 0.135
======== ==================== ================================

The mean at the slow corner is 0.104 ns earlier than revision 2's
(2.376 ns), so the port budgets, which count from it, lose nothing to
the new tree. A chip that balances two speed grade instances against the
decoder takes these figures, not revision 2's. The SRAM clock pins come
0.168 ns before the registers' mean at the slow corner, against 0.179 ns
in revision 2. Its views (GDS, LEF, Liberty at three corners, netlist,
SPEF at two, one SDC a mode) are in build/handoff/vamos_mud_rev2_156
after ``make speed-handoff``, and run 24 built and read back the views
of all five levels.
