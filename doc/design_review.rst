Design review
=============

The plan was checked twice before design work. Each pass took the
requirements and the plan alone, worked concrete cases through the plan
step by step (areas and pin counts against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only the faults that a failing
case could show. The plan was then fixed. The table keeps every such
case, with the fix now in the specification and the test or run that
covers it. Cases DR-1 to DR-14 come from the first pass and DR-15 to DR-19
from the second. DR-20 was found when the ECO revision was built. DR-21 to
DR-23 come from the review of revision 2's plan, and DR-24 and DR-25
from the review of its specification and reference model, which ran
beside the writing of its RTL. DR-26 to DR-29 were found while the spare
cells of release 1.2 were planned, DR-30 to DR-34 in the review of
release 1.3's plan for revision 2's power, DR-35 to DR-41 in the
review of release 1.4's plan for the 156 MHz speed grade, and DR-42 to
DR-46 in the review of release 1.5's plan for the compact level.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - The trellis loop (8-to-1 tail lookup, three-operand residual, squares, final adder, compare) needed 11.4 ns before wires against 11.3 ns of logic in two cycles.
     - The four candidate tails are formed during the step and the selection loads the winner's through a 4:1 mux, so the loop is about 9.9 ns.
     - Placed slow-corner timing with the loop's worst path reported.
   * - DR-2
     - high
     - A hold that stops only the traceback state lets the pin flops load the next word, so on resume step k uses word k-1. The trellis sample fetch has the same fault.
     - Each read path (enable, address, pin flops) sits under its consumer's enable, and the wrapper stops the macro read with it.
     - Bench runs stalls and overflow. Trellis and traceback unit harnesses with holds of 1, 2 and 7 cycles at each phase.
   * - DR-3
     - high
     - With TREADY low for 100 cycles after a TLAST the buffer filled, beats 17 to 48 were dropped and beats 49 to 58 left as a second burst with the same tag.
     - The traceback holds after a burst's first beat until it is accepted. A mid-burst overflow drops the rest of the burst and keeps one TLAST.
     - Bench run stalls (TREADY low 0, 40, 100 and 1000 cycles after each TLAST).
   * - DR-4
     - medium
     - An estimation time of 220/LANES + 20 cycles moved burst 0's first beat by up to 165 cycles between LANES values.
     - A fixed estimation slot of 272 cycles for every LANES.
     - Trace comparison at LANES 1 and at the chosen LANES.
   * - DR-5
     - medium
     - (a) hresetn during a weight write that waits out an estimation: the next write completes OKAY without being performed. (b) rst_n just after a read ack: the read completes OKAY with 0.
     - The bundle and the returned data have no reset. The fabric side waits for the core's busy level after its own reset. The core acts only on a request that it saw rise after its own reset.
     - Bench runs reset_core and reset_fabric (each reset in each cycle of a transfer).
   * - DR-6
     - medium
     - rst_n at source beat 50: framing by count offsets every later burst by 49 samples.
     - Framing on TLAST, discarding up to the first TLAST after reset, and dropping and counting a burst whose TLAST is early or missing.
     - Bench runs framing and reset_core (rst_n at the 1st, 50th and 156th beat).
   * - DR-7
     - medium
     - rst_n asserted during a weight write clears the macro's input registers inside its setup window and stores to another pair's word.
     - No register that drives a macro input has an asynchronous reset.
     - Bench run reset_core (rst_n in each cycle of a weight write, then a full read-back).
   * - DR-8
     - low
     - The left half's tail taps were given as h2 to h4, so h4 and h3 were subtracted twice and h0 and h1 never.
     - Each half renames its taps (left: h4 and h3 head, h2, h1 and h0 tail).
     - Model against RTL on channels with all five taps non-zero and unequal.
   * - DR-9
     - low
     - The throughput figure came from the wrong bound.
     - The period is the larger of the trellis time and half the bank hold time, about 300 cycles.
     - FIGURE burst_pair_cycles in the workload run.
   * - DR-10
     - low
     - Back to back, burst 0's sample bank takes burst 2's tag while burst 0 still sends beats.
     - Tag and pair travel with the burst to the survivor bank.
     - Distinct tags on every workload burst, checked on m_axis_tuser.
   * - DR-11
     - low
     - Ascending output order would need a 29-beat store.
     - The order is specified as traceback order: 3 to 60, then 144 down to 87.
     - Beat-by-beat comparison with the model.
   * - DR-12
     - low
     - A weight rewrite during estimation can mix half words.
     - The outcome is specified per 32-bit half.
     - Bench run ahb (rewrite during estimation).
   * - DR-13
     - low
     - The two-port SRAM read figure was the single-port one.
     - Corrected to 5.26 to 5.57 ns. The read still closes with the capture flop at the pin.
     - SRAM read paths in the placed timing report.
   * - DR-14
     - none
     - The cell ceiling of 62,000 was read as relaxing the size target.
     - Not changed. The ceiling catches gross errors only, and LANES is set to come nearest 31,000 cells.
     - Cell count against 31,000 in the README.
   * - DR-15
     - high
     - The left half decides its new symbol from tap 4 and its state from tap 3. With all energy in tap 0 (a single path), every left decision is taken by the tie-break before its sample is read, and about half the left bits are wrong without noise.
     - Open in release 1.0's two revisions. Revision 2 reads each half's samples at an offset chosen per burst from both users' tap energies (detection algorithm document, Sample offsets).
     - Model check single_path, which fails at release 1.0's offsets (listed in signoff/pending) and passes on every tap for both halves with the per-burst choice.
   * - DR-16
     - high
     - The stored reliability was the local compare difference, so a two-symbol error event kept a high reliability (4.4 against a max-log value of 0.8).
     - The traceback carries the excess metric of all four states backward and outputs the minimum over the states with the opposite bit.
     - Model check maxlog (brute-force max-log on short trellises).
   * - DR-17
     - medium
     - Soft values had no per-burst scale, so branches with ten times different noise were combined 1:1, and a weak burst next to a strong one was quantized to zero.
     - The burst's residual power over the midamble sets a reliability shift, applied before the 7-bit saturation.
     - Model check scale, and workload bursts with tap levels from 30 to 600.
   * - DR-18
     - medium
     - A source pause after sample 86 let the trellis read samples 87 to 147 of an older burst, and the burst still passed as good.
     - The trellis starts only once the last beat (beat 155) has been accepted with TLAST, and a dropped burst's estimation is cancelled.
     - Bench run framing (a 600-cycle pause after sample 86).
   * - DR-19
     - medium
     - rst_n falling just before an edge clears the grant and address counters asynchronously, so the macro's unreset input registers capture a mixed address with write enable set.
     - rst_n is synchronized on both edges and the core's registers are reset synchronously. Only the two port handshake outputs see the raw reset.
     - Sign-off crossings (reset scheme) and bench run reset_core.
   * - DR-20
     - medium
     - In the base revision the sample banks' capture is constant 1, because the trellis enable equals trl_run there, so synthesis dropped the hold path of their pin flip-flops. A 12-beat hold that stops the trellis mid-burst would then let those flip-flops load the next word, the fault of DR-2.
     - The ECO patch restores the hold path with one hold multiplexer for each of the 48 sample bits that are read, inside the 250-cell budget. The specification's ECO section counts them.
     - ECO bench run stalls (the threshold sweep over both cycles of a trellis step), the ECO's equivalence with the patched RTL, and check-eco.
   * - DR-21
     - medium
     - Both users with taps (400, 280, 120, 60, 30) at 25 dB: the left half chooses s = 1 and leaves out 37,800 of energy per sample against a noise power of about 1,600, so with one shift for the burst its soft values come out about 20 times too large against the right half's.
     - One reliability shift per half, from P plus 12 times the half's left-out energy of both users (the 12 of the 22 observations' dimensions that P holds). At t = 0 and s = 4 both equal release 1.0's shift.
     - Model check scale_halves (noise and left-out power over 2^shift between 4 and 14 for each half; with one shift for the burst the case reads 154), and the port trace at OFFSET_MODE 0.
   * - DR-22
     - medium
     - User 0 on taps 1 and 2 (amplitude 400) with user 1 on tap 0 ten dB weaker: the summed profile favours t = 1, which leaves user 1 nothing. User 0 on taps 0 and 1 with user 1 on tap 2 gives the same summed profile but needs t = 1.
     - The score is the weaker user's head energy less four times the left-out energy of both users, from each user's own energies, and release 1.0's offset stays on a tie.
     - Model check pairs (both cases and their left-half mirrors, 16 bursts each) and main_users, and the bench run pairs through the RTL.
   * - DR-23
     - low
     - TREADY low at beat 20 for 200 cycles: the base drops beats and moves TLAST, revision 2 with the ECO's hold sends all 58 beats, so its trace differs from the reference although the offsets are fixed.
     - At OFFSET_MODE 0 revision 2's trace equals the reference with TREADY high, and under stalls it equals the ECO revision's trace (recorded from the ECO revision's RTL).
     - make rev2-trace (both comparisons).
   * - DR-24
     - high
     - User 0 on tap 1 at 400 with user 1 on tap 0 ten dB weaker and on tap 2 at 400: t = 1 scores higher than t = 0 and is chosen, and both users go from 0.00% to about 4% symbol errors at 25 and 30 dB, a floor from the left-out tap. The left-half mirror does the same with s = 3.
     - A half keeps release 1.0's offset while the weaker user's head energy there is more than three times the noise power per sample (1024 h > P in units of 256), tested once P is final in slot cycle 254.
     - Model check pairs (the two keep cases) and main_users, and the bench run pairs.
   * - DR-25
     - medium
     - User 1 absent (a subchannel in discontinuous transmission): the weaker head energy is about zero at every offset, so the fixed offsets stay and a single path of user 0 on tap 0 still loses the left half (49% symbol errors) as in DR-15.
     - A user whose total tap energy is below 1/64 of the other's counts as absent and leaves the minimum. The estimator sums each user's energy in a first pass over the taps and scores in a second.
     - Model check single_user (user 0 alone on every tap, both halves under 1%; it fails at release 1.0's offsets) and the bench run offsets, which includes single users.
   * - DR-26
     - medium
     - A metal-only ECO that counts every spare put to use and every rerouted net against the 250 cells. Without AND and OR spares the 14 enable gates become NAND or NOR gates with an inverter each, about 99 spares for release 1.0's patch, and with run 09's 230 rerouted nets that makes about 329.
     - The control and reserve mixes hold AND and OR gates. Every spare put to use counts as a cell added against the 250, and the rerouted nets are reported beside that count, since the limit is on cells.
     - make check-eco (spares put to use against 250, nets rerouted), and the ECO revision's sign-off goal of 0 cells added or moved.
   * - DR-27
     - medium
     - One spare group in the middle of each sample bank's read-pin edge leaves the end bits about 315 um from a free multiplexer. Run 08's worst setup path, +0.424 ns, was such a read through a hold multiplexer, and the longer wire would leave 0.03 ns of it, with B_DOUT near its capacitance limit.
     - Four bank groups along each read-pin edge (x 230, 360, 665 and 795 um), so every read bit has a free multiplexer within 100 um.
     - Floorplan check spare-read-distance (76.3 um at worst in run 13), and make test-check-spares, where it fails once a group's multiplexers are in use.
   * - DR-28
     - high
     - A spare flip-flop below u_cg_trellis that carries trellis_hold closes the gate at 12 beats and is never clocked again, so the trellis stays held for good.
     - The known change's spare flip-flops (spare_ctl_*, spare_out_*) are named in the unit patterns of the ungated branches control and output, and the ECO takes the trellis hold's flip-flop only from those.
     - Clock tree check spare-clock, and make test-check-spares, where it fails on a spare flip-flop moved below u_cg_trellis.u_cell. make check-eco checks the branch of every spare flip-flop put to use.
   * - DR-29
     - low
     - Counted with the synthesized cells, revision 2's 1,260 spares and 450 tie cells take its 61,134 cells to 62,844, above the ceiling of 62,000.
     - Spares are placed at layout and the ceiling applies to the synthesized netlist. The spare count and area are reported beside it.
     - Floorplan check spare-count, and make test-check-spares, where it fails on a ceiling below the synthesized count.
   * - DR-30
     - high
     - An AHB read of a core register: the core loads the returned data and raises the acknowledge, then rst_n alone falls while the acknowledge crosses the fabric's synchronizer. With the gate open in reset and the enable multiplexer gone, the read-data register reloads at a clk edge asynchronous to hclk, and the fabric completes with OKAY on a mixed word. In hclk the same rule reloads the request bundle.
     - A gate opens in reset only where its group takes a clocked reset value (the trellis gate, as in release 1.2) or where its registers loaded in reset in release 1.2 (the four gates beside the trellis gate, whose registers sat below it). Every other gate keeps its functional enable, which is low in reset, and the bridge's request bundle and read data keep their release 1.2 enables.
     - The bench's reset runs in mid-transfer (reset_core, reset_fabric, reset_both, choice_reset_core, choice_reset_fabric), and the gating proof with the resets free.
   * - DR-31
     - high
     - A gate below u_cg_trellis, or a first gate at the output buffer and the survivor pins in the far north-east, adds a gate delay to the latest sinks: release 1.2 left 0.336 ns to the insertion limit and 0.153 ns to the skew limit.
     - Every gate takes the place of a branch buffer, fed from the trunk at its registers' centre, and the phase gates stand beside u_cg_trellis with the trellis enable and trl_count[0] in their enables. No gate stands below another.
     - Revision 2's clock tree check (insertion delay and skew over every clk sink, gated leaves and SRAM clock pins included), and the gating checks of revision 2's sign-off at every corner.
   * - DR-32
     - medium
     - An SRAM's pin flip-flops or a datapath register held in a cycle whose value release 1.2 loaded but never used differ from release 1.2's registers there, so a register-by-register proof of the whole change cannot pass.
     - The gating lands first and is proved register by register, with the gates as enables. The holds come second and are proved at the outputs from reset, with the SRAMs as memories, and the registers that differ are named with the cycles in which they differ.
     - make rev2-gating-proof. The hold proof cannot pass with the equivalence tool, which takes the SRAMs as boxes with free outputs (pending); make rev2-hold-diff names the registers that differ with their cycles and finds the SRAM accesses and ports equal in simulation. The port traces of revision 2's RTL and final netlist.
   * - DR-33
     - medium
     - A revision 2 branch in a script that the base and the ECO revision read changes their inputs, so they rebuild, and on another host or thread count their DEFs differ from a digest table that records neither.
     - Revision 2's new steps are in scripts of its own (flow/rev2), which only its level reads, and the digest table records the thread count and tool versions of the build.
     - make check-digests in make signoff, and make test-check-digests, where it fails on a changed netlist, a missing DEF and a build of another thread count.
   * - DR-34
     - low
     - A check that a gate opens no more often than its group loaded fails correct gating: the workload starts in reset, where a group with a clocked reset value has its gate open.
     - No pass or fail on counts. The power record gives each gate's open cycles outside reset and shift beside its group's load cycles in release 1.2, and the bench and the proofs catch a gate that opens wrongly.
     - The power record of run 17, the bench, the gating proof, and make test-rev2-trace-netlist, where the tap ring's gate held open changes the port trace.
   * - DR-35
     - high
     - Release 1.3's revision 2 at 6.410 ns: u_sbuf0's B_DOUT into its pin flip-flops misses by 0.188 ns (run 19). The bank's clock pin (band_1, then the sram_nw delay chain) and its flip-flops (column_north) part at the trunk corner with about 1.66 ns of their own a side, so the 5% derate costs 0.166 ns, and even without derate the pin comes no earlier than its flip-flops. The skew limit leaves u_sbuf0 at most 0.18 ns to move.
     - Each SRAM hangs on one branch with its pin flip-flops, its clock pin a stage earlier there, so its offset counts against its own flip-flops and the derate is shared. The specification's section Speed grade states the floor of 0.6 ns before the latest sink and the rule of at most 0.3 ns before the first register.
     - The SRAM reads in the speed grade's sign-off timing, make speed-check-clock-tree and make speed-check-clock-schedule.
   * - DR-36
     - medium
     - Each stage of the trellis loop is launched below u_cg_select or u_cg_even and captured below the other, each fed from the spine through its own buffers, about 1.23 ns unshared a side. The derate costs 0.125 and 0.123 ns a stage against the 0.10 ns of the loop budget, and the loop misses by 0.165 ns (tail to partial sums) and 0.095 ns (partial sums to rival) at 6.410 ns (run 19).
     - The loop budget at 6.410 ns carries the derate as the report gives it. It is cut first, before any loop RTL: the trellis's four gates, both phase gates among them, are fed from one buffer beside the loop and balanced as one unit ahead of it. Run 20 read 0.102 ns of derate a stage and the loop at +0.187 ns or more at sign-off.
     - The loop's slack in the speed grade's sign-off timing, against the specification's loop budget at 6.410 ns.
   * - DR-37
     - medium
     - The head-value failures start at the sample pin flip-flops, not at the bank select. u_sbuf0.b_dout to g_head goes from +0.449 ns at 6.993 ns to -0.135 ns at 6.410 ns, while u_seq.trl_bank to g_head misses by 0.031 ns (run 19). A registered bank select would speed up only the multiplexer's select, and a later clock on the pin flip-flops takes from the read what it gives here, so the chain from B_CLK to g_head is 0.32 ns short.
     - The class is named by its real start point. Its levers are the SRAM clock of DR-35 and the bank multiplexer and head subtractors placed at the read pins. The pin flip-flops keep their clock. The first lever was enough: run 20 read the class at +0.204 ns at sign-off, so the placement was left as it was.
     - The b_dout to g_head paths in the speed grade's sign-off timing.
   * - DR-38
     - medium
     - A sign-off run that builds a level at its own thread count. The sign-off command has no thread setting, and THREADS is in every stage's stamp and in the digest table (8), so a level built at THREADS=4 rebuilds the released levels and fails the release, or invites a new table that hides a real change (DR-33).
     - Every level is built at THREADS=8. Only the sign-off command's runs go two at a time, where measured memory allows.
     - make check-digests in the release run.
   * - DR-39
     - low
     - rst_n to m_axis_tvalid and to s_axis_tready miss by 0.016 and 0.002 ns at 6.410 ns (run 19), over a 2.95 mm route from the southwest pin. The output budgets count from the mean register arrival, so a tighter clock spread that raises the mean takes from both paths one for one. The paths hold no register to retime.
     - A class of its own. The clock schedule keeps the mean register arrival at or below release 1.3's 2.298 ns (2.240 ns in run 21), which left both paths at +0.12 ns at sign-off, so the strong drivers at the pins and upper-metal repeaters on rst_n held for them were not needed.
     - The output port paths in the speed grade's sign-off timing, and make speed-check-clock-schedule.
   * - DR-40
     - low
     - The trace harness has clk fixed at 6,993 ps. At 6.410 ns against the asynchronous 10 ns hclk the bridge's clk side takes 12.8 to 19.2 ns instead of 14.0 to 21.0 ns, so a core register access can finish one hclk cycle earlier and a CTRL write can take effect on another clk cycle. Cycle for cycle at every port cannot hold at 156 MHz.
     - The traces at 6.993 ns show the speed grade's RTL and final netlist equal to revision 2's. The bench at 6.410 ns covers function at 156 MHz, and the interface document states that AHB wait states may differ by one hclk cycle.
     - Both port traces of the speed grade's RTL and final netlist, and its bench in sign-off.
   * - DR-41
     - low
     - The plan's starting figures came from the flow's own extraction (-0.34 ns over 263 endpoints), while sign-off's parasitics give -0.282 ns over 92 (run 19). Overstated classes push work into RTL, which is allowed only where a report shows that the layout cannot reach a path. The plan also gave negative setup for MEN, WEN and REN, which the kit's Liberty has at up to +0.974 ns at the slow corner.
     - The plan gives sign-off's figures, the first run sets the flow against sign-off at 6.410 ns, and the specification states the SRAM inputs' setup as the Liberty gives it.
     - Run 19, and the specification's section Speed grade.
   * - DR-42
     - high
     - The slot cannot keep the block's 52% starting utilization. A core of about 1980 x 1225 um takes at most 509,000 um2 of cells at 52%, two thirds of the base's 774,223 um2 after the scan swap, and the floorplan check holds the planned 0.52 within -0.02 and +0.10, so it would fail and the requirement would be missed with no record.
     - The level's planned utilization and its check window come from its first floorplan: 0.657 measured, 0.66 planned, checked within -0.02 and +0.10. The four released levels keep 52%. The README's targets table and the specification's section Compact level state the departure, with the slot as its reason.
     - The compact level's floorplan check and its test (make compact-check-floorplan, test-compact-check-floorplan), and the README's targets table.
   * - DR-43
     - medium
     - Channel S has no height to give. Revision 2's estimator has 1,822 flip-flops and at least 7,870 other cells, and the 256 weight pin flip-flops add more, so channel S needs at least 189,000 um2, and both channels need at least 63% whatever the shares.
     - The shares come from each unit's placed area by region in release 1.4's speed grade (flow/compact/measure.py): channel N 0.64, band 0.085, channel S 0.275 of the height beside the macro rows. The spine beside the macro rows takes logic of either side by placement region.
     - The density by region at the first placement of each floorplan, in run 22.
   * - DR-44
     - medium
     - No digest table held the speed grade. A table written from release 1.5's own run would compare the build with itself, while the settings overlay and stage file that the new level would reuse are stamped inputs of all the speed grade's layout stages.
     - Before any shared file changed, a clean build of release 1.4 (bbcdf1a) at THREADS=8 wrote release 1.4's table with the speed grade's netlist, final DEF and settings stamps (its settings, stage file, clock tree script, overlay and constraints), the three older levels marked equal to release 1.3's. The compact level has a stage file, overlay and settings of its own.
     - make check-digests and test-check-digests (which fails on a changed speed grade DEF and on its settings stamped with other content) in the release run.
   * - DR-45
     - medium
     - Both fallback arrangements of the plan were already the first proposal: rows S1 and S2 with channel S between them, and the sample banks facing the intake at channel N's west end. Three "attempts" could be one arrangement.
     - Attempts count as different only where they differ in macro places or regions. Floorplan 1 kept the block's arrangement without regions; floorplan 2 moved the macro columns 9.6 um east for a wider west column and put the trellis side and the estimator side in placement regions for the first placement. The trunk change that followed is a clock change within floorplan 2.
     - The floorplan table of run 22.
   * - DR-46
     - low
     - The speed grade's clock tree, clock schedule and analysis scripts source flow/rev2_156/config.tcl directly, so an overlay built like the speed grade's would leave them on its coordinates, with branch buffers on the new u_vram1.
     - The compact level's stage file reads its own settings after the speed grade's whenever a script has read the block's, revision 2's or the speed grade's settings, so every script of the level, the speed grade's clock scripts included, runs in the level's coordinates. Its clock tree check also fails on a trunk, branch or lead cell inside a macro or its keep-out.
     - make compact-check-clock-tree (clock places) and its test test-compact-clock-places.
