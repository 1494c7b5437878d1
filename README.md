# Carnac-MUD

Carnac-MUD (`vamos_mud`) is the uplink VAMOS joint two-user detector of a
GSM base-station modem, in the IHP SG13G2 kit at 143 MHz and, as a speed
grade, at 156 MHz. Each burst carries
two co-channel GMSK users with paired training sequences. The block takes
one derotated sample per symbol on AXI4-Stream, estimates both users' five-tap
channels by least squares over the midamble, runs a four-state joint trellis
with per-survivor cancellation (one step every two cycles), and streams 6-bit
max-log soft values for both users on AXI4-Stream. Weights and registers are
loaded over AHB-Lite. Eight SRAMs hold the samples, the weights and the
survivors.

The block has five levels with the same ports. The
base revision (`vamos_mud`) suits a channel decoder that holds TREADY low
only between bursts. The ECO revision (`vamos_mud_eco`) holds the
traceback and the trellis while 12 or more soft beats wait, for the
decoder's next stepping, which may hold TREADY low at any beat. From
release 1.2 it is a change of the metal and via layers alone: the base
carries spare cells, and the ECO revision wires the stepping's hold from
them, so the base can go to the chip now and the approved stepping costs
only metal masks. Revision 2 (`vamos_mud_rev2`) adds a sample offset per
trellis half, chosen per burst from both users' tap energies, which
removes most of release 1.0's detection limit; it includes the 12-beat
hold in its RTL, is a full implementation of its own and carries a
general reserve of spares. From release 1.3 revision 2 clocks its
registers through 26 clock gates and draws 18.8 mW on the workload,
against 40.6 mW in release 1.2. Release 1.4 adds a speed grade of
revision 2 (`vamos_mud_rev2_156`) for the next modem chip, whose channel
decoder and shared clock root run at 156 MHz: revision 2's RTL, closed at
a 6.410 ns core clock with every other target kept. Release 1.5 puts the
same speed grade into that chip's smaller slot as a fifth level
(`vamos_mud_rev2_156_compact`): its RTL and constraints unchanged, in an
outline of 1999.68 x 1247.40 um (2,494,401 um2, against the slot's
2,500,000 and the block's 3,025,600) with its own floorplan, pins, grid
feed points, clock tree and spares. The first four levels share the
block's outline and pins. Release 1.6 mends the output buffer of the
soft stream, which every level shares, and builds all five levels again.

![Routed layout, base revision](runs/layout.png)

The picture is the routed base of run 24 (release 1.6): the eight SRAMs
named, the cells coloured by unit, the clock trunk (black) and its
branches (blue) from the southwest corner, and the spare groups as dark
marks, four along each sample bank's read pins, five at the control and
output logic and the reserve on a 160 um grid. Signal wires are left
out. `runs/layout_eco.png` shows the ECO revision with the 80
spares that it puts to use ringed, `runs/layout_rev2.png` revision 2
with its 26 clock gates ringed in yellow, and
`runs/layout_rev2_156.png` the speed grade with its gates and its eight
SRAM branches (cyan), and `runs/layout_rev2_156_compact.png` the compact
level in the same way, all from run 24; `runs/placed_compact.png` and
`runs/congestion_compact.png` show the compact level's placement and
global route's congestion in run 22.

## Release 1.6

Release 1.6 mends the soft stream's output buffer. The base revision
dropped the rest of a burst after a TREADY stall of 31 cycles that began
with a beat stored, because a beat that met 16 stored beats at the edge
where the stream took the oldest one was called an overflow. It is now
written into the entry that the pop frees, so a stall of up to 31 cycles
has no effect on the output, as the interface document says. The ECO
revision and revision 2 hold at 12 beats and never fill the buffer, but
they share the RTL, so every level was built again from it: the base, the
ECO revision as a metal-only change of the new base, revision 2, the speed
grade and the compact level. Commit 4dfb9a0 carries the design, the flow
and the checks. Its figures come from run 24, one `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of 4dfb9a0 where
the sign-off command finds the lock. It took 2 h 06 min and gave SIGNOFF
PASS on all five levels (the base 29 checks passed, the ECO revision 30,
revision 2 30, the speed grade 30, the compact level 29), with every own
check passing but the four pending ones (SIGNOFF SUMMARY OPEN: 4
failures, all pending). The digest check held the clean build equal to
the development build whose timing was read before the run. The record
is runs/24_release_1_6.rst. The commits after 4dfb9a0 change documents,
run records, pictures, `runs/signoff.csv` and the wording of two rows of
`signoff/pending` only.

What release 1.6 changes:

- `rtl/vamos_soft.sv`: a beat that meets a full buffer is written when a
  pop frees an entry at its edge, and overflows only otherwise.
- `make stall` (`tests/stall`): one base-revision burst with TREADY low
  for exactly 31 cycles after the acceptance of each of its beats 0 to
  56, starting one cycle later or at once (114 cases), each checked for
  all 58 beats in order with their data and tag, TLAST on beat 57 alone
  and OVERFLOW and OVERFLOWS clear. `make test-stall` puts the unmended
  lines back in a copy and requires failures: 23 of 114 cases fail, a
  stall after beat k cutting the burst at beat k + 16. Both run in CI and in
  `make signoff`.
- `flow/eco_patch.tcl`: the ECO revision's hold multiplexers are placed at
  the SRAM read pins that their data come from through buffers or
  inverter pairs. The new base drives one sample output register through
  an inverter pair, which stopped the patch (run 24). The ECO revision now
  puts 80 spares to use and reroutes 253 nets, disturbing no base cell.
- Release 1.6's digest table (`tools/release_1_6_digests.txt`) with the
  compact level's files, written from the development build.
- Comments in both constraint files (one reset synchronizer, for rst_n)
  and in the estimator (an AHB access waits up to two cycles).

Earlier releases rebuild from the commits that their release runs
checked out: release 1.5 from 883077e (run 23), 1.4 from 46049fa (run 21;
its release check took bbcdf1a, with the same design and flow), 1.3 from
4c548ec (run 18), 1.2 from 53a531e (run 15), 1.1 from 46691da (run 12)
and 1.0 from a29c492 (run 09). Release 1.4's digest table
(`tools/release_1_4_digests.txt`) holds the four levels of releases 1.4
and 1.5 and stays in the tree outside the build and CI; `make
check-digests` checks a build against it at commits 883077e to 4445586.

## Release 1.5

Release 1.5 adds the compact level `vamos_mud_rev2_156_compact`, the
speed grade's RTL and constraints, unchanged, in the next modem chip's
slot of at most 2,500,000 um2 per instance, and leaves the base, the ECO
revision, revision 2 and the speed grade exactly as released in 1.4.
Commit 883077e carries its design, flow and checks. Its figures come
from run 23, one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a
clean checkout of 883077e where the sign-off command finds the lock,
which built all five levels and ran the sign-off command two runs at a
time. It took 4 h 06 min (SIGNOFF SUMMARY OPEN: 4 failures, all pending). The compact level gave SIGNOFF PASS
(29 checks passed) in a die of 1999.68 x 1247.40 um
(2,494,401 um2), with setup +0.099 ns and hold +0.103 ns at 6.410 ns and
19.34 mW against the goal of 30.0 mW. The speed grade (30
passed), revision 2 (30), the base (29) and the ECO
revision (30) gave SIGNOFF PASS with every figure of run 21,
and the digest check found all four released levels' synthesized
netlists and final DEFs, and the speed grade's settings stamps, equal to
release 1.4's table. Every own check passed but the hold proof and the
three model checks, which stand in `signoff/pending`, and the hand-off
views of every level were built and read back. The run renewed
`runs/signoff.csv`. Its record is runs/23_release_1_5.rst. The commits
after 883077e change documents, run records, pictures and two comments of
the speed grade's make and configuration, and add
test-compact-pins-table, which run 23 did not run; the design, the flow
and the databases are those of 883077e.

Release 1.4's digest table (`tools/release_1_4_digests.txt`) was
written first, from a clean THREADS=8 build of bbcdf1a, and held the four
released levels in every build of release 1.5.

What release 1.5 adds:

- The compact level: its sign-off configuration with its own locked
  limits (the speed grade's, with die_area_um2 at most 2,500,000), its
  settings (`flow/compact/config.tcl`), stage file
  (`flow/compact/stage.tcl`) and overlay
  (`tools/layout_overlay_compact.sh`), which every script of the level
  reads, the speed grade's clock scripts included, and its make
  (`compact.mk`, `compact_checks.mk`). Its synthesized netlist equals the
  speed grade's byte for byte (57,483 cells).
- Its outline, derived from each unit's placed area by region in release
  1.4's speed grade (`flow/compact/measure.py`, run 22): core 1979.52 x
  1224.72 um on the grid, the block's macro array, a west column of
  40.32 um, a spine of 369.92 um, channel N 448.93 um, band 62.66 um,
  channel S 198.74 um. Its planned utilization is 0.66, measured at its
  first floorplan (0.657), against the block's 52%, which the slot cannot
  keep (DR-42).
- Placement regions for the two sides of the design in the first
  placement (`flow/compact/global_place.tcl`): the trellis side in
  channel N, the spine beside N1 and N2 and the band's east part, the
  estimator side in channel S, the spine beside S1 and S2 and the band's
  west part. Setup at placement went from -0.40 to -0.16 ns and the
  global route's edges over the adjusted capacity from 397 to 113 (run
  22); the final layout reads 62.1% in channel N and 62.6% in channel S.
- Its pin table, written once from release 1.0's
  (`flow/compact/write_pins.py`, `constraints/vamos_mud_rev2_156_compact_pins.csv`):
  the same pins, edges and order, the sample and soft pins beside
  channel N, the clock corner and test ports below the west column, the
  AHB-Lite pins below the spine.
- Its clock tree: the speed grade's structure (SRAM branches, loop
  buffer, no gate below another) with a shorter trunk, the corner buffer
  feeding the band's three buffers side by side. The mean register
  arrival is 1.971 ns (limit 2.298), insertion 2.231 ns and skew 0.468 ns.
  Its clock tree check also fails on a trunk, branch or lead cell inside
  a macro or its keep-out (DR-46).
- Feed points at the crossings of the chip's TopMetal2 straps over the
  new outline (156 VDD, 162 VSS); static drop 0.20% on VDD and 0.05% on
  VSS.
- Power with the per-burst choice on (OFFSET_MODE 1), measured with the
  sign-off command's power check on the locked bench's workload run at
  `+offsets=choice` and the project's power record: 19.32 mW for the
  compact level and 20.59 mW for the speed grade, against 19.34 and 20.61
  mW at OFFSET_MODE 0 (`make compact-choice-power`, `make
  speed-choice-power`, run 22).
- `make signoff` signs off five levels, two sign-off runs at a time, and
  runs every own check of the compact level. CI places the compact level
  and runs its floorplan check, its test and the early sign-off run on
  its placed DEF.

Files that the released levels also read and that release 1.5 changed:
the Makefile gained one line (`include compact.mk`); `flow/signoff_all.sh`,
`ci.mk`, `digests.mk` and `tools/digests.py` with release 1.4's table; two
comments in `rev2_156.mk` and the speed grade's configuration. None of
them is an input of a released level's netlist or layout, which the digest
check confirms.

Release 1.4's check: one `make signoff` from a clean checkout of bbcdf1a
repeated run 21 figure for figure, in 1 h 17 min on a 15-core machine,
with each sign-off run taking 30 to 34 minutes two at a time. It gave
SIGNOFF PASS on the base (30 checks passed), the ECO revision (31),
revision 2 (31) and the speed grade (31), one more each than run 21,
because the record check applies in a run that does not write the
record; the digest check passed 10 of 10 against release 1.3's table,
and the speed grade's netlist and final DEF had the sha256 a9277c4b... and
4678ec5c... that release 1.4's table now holds.

## Release 1.4

Release 1.4 adds the speed grade `vamos_mud_rev2_156`, revision 2 closed
at 156 MHz (6.410 ns) for the next modem chip, and leaves the base, the
ECO revision and revision 2 at 143 MHz exactly as released in 1.3.
Commit 46049fa carries its design, flow and checks. Its figures
come from run 21, one `make signoff SIGNOFF_FLAGS=--record THREADS=8`
from a clean checkout of 46049fa where the sign-off command
finds the lock, which built all four levels and ran the sign-off command
two runs at a time. It took 2 h 59 min (summary SIGNOFF SUMMARY OPEN: 4 failures, all pending). The speed grade gave
SIGNOFF PASS (30 checks passed) with setup +0.206 ns and hold +0.104 ns
at 6.410 ns and 20.61 mW against the goal of 30.0 mW. Revision 2 (30
passed), the base (29 passed) and the ECO revision (30 passed)
gave SIGNOFF PASS with every figure of run 18, and the digest check found
all three released levels' synthesized netlists and final DEFs equal to
release 1.3's. Every own check passed but the hold proof and the three model checks, which stand in `signoff/pending`, and the hand-off views of every level were built and read back. The run renewed `runs/signoff.csv`. Its
record is runs/21_release_1_4.rst. The commits after 46049fa change
documents, run records, the pending list's text and the pictures' labels
(the 12-beat hold named for what it is), and add test-rev2-hold-proof to
`make signoff`, which run 21 did not run; the design, the flow and the
databases are those of 46049fa.

What release 1.4 adds:

- The speed grade: its constraints (the block's with clk at 6.410 ns,
  `constraints/vamos_mud_rev2_156.sdc`), its sign-off configuration with
  its own locked limits, and its layout by the block's stage scripts with
  its own settings laid over them (`flow/rev2_156/`,
  `tools/layout_overlay.sh`), in files that only its level reads. Its RTL
  is revision 2's: no path needed an RTL change, and `make speed-proof`
  proves the two equal register by register.
- Its clock tree (specification, Speed grade): each SRAM on a branch of
  its own with its pin flip-flops and its clock pins a stage above them,
  0.15 ns ahead of them through delay cells of their own, and the
  trellis's four gates with the control branch on one buffer beside the
  loop. This took the read paths' clock derate from 0.166 to 0.009 ns and
  the loop's from 0.125 to 0.102 ns a stage (runs 19 and 20), and closed
  every class without the placement levers or an RTL patch. The clock
  schedule check holds the mean register arrival (2.240 ns, at most
  release 1.3's 2.298 ns), the SRAM floor, the SRAM branches, the loop
  buffer and no gate below another.
- Run 19 timed release 1.3's revision 2 at 6.410 ns (-0.282 ns over 92
  endpoints at sign-off, -0.336 ns over 263 on the flow's extraction) and
  split every failing class into its clock derate share.
- The digest check holds revision 2's netlist and DEF as well, against
  release 1.3's table (`tools/release_1_3_digests.txt`).
- The hold proof's fourth attempt, with an SRAM read model for the proofs
  (a macro's output loads only on an enabled read and holds), which also
  serves the speed proof; it ends NOT-EQUIVALENT at a survivor bank's
  data pin in a cycle where that bank is idle (pending).
- `make signoff` signs off four levels, two sign-off runs at a time, and
  runs every own check of the speed grade. CI also runs its bench at
  6.410 ns and both port traces of its RTL.

Files that the released levels also read and that release 1.4 changed:
the Makefile gained one line (`include rev2_156.mk`); the pictures name
the 12-beat hold's flip-flops of revision 2 for what they are (the base's
and the ECO revision's pictures are equal byte for byte before and
after); `flow/signoff_all.sh`, `ci.mk`, the hold proof's target and tools.
None of them is an input of a released level's netlist or layout, which
the digest check confirms.

Release 1.3's check: one `make signoff` from a clean checkout of 61eb0ab
repeated run 18 figure for figure, in 2 h 04 min on a 15-core machine,
with SIGNOFF PASS on the base (30 checks passed), the ECO revision (31)
and revision 2 (31), one more each than run 18 because the record check
applies in a run that does not write the record. The release 1.3 section
below gives run 18's counts.

## Release 1.3

Release 1.3 lowers revision 2's power on the same workload, with no
change of function, and leaves the base and the ECO revision exactly as
released in 1.2. Commit 4c548ec carries its design, flow and checks.
Its figures come from run 18, one `make signoff SIGNOFF_FLAGS=--record
THREADS=8` from a clean checkout of 4c548ec where the sign-off command finds the lock,
which signs off revision 2 first and took 3 h 22 min (summary SIGNOFF
SUMMARY OPEN: 4 failures, all pending). Revision 2 gave SIGNOFF PASS (30 checks
passed) with 18.84 mW against the goal of 30.0 mW, the base SIGNOFF PASS
(29 passed) and the ECO revision SIGNOFF PASS (30 passed), both with
every figure of run 15. The digest check found
the base's and the ECO revision's synthesized netlists and final DEFs
equal to release 1.2's. Every own check passed but the hold proof and the
three model checks, which stand in `signoff/pending`, and `make handoff`
built and read back every level's views. The run renewed revision 2's
lines of `runs/signoff.csv`; the base's and the ECO revision's stayed. Its record is runs/18_release_1_3.rst. The commits after
4c548ec change documents, run records and the pending list's text, and
add two checks of revision 2 that run 18 did not run (`make
rev2-hold-diff`, `make rev2-gate-timing`); the design and the flow are
those of 4c548ec.

What release 1.3 changes, in revision 2 alone:

- Register clock gating (`rev2/rtl_gating.patch`): 19 more gates through
  the clock_gate wrapper on the groups that share an enable, whose enable
  multiplexers are gone. The equivalence tool proves this step equal to
  release 1.2's revision 2 RTL at every output and register, with the
  gates taken as enables and the resets free (`make rev2-gating-proof`).
- Holds (`rev2/rtl_hold.patch`): six more gates clock the estimator's
  datapath only during an estimation, each weight SRAM's pin flip-flops
  only in the cycle after a read, and the trellis's head, rival, partial
  sum and candidate tail registers only in the cycle of the step whose
  value is used. The tool cannot prove this step, because it takes the
  SRAMs as boxes with free outputs (pending); `make rev2-hold-diff`
  compares it with the gating step in simulation, register by register,
  and finds every SRAM access and output equal.
- Layout steps of its own (`flow/rev2/`): every gate takes the place of a
  branch buffer at its registers, two more trunk buffers carry the
  estimator's small gates, and the SRAMs are planned 0.15 ns early. Its
  clock tree check also holds the reserve's flip-flops on ungated leaves.
- The power analysis (run 16) and the power record (run 17), with
  `tests/power/record.sh`, which sums a sign-off run's power by unit and
  gate and counts each gate's open cycles beside its group's load cycles
  in release 1.2.
- `make check-digests` holds the base's and the ECO revision's
  synthesized netlists and final DEFs to release 1.2's digests.
- Revision 2's sign-off configuration includes its own locked limits,
  which add a goal of at most 30.0 mW.

Release 1.2's check: one `make signoff` from a clean checkout of f629f52
repeated run 15 figure for figure (30, 31 and 31 checks passed, one more
each than run 15 because the record check applies in a run that does not
write the record). The base's and the ECO revision's figures below are
run 15's counts.

## Release 1.2

Release 1.2 is commit f629f52. Its figures come from run 15, one `make signoff SIGNOFF_FLAGS=--record THREADS=8`
from a clean checkout of commit 53a531e, where the sign-off command finds the lock, which
built all three levels from the RTL to GDS and gave SIGNOFF PASS on `vamos_mud` (29 checks passed),
`vamos_mud_eco` (30) and `vamos_mud_rev2` (30). Every check of our own passed except the three model checks of detection on random channels and of release 1.0's single paths, which stand in `signoff/pending` (summary SIGNOFF SUMMARY OPEN: 3 failures, all pending). The run renewed
`runs/signoff.csv`. Its record is runs/15_release_1_2.rst. The commits
after 53a531e change documents, run records and the text of the pending
list; the design, the flow and the databases are those of 53a531e.

What release 1.2 changes, with no change of RTL in any level:

- Pins as data. Release 1.0's pins (run 09's base, which run 12
  repeated) are written once into `constraints/vamos_mud_pins.csv` by
  `flow/write_pin_table.py`, and every level's floorplan places its pins
  from that table. `make check-pins` compares every level's final DEF and
  hand-off LEF with it.
- Spare cells in every level, placed and fixed before global placement:
  13 groups for the stepping's known change and 90 groups of general
  reserve in the base, the reserve alone in revision 2 (specification,
  Spare cells). The read registers of the two sample banks are placed
  along the banks' read pins, beside the spare multiplexers of the hold.
- The ECO revision as a metal-only change on the base's final database:
  no cell added, moved, resized or removed, fill unchanged, only Metal1 to
  Metal5 and their vias changed. Its sign-off keeps base_layers against
  the base, and an own check finds the GDS equal to the base's on every
  layer below Metal1.
- Flow stamps hold every setting that a stage reads. Runs 10 and 11 had
  built revision 2 on a base synthesised with the kit's own cell Liberty
  before the flow moved to the platform's copy, because the Liberty path
  was no stage's input (runs/13_spares.rst).

Earlier releases stay buildable from their commits: release 1.0 from
a29c492 (run 09), release 1.1 from 46691da (run 12) and release 1.2 from
f629f52 (run 15). Release 1.3's base and ECO revision are release 1.2's,
which its digest check holds byte for byte. Commit eba0357
is release 1.1's design with three more revision 2 runs in its extra
bench; a clean-checkout `make signoff` of it (run 14) repeated run 12 on
the base and the ECO revision figure for figure (30 and 31 checks passed,
one more than run 12's 29 and 30 because the record check applies in a
run that does not write the record). Its revision 2 sign-off run was
stopped to free the machine for run 15; revision 2's final DEF and
netlist were equal byte for byte to run 12's, and its own checks passed.

## Targets and results

Every figure is run 24's (release 1.6, commit 4dfb9a0), which built all
five levels from a clean checkout; the gate and SRAM input slacks of
revision 2, the base and the ECO revision, and the power with OFFSET_MODE
1, were read on that run's build and parasitics after it
(runs/24_release_1_6.rst). Insertion delay and
skew are the own clock tree check's.

| Target | Specification | Base revision | ECO revision | Revision 2 | Speed grade | Compact level |
|---|---|---|---|---|---|---|
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed (frozen with base_layers) | SIGNOFF PASS, 30 passed, power goal met | SIGNOFF PASS, 30 passed, power goal met | SIGNOFF PASS, 29 passed (no frozen check: its outline is new), power and outline goals met |
| Power goal of revision 2, typical, workload | at most 30.0 mW | | | 18.82 mW | 20.63 mW at 6.410 ns (20.61 mW with OFFSET_MODE 1) | 19.46 mW at 6.410 ns (19.43 mW with OFFSET_MODE 1) |
| Testbench on RTL and netlists | pass | 10 runs and burst_count pass; the 31-cycle stall test passes 114 of 114 | 12 runs and burst_count pass; port trace of the final netlist equal to the RTL's, under stalls and with TREADY high | 12 runs of the description pass on RTL and both netlists; 10 more pass on RTL | 12 runs of the description pass at 6.410 ns on RTL and both netlists; 10 more pass on RTL at 6.410 ns | 12 runs of the description pass at 6.410 ns on RTL and both netlists; the RTL is the speed grade's |
| Coverage of lines and branches | 90% | 99.49% and 98.41% | 98.49% and 97.63% | 98.66% and 97.77% | 98.66% and 97.77% | 98.66% and 97.77% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Port trace against the first passing RTL (4b14485) | equal, cycle for cycle | equal, with stalls and with TREADY high, on RTL and final netlist | equal with TREADY high | equal with TREADY high and equal to the ECO revision's under stalls, on RTL and final netlist | as revision 2, at the harness's 6.993 ns, on RTL and final netlist | as revision 2, at the harness's 6.993 ns, on the final netlist |
| Throughput | at most 600 cycles a burst pair | 309 | 309 | 309 | 309 | 309 |
| Detection of a single path on every tap (model single_path, 25 dB) | under 1% symbol errors per half | fails, about 50% on the taps each half cannot see (pending) | same as base | passes, 0.00% on every tap and half | as revision 2 | as revision 2 |
| Random five-tap channels at 20 dB (model ber_typical) | under 2% right-half errors | 4.1% (pending) | same as base | 4.05% with the choice (pending) | as revision 2 (pending) | as revision 2 (pending) |
| Size at synthesis (sign-off's count), with spares beside it | about 31,000 cells (estimate); ceiling 62,000 | 55,263; 1,491 spares and 520 ties at layout (24,304 um2) | 55,201; the base's spares, 80 of them in use | 56,165; 1,260 spares and 450 ties at layout | 57,381; revision 2's spares | 57,381, the speed grade's netlist byte for byte; 714 spares and 255 ties at layout (51 reserve groups) |
| Setup, slow corner, OCV, func | slack >= 0 at 143 MHz | +0.425 ns | +0.093 ns | +0.206 ns | +0.132 ns at 156 MHz (6.410 ns) | +0.149 ns at 156 MHz (6.410 ns) |
| Hold, every corner and mode | slack >= 0 | +0.097 ns | +0.097 ns | +0.117 ns | +0.106 ns | +0.072 ns |
| Hold at every SRAM input | at least 0.1 ns | +0.209 ns fast, +0.596 ns slow | +0.208 ns fast, +0.596 ns slow | +0.254 ns fast, +0.648 ns slow | +0.218 ns fast, +0.552 ns slow | +0.224 ns fast, +0.605 ns slow |
| Clock gates' enables, setup and hold | slack >= 0 | (the trellis gate, within setup and hold) | as base | setup +1.083 ns slow, hold +0.329 ns fast, over 26 gates | setup +0.450 ns slow, hold +0.325 ns fast, over 26 gates | setup +0.686 ns slow, hold +0.246 ns fast, over 26 gates |
| Insertion delay and skew, slow | at most 2.7 ns and 0.6 ns | 2.445 ns, 0.545 ns | 2.446 ns, 0.546 ns | 2.662 ns, 0.450 ns | 2.592 ns, 0.481 ns (mean register arrival 2.272 ns) | 2.240 ns, 0.491 ns (mean register arrival 2.000 ns) |
| Static IR drop, VDD and VSS | at most 3% per rail | 0.076% and 0.052% | 0.076% and 0.052% | 0.057% and 0.077% | 0.042% and 0.048% | 0.18% and 0.04% |
| Outline and pins | die 2186.88 x 1383.48 um; release 1.0's pins | as frozen; pins equal the table | as frozen; pins, pin order and base layers equal the base's | as frozen; pins equal the table | as frozen; pins equal the table | die 1999.68 x 1247.40 um, 2,494,401 um2 (goal at most 2,500,000), aspect 1.60; pins equal the level's table, release 1.0's edges and order |
| Utilization after placement | near 52% | 54.4% | same cells as base | 56.2% | 56.4% | 68.3% (70.5% final); planned 66%, since the slot leaves no room for 52% (DR-42) |
| Routing, DRC, LVS, antenna | clean | 0 opens, shorts, DRC and antenna; LVS clean | 0 opens, shorts, DRC and antenna; LVS clean; only Metal1 to Metal5 and vias changed, every layer below Metal1 equal to the base's | 0 opens, shorts, DRC and antenna; LVS clean | 0 opens, shorts, DRC and antenna; LVS clean | 0 opens, shorts, DRC and antenna; LVS clean |
| Scan | every chain shifts | 8 chains, 5,016 flip-flops (96 spares), 1,423 shift cycles | 8 chains, the base's, 1,423 shift cycles | 8 chains, 5,776 flip-flops (90 spares), 1,639 shift cycles, every gate open in shift | 8 chains, 5,776 flip-flops (90 spares), 1,639 shift cycles, every gate open in shift | 8 chains, 5,737 flip-flops (51 spares), 1,629 shift cycles, every gate open in shift |
| ECO | at most 250 cells added or moved | | 0 cells added, moved, resized or removed, fill unchanged (sign-off frozen and goal); 80 spares put to use, counted as added (own check, limit 250); 253 nets rerouted | n/a (full implementation) | n/a (full implementation) | n/a (full implementation) |
| Equivalence of the final netlist | proved | sign-off equiv and rtl; the equivalence tool | sign-off equiv and rtl; the equivalence tool against the patched RTL | sign-off equiv and rtl; the equivalence tool; the gating step proved against release 1.2's RTL, the holds not (pending) | sign-off equiv and rtl; the equivalence tool; its RTL proved equal to revision 2's register by register | sign-off equiv and rtl; the equivalence tool; its synthesized netlist equals the speed grade's |
| Power, typical, workload (see below) | (reported) | 35.0 mW (clock 11.4) | 35.0 mW (clock 11.4) | 18.8 mW (clock 7.1, OFFSET_MODE 0) | 20.6 mW (clock 7.9) | 19.5 mW (clock 6.8) |

Timing and power rest on the kit's SRAM Liberty at each corner. IR drop is
fed at assumed crossings of the chip's TopMetal2 straps (doc/integration.rst).
Power is the sign-off command's figure on the testbench's workload run,
which sends 24 of its 30 bursts at full rate, about twice the system's
burst rate, with TREADY high; a chip can scale the switching part to its
own traffic. Every figure includes the level's spare cells, whose
flip-flops are clocked.

## Status

Closed in release 1.6: the output buffer's mend, so that a TREADY stall
of up to 31 cycles within a burst has no effect on the base revision's
output, with the 31-cycle stall test and its failure test; every level
built again from the mended RTL, the ECO revision as a metal-only change
of the new base (80 spares, no base cell disturbed); SIGNOFF PASS on all
five levels from one clean checkout (run 24); release 1.6's digest table;
the interface document's wait states, soft-stream timing and reset rules,
and the comments on the reset synchronizer and the AHB wait.

Closed in release 1.5: the compact level `vamos_mud_rev2_156_compact` in
the slot (die 2,494,401 um2 against at most 2,500,000) with every target
of the speed grade (SIGNOFF PASS, run 23): its outline derived from the
speed grade's area by region, its placement regions, its pin table, feed
points, clock tree with the shorter trunk and clock places check, its
floorplan check on its own outline and utilization, its final netlist's
traces, scan, equivalence, hand-off views and pins; release 1.4's digest
table and the check of all four released levels against it; the power of
the compact level and the speed grade with OFFSET_MODE 1 (run 22);
SIGNOFF PASS on all five levels from one clean checkout (run 23).

Closed in release 1.4: the speed grade `vamos_mud_rev2_156` at 6.410 ns
with every target of the block and revision 2's power goal (SIGNOFF PASS,
run 21), its clock structure (each SRAM on a branch with its pin
flip-flops, the loop buffer) and its clock schedule check, its bench at
6.410 ns, its port traces of RTL and final netlist at the harness's
6.993 ns, the proof of its RTL against revision 2's, its hand-off views;
the analysis of release 1.3's revision 2 at 6.410 ns; the digest check
of all three released levels against release 1.3; SIGNOFF PASS on all
four levels from one clean checkout (run 21).

Closed in release 1.3: revision 2's power, 18.84 mW against the goal of
30.0 mW, with its 26 clock gates, its clock tree within 2.7 ns and 0.6 ns
and every other target kept (run 17's whole sign-off of the same layout,
29 checks passed, its two failures settled in the release commit); the
gating step proved; the port traces of revision 2's RTL and final netlist;
the power analysis and record; revision 2's own layout steps and checks;
the digest check of the base and the ECO revision; SIGNOFF PASS on all
three levels from one clean checkout (run 18), with every own check
passing but the pending hold proof and model checks.

Closed in release 1.2 (run 15): the pin table and its check on every level; spare cells in every level with their map, ties, read-bit distance, count and clock branches held by the floorplan and clock tree checks; the ECO revision as a metal-only change on the base's spares, signed off with base_layers kept and its GDS equal to the base's below Metal1; flow stamps that hold every setting a stage reads; the port traces of both final netlists; SIGNOFF PASS on all three levels from one clean checkout.

Closed earlier: release 1.0 (run 09) with both revisions signed off and
handed off; revision 2 and release 1.1 (run 12), with the rule set in the
reference model, the RTL as a patch, its bench written apart from the RTL
and both port traces equal.

Open, and listed in `signoff/pending` where a check fails:

- Revision 2's hold proof. Four attempts ended without a proof. With the
  SRAMs as boxes whose outputs are free in every cycle it ends
  NOT-EQUIVALENT at an hrdata bit in frame 42; with the weight SRAMs'
  change left out, at a survivor bank's data input; with the datapath
  gate alone, undecided. The fourth, with the SRAM read model of release
  1.4, removes the false difference at hrdata and ends NOT-EQUIVALENT at
  u_vram0's A_DIN[41] in frame 1844 (A_DIN[60] in frame 1842 in run
  24), in a cycle where neither design
  enables that bank: the holds change an idle SRAM's data pins, so a proof
  would have to compare SRAM accesses rather than pins (tried once in
  development, undecided after 35 minutes). `make rev2-hold-diff` stands
  in: in the workload, stalls and AHB runs every SRAM access and every
  output is equal to the gating step's in every cycle, and it names the
  held registers that differ with their cycles. The bench, its extra
  runs and the port traces of RTL and final netlist also pass.
- Size: 55,263 cells at synthesis against the estimate of 31,000 (56,165
  for revision 2 and 57,381 for its speed grade and the compact level,
  whose netlists are equal; the sign-off command's count in run 24), with
  1,491 and 1,260 spare cells at layout beside them. The trellis that the method needs holds about
  30,000 alone (specification, Size); nothing was cut.
- Detection limit (design review DR-15) in release 1.0's revisions: each
  half of the trellis decides from the two taps at its head, so a
  single-path channel on the wrong tap gives about 50% symbol errors in
  that half. Revision 2 removes this for single paths, single users and
  users on neighbouring taps.
- ber_typical: random five-tap channels at 20 dB give 4.1% right-half
  errors against the model's 2% in release 1.0, and 4.05% in revision 2.
- The release 1.1 check (run 14) is done for the base and the ECO
  revision only; its revision 2 sign-off run was stopped, so those
  figures were not measured again.
- Revision 2's coverage and mutants are a little below release 1.2's:
  98.66% of lines and 97.77% of branches against 98.67% and 97.97%, and
  27 of 30 mutants against 28 (control 20 of 20 against 19). The speed
  grade, with the same RTL, has the same figures. The mutants are drawn
  from the changed RTL. Of the three survivors, the datapath gate's
  enable stuck at 1 is invisible at the ports by design. The other two,
  an estimation's cancel stuck at 0 and the trellis's run flag stuck at 1
  in bank 1's read-enable select, are release 1.0's two survivors of the
  same logic. The verification notes (section Mutants) argue from the RTL
  that neither shows at the ports, and with each written into a copy of
  the RTL the bench and both port traces passed. Release 1.4 tried both
  as proofs with the SRAM read model: the cancel stuck at 0 differs at
  weight SRAM 0's address pin in frame 636, since the cancelled
  estimation goes on reading, which is a test gap at an SRAM pin that no
  run shows at the ports; the run flag's fault ended undecided after
  2,193 s. The bench is locked, so no better test could be added.

Weaknesses that stand without a failing check: the ECO revision's setup
slack fell to +0.093 ns on the new base, on the read path of the hold
multiplexer at u_sbuf1's output bit 1, and the compact level's hold to
+0.072 ns (scan_en in shift mode; +0.090 ns in functional mode). The
mend brings m_axis_tready into the output buffer's write pointer, a path
that reads +0.295 ns in the compact level and was not read by class in
the other levels. Revision 2's insertion delay is 2.662 ns against the
2.70 ns limit. The compact level's channels ended at 62.1% (N) and 62.6%
(S) in run 23, a little under the plan's 63 to 67%, and were not measured
again in run 24; its fallback arrangements (the east column inset, trellis
regions in the spine, another aspect) were not built, since floorplan 2
closed; its placement regions hold for the first placement only, so
later repairs may move cells across the sides; its static drop on VDD
(0.18%) is four times the speed grade's, at the west column beside u_sbuf1,
which holds no VDD strap of TopMetal1; its mean register arrival is
0.27 ns earlier than the speed grade's, so a chip cannot take the speed
grade's clock figures for it. The speed grade's
placement levers (the loop compact, the sample pin flip-flops and head
subtractors at the read pins, strong drivers on the reset paths to the
stream handshakes) were not built, since no class needed them; its
reset paths keep +0.14 ns at sign-off. The SRAM read model leaves the
macros' BIST mode out, whose pins the wrappers tie off. The gating proof's
failure test shows the tool ending without a proof on a bad gate, not
with a difference. The datapath gate opens for the whole estimation,
where its groups' values are used in fewer cycles. The four gates beside
the trellis gate open in reset, as their registers loaded in reset in
release 1.2. The ECO bench does not tell a threshold of 14 from 12, nor a
trellis that holds within its step from one that finishes it
(doc/verification.rst). A hold multiplexer stuck in its pass state is not
seen at the ports by the netlist trace; equivalence covers it. The spare
cells are exercised only by the scan shift until a change uses them.
Revision 2's choice does not serve users whose energy lies two or more
taps apart with strong taps on both sides; OFFSET_MODE 1 is not run with
the residual-power bursts, another LANES or in the port traces, and its
power was measured for the speed grade and the compact level only (on
run 24's build; revision 2's at 143 MHz was not); no stimulus is known that stops a trellis in its
right half; the three newest revision 2 runs (offsets_timing, held_taps,
choice_gain) have run on RTL only, since the sign-off command does not
count an extra bench at a release.

## Using the repository

`make ci` is the test command, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, both port
traces, the 31-cycle stall test and its failure test, the ECO revision's bench and trace on the patched RTL, revision
2's bench and both its traces, the speed grade's bench at 6.410 ns and
both its traces, the model checks at release 1.0's offsets
and with revision 2's choice, the flow through placement with the spare
cells and its floorplan checks (spare map and pins among them),
equivalence of the placed netlist with the RTL, the early sign-off run on
the placed layout, the compact level through placement with its floorplan
check, that check's test and the early sign-off run on its placed DEF, and
the four-state reset check. Four lines of these run side by side, so the
whole takes under 20 minutes (8.5 minutes on a clean clone of 02d826d).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan with the table's pins, scan swap, power grid, spare cells, placement with stitched chains |
| `make gds` | the base revision, every stage to the merged GDS |
| `make eco-layout` | the ECO revision: the patch mapped onto the base's spares, repair by spares, routing, GDS |
| `make eco-bench`, `make eco-trace` | the ECO revision's bench and port trace on the patched RTL |
| `make trace-netlist`, `make eco-trace-netlist` | the port traces of the base's and the ECO revision's final netlists |
| `make rev2-gds`, `make rev2-bench`, `make rev2-trace` | revision 2 to GDS, its bench, both its port traces |
| `make rev2-trace-netlist`, `make rev2-gating-proof`, `make rev2-hold-proof` | revision 2's port traces on its final netlist; the proofs of its two power steps |
| `make rev2-power-record`, `make rev2-gate-timing`, `make picture-gates-rev2` | revision 2's power by unit and gate from its sign-off run; slacks at its gates; a picture with its gates |
| `make speed-gds`, `make speed-bench`, `make speed-trace` | the speed grade to GDS, its bench at 6.410 ns, both port traces of its RTL |
| `make speed-check-clock-schedule`, `make speed-proof`, `make speed-trace-netlist`, `make speed-handoff` | the speed grade's clock schedule, the proof of its RTL against revision 2's, its final netlist's traces, its views |
| `make speed-gate-timing`, `make speed-power-record`, `make picture-gates-speed` | the speed grade's slacks at its gates, its power by unit and gate, a picture with its gates and SRAM branches |
| `make compact-gds`, `make compact-check-floorplan`, `make compact-check-clock-tree`, `make compact-check-clock-schedule` | the compact level to GDS; its floorplan check on its own outline; its clock tree check with the clock places; its clock schedule |
| `make compact-trace-netlist`, `make compact-scan`, `make compact-equivalence-final`, `make compact-handoff`, `make check-pins-compact` | the compact level's final netlist's traces, scan shift and equivalence; its views; its pins against its table |
| `make compact-gate-timing`, `make compact-power-record`, `make compact-analysis`, `make picture-gates-compact`, `make picture-congestion-compact` | the compact level's slacks at its gates, its power by unit and gate, setup by class, its routed and congestion pictures |
| `make compact-choice-power`, `make speed-choice-power` | power with OFFSET_MODE 1 on the workload, for the compact level and the speed grade |
| `python3 flow/compact/measure.py DEF NETLIST LEF...` | placed area by unit and region, with densities |
| `make stall`, `make test-stall` | 31-cycle TREADY stalls after every beat of a base-revision burst; the same on the unmended output buffer, which must fail |
| `make check-digests` | every level's netlist and DEF, and the speed grade's settings stamps, against release 1.6's digests |
| `make check-floorplan`, `make check-clock-tree`, `make check-eco` | the layout checks of our own, spares included |
| `make check-pins`, `make check-base-layers` | pins of every level against the table; the ECO's GDS against the base's below Metal1 |
| `make equivalence-final`, `make eco-equivalence` | each revision's final netlist against its RTL |
| `make handoff` | the released levels' views in build/handoff/vamos_mud, vamos_mud_eco and vamos_mud_rev2 (the speed grade's and the compact level's: `make speed-handoff`, `make compact-handoff`) |
| `make signoff` | every level from a clean checkout, the sign-off command on each, every own check, one summary |
| `make test-checks`, `make test-check-eco`, `make test-check-spares`, `make test-check-pins`, `make test-check-base-layers`, `make test-trace-netlist`, `make test-handoff-checks`, `make test-check-digests`, `make test-rev2-trace-netlist`, `make test-rev2-reserve-clock`, `make test-rev2-gating-proof`, `make test-rev2-hold-proof`, `make test-speed-clock-schedule`, `make test-speed-reserve-clock`, `make test-speed-proof`, `make test-speed-trace-netlist`, `make test-compact-check-floorplan`, `make test-compact-clock-places`, `make test-compact-clock-schedule`, `make test-compact-reserve-clock`, `make test-compact-trace-netlist`, `make test-compact-pins-table`, `make test-stall` | the own checks failing on bad inputs |
| `tb/run.sh [run ...]` | the testbench in Verilator |
| `tests/trace/run.sh compare [LANES]` | the port trace against the reference (`TREADY=high` for the second, `NETLIST=` for a netlist) |
| `python3 model/checks.py [check ...]` | the reference model's checks |

Results go to `build/`, and every stage is redone when the content of
one of its inputs changes: its files, and the settings that it reads
(thread count, tool version, the kit's views, the spare sets). Releases
are built with THREADS=8.

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD's flow platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD,
KLayout and Python 3. The synthesis, layout, simulation and equivalence
tools and the step each one runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the plan, with sizes, budgets, floorplan, clocking, spare cells, the ECO, revision 2's power, the speed grade and the compact level
- `doc/interface.rst`: ports, registers, streams and resets, every revision
- `doc/algorithm.rst`: the detection arithmetic, bit for bit
- `doc/units.rst`: the units and the signals between them
- `doc/verification.rst`: the testbench runs, the ECO bench, the mutants and the checks of releases 1.2 to 1.6
- `doc/design_review.rst`: the review cases with their fixes and tests
- `doc/integration.rst`: notes for chip integration: pins, clocks, power, spares, which level serves which chip
- `runs/`: the run table and the records of runs that decided something
