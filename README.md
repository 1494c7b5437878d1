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

It comes in two revisions with the same ports, outline and pins. The base
revision suits a channel decoder that holds TREADY low only between bursts.
The ECO revision, a patch on the base's routed layout, holds the traceback
and the trellis while 12 or more soft beats wait, for the decoder's next
stepping, which may hold TREADY low at any beat.

![Routed layout, base revision](runs/layout.png)

The picture is the routed base of run 09: the eight SRAMs named, the cells
coloured by unit, the clock trunk (black) and its branches (blue) from the
southwest corner. Signal wires are left out. `runs/layout_eco.png` shows
the ECO revision with its new cells marked.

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

## Targets and results

Figures from run 09 (commit a29c492) unless the row says otherwise.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed (frozen check included) |
| Testbench on RTL and netlists | pass | 10 runs and burst_count pass | 12 runs and burst_count pass |
| Coverage of lines and branches | 90% | 99.5% and 98.4% | 98.5% and 97.6% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Port trace against the first passing RTL (4b14485) | equal, cycle for cycle | equal, with stalls and with TREADY high | equal with TREADY high |
| Throughput | at most 600 cycles a burst pair | 309 | 309 |
| Trellis step | exactly two cycles | two (RTL assertions, every run) | two |
| Size | about 31,000 cells (estimate) | 55,190 at synthesis (open, see below) | 55,193 at synthesis |
| Setup, slow corner, OCV, func | slack >= 0 at 143 MHz | +0.165 ns | +0.150 ns |
| Hold, every corner and mode | slack >= 0 | +0.118 ns | +0.118 ns |
| Hold at every SRAM input | at least 0.1 ns | +0.194 ns fast, +0.610 ns slow | +0.194 ns fast, +0.610 ns slow |
| Scan shift, 25 MHz | slack >= 0 | setup +18.64 ns, hold +0.118 ns | setup +18.64 ns, hold +0.118 ns |
| Insertion delay, slow | at most 2.7 ns | 2.406 ns | 2.409 ns (after run 09, same database) |
| Skew over every clk sink, slow | at most 0.6 ns | 0.496 ns | 0.499 ns (after run 09, same database) |
| Static IR drop, VDD and VSS | at most 3% per rail | 0.045% and 0.038% | 0.045% and 0.038% |
| Outline | die 2186.88 x 1383.48 um, frozen | as frozen | as frozen (frozen check) |
| Utilization at the floorplan | 52%, about 1.6:1 | 51.7%, 1.59:1 | same |
| Routing | Metal1 to Metal5, clean | 0 opens, shorts, DRC and antenna; LVS clean | 0 opens, shorts, DRC and antenna; LVS clean |
| Scan | full scan, every chain shifts | 8 chains, 4,920 flip-flops | 8 chains, 4,922 flip-flops |
| ECO size | at most 250 cells added or moved | | 87 added, 2 moved (89); 2 resized, 0 removed |
| ECO equivalence with the patched RTL | proved | | sign-off equiv and rtl pass; the equivalence tool proves it (verdict in tools/README.rst) |
| Power, typical, workload | (reported) | 33.4 mW | 33.5 mW |

Timing and power rest on the kit's SRAM Liberty at each corner. IR drop is
fed at assumed crossings of the chip's TopMetal2 straps (doc/integration.rst).

## Status

Closed: the full-size design in both revisions is specified, modelled,
written, tested, placed, routed and signed off, and the hand-off views of
both build and read back (`make handoff`). The outline is frozen as
figures, the flow's timing reads within 7 ps of sign-off's on the worst
paths (run 07), and every SRAM input keeps at least 0.1 ns of hold.

Open, and listed in `signoff/pending`:

- Size: 55,190 cells at synthesis against the estimate of 31,000. The
  trellis that the method needs holds about 30,000 alone (specification,
  Size); nothing was cut.
- Detection limit (design review DR-15): each half of the trellis decides
  from the two taps at its head. The left half (symbols 3 to 60, beats 0
  to 28) detects a single-path channel only when the path sits on tap 3
  or 4, the right half (symbols 87 to 144, beats 29 to 57) only on tap 0
  or 1, and a path on tap 2 defeats both, with about 50% symbol errors
  even without noise. Channels whose energy spreads over the taps serve
  both halves, but random five-tap channels at 20 dB still give 4.1%
  right-half errors against the 2% that the model's check asks. The
  model's checks single_path and ber_typical fail for this, and the
  integration notes say how the modem can allow for it.

Weaknesses that stand without a failing check: the ECO bench does not
tell a threshold of 14 from 12, nor a trellis that holds within its step
from one that finishes it, because neither shows at the ports
(doc/verification.rst).

## Using the repository

`make ci` is the test command, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, both port
traces, the ECO revision's bench and trace on the patched RTL, the model
checks, the flow through placement with its floorplan checks, equivalence
of the placed netlist with the RTL, the early sign-off run on the placed
layout and the four-state reset check (about 19 minutes).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement with stitched chains |
| `make gds` | the base revision, every stage to the merged GDS |
| `make eco-layout` | the ECO revision: the patch on the base's final database, routing, fill, GDS |
| `make eco-bench`, `make eco-trace` | the ECO revision's bench and port trace on the patched RTL |
| `make check-floorplan`, `make check-clock-tree`, `make check-eco` | the layout checks of our own |
| `make equivalence-final`, `make eco-equivalence` | each revision's final netlist against its RTL |
| `make handoff` | both revisions' views in build/handoff/vamos_mud and build/handoff/vamos_mud_eco |
| `make signoff` | both revisions from a clean checkout, the sign-off command on both, every own check, one summary |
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
