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

![Routed layout](runs/layout.png)

The picture is the routed layout of run 06: eight SRAMs in four face-to-face
rows, logic in the channels between them, the clock entering at the
southwest corner.

## Targets and results

The base revision is signed off: the sign-off command's whole run gave
SIGNOFF PASS (29 checks passed) on run 06, commit 1b6a235, whose RTL is
that of the RTL freeze (bcbd68c), and every project check passed with it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Testbench, ten runs, RTL and netlists | pass | pass | 06 |
| Coverage of lines and branches | 90% | 99.5% and 98.4% | 06 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 06 |
| Port trace against the first passing RTL (4b14485) | equal, cycle for cycle | equal at LANES 1 and 4 | CI |
| Throughput | at most 600 cycles a burst pair | 309 | 06 |
| Trellis step | exactly two cycles | two (RTL assertions, every run) | 06 |
| Size | about 31,000 cells (estimate) | 55,627 at synthesis, LANES 1 | 06 |
| Core clock, slow corner, OCV | 143 MHz, setup slack >= 0 | +0.396 ns | 06 |
| Hold, fast corner | >= 0 | +0.046 ns | 06 |
| Shift mode, 25 MHz | slack >= 0 | setup +18.68 ns, hold +0.046 ns | 06 |
| Insertion delay, slow | at most 2.7 ns | 2.242 ns | 06 |
| Skew over every clk sink, slow | at most 0.6 ns | 0.442 ns | 06 |
| Port budgets (3.1, 2.8, 5.0 ns) | met | met, register skew at ports 0.196 ns | 06 |
| Static IR drop | at most 3% per rail | 0.05% on VDD at 34.2 mW | 06 |
| Utilization, outline | 52%, about 1.6:1 | 51.8% at floorplan, core 2166.72 x 1360.80 um (1.59:1) | 06 |
| Routing | Metal1 to Metal5, no overflow | 0 overflow, 0 DRC, 0 antenna, LVS pass | 06 |
| Scan | eight chains, full scan | 8 chains shift, 1397 cycles | 06 |
| ECO revision | within 250 cells disturbed | not started | |

Timing and power rest on the kit's SRAM Liberty at each corner. IR drop is
fed at assumed crossings of the chip's TopMetal2 straps (doc/integration.rst).

## Status

Closed: the full-size design is specified, modelled, written, tested,
placed, routed and signed off, and the RTL is frozen (commit bcbd68c, the
outline above). Open, and listed in `signoff/pending`: the size estimate,
which every LANES value exceeds (run 01); and the left half's limit on
channels whose energy sits in the early taps (the detection algorithm
document, Limits of the method), which the model's single-path check shows.
The ECO revision has not been started.

## Using the repository

`make ci` is the test command. It runs the sign-off command's lock, design,
bench and mutant checks, the trace comparison, the model checks, the flow
through placement with its floorplan checks, equivalence of the placed
netlist with the RTL, the early sign-off run on the placed layout and the
four-state reset check. `.ci/run` calls it.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement with stitched chains |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make equivalence` | the placed netlist against the RTL |
| `tb/run.sh [run ...]` | the testbench in Verilator |
| `tests/trace/run.sh compare [LANES]` | the port trace against the reference |
| `python3 model/checks.py [check ...]` | the reference model's checks |
| `tests/scan/run.sh NETLIST` | scan shift through every chain of a netlist |
| `make gds` | every stage to the merged GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/handoff |
| `make signoff` | everything from a clean checkout, the sign-off command's whole run and the project's own checks |
| `make test-checks` | shows the project's own layout checks failing on bad inputs |

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD, KLayout and Python 3. The synthesis, layout,
simulation and equivalence tools and the step each one runs are listed in
`tools/README.rst`.

## Documents

- `doc/specification.rst`: the plan, with sizes, budgets, floorplan and clocking
- `doc/interface.rst`: ports, registers, stream and reset behaviour
- `doc/algorithm.rst`: the detection arithmetic, bit for bit
- `doc/units.rst`: the units and the signals between them
- `doc/verification.rst`: the testbench runs and what they cover
- `doc/design_review.rst`: the review cases with their fixes and tests
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the records of runs that decided something
