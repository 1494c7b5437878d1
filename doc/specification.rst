Carnac-MUD specification
========================

Carnac-MUD (``vamos_mud``) is the uplink VAMOS joint detector of the
base-station modem. Each received burst carries two co-channel GMSK users
with paired training sequences. The block estimates both users' channels
from the midamble, runs a four-state joint trellis with per-survivor
cancellation of the remaining taps, and streams 6-bit max-log soft values
for both users to the channel decoder. The modem holds two instances, one
per receive branch, on one clock root with the decoder, and the decoder
combines their soft values.

The block is built in the IHP SG13G2 kit at 143 MHz, and in a speed
grade at 156 MHz (section Speed grade). Three companion
documents complete this one: the interface document (ports, registers,
resets), the detection algorithm document (the arithmetic, bit for bit)
and the units document (the signals between units).

Burst and numbers
-----------------

A normal burst has 156 symbols (3GPP TS 45.002, section 5.2.3): tail 0 to
2, data 3 to 60, training 61 to 86, data 87 to 144, tail 145 to 147 and
guard 148 to 155. The block receives one derotated sample per symbol.

============================ ================================ ===========================================
Figure                       Value                            Derivation
============================ ================================ ===========================================
Core clock                   143 MHz, 6.993 ns                11 x 13 MHz
Burst rate needed            645 cycles a burst pair          4.615 ms x 143 MHz / (128 carriers x 8 slots)
Burst rate required          600 cycles a burst pair          the specification's figure, with margin
Channel                      5 taps per user                  10 complex taps
Estimation window            samples 65 to 86, 22 observ.     every sample whose five symbols are training
Weights per pair             220 x 16 bit and a training word 10 taps x 22 observations
Weight store                 16 x 56 x 64 = 57,344 bit        four 256 x 64 SRAMs, 65,536 bit
Trellis steps                2 x 61 = 122                     left: 60 down to 0, right: 87 up to 147
Survivor word                4 x (2 + 7 + 7) = 64 bit         one word a step
Soft output                  58 beats a burst                 2 users x 116 symbols x 6 bit, 4 per beat
Estimation slot              272 cycles                       one lane: 220 MACs, residual pass, margin
============================ ================================ ===========================================

Throughput
~~~~~~~~~~

A burst takes four stages, each on its own resource.

=============== ================================================ ==============================
Stage           Resource                                         Cycles per burst
=============== ================================================ ==============================
Intake          the burst's sample bank, port A                  156 at full input rate
Estimation      its sample bank port B, one weight SRAM, lanes   272 from the start
Trellis         its sample bank port B, one survivor bank        254 (two halves)
Traceback       the other survivor bank, the output buffer       131, 58 beats
=============== ================================================ ==============================

Estimation of burst N+1 overlaps the trellis of burst N, and the
traceback of burst N overlaps the trellis of burst N+1. A sample bank is
held from its burst's first beat to the end of its trellis, and the two
banks alternate. At full input rate a sample bank is held for about 620
cycles (its intake, the wait for the previous trellis, its estimation and
its own trellis), and the two banks alternate, so a burst pair takes about
310 cycles, for every LANES. The workload run measured 309. The testbench measures the figure
(``burst_pair_cycles``) in its workload run. The estimation slot is fixed
for every LANES, so LANES moves area and never a port's timing.

Detection
---------

The detection algorithm document gives the arithmetic. In short, the
estimator forms the least-squares taps with weights that software loads
per training pair, and measures the residual power over the midamble. The
residual power sets a per-burst reliability shift, so bursts of any level
and noise reach the decoder on one log-likelihood scale. The trellis runs
outward from the midamble, first the left half backward in time and then
the right half forward. A state is the pair of the last decisions of both
users. Each survivor cancels its own older three symbols of both users.
The traceback carries the excess metric of all four states backward,
which turns the per-step metric differences into max-log soft values.

Trellis loop
~~~~~~~~~~~~

The selection of a state decides the tail that its survivor passes on,
and that tail feeds the sixteen residuals of the next step. The loop is
therefore: the four-way tail mux, a 13-bit subtract, both squares and the
path-metric add in carry-save form, a final adder, and the four-way
compare and select. Everything that does not depend on the selection is
computed outside it: the sample minus the head value of each of the 16
branches a step ahead, and the four candidate tails during the step.

The loop has exactly two register stages, one step every two cycles. Its
budget at the slow corner:

==================================== ==========
Item                                 ns
==================================== ==========
Two periods                          13.986
Setup uncertainty, twice             -0.40
Scan flip-flop clock-to-Q and setup  -1.50
Derate of 5% on the rest             -0.60
Clock variation below u_cg_trellis   -0.10
Logic, both stages                   11.39
Logic per stage                      5.69
==================================== ==========

All trellis registers hang below one clock gate on one branch, so most of
their clock path is common and the derate takes little of the loop's
margin.

Memories
--------

=============== ================================= ================================== ===================================
Instances       Macro                             Use                                Ports
=============== ================================= ================================== ===================================
u_sbuf0, 1      RM_IHPSG13_2P_256x32_c2_bm_bist   sample banks, alternating          A: intake writes, B: est. or trellis
g_wram[0..3]    RM_IHPSG13_1P_256x64_c2_bm_bist   weights, pair p in SRAM p mod 4    estimator reads, AHB writes halves
u_vram0, 1      RM_IHPSG13_1P_256x64_c2_bm_bist   survivor banks, alternating        trellis writes, traceback reads
=============== ================================= ================================== ===================================

The macros are slow. At the slow corner the single-port macros give read
data 5.15 to 5.46 ns after the clock and the two-port ones 5.26 to 5.57
ns, and hold on their inputs is 0.85 to 1.1 ns. Every read-data bit is
therefore captured by a flip-flop at the macro's pin, inside the wrapper,
and used one cycle later. No register that drives a macro input has an
asynchronous reset, so a reset can never cut a write in half. The read
enable and the pin flip-flops of each macro stop with the enable of the
unit that reads it, so a hold freezes every word in flight.

Every data, address and control input of the macros keeps at least
0.1 ns of hold slack as sign-off reads it, at every corner and mode,
above the 0.05 ns of hold uncertainty that all registers get. We keep
this margin at the macros for three reasons. Their hold requirement is
large (0.39 ns at the fast corner) and comes from a Liberty view whose
fast corner is characterized at -55 C, not at the block's -40 C. Their
clock pins are scheduled about 0.25 ns early by delay cells, so any error
in those cells' delay moves straight into the hold check. And a hold
miss at a macro input writes a wrong word or address, which no later
clock can repair. The flow keeps the margin by timing hold at the macros'
clock pins against 0.15 ns of uncertainty.

Clocks, resets and modes
------------------------

======== ============================= ==================================================
Name     Kind                          Value
======== ============================= ==================================================
clk      core clock                    6.993 ns, uncertainty 0.2 ns setup, 0.05 ns hold
hclk     fabric clock, asynchronous    10 ns, the same uncertainty
rst_n    core reset, active low        synchronized on both edges (u_rst_core)
hresetn  fabric reset, active low      asserted at once, released on an hclk edge
func     mode                          scan_en = 0, test_mode = 0
shift    mode                          test_mode = 1, scan_en free, both clocks 40 ns
======== ============================= ==================================================

