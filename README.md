# Carnac-MUD

Carnac-MUD (`vamos_mud`) is the uplink VAMOS joint two-user detector of a
GSM base-station modem, in the IHP SG13G2 kit at 143 MHz. Each burst carries
two co-channel GMSK users with paired training sequences. The block takes
one derotated sample per symbol on AXI4-Stream, estimates both users' five-tap
channels by least squares over the midamble, runs a four-state joint trellis
with per-survivor cancellation (one step every two cycles), and streams 6-bit
max-log soft values for both users on AXI4-Stream. Weights and registers are
loaded over AHB-Lite. Eight SRAMs hold the samples, the weights and the
survivors.

Release 1.0 has two revisions with the same ports, outline and pins. The
base revision suits a channel decoder that holds TREADY low only between
bursts. The ECO revision, a patch on the base's routed layout, holds the
traceback and the trellis while 12 or more soft beats wait, for the
decoder's next stepping, which may hold TREADY low at any beat. Revision 2
(level `vamos_mud_rev2`) adds a sample offset per trellis half, chosen per
burst from both users' tap energies, which removes most of release 1.0's
detection limit; it includes the ECO revision's hold and is a full
implementation with the same outline and pins.

![Routed layout, base revision](runs/layout.png)

The picture is the routed base of run 09: the eight SRAMs named, the cells
coloured by unit, the clock trunk (black) and its branches (blue) from the
southwest corner. Signal wires are left out. `runs/layout_eco.png` shows
the ECO revision with its new cells marked, and `runs/layout_rev2.png`
revision 2 of run 12 (its two marked cells are the ECO's flip-flops, which
its RTL holds).

## Release 1.0

Release 1.0 is the commit of main that carries this README. Its figures
come from run 09, one `make signoff` from a clean checkout of commit
a29c492, which built both revisions from the RTL to GDS and gave SIGNOFF
PASS on both configurations: `vamos_mud` (29 checks passed) and
`vamos_mud_eco` (30 passed). A later `make signoff` from a clean checkout
of commit f96647d repeated run 09 figure for figure, and the sign-off
command then counted 30 and 31 checks passed, because its record check
applies from that commit on; the counts in this README are run 09's. Every check of our own passed except the two
model checks of the detection limit, which stand in `signoff/pending`
(summary SIGNOFF SUMMARY OPEN, see runs/09_release.rst). The commits after
a29c492 change documents and run records, and add the ECO revision's
clock tree check to `make signoff` (commit 4ee76a8), which was run once on
run 09's ECO database; the design, the flow and the databases are those
of a29c492.

## Revision 2

Revision 2 is kept as patches in `rev2/` on the ECO revision's copy
(`eco/` first, then `rev2/rtl.patch` and `rev2/tb.patch`), which make
applies in `build/vamos_mud_rev2/src`, so release 1.0's RTL, patches and
scripts stay as they are and make still builds both its revisions.
`rev2.mk` runs the base's stages and checks on that copy in their own
folder (`make rev2-gds`, `make rev2-bench`, `make rev2-trace` and the
others). The rule, the register (CTRL.OFFSET_MODE, reset value 0 for
release 1.0's offsets) and the served channel spreads are in the
specification, the interface document and the detection algorithm
document. Its figures are in the table below, from the release run of
release 1.1 (run 12).

## Release 1.1

Release 1.1 adds revision 2 to release 1.0's two revisions, and is the
commit of main that carries this README. Its figures come from run 12,
one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout
of commit 46691da, which built all three levels from the RTL to GDS and
gave SIGNOFF PASS on `vamos_mud` (29 checks passed), `vamos_mud_eco` (30)
and `vamos_mud_rev2` (30). Every check of our own passed except the three
model checks of detection on random channels and of release 1.0's single
paths, which stand in `signoff/pending` (summary SIGNOFF SUMMARY OPEN,
see runs/12_release_1_1.rst). The run wrote revision 2's row of
`runs/signoff.csv`. The commits after 46691da change documents and run
records, and add three runs to revision 2's bench (offsets_timing,
held_taps and choice_gain, commit 6321018), which `make rev2-bench` and
CI run; the design, the flow and the databases are those of 46691da.

## Targets and results

Base and ECO figures from run 09 (commit a29c492), which run 12 repeated
figure for figure, and revision 2's from run 12 (commit 46691da), unless
the row says otherwise.

