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

![Placed layout](runs/placed.png)

The picture is the placed design of run 01 (SRAMs grey, logic coloured by
unit).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench (ten runs) | pass | pass | sign-off bench, 4b14485 |
| Port trace against the first passing RTL | equal, cycle for cycle | equal at LANES 1 and 4 | trace compare, 4b14485 |
| Throughput | at most 600 cycles a burst pair | 309 | workload run, 4b14485 |
| Trellis step | exactly two cycles | two (RTL assertions, every run) | bench, 4b14485 |
| Size | about 31,000 cells (estimate) | 55,620 at LANES 1 | run 01 |
| Core clock, slow corner | 143 MHz (6.993 ns) | +0.54 ns slack at placement, ideal clocks | run 01 |
| Utilization, outline | 52%, about 1.6:1 | 51.7%, 2164.8 x 1360.8 um (1.59:1) | run 01 |
| Insertion delay, skew | at most 2.7 ns, 0.6 ns | not yet measured | |
| Static IR drop | at most 3% per rail | not yet measured | |
| ECO revision | within 250 cells disturbed | not started | |

Figures from placement rest on the kit's SRAM Liberty at the slow corner
with ideal clocks and no extracted wires, so they are estimates until the
routed sign-off run.

## Status

The full-size design is specified, modelled, written, tested and placed.
Open: the clock tree, routing, GDS and the whole sign-off run; the ECO
revision; the size estimate, which every LANES value exceeds (run 01); and
the left half's limit on channels with their energy in the early taps (the
detection algorithm document, Limits of the method), which the model's
single-path check shows. Every open item stands in `signoff/pending`.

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
| `make eqcheck` | the placed netlist against the RTL |
| `tb/run.sh [run ...]` | the testbench in Verilator |
| `tests/trace/run.sh compare [LANES]` | the port trace against the reference |
| `python3 model/checks.py [check ...]` | the reference model's checks |
| `tests/scan/run.sh NETLIST` | scan shift through every chain of a netlist |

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
