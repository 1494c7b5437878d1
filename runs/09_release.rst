Run 09: release 1.0, both revisions from a clean checkout
=========================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of
commit a29c492, where the sign-off command finds the lock and compares it.
It built the base from the RTL to GDS, the ECO revision on the base's
final database, ran the sign-off command on both configurations one after
the other, and every check of our own beside them. The record check was
renewed by ``--record`` (runs/signoff.csv).

A first attempt on commit 3bb7218 was stopped after 15 minutes: its
latency table for the hand-off failed in a clean checkout because the
revision's folder did not exist yet (``couldn't open
"build/handoff/vamos_mud/clock_latency.txt"``). Commit a29c492 makes the
folder first, and the run started again from a new clone.

Summary
-------

::

    PASS base-layout 177 s
    PASS eco-layout 382 s
    PASS check-floorplan 1 s
    PASS check-clock-tree 7 s
    PASS test-checks 10 s
    PASS clock-latency 26 s
    PASS equivalence 22 s
    PASS scan 526 s
    PASS xcheck 1 s
    PASS check-eco 3 s
    PASS test-check-eco 3 s
    PASS eco-equivalence 27 s
    PASS eco-scan 484 s
    PASS eco-xcheck 0 s
    PASS eco-trace 18 s
    PASS eco-clock-latency 22 s
    PASS handoff 98 s
    PASS test-handoff-checks 13 s
    PASS trace 21 s
    PASS trace-tready-high 20 s
    PASS model-cases 4 s
    PASS model-weights 1 s
    PASS model-maxlog 2 s
    PASS model-scale 1 s
    PASS model-ber-right 1 s
    FAIL model-single-path 1 s, see build/signoff/logs/model-single-path.log
    FAIL model-ber-typical 2 s, see build/signoff/logs/model-ber-typical.log
    PASS signoff-base 3104 s
    PASS signoff-eco 3192 s
    == summary
    FAIL model-single-path, pending: the model's single_path check fails: about 50% symbol errors in the left half for a single path on tap 0 or 1, in the right half on tap 3 or 4, in both on tap 2; the method has no per-burst prefilter (design review DR-15)
    FAIL model-ber-typical, pending: the model's ber_typical check fails: 4.1% right-half symbol errors on random five-tap channels at 20 dB against 2%, from bursts whose energy sits in the late taps (DR-15)
    signoff-base: SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-eco: SIGNOFF PASS vamos_mud_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF SUMMARY OPEN: 2 failures, all pending

The two failures are the model's checks of the detection limit (design
review DR-15), listed in signoff/pending. The clock tree check of the ECO
revision was not a step of this run; run on its database afterwards
(``make check-clock-tree-eco``, commit 4ee76a8), it read 2.409 ns of
insertion and 0.499 ns of skew.

Base revision
-------------

::

    verdict: PASS
    worst setup, func, slow_1p08V_125C:
      +0.165 ns  u_est.ring_i[4][4]$_DFFE_PP_ -> u_bmu.tap_diff[0][0][11]$_DFFE_PP_  (register to register)
      +0.398 ns  u_est.ring_i[4][4]$_DFFE_PP_ -> u_bmu.tap_sum[0][0][9]$_DFFE_PP_  (register to register)
      +0.428 ns  u_est.ring_i[4][4]$_DFFE_PP_ -> u_bmu.tap_sum[0][0][12]$_DFFE_PP_  (register to register)
    worst setup, shift, slow_1p08V_125C:
      +18.642 ns  rst_n -> m_axis_tvalid  (port)
      +18.841 ns  rst_n -> s_axis_tready  (port)
      +24.059 ns  rst_n -> u_soft.read_tag[2]$_DFFE_PP_  (port)
    worst hold, func, fast_1p32V_m40C:
      +0.118 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      +0.120 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
      +0.121 ns  u_vram1.dout[61]$_DFFE_PP_ -> u_vram0.dout[56]$_DFFE_PP_  (register to register)
    worst hold, shift, fast_1p32V_m40C:
      +0.118 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      +0.120 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
      +0.121 ns  u_vram1.dout[61]$_DFFE_PP_ -> u_vram0.dout[56]$_DFFE_PP_  (register to register)
    IR drop/VDD: 0.0445 % (at most 3), 0.534 mV at clock_trunk_band_1 (450, 507.027)
    IR drop/VSS: 0.037917 % (at most 3), 0.455 mV at _068325_ (1547.52, 510.006)
    power_mw: 33.4367
    clock_power_mw: 10.387
    macro_power_mw: 0.883743
    leakage_power_mw: 0.0122429
    synth_cells: 55182
    placed_cells: 63087
    setup_slack_ns: 0.165026
    hold_slack_ns: 0.117915
    die_area_um2: 3.0255e+06

Hold at the SRAM inputs as sign-off reads it (``flow/compare_timing.tcl``
on the run's SPEF): at least +0.194 ns at the fast corner (g_wram[2]
A_WEN) and +0.610 ns at the slow one, in both modes. At the typical
corner the worst hold of any endpoint is +0.211 ns. The trellis loop has
+0.580 ns of setup at the slow corner.

Coverage 99.5% of lines and 98.4% of branches; mutants 27 of 30 and 20 of
20; routing 0 opens, 0 shorts, 0 violations; DRC (862 rules) and LVS
clean; 0 antenna violations; 63,087 placed cells, 857,400 um2 of cells.