The core reset is synchronous everywhere, including its assertion. This
keeps every SRAM input and every register that feeds one on clock edges
when rst_n falls at an arbitrary time. The two port handshake outputs
(s_axis_tready and m_axis_tvalid) are gated by the raw rst_n, so that no
port accepts or offers a transfer while the logic behind it is in reset.

The AHB front end talks to the core over a four-phase request and
acknowledge bridge. The request bundle and the returned data have no
reset. The fabric side starts a request only when the synchronized
acknowledge is low, the core is seen out of reset and the core's
synchronized busy level is low. The interface document gives each reset's
minimum length (100 ns).

Revision 2 of release 1.3 clocks most of its registers through gates
(section Power). Every gate is the clock_gate wrapper around the kit's
latch gate, and its SCE pin takes scan_en, so every gate is open in
shift. In core reset a gate opens only where its registers loaded in
release 1.2's reset too: the trellis gate, whose group takes clocked
reset values, and the four gates beside it, whose registers sat below
the trellis gate and load in reset at the counts that their enables name.

Scan is full scan with eight chains. Muxed-D scan flip-flops are swapped
in after the floorplan and stitched by location after the first global
placement. No chain mixes clk and hclk flip-flops, and none ends on the
first stage of a synchronizer. With test_mode at 1 the rst_n synchronizer
passes rst_n straight through. hresetn has no synchronizer and drives the
fabric side directly in both modes.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's registers,
because the chip balances this block's insertion delay against the
decoder and the second instance.

=============== ============================================ ======= ====================== ==========
Interface       Ports                                        Clock   Budget (func)          Edge
=============== ============================================ ======= ====================== ==========
Clock, reset    clk, rst_n                                                                  southwest
Samples in      s_axis_*                                     clk     3.1 ns in and out      west
Soft out        m_axis_*                                     clk     2.8 ns in and out      east
AHB-Lite        hclk, hresetn, h*                            hclk    5.0 ns in and out      south
Test            scan_en, test_mode, scan_in, scan_out        both    25% of the period      south
=============== ============================================ ======= ====================== ==========

In shift mode every port is held to 10 ns in and out. Inputs are driven
by sg13g2_buf_4 (clocks by sg13g2_buf_8) and outputs see 20 fF. With 3.1
ns outside, a sample input leaves 6.993 - 3.1 - 0.2 = 3.69 ns before the
first register's setup, so each s_axis input goes straight into a
flip-flop in the west column.

Floorplan
---------

The outline follows from the cell area after scan insertion plus
751,616 um2 of macros, at 52% utilization and about 1.6:1. It is fixed at
RTL freeze from the measured area.

The eight SRAMs stand in four rows of two, one column flush with the east
core edge and one inset from the west edge by a logic column. The rows
are paired face to face, so every pin edge looks into a logic channel.

====================== ========== ========== ================
Row, north to south    West       East       Orientation
====================== ========== ========== ================
N1 (north edge)        u_sbuf0    u_vram0    R0, pins south
N2                     u_sbuf1    u_vram1    MX, pins north
S1                     wram 0     wram 2     R0, pins south
S2                     wram 1     wram 3     MX, pins north
====================== ========== ========== ================

Channel N (between N1 and N2) holds the intake in the west and the
trellis, traceback and output buffer in the east, next to the survivor
banks and the east edge. Channel S holds the estimator and the weight
load path. The band between N2 and S1 sees only the SRAMs' backs and is
the east-west corridor for the clock trunk and the sample and tap buses. A
spine between the two macro columns carries north-south traffic, since
nothing but Metal5 crosses an SRAM, and holds the AHB front end, the
bridge and the register file next to the south edge. The west logic
column holds the s_axis input registers and the clock entry.

Every level places its 204 signal pins from one committed pin table,
which holds release 1.0's pins as the base's final layout of run 09 gave
them (run 12 repeated that layout): layer, centre, size, edge and order
along the edge. The floorplan stops on a port without a row, a row
without a port or a malformed row, so no level can choose pins of its
own. ``make check-pins`` compares the final layout and the hand-off
abstract of every level with the table.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bcbd68c. Synthesis of that RTL gave 55,627
cells, 774,223 um2 of cells after the scan swap. With 751,616 um2 of
macros at 52% utilization and an aspect ratio of about 1.6:1 the
floorplan gave a core of 2166.72 x 1360.80 um (51.8% at the floorplan)
and a die of 2186.88 x 1383.48 um with its ring margin (run 06). This
outline is now fixed. The floorplan settings give it as figures, the
floorplan stops if its rows would give another, and the floorplan check
fails on any other core or die. The die area, 3,025,600 um2, is a goal of
the specification's limits.