| Target | Specification | Base revision | ECO revision | Revision 2 (run 12, commit 46691da) |
|---|---|---|---|---|
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed (frozen check included) | SIGNOFF PASS, 30 passed (frozen check included) |
| Testbench on RTL and netlists | pass | 10 runs and burst_count pass | 12 runs and burst_count pass | 12 runs of the description pass on RTL and both netlists; 10 more (extra bench) pass on RTL |
| Coverage of lines and branches | 90% | 99.5% and 98.4% | 98.5% and 97.6% | 98.7% and 98.0% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 (27 and 18 by the description's runs alone) |
| Port trace against the first passing RTL (4b14485) | equal, cycle for cycle | equal, with stalls and with TREADY high | equal with TREADY high | equal with TREADY high; equal to the ECO revision's under stalls |
| Throughput | at most 600 cycles a burst pair | 309 | 309 | 309, with the per-burst choice on and off |
| Detection of a single path on every tap (model single_path, 25 dB) | under 1% symbol errors per half | fails, about 50% on the taps each half cannot see (pending) | same as base | passes, 0.00% on every tap and half, with the choice |
| Random five-tap channels at 20 dB (model ber_typical) | under 2% right-half errors | 4.1% (pending) | same as base | 4.05% with the choice (pending) |
| Trellis step | exactly two cycles | two (RTL assertions, every run) | two | two (RTL assertions) |
| Size | about 31,000 cells (estimate) | 55,190 at synthesis (open, see below) | 55,193 at synthesis | 61,134 at synthesis (ceiling 62,000) |
| Setup, slow corner, OCV, func | slack >= 0 at 143 MHz | +0.165 ns | +0.150 ns | +0.284 ns |
| Hold, every corner and mode | slack >= 0 | +0.118 ns | +0.118 ns | +0.107 ns |
| Hold at every SRAM input | at least 0.1 ns | +0.194 ns fast, +0.610 ns slow | +0.194 ns fast, +0.610 ns slow | +0.203 ns fast, +0.546 ns slow |
| Scan shift, 25 MHz | slack >= 0 | setup +18.64 ns, hold +0.118 ns | setup +18.64 ns, hold +0.118 ns | setup +18.43 ns, hold +0.107 ns; 8 chains shift |
| Insertion delay, slow | at most 2.7 ns | 2.406 ns | 2.409 ns (after run 09, same database) | 2.202 ns |
| Skew over every clk sink, slow | at most 0.6 ns | 0.496 ns | 0.499 ns (after run 09, same database) | 0.493 ns |
| Static IR drop, VDD and VSS | at most 3% per rail | 0.045% and 0.038% | 0.045% and 0.038% | 0.069% and 0.047% |
| Outline | die 2186.88 x 1383.48 um, frozen | as frozen | as frozen (frozen check) | as frozen, pins and their order the base's (frozen check) |
| Utilization at the floorplan | 52%, about 1.6:1 | 51.7%, 1.59:1 | same | 57.5% after placement |
| Routing | Metal1 to Metal5, clean | 0 opens, shorts, DRC and antenna; LVS clean | 0 opens, shorts, DRC and antenna; LVS clean | 0 opens, shorts, DRC and antenna; LVS clean |
| Scan | full scan, every chain shifts | 8 chains, 4,920 flip-flops | 8 chains, 4,922 flip-flops | 8 chains, 5,682 flip-flops |
| ECO size | at most 250 cells added or moved | | 87 added, 2 moved (89); 2 resized, 0 removed | n/a (full implementation) |
| ECO equivalence with the patched RTL | proved | | sign-off equiv and rtl pass; the equivalence tool proves it (verdict in tools/README.rst) | final netlist equivalent to its RTL (sign-off equiv, equivalence tool) |
| Power, typical, workload | (reported) | 33.4 mW | 33.5 mW | 39.3 mW (OFFSET_MODE 0) |

Timing and power rest on the kit's SRAM Liberty at each corner. IR drop is
fed at assumed crossings of the chip's TopMetal2 straps (doc/integration.rst).

## Status

Closed for release 1.0: the full-size design in both revisions is
specified, modelled, written, tested, placed, routed and signed off, and
the hand-off views of both build and read back (`make handoff`). The
outline is frozen as figures, the flow's timing reads within 7 ps of
sign-off's on the worst paths (run 07), and every SRAM input keeps at
least 0.1 ns of hold.

Closed for revision 2 and release 1.1 (run 12): the rule set in the
reference model, whose checks single_path, pairs (the DR-22 cases, their
mirrors and the DR-24 keep cases), main_users, scale_halves and
single_user pass with the choice; one review of the specification (DR-24
and DR-25 came from it and are fixed); the RTL as a patch; its bench,
written from the specification apart from the RTL, with 22 runs passing;
both port traces equal; the layout to GDS with the frozen outline and the
base's pins and pin order; SIGNOFF PASS on all three levels from one
clean checkout, with every own check passing (equivalence of the final
netlist, scan shift, four-state, clock tree, hand-off views read back)
but the three pending model checks below.

Open, and listed in `signoff/pending` where a check fails:

- Size: 55,190 cells at synthesis against the estimate of 31,000 (61,134
  for revision 2). The trellis that the method needs holds about 30,000
  alone (specification, Size); nothing was cut.
- Detection limit (design review DR-15) in release 1.0's revisions: each
  half of the trellis decides from the two taps at its head. The left
  half (symbols 3 to 60, beats 0 to 28) detects a single-path channel
  only when the path sits on tap 3 or 4, the right half (symbols 87 to
  144, beats 29 to 57) only on tap 0 or 1, and a path on tap 2 defeats
  both, with about 50% symbol errors even without noise. Revision 2
  removes this for single paths, single users and users on neighbouring
  taps.
- ber_typical: random five-tap channels at 20 dB give 4.1% right-half
  errors against the model's 2% in release 1.0, and 4.05% in revision 2,
  whose rule keeps release 1.0's offsets on those channels.

Weaknesses that stand without a failing check: the ECO bench does not
tell a threshold of 14 from 12, nor a trellis that holds within its step
from one that finishes it, because neither shows at the ports
(doc/verification.rst). Revision 2's choice does not serve users whose
energy lies two or more taps apart with strong taps on both sides
(detection algorithm document, Sample offsets). Its bench ties the change
of LAST_OFFSETS to LAST_BURST and to the window of the trellis start, but
resolves a change of both by a few cycles only during an output hold; no
stimulus is known that stops a trellis in its right half; OFFSET_MODE 1
runs at SOFT_GAIN 16, 40 and 7 but not with the residual-power bursts,
another LANES or in the port traces, which compare OFFSET_MODE 0 only. The
three newest runs (offsets_timing, held_taps, choice_gain) came after
run 12 and have not run at gate level. Three mutant survivors of revision
2 are argued, not proved, to be invisible at the ports (doc/verification.rst,
Revision 2). Runs 10 and 11 built revision 2 on a base that was not
release 1.0's (runs/11_revision2_signoff.rst); run 12 replaced them.

## Using the repository

`make ci` is the test command, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, both port
traces, the ECO revision's bench and trace on the patched RTL, revision
2's bench and both its traces, the model checks at release 1.0's offsets
and with revision 2's choice, the flow through placement with its
floorplan checks, equivalence of the placed netlist with the RTL, the
early sign-off run on the placed layout and the four-state reset check.
Three lines of these run side by side, so the whole stays near 20
minutes.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement with stitched chains |
| `make gds` | the base revision, every stage to the merged GDS |
| `make eco-layout` | the ECO revision: the patch on the base's final database, routing, fill, GDS |
| `make eco-bench`, `make eco-trace` | the ECO revision's bench and port trace on the patched RTL |
| `make rev2-gds`, `make rev2-bench`, `make rev2-trace` | revision 2 to GDS, its bench, both its port traces |
| `make check-floorplan`, `make check-clock-tree`, `make check-eco` | the layout checks of our own |
| `make equivalence-final`, `make eco-equivalence` | each revision's final netlist against its RTL |
| `make handoff` | every level's views in build/handoff/vamos_mud, vamos_mud_eco and vamos_mud_rev2 |
| `make signoff` | every level from a clean checkout, the sign-off command on each, every own check, one summary |
| `make test-checks`, `make test-check-eco`, `make test-handoff-checks` | the own checks failing on bad inputs |
| `tb/run.sh [run ...]` | the testbench in Verilator |
| `tests/trace/run.sh compare [LANES]` | the port trace against the reference (`TREADY=high` for the second) |
| `python3 model/checks.py [check ...]` | the reference model's checks |

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD's flow platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD,
KLayout and Python 3. The synthesis, layout, simulation and equivalence
tools and the step each one runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the plan, with sizes, budgets, floorplan, clocking and the ECO
- `doc/interface.rst`: ports, registers, streams and resets, both revisions
- `doc/algorithm.rst`: the detection arithmetic, bit for bit
- `doc/units.rst`: the units and the signals between them
- `doc/verification.rst`: the testbench runs, the ECO bench and the mutants
- `doc/design_review.rst`: the review cases with their fixes and tests
- `doc/integration.rst`: notes for chip integration, both revisions
- `runs/`: the run table and the records of runs that decided something