ECO revision
------------

::

    verdict: PASS
    worst setup, func, slow_1p08V_125C:
      +0.150 ns  u_est.ring_i[4][4]$_DFFE_PP_ -> u_bmu.tap_diff[0][0][11]$_DFFE_PP_  (register to register)
      +0.396 ns  u_est.ring_i[4][4]$_DFFE_PP_ -> u_bmu.tap_sum[0][0][9]$_DFFE_PP_  (register to register)
      +0.427 ns  u_est.ring_i[4][4]$_DFFE_PP_ -> u_bmu.tap_sum[0][0][12]$_DFFE_PP_  (register to register)
    worst setup, shift, slow_1p08V_125C:
      +18.642 ns  rst_n -> m_axis_tvalid  (port)
      +18.841 ns  rst_n -> s_axis_tready  (port)
      +23.852 ns  rst_n -> u_soft.read_tag[2]$_DFFE_PP_  (port)
    worst hold, func, fast_1p32V_m40C:
      +0.118 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      +0.120 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
      +0.121 ns  u_vram1.dout[61]$_DFFE_PP_ -> u_vram0.dout[56]$_DFFE_PP_  (register to register)
    worst hold, shift, fast_1p32V_m40C:
      +0.118 ns  hresetn -> u_ahb.hresp$_DFFE_PN0P_  (port)
      +0.120 ns  hresetn -> u_ahb.hreadyout$_DFFE_PN1P_  (port)
      +0.121 ns  u_vram1.dout[61]$_DFFE_PP_ -> u_vram0.dout[56]$_DFFE_PP_  (register to register)
    IR drop/VDD: 0.0445 % (at most 3), 0.534 mV at clock_trunk_band_1 (450, 507.027)
    IR drop/VSS: 0.038 % (at most 3), 0.456 mV at clkbuf_leaf_27_clknet_branch_output (1559.22, 510.605)
    power_mw: 33.4533
    clock_power_mw: 10.3943
    macro_power_mw: 0.883269
    leakage_power_mw: 0.0122619
    synth_cells: 55185
    placed_cells: 63174
    setup_slack_ns: 0.150413
    hold_slack_ns: 0.117915
    die_area_um2: 3.0255e+06

The ECO's own checks and the sign-off command's frozen check::

    PASS cells: 87 added, 2 moved (89, limit 250); 2 resized, 0 removed; fill 151 added, 177 removed
    PASS macros: 8 SRAMs, 0 moved
    PASS clock_leaf: u_soft.buffer_high$_DFF_P_ on clknet_leaf_5_clknet_branch_output of branch 'output', 5 sinks, limit 8
    PASS clock_leaf: u_soft.trellis_hold$_DFF_P_ on clknet_leaf_1_clknet_branch_control of branch 'control', 2 sinks, limit 8
    PASS chain_member: u_soft.buffer_high$_DFF_P_ in chain 2
    PASS chain_member: u_soft.trellis_hold$_DFF_P_ in chain 3
    frozen: ports, pins, pin_order, outline, clock_tree 0 changes; clock_tree: frozen.except allows 2 changes
    goals: eco_cells_disturbed 89 (at most 250), bench_burst_pair_cycles 309, die_area_um2 3.0255e+06
    figures: cells_added=87 cells_moved=2 cells_resized=2 cells_removed=0 nets_rerouted=230
    equiv: 4922 of 4922 registers; rtl: 4932 of 4932 registers, 79 of 79 outputs

make eco-equivalence passed too: the equivalence tool proved the ECO's
final netlist equal to the patched RTL (verdict line in tools/README.rst,
Log excerpts).

The 87 added cells are the two flip-flops, two tie cells for their
resets, 70 logic gates (14 AND and OR gates on the enables, 6 for the new
flip-flops' next state, 2 selects and 48 hold multiplexers) and 13 buffers
from the patch's own repair. The moved cells are the base's repair buffers rebuffer1335 and
rebuffer5006, and the resized ones rebuffer5006 and rebuffer5008, all
base repair buffers on or beside the patch's nets. Slack before and
after, as sign-off reads it (ns):

=============================== ========= =========
Figure                          Base      ECO
=============================== ========= =========
Setup, slow, func               +0.165    +0.150
Hold, every corner and mode     +0.118    +0.118
SRAM inputs, hold, fast         +0.194    +0.194
SRAM inputs, hold, slow         +0.610    +0.610
Trellis loop, setup, slow       +0.580    +0.580
Power, typical, workload        33.44 mW  33.45 mW
=============================== ========= =========

The ECO's worst setup path is the base's own (u_est.ring_i[4][4] to
u_bmu.tap_diff[0][0][11]), 15 ps worse; the cause was not traced. Coverage on the patched RTL with the ECO bench: 98.5% of
lines and 97.6% of branches; mutants 28 of 30 and 20 of 20; 63,174 placed
cells, 858,772 um2 of cells.

Stage times
-----------

Base to GDS 177 s and the ECO 382 s on 8 threads; the sign-off command's
whole run 3,104 s on the base and 3,192 s on the ECO, DRC finishing
last in both; the scan shift simulations 526 and 484 s, most of it building
the simulator.