From here on an RTL change needs a reason from a report, a review or a
failing test. One change has been made since the freeze. The intake
stored TDATA bits 15:12 and 31:28 through eight flip-flops of their own,
although nothing reads them back (a surviving mutant showed it), so these
bits are now written as constant zeros. The port trace is unchanged. That
change alone would have moved the core to 2166.24 um wide under the old
area-derived outline, which is why the outline is now held as figures.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5
straps (also across the SRAMs' Metal4 supply pins, VDDARRAY! on VDD) and
TopMetal1 straps, which are the block's supply pins. TopMetal2 stays with
the chip.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, diagonally away from the
trellis and the survivor banks. A buffered trunk on Metal4 and Metal5,
with double width and spacing, runs north along the west column and east
along the middle corridor, and branches into the channels. The path to
the trellis is about 2.5 mm, which estimates at 2.3 to 2.7 ns of
insertion at the slow corner, so the trunk is planned and placed by
script to keep insertion within 2.7 ns and skew within 0.6 ns. Leaf
clusters hold at most 8 sinks (the kit's fanout limit), and at most 6
around the trellis control and the output buffer.

Revision 2 of release 1.3 has 26 clock gates (section Power). Each one
takes the place of a branch buffer: it stands at the centre of its
registers, takes its clock from a trunk buffer and drives its own
subtree, so no gate adds a stage or stands below another. The trunk's
eight buffers keep release 1.2's places. Two more trunk buffers, at
(700, 250) and (1200, 250), carry the clock to the estimator's small
gates, so that no trunk buffer drives more than 8 loads (the kit's fanout
limit, which a trial layout with all gates on the band's buffers broke). A gate and the first buffer it drives are about 0.2 ns slower
than a branch buffer, so the gated branches set the tree's latest mean,
and the SRAMs are planned 0.15 ns early rather than 0.25 to keep the skew
within its limit. Revision 2 holds no spare cells of the known change,
so its control and output leaves take 8 sinks. Its reserve's flip-flops
hang on ungated leaves, which its clock tree check holds. These settings
live in revision 2's own layout scripts, so the base and the ECO
revision are built as in release 1.2.

The speed grade keeps revision 2's trunk, branches and gates, with two
changes (section Speed grade, Clock rules). Each SRAM has a branch buffer
of its own (``clock_branch_sram_*``), fed from the trunk buffer that fed
its SRAM branch in revision 2. Below it hang the SRAM's pin flip-flops,
through a leaf tree for the sample banks' 24 ungated ones and through
their gate for the survivor and weight SRAMs. The SRAM's clock pins join
the branch's net above them through delay cells of their own
(``clock_pad_sram_*``), sized so that the pins lead the mean of their own
flip-flops by 0.15 ns within 0.05 ns. The trellis gates u_cg_trellis,
u_cg_rename, u_cg_select and u_cg_even and the control branch take their
clock from one buffer, ``clock_trunk_loop``, which is fed from band_2 at
the spine's depth and stands at the mean of the four gates. The balancing
pads the loop's four gates as one unit ahead of that buffer, and each SRAM
branch ahead of its branch buffer, so that these cells are shared by the
paths that they serve.

Size
----

The requirements estimate about 31,000 cells. The method that this
specification fixes needs about 55,000, and the trellis alone more than
the whole estimate. The table gives the corrected plan per unit, from
the arithmetic that sets it, with the synthesized counts of run 01 and
of the closure run (run 07). Combinational cells are counted with the
unit of the registers that they feed (``flow/unit_cells.py``). The cell
ceiling of the specification's limits is 62,000.

============ ============================================================ ========= ======== ========
Unit         What sets the size                                           Planned   Run 01   Run 07
============ ============================================================ ========= ======== ========
u_acs        16 branch units, each with a three-operand subtract, two      30,000    30,000   29,869
             13-bit squares and a carry-save add into a 27-bit path
             metric; four four-way compares of 27-bit metrics; the
             survivor words and per-survivor tails
u_bmu        tap sums and differences of both users, the sixteen            7,600     7,600    7,447
             residual terms of the next step and the four candidate
             tails
u_est        one complex multiply-accumulate lane, the 26-symbol           10,500    8,000    10,509
             midamble sums, residual power and its shift
u_soft       excess recursion over four states, soft scaling and the        5,000     4,900    5,022
             16-beat output buffer
others       intake, sequencer, registers, AHB front end, SRAM pin          2,300     n/a      2,343
             flip-flops and wrappers
total                                                                     55,400    55,620   55,190
============ ============================================================ ========= ======== ========

The estimate of 31,000 stays listed in signoff/pending with this figure.
Nothing was cut to approach it, and nothing was added to reach a size.

Spare cells come in at layout and are not part of these counts, so the
ceiling holds the synthesized netlist alone (DR-29). The floorplan check
reports the spares beside it. In run 13 the base synthesized to 55,190
cells against the ceiling of 62,000, and its 1,491 spares and 520 tie
cells (24,304 um2, 3.4% of the 712,796 um2 of cells at synthesis) make
57,200 in the placed design. Revision 2's figures are in its section.

ECO designed in
---------------

The decoder's next stepping may hold TREADY low within a burst. The ECO
revision then holds the traceback and the trellis at a step boundary
while the output buffer holds 12 or more beats. The base RTL is built so
that this lands in three assignments next to the output buffer's
occupancy register (the trellis clock-gate enable, the traceback enable
and the step counter's enable), with at most 4 beats in flight between
the traceback enable and the buffer write. Every read path already
freezes under those enables in the RTL.

The ECO revision is built as the requirements ask. Its RTL patch adds
two flip-flops next to the occupancy register (``buffer_high``, the
occupancy at 12 or more, and ``trellis_hold``, set at a step boundary)
and changes the three enables, and a second patch changes the bench;
make applies both to a copy. A script compares the base's final netlist
with the patched RTL's synthesis by simulation and finds the pins that
the new flip-flops must gate, each with an AND or an OR. Where no such
gate mends an endpoint it adds a hold multiplexer, and it never gates a
cell on a scan path. The base netlist had no hold path on the sample
banks' pin flip-flops, because their capture enable is constant there
(design review DR-20), so the patch restores it with 48 multiplexers.

From release 1.2 the layout of the ECO revision changes only the metal
and via layers of the base's final routed database, so the approved
stepping costs metal masks alone. The patch is mapped onto the spare
cells that the base already holds (section Spare cells):

- Every gate of the patch becomes the nearest free spare of the same
  kind to the centre of what it connects to. The drive strength may
  differ, so a NOR of drive 2 in the patch is served by a spare NOR of
  drive 1.
- ``trellis_hold`` becomes a spare flip-flop of a control group (branch
  ``control``) and ``buffer_high`` the spare flip-flop of the group
  out_buffer (branch ``output``). Each keeps its place in the scan chain,
  and only its D input leaves the tie.
- The spares' inputs leave their ties for the patch's nets, and the
  patch's nets are routed again.
- Repair then runs on extracted parasitics with every cell held, so it
  can only insert buffers. Each buffer or delay cell that it inserts
  gives way to the nearest free spare of its kind, and the nets are routed
  again. Where release 1.0's patch moved or resized a base buffer, a spare
  buffer now does that work.
- Antenna violations on the rerouted nets are repaired with jumpers to a
  higher metal layer, because a diode is a cell.

No cell is added, moved, resized or removed, and the fill stays as it
is. Every layer below Metal1, the supply grid and TopMetal1 stay those
of the base, and only the signal wiring on Metal1 to Metal5 and Via1 to
Via4 changes. The ECO
revision's sign-off configuration keeps base_layers, ports, pins,
pin_order, outline and clock_tree against the base's final layout, and
its goal holds cells added plus cells moved at 0. ``make check-eco``
counts every spare put to use as a cell added against the requirements'
250 cells and reports the rerouted nets beside that count (DR-26). It
also checks that each spare flip-flop put to use hangs on its planned
branch and sits in a chain. ``make check-base-layers`` compares the ECO
revision's GDS with the base's on every layer below Metal1 and fails on
any difference.

Revision 2
----------

Release 1.0's two revisions detect a channel only where its energy sits in
the head taps of each half (design review DR-15). Revision 2 removes that
limit with a sample offset per half, chosen per burst from both users'
tap energies, and a reliability shift per half. The detection algorithm
document gives the rule and its arithmetic, and which channel spreads are
served. Revision 2 includes the ECO revision's 12-beat hold in its RTL,
so it serves both decoder steppings and takes only the general reserve
of spare cells. It is a full implementation of its own (level
``vamos_mud_rev2``) with the frozen outline, the pins of the pin table,
and release 1.0's SRAM placement, grid and clock structure, not a patch
on a layout.

CTRL.OFFSET_MODE (bit 8) selects release 1.0's offsets (0, the reset
value) or the per-burst choice (1). The estimator takes it at the start
of each burst's estimation, so a write never splits a burst. LAST_OFFSETS
holds the newest trellis's offsets and shifts. With OFFSET_MODE 0 the
port trace equals the reference with TREADY high, and under TREADY stalls
it equals the ECO revision's (DR-23). In both settings every port keeps
release 1.0's cycle timing, because the choice and the re-indexing of the
taps fit into the estimation slot and only values change.

Schedule
~~~~~~~~

The taps are final in cycle 227 of the estimation slot. The choice has
squarers of its own and runs beside the residual power pass, and it ends
before the slot does.

============ ================================================================
Slot cycle   Action
============ ================================================================
0            OFFSET_MODE taken with the burst's pair
228 to 237   tap energies, one tap of one user a cycle, summed per user
239          a user below 1/64 of the other's total marked absent
238 to 247   the tap energies again
240 to 251   scores of both halves as the energies arrive, each formed in one
             cycle and compared in the next
252          best offset and its left-out energy for each half
254          ``P`` final; each half's test of release 1.0's head against it
255          offsets and left-out energies of both halves
256, 257     ``P + 3072 L`` of the left half, then of the right half
257, 258     the left half's shift, then the right half's
270          estimation done
============ ================================================================

The trellis takes the taps, both shifts and both offsets at its count 0,
the edge at which release 1.0 takes the taps, and the estimator may start
the next burst only after that. The branch-metric array copies the taps
into a bank of its own, a register stage with no logic ahead of it, so the
tap transfer (release 1.0's worst setup path, +0.165 ns) gets shorter, not
longer. At count 1 it renames the bank's taps for the left half's offset
into its tap registers, which the first step needs only at count 3, and
at count 126, where release 1.0 reversed the taps, it renames them for the
right half. The bank stays until then, so an ECO hold at any step cannot
let the next estimation change a half in progress. The sample address of
a half is its base (``60 + s`` or ``24 + t``, in the count's terms) plus
or minus the count, a feed-forward adder ahead of the address register.

Revision 2 adds the energy and score path with its registers to the
estimator and the tap bank and renaming multiplexers to the branch-metric
array. Synthesis of run 10 gave 61,134 cells, 5,941 more than the ECO
revision and under the ceiling of 62,000. The coarse energies (units of
256) and the power-of-two thresholds keep it there: with 8-bit magnitudes
and a threshold of 192 the same RTL gave 62,151.

Its 90 reserve groups (1,260 spares and 450 tie cells, 20,575 um2) come
in at layout, beside the synthesized count. With them the placed design
holds 62,844 cells, which is why the ceiling applies to the synthesized
netlist alone (DR-29).

Spare cells
-----------

Every level holds spare cells, so that a later change of its logic can
be made in the metal and via layers alone. A script places them in groups
at fixed sites after the macros, the power grid and the pins, and before
global placement. They stay fixed from then on, and placement fills in
around them. A group is a few lines of cells, none longer than 30 um, in
the free rows nearest its point. Every input is tied low through tie
cells of the same group, a flip-flop's reset is tied high, and every
output is left open. A tie cell drives at most 8 inputs, the kit's fanout
limit. All spares but the flip-flops are marked dont_touch, so the rest
of the flow never sizes or removes them. The flip-flops stay free of it
because the clock tree and the scan chains must connect them.

There are three group types. Bank and control groups serve the known
change, the ECO revision's 12-beat hold, and stand where release 1.0's
patch needed its cells. Reserve groups are for any later change. The
base, and with it the ECO revision, takes both sets. Revision 2 takes the
reserve alone, since its RTL already holds the 12-beat hold.

========================= ====================== ====== ======== ========
Kind                      Cell                   Bank   Control  Reserve
========================= ====================== ====== ======== ========
Multiplexer               sg13g2_mux2_1          9      1        1
AND                       sg13g2_and2_1          0      1        1
OR                        sg13g2_or2_1           0      3        1
NAND                      sg13g2_nand2_1         0      2        1
NOR                       sg13g2_nor2_1          0      2        1
NOR, one input inverted   sg13g2_nor2b_1         1      3        1
AND-OR-invert             sg13g2_a21oi_1         0      1        1
OR-AND-invert             sg13g2_o21ai_1         0      1        1
Inverter                  sg13g2_inv_1           1      2        2
Buffer                    sg13g2_buf_2           2      2        1
Buffer                    sg13g2_buf_4           1      1        1
Delay cell, for hold      sg13g2_dlygate4sd3_1   1      2        1
Scan flip-flop            sg13g2_sdfrbpq_1       0      1        1
Spares in all                                    15     22       14
Tie cells                 sg13g2_tielo, tiehi    5      6        5
Area (um2), ties included                        263    312      229
========================= ====================== ====== ======== ========

The output buffer's group (out_buffer) holds the control mix with a
second flip-flop, 23 spares, so that the output branch keeps one in
reserve. A cell is named after its group, its cell and an index, for example
``spare_bank0_2_mux2_1_4``, and a tie cell ``spare_bank0_2_tielo0``.

================== ======== ============================== ==============================
Group              Type     Point (um, die coordinates)    Serves
================== ======== ============================== ==============================
bank0_1 to bank0_4 bank     x 230, 360, 665, 795; y 1212   read pins of u_sbuf0
bank1_1 to bank1_4 bank     x 230, 360, 665, 795; y 731    read pins of u_sbuf1
ctl_enable_1       control  1225, 500                      trellis enable logic
ctl_enable_2       control  1240, 385                      trellis enable logic
ctl_sequencer      control  1330, 460                      sequencer
ctl_traceback      control  1035, 625                      traceback enable
out_buffer         output   1495, 520                      output buffer
reserve_i_j        reserve  80 + 160 i, 80 + 160 j         any later change
================== ======== ============================== ==============================

Four bank groups stand along the read-pin edge of each sample bank, so
that every read bit has a free multiplexer within 100 um (DR-27). In run
13 the farthest bit was 76.3 um away (u_sbuf0, B_DOUT[15]). The reserve
points form a 160 um grid over the core. Inside the trellis loop's region
(x 880 to 1460 um, y 715 to 1235 um), where the add-compare-select paths
leave the least slack, only every other point is kept (i + j even).
Points that fall on an SRAM or find no free rows are dropped, which
leaves 90 reserve groups over the logic channels.

========== ============================== ====== ===== ========== ==============
Level      Groups                         Spares Ties  Area (um2) Share of core
========== ============================== ====== ===== ========== ==============
base, ECO  8 bank, 5 control, 90 reserve  1,491  520   24,304     0.82%
rev2       90 reserve                     1,260  450   20,575     0.70%
========== ============================== ====== ===== ========== ==============

The shares are of the 2,948,472 um2 core. In run 13, the first layout
with spares, the base reached a utilization of 0.545 after placement
against the planned 0.52, and 0.82 points of that are the spares. The
floorplan check allows repair 0.10 above the plan.

Clock and scan
~~~~~~~~~~~~~~

The flip-flops of the known change hang on ungated leaves of clk. Their
names (``spare_ctl_*``, ``spare_out_*``) are among the unit patterns of
the branches ``control`` and ``output``, so the four control groups'
flip-flops join ``control`` and out_buffer's joins ``output``. Below
u_cg_trellis a spare flip-flop that carries ``trellis_hold`` would close
the gate at 12 beats and would then never be clocked again, which holds
the trellis for good (DR-28). Each reserve flip-flop joins the nearest
ungated branch. In run 13 none of the 96 spare flip-flops was below a
clock gate, and the tree reached 2.472 ns of insertion and 0.561 ns of
skew at the slow corner, within 2.7 ns and 0.6 ns.

Every spare flip-flop is in a scan chain, with D tied low and its reset
tied high, so the shift test covers it like any other register. Because
the spares are clocked, they cost clock power. The base's 96 spare
flip-flops come to about 1.9% of the block's 4,920 registers, and the
clock network's power grows roughly with its sinks. The measured power
will come with the record of the release run.

Known change
~~~~~~~~~~~~

The known groups are sized from release 1.0's patch in run 09, which
added 87 cells and moved 2. Those were the 2 flip-flops, 2 tie cells for
their resets, 70 gates and 13 repair buffers, and the moved and resized
cells were base repair buffers. With spares, the flip-flops' resets use
the groups' own tie cells. The table sets each part of that patch against
the spares of the 13 known groups. The reserve adds one of each gate kind
per group on top.

========================================== ====== ==================================================
Part of the patch (run 09)                 Cells  Spares in the known groups
========================================== ====== ==================================================
Hold multiplexers (DR-20)                  48     77 multiplexers, 72 of them along the read pins
Gates on the enables, 14 hold and 2 select 16     20 AND and OR, 23 NOR with one input inverted
Next-state gates of the two flip-flops     6      10 NAND, 10 NOR, 5 AOI, 5 OAI, 18 inverters
Flip-flops                                 2      4 on branch control, 2 on branch output
Repair buffers                             13     39 buffers, 18 delay cells
Base buffers moved (2) and resized (2)     4      served by the same spare buffers
========================================== ====== ==================================================

The control mix holds AND and OR gates, which NAND and NOR spares with
an inverter each could replace, but only at one more spare and net per
gate (DR-26). The output branch has two spare flip-flops, one for
``buffer_high`` and one in reserve.

Power
-----

Revision 2 of release 1.2 drew 40.56 mW on the testbench's workload at
the typical corner (run 15, and again in run 16 from a rebuild of commit
f629f52). Almost all of it was clock. A flip-flop of the kit draws about
20 fJ at its clock pin on every edge, whether its data moves or not, so a
flip-flop clocked in every cycle costs 5.7 uW before its data does
anything. Only the trellis had a clock gate, and the kit has no enable
flip-flop, so every other register was clocked in every cycle and held
its value through a multiplexer.

================== ========== ========== ============= ======= ========
Unit (release 1.2) Flip-flops Sequential Combinational Clock   Total
================== ========== ========== ============= ======= ========
estimator          1,822      11.13      0.66                  11.79
soft output        656        3.65       0.14                  3.79
trellis            2,400      2.94       1.69                  4.63
SRAM pins          432        2.41       0.37                  2.78
control and AHB    370        2.08       0.15                  2.23
spares             90         0.56                             0.56
reset synchronizer 2          0.01       0.01                  0.02
clock tree                                             13.89   13.89
SRAMs                                                          0.88
total              5,772      22.78      3.01          13.89   40.56
================== ========== ========== ============= ======= ========

Figures are in mW. The clock pins of the flip-flops take 21.4 of the
22.3 mW that the flip-flops draw inside, and the 934 leaf buffers of the
tree 8.6 mW. Release 1.3 therefore clocks each group of registers that
shares an enable through a gate of its own (the clock_gate wrapper around
the kit's latch gate), so that the group and the leaf buffers below its
gate see an edge only when it loads, and its enable multiplexers go.

Gated groups
~~~~~~~~~~~~

The load cycles are those of release 1.2 on the workload, 47,776 clk
cycles outside reset and shift (run 16). The saving is the group's clock
pins and leaf buffers cut to its duty, an upper bound that leaves out the
gates and the tree above them.

======================== ============================== ===== ============================== ====== ======
Gate                     Registers                      Flops Enable                         Loads  Saving
======================== ============================== ===== ============================== ====== ======
u_est.u_cg_ring          tap ring                       660   ring_turn                      6,720  4.49
u_est.u_cg_word          held weight word               48    word_arrival                   1,650  0.35
u_est.u_cg_training      training fields                52    training_arrival or rotate     810    0.39
u_est.u_cg_window        sample window                  24    window_load                    660    0.19
u_est.u_cg_access        AHB write data                 33    access_go                      2,048  0.22
u_est.u_cg_rdata         AHB read data                  32    access_pipe[2]                 2,048  0.26
u_est.u_offset.u_cg_*    six offset-choice groups       391   their slot cycles              30-210 3.07
u_soft.u_cg_traceback    traceback datapath and the     254   traceback_enable               3,810  1.87
and u_cg_survivor0, 1    survivor banks' pins
u_soft.u_cg_buffer       output buffer                  384   beat_write                     1,740  2.71
u_cg_bank                tap bank                       281   trellis enable and count 0     30     0.37
u_cg_rename              renamed taps                   260   trellis enable, counts 1, 126  60     0.31
u_cg_select              selection registers            220   trellis enable and select      3,870  0.14
======================== ============================== ===== ============================== ====== ======

These 19 gates would save up to 14.4 mW. A second step holds registers
that release 1.2 loaded in every cycle although their values were used in
only some of them. The datapath gate opens for a whole estimation (the
slot count, the lanes, the residual power and the offset choice's
pipelines, which used only 6,600 of those cycles), so its saving is the
least sure:

=================== ============================= ===== ========================== ===== ======
Gate                Registers                     Flops Enable                     Used  Saving
=================== ============================= ===== ========================== ===== ======
u_est.u_cg_datapath estimator datapath pipelines  500   running or running_next    6,600 3.27
u_cg_weights0 to 3  weight SRAMs' pins            256   a read in the cycle before 1,680 1.91
u_cg_select         head and rival registers      592   trellis enable and select  3,660 0.40
u_cg_even           partial sums, candidate tails 960   trellis enable, count even 3,660 0.65
=================== ============================= ===== ========================== ===== ======

The two steps together bound the saving at about 21 mW, which would leave
about 20 mW. The goal of 30.0 mW (revision 2's limits) leaves about
10 mW for the gates themselves, the tree above them, the wires from each
gate to its leaves and the delay cells that balance the gated branches.

Rules of the gates
~~~~~~~~~~~~~~~~~~

* A gate's enable comes from registers through shallow logic, or is a
  register of its own: the weight SRAMs' gates take ``wram_men & wram_ren``
  registered a cycle ahead, since the pins load in the cycle after a read.
  No logic moves into the trellis loop.
* A gate opens in core reset only where its group takes a clocked reset
  value, which is the trellis gate's, or where its registers loaded in
  reset in release 1.2, which is true of the four gates beside the
  trellis gate, since their registers sat below it. Every other enable is
  low in reset, so registers without a reset, such as the bridge's
  request bundle and read data, hold through the other side's reset as in
  release 1.2 (DR-30). The bridge's registers keep their enables.
* scan_en opens every gate in shift (the gate's SCE pin).
* No gate stands below another. The trellis's new gates stand beside
  u_cg_trellis, enabled by the trellis enable and the count: the bank at
  count 0, the renamed taps at counts 1 and 126, the selection, head and
  rival registers with ``select`` (odd counts and the forced selections),
  and the partial sums and candidate tails at even counts. Their phase is
  trl_count[0], a sequencer register, so no enable depends on the loop's
  compare (DR-31). The step stays two cycles, and a burst pair 309.
* Every group that the second step holds is a group whose value release
  1.2 loaded in cycles where nothing read it. The sample bank's pins hold
  a sample from the first cycle of a step to the second, so the head
  registers load at the end of the second cycle, and the partial sums,
  whose only reader is the selection at the end of the second cycle, load
  at the end of the first.

Each SRAM is enabled only for accesses that the schedule uses, as in
release 1.2. On the workload the weight SRAMs are read 1,680 times, which
are the 1,650 weight words and 30 training words of 30 estimations. The
sample banks are read 4,980 times: 3,660 trellis steps and 1,320 samples
of the estimator's two passes. The survivor banks are written in the 3,660
steps and read by the traceback. No read goes unused, so the SRAMs'
enables are unchanged and only their pin flip-flops are gated.

Release 1.3's revision 2 draws 18.84 mW on the workload (run 18): 7.09 mW
of clock network, 8.09 sequential, 2.79 combinational and 0.88 in the
SRAMs. The clock network fell by 6.8 mW, more than the leaf power that
the table counts, since the tree buffers below the gates idle too, and
the 114 delay cells that balance the gated branches take 0.51 mW of it.
Run 17 gives the figures by unit and by gate.

Speed grade
-----------

The next modem chip runs its channel decoder at 156 MHz (12 x 13 MHz),
and with it the clock root that both detector instances share. The speed
grade ``vamos_mud_rev2_156`` serves that chip. It is revision 2 closed at
a core clock of 6.410 ns. Its function, ports, outline, pins, SRAM
placement, grid and reserve of spare cells are revision 2's, so it drops
into the same slot of the chip. The base and the ECO revision remain the
levels for the present modem chip, and revision 2 at 143 MHz the level
for a chip that keeps the 143 MHz root. All three stay as release 1.3 gave
them.

Only the core clock changes, to 6.410 ns in func mode. Every other
limit is revision 2's: hclk at 10 ns, both clocks at 40 ns in
shift, the same uncertainties, the port budgets in nanoseconds, the
ceiling of 62,000 cells, 3% IR drop, Metal5 and TopMetal1, at most 600
cycles a burst pair, the frozen die area, and at most 30.0 mW on the
workload, now measured at the signed-off period of 6.410 ns. The
project's own targets stay as well: at most 2.7 ns of insertion delay
and 0.6 ns of skew over every clk sink at the slow corner (gated leaves
and SRAM clock pins included), and at least 0.1 ns of hold at every SRAM
input.

The port budgets stay in nanoseconds, so the block's own share of each
port path shrinks by the whole 0.583 ns. A sample input now leaves
6.410 - 3.1 - 0.2 = 3.11 ns before the first register's setup. Power
grows with the clock. Release 1.3's revision 2 drew 18.84 mW on the
workload, and the same activity per cycle at 6.410 ns comes to about
18.84 x 6.993 / 6.410 = 20.6 mW, before the cells that setup repair adds.

The speed grade starts from revision 2's RTL. Where a path's report shows
that neither the clock tree nor the layout can close it, a patch that
only this level applies may change the RTL, for example a registered
decode of the trellis count a cycle ahead. Every port keeps its cycle
behaviour, the trellis step stays two cycles and a burst pair 309. A
multicycle or false path inside clk needs a proof or a testbench
assertion, and none is added for timing alone.

Starting point
~~~~~~~~~~~~~~

Release 1.3's revision 2, timed at 6.410 ns on its sign-off parasitics at
the slow corner in func mode (run 19, the analysis of release 1.3's
revision 2 at 6.410 ns), has a worst setup slack of -0.282 ns, -4.52 ns
in total over 92 failing endpoints, and 1,531 endpoints under +0.3 ns.
The table groups the paths by their real start points. Its last column
is the part of each worst slack that the 5% derate takes on the clock
paths beyond their common point.

=============================== ================ ========== ============
Start                           End              Slack (ns) Derate (ns)
=============================== ================ ========== ============
trl_count                       tap_sum          -0.282     0.116
trl_count                       tap_diff         -0.227     0.116
u_sbuf0 B_DOUT                  b_dout           -0.188     0.166
tail                            partial_sum      -0.165     0.125
b_dout of u_sbuf0               g_head           -0.135     0.168
partial_sum                     rival            -0.095     0.123
weight SRAM A_DOUT              dout             -0.088     0.111
partial_carry                   tail             -0.083     0.125
rival                           vram_din         -0.078     0.123
b_dout of u_sbuf1               g_head           -0.067     0.169
winner                          trl_tail         -0.043
trl_bank                        g_head           -0.031
rst_n                           m_axis_tvalid    -0.016     0.114
rst_n                           s_axis_tready    -0.002     0.114
=============================== ================ ========== ============

Clock derate is a large part of it. A sample bank's clock pin
(trunk band_1, then the sram_nw delay chain) and its pin flip-flops
(branch column_north) part at the trunk corner, 0.41 ns from the root,
so each side has about 1.66 ns of its own (DR-35). Every stage of the
trellis loop is launched below one of u_cg_select and u_cg_even and
captured below the other, each fed from the spine through its own
buffers, with about 1.23 ns of its own a side (DR-36). Hold does not
move with the period.

Trellis loop at 6.410 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The loop keeps its two register stages. Its budget at the slow corner,
item for item as in the Detection section:

==================================== ==========
Item                                 ns
==================================== ==========
Two periods                          12.820
Setup uncertainty, twice             -0.40
Scan flip-flop clock-to-Q and setup  -1.50
Derate of 5% on the rest             -0.55
Clock derate, unshared paths, twice  -0.25
Logic, both stages                   10.12
Logic per stage                      5.06
==================================== ==========

The clock derate line takes the place of the 0.10 ns for clock variation
below u_cg_trellis. Since release 1.3 the loop's registers hang below two
gates beside u_cg_trellis, u_cg_even for the partial sums and candidate
tails and u_cg_select for the head and rival registers, so the derate on
their unshared clock paths is no longer small. The line takes it as run
19 reports it, 0.125 and 0.123 ns a stage, and it is the first thing we
cut (DR-36). Whatever the clock rules below save there goes to the
logic. With this derate in it, release 1.3's loop misses by 0.165 ns in
its first stage and by 0.095 ns in its second. A compact placement of
the loop's registers and logic, with no loop wire across a macro
channel, was held in reserve for the rest, and run 20 did not need it.

SRAM reads at 6.410 ns
~~~~~~~~~~~~~~~~~~~~~~

A sample bank's read is a chain of two register stages from its B_CLK.
B_DOUT goes into the pin flip-flops (``b_dout``), and from those the
bank multiplexer and the head subtractors feed the head values
(``g_head``). Run 19 finds the chain 0.32 ns short (-0.188 and
-0.135 ns). Its budget at the slow corner, with the speed grade's clock
structure:

======================================== ========== ============
Item (ns)                                Read       Head values
======================================== ========== ============
Period                                   6.410      6.410
Setup uncertainty                        -0.20      -0.20
B_CLK to B_DOUT, or clock to Q           -5.31      -0.44
Derate of 5% on it                       -0.27      -0.02
Setup of the capturing flip-flop         -0.34      -0.34
SRAM clock pin a stage ahead             +0.15
Clock derate on the unshared path        -0.01      -0.17
Left for logic and wires, derated        0.43       5.24
======================================== ========== ============

The cell figures come from the kit's Liberty at the slow corner (1.08 V,
125 C). B_CLK to B_DOUT of RM_IHPSG13_2P_256x32_c2_bm_bist is its rising
arc at 0.062 ns of clock slew and 10 fF, the table point nearest release
1.3's 0.08 ns at B_CLK and 10.6 fF on B_DOUT. The falling arc gives
5.19 ns there. For the flip-flops we take sg13g2_sdfrbpq_1, its clock to
Q at 0.097 ns of clock slew and 23 fF, and its setup for falling data at
the table's smallest slews (0.019 ns on D and CLK), the larger of the
two edges.

Each SRAM's clock pin comes a stage ahead of its own flip-flops, about
the 0.15 ns of a leaf buffer, and shares the rest of their clock path,
so the derate on the unshared part falls from 0.166 ns to about 0.01 ns.
In release 1.3's sign-off timing the buffer, hold multiplexer and wires
behind B_DOUT took 0.32 ns (u_sbuf0.b_dout[5], run 18), which leaves
0.11 ns. The head values are a different matter. The pin flip-flops keep
their clock, since a later clock there only moves time from the read to
the head values, so this stage keeps release 1.3's derate of 0.17 ns,
and release 1.3's multiplexer and subtractors need about 0.14 ns more
than the budget leaves. Placing them at the read pins was the lever
held for it (DR-37), and run 20 did not need it. The weight SRAMs' reads (A_DOUT to dout) gain from the clock
structure in the same way as the sample banks'.

The macros' input setup at the slow corner is negative on the data and
address inputs and positive on MEN, WEN and REN. The largest value of
each of the kit's tables, found at the fastest clock slew (0.008 ns) and
the slowest input slew (0.595 ns), is:

============== ======================= =======================
Input          2P 256x32, ports A, B   1P 256x64
============== ======================= =======================
ADDR           -0.073                  -0.073
DIN, BM        -0.340                  -0.308
MEN            +0.974                  +0.974
WEN            +0.970                  +0.970
REN            +0.646                  +0.646
============== ======================= =======================

Figures are in ns. At ordinary slews (0.06 ns at the clock, 0.11 ns at
the input) MEN and WEN need about 0.49 ns. A clock pin that comes
earlier takes from these setups what it gives the read, so an earlier
SRAM clock is paid for on MEN, WEN and REN first.

Clock rules
~~~~~~~~~~~

The speed grade's clock tree keeps these rules:

* Every SRAM clock pin arrives no earlier than 0.6 ns before the tree's
  latest sink (the skew limit) and at most 0.3 ns before the first
  register (the project's own rule), both held by the clock tree check
  on late arrivals with derate at the slow corner. In release 1.3 the
  latest sink was u_vram0's dout below u_cg_survivor0 at 2.581 ns, which
  puts the floor at 1.981 ns and left u_sbuf0 at most 0.18 ns to move.
* Each SRAM hangs on one branch with its pin flip-flops, its clock pin
  tapped a stage earlier on that branch. Its early offset is then taken
  against its own flip-flops, and most of its clock path is theirs.
  Release 1.3 planned the SRAM pins early against the tree's mean
  through delay chains of their own, which put a sample bank's pin no
  earlier than its own flip-flops even without derate (DR-35).
* Both trellis phase gates, u_cg_select and u_cg_even, are fed from one
  buffer beside the loop, together with u_cg_trellis, u_cg_rename and
  the control branch, whose registers start and end the trellis count's
  paths.
* The mean register arrival stays at or below release 1.3's 2.298 ns at
  the slow corner (without derate, as the integration notes measure it),
  since the port budgets count from it. The reset paths to the stream
  handshakes have nothing to give. They run 2.95 mm from the southwest
  pin and miss by 0.016 and 0.002 ns in run 19 (DR-39).

These rules are checked on every layout of the speed grade by the clock
tree check and the clock schedule check (``make
speed-check-clock-schedule``), which also requires that no gate stands
below another.

Run 20 laid the speed grade out with these rules and nothing else beyond
the period. With them, sign-off read the loop's stages at +0.187 ns or
more (0.102 ns of derate a stage), the sample bank's read at +0.164 ns
(0.009 ns of derate), its head values at +0.204 ns, the trellis count
above +0.3 ns, and the reset paths at +0.124 and +0.125 ns with the mean
register arrival at 2.240 ns. The placement levers that the plan held in
reserve (the loop compact, the sample pin flip-flops and head subtractors
at the read pins, strong drivers and upper-metal repeaters on the reset
paths) were therefore not used, and no RTL patch was needed.

Compact level
-------------

The next modem chip carries two detector instances at 156 MHz, and its
floorplan gives each a slot of at most 2,500,000 um2, against the
3,025,600 um2 of the block's outline. The compact level
``vamos_mud_rev2_156_compact`` serves that chip: the speed grade's RTL and
constraints, unchanged, in a smaller outline with its own floorplan,
pins, grid feed points, clock tree and spares. The speed grade stays the
level for a slot of the present size. The compact level's limits are the
speed grade's, with the outline goal die_area_um2 at most 2,500,000.

Its synthesized netlist equals the speed grade's byte for byte (the same
RTL, constraints, settings and tool versions), which the sign-off run
holds as ``compact-synth-same``. Its layout reads the speed grade's
settings and then its own (``flow/compact/config.tcl``) through a stage
file of its own (``flow/compact/stage.tcl``), in every script of the
level, the speed grade's clock tree, clock schedule and analysis scripts
included. No released script, setting or overlay changed for it.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The block's outline was set at 52% starting utilization, and the four
released levels keep it. The slot cannot: the cells after the scan swap
(840,962 um2 at the floorplan) and the macros (751,616 um2) fill 65.7% of
the compact core, and 52% would need the present outline. The level's
planned utilization is therefore 0.66, its first floorplan's measured
0.657, and its floorplan check holds it to 0.66 within -0.02 and +0.10
(DR-42).

Outline
~~~~~~~

The outline follows from the slot, the grid and the macro array:

* Die 1999.68 x 1247.40 um (2,494,401 um2, under the slot's 2,500,000),
  aspect 1.60. The core is 1979.52 x 1224.72 um (4,124 sites of 0.48 um,
  324 rows of 3.78 um) inside the block's ring margin of 10.08 and
  11.34 um, so its tracks stay on the cells' grid; core aspect 1.62.
* The macro array keeps the block's arrangement, two columns of 784.48 um
  in four rows paired face to face, 1568.96 x 511.50 um, every SRAM pin
  edge facing a channel: N1 (u_sbuf0, u_vram0) at the north edge facing
  channel N, N2 (u_sbuf1, u_vram1) mirrored below it, S1 (u_wram0,
  u_wram2) facing channel S and S2 (u_wram1, u_wram3) mirrored on the
  south edge. The east column stands flush with the east edge.
* The width left beside the array, 410.56 um, goes to a west logic column
  of 40.32 um and a spine of 369.92 um between the macro columns. The west
  column holds the clock entry and the trunk's first buffers, the sample
  input flip-flops beside channel N, and on the south edge the clock
  corner and the 18 test ports below it (the floorplan check holds the
  test ports to the column's width).
* The height left beside the array, 713.22 um, is shared 0.64, 0.085 and
  0.275 between channel N (448.93 um), the band (62.66 um, the trunk's
  corridor and the sample and tap buses) and channel S (198.74 um).

The shares come from each unit's placed area by region in the speed
grade's final layout (``flow/compact/measure.py`` on release 1.4's final
DEF, run 22). The trellis side (u_acs 375,153 um2, u_bmu 149,080, u_soft
85,631, the survivor and sample banks' wrappers and the intake, about
650,000 um2 in all) needs channel N, the spine beside rows N1 and N2 and
the band's east part; the estimator side (u_est 228,689 um2, the weight
banks' wrappers, u_regs, u_ahb, about 300,000 um2) needs channel S, the
spine beside rows S1 and S2 and the band's west part. Both come to about
64% in the compact core once the tree and repairs have added their
cells, against 47% in the speed grade's.

Placement regions
~~~~~~~~~~~~~~~~~

Left alone, the placer spread the trellis and the output buffer into
channel S's east half, so that loop and output wires crossed the macro
rows, setup at placement read -0.40 ns and global route left 397 gcell
edges over the adjusted capacity (run 22, floorplan 1). The level's global
placement (``flow/compact/global_place.tcl``) therefore puts each side in
a placement region for the first placement: registers and clock gates by
unit (the trellis side with u_seq and the bank gate, the estimator side
with the weight banks, u_regs and u_ahb), combinational cells with the
side that all their registered loads lie on, and the rest with the side
of most of their neighbours. The regions go once the first placement
stands, since the detailed placer keeps a region's rows for its members
and the repairs' and the tree's buffers join none; later placements start
from these places. With them, setup at placement read -0.16 ns and
global route left 113 gcell edges over the adjusted capacity, every one
with free tracks (floorplan 2).

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

The level's pin table (``constraints/vamos_mud_rev2_156_compact_pins.csv``)
was written once by ``flow/compact/write_pins.py`` from release 1.0's and
is committed; every build of the level reads it, and ``make
compact-pins-table`` writes it again and compares. Every pin keeps its
layer, shape, edge and order along the edge. The sample pins (west) and
the soft pins (east) stand beside channel N, from y = 656.46 um; clk and
rst_n stand at the southwest corner (x = 10.56 and 12.48 um) with the
scan and test ports after them at 4 tracks below the west column, and the
AHB-Lite pins stand on the south edge below the spine, from x = 840.00 to
1194.72 um.

The grid keeps the block's rules: Metal1 rails, Metal5 straps mid-row and
across the SRAMs, TopMetal1 straps at 75 um (VSS at x = 28.83 + 75 k um,
VDD at x = 66.33 + 75 k um) as the block's supply pins. The chip's
TopMetal2 straps are taken to run east-west at a pitch of 100 um from the
block's origin, VDD at y = 100 + 200 k um and VSS at y = 200 + 200 k um,
and the sign-off configuration feeds at their crossings over the new
outline: 156 VDD and 162 VSS points.

Revision 2's reserve of spare cells stays on its 160 um grid, every other
point inside the trellis region of channel N (x 761 to 1273 um, y 650 to
1099 um): 51 groups, 714 spare cells and 255 ties (11,659 um2), against
90 groups in the speed grade's outline. The floorplan check reports the
count.

Clock tree
~~~~~~~~~~

The level keeps the speed grade's clock structure in its own
coordinates: each SRAM on a branch of its own with its pin flip-flops and
its clock pins a stage above them, the trellis loop's four gates and the
control branch on one loop buffer beside the loop, no gate below another,
the reserve's flip-flops on ungated leaves. The trunk is the block's, from
the southwest corner north along the west column to the band, but its
corner buffer feeds band_1, band_2 and the spine side by side, and the
spine feeds the east, so that no branch is more than six trunk stages
deep. The speed grade's chain of eight along the band, moved into the new
coordinates, put the latest branch at 2.235 ns and the final mean
register arrival at 2.312 ns, over the limit of 2.298 ns (run 22); with
the shorter trunk the mean fell to 1.971 ns. The level's clock tree check
also fails on any trunk, branch or lead cell of the tree inside a macro
or its keep-out (``make compact-check-clock-places``, DR-46).

Sign-off
--------

The block is one flat level, signed off with the sign-off command against
the specification's limits in each of its five levels: the base
(``vamos_mud``), the ECO revision (``vamos_mud_eco``), revision 2
(``vamos_mud_rev2``), its speed grade (``vamos_mud_rev2_156``) and the
speed grade's compact level (``vamos_mud_rev2_156_compact``), each with
its own configuration and locked limits (signoff/NAME.limits.toml, which
the ECO revision shares with the base). ``make signoff`` builds all five
from a clean checkout at THREADS=8, runs the sign-off command on each, two
runs at a time, and every check of our own; five levels take two to about
4.5 hours by machine.
The project's own scripts measure what that command does not: the scan
shift through every chain, the four-state check that no control output is
unknown after reset, the base's output buffer under 31-cycle stalls,
utilization and pin sides, the pins against the pin table, the spare map, insertion delay and skew, the two-cycle step, the
ECO's spares put to use and its layers below Metal1.

Each stage of the flow is rebuilt when any setting that it reads
changes. The thread count, the tool version, the Liberty and LEF paths
and their content, SPARE_SETS and the pin table are all inputs of the
stages that read them. Runs 10 and 11 had used a base synthesized with
the kit's own cell Liberty, from before the flow moved to the platform's
copy, because the Liberty path was then no input of synthesis and the
netlist was never made again.

Reference model and test channel
--------------------------------

The reference model (``model/vamos_model.py``) implements the detection
algorithm in integers and exact fractions. ``model/gen_cases.py`` writes
the test inputs in ``tests/cases`` from a fixed seed, and
``model/checks.py`` holds the model to the method's own claims.

In the test channel each user sends symbols ``a = 1 - 2 bit`` with no
differential encoding. Symbols 0 to 2 and 145 to 147 are tail bits 0,
symbols 61 to 86 carry the pair's training bits, and the data symbols,
the guard symbols and the four symbols before the burst are random. The
taps are complex integers. Sample ``n`` is the sum of ``h_u[k] a_u[n-k]``
over both users and five taps, plus complex Gaussian noise, rounded half
away from zero and saturated to 12 bits in I and Q. The SNR is the summed
tap energy of both users over the noise power. The generator uses exact
decimal arithmetic, so the case files are reproducible bit for bit.

The training pairs are built from the normal-burst training sequences of
3GPP TS 45.002, section 5.2.3 (TSC set 1 and TSC set 2). Pair ``p`` below
8 gives user 0 TSC ``p`` of set 1 and user 1 TSC ``p`` of set 2, and pair
``p`` from 8 swaps the sets. No pair's matrix is singular; the condition
of ``S^T S`` runs from 1.94 to 2.14 and the largest weight is 0.078.

=========================== =========================================================
Case file                   Contents
=========================== =========================================================
weights.hex                 line k is the 32-bit value at byte 4k of the weight window
main_bursts.hex             40 bursts of 157 lines: TUSER, then 156 TDATA words
main_expect_g16.hex         the 58 expected beats of each burst, SOFT_GAIN 16
main_expect_g40.hex         the same for SOFT_GAIN 40
=========================== =========================================================

Every main burst has both users with five non-zero, unequal taps (13 to
594), an SNR from 3 to 35 dB and ``nshift`` from 1 to 14. Bursts 0 to 9
and 18 to 27 have equal users (18 to 27 with early-tap channels), 10 to 17
a second user 10 dB weaker, 28 to 33 samples near full scale that clip,
and 34 to 39 small taps.

============== ======== ========================================================== ===============
Model check    Time     What it holds                                              Result
============== ======== ========================================================== ===============
cases          3.5 s    case files equal a fresh run of the generator              pass
weights        0.8 s    every pair's least-squares matrix is regular, W S = I      pass
maxlog         1.4 s    soft magnitudes never above brute-force max-log of the     pass
                        four-state trellis
scale          0.4 s    noise ten times apart moves nshift by 3 or 4               pass
ber_right      0.5 s    no right-half errors on early-tap channels at 30 dB        pass
single_path    2 s      under 1% errors per half for a single path on every tap    fails (open)
ber_typical    0.8 s    under 2% right-half errors on random five-tap channels     fails (open)
============== ======== ========================================================== ===============

The two failing checks show the limit of the method in the detection
algorithm document. With a single path the left half makes about 50%
errors on taps 0 and 1, the right half on taps 3 and 4, and both on tap
2. On random five-tap channels at 20 dB the right half makes 4.1% errors
and the left half 1.6%, most of them in bursts whose energy sits in the
late taps.
