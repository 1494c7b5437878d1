Run 06: whole sign-off of the current RTL
=========================================

``make signoff SIGNOFF_FLAGS=--record`` on the RTL whose STATUS busy bit no
longer reads the gated TVALID: every stage to GDS, the sign-off command's
whole run, then the floorplan checks, the clock tree check, the scan shift
simulation and the four-state reset check. The sign-off command took 51
minutes, most of them in DRC with the extra rules; synthesis to GDS took
about 3 minutes.

A rebuild inside the target
---------------------------

The first try of the target (run 05's layout) ran our checks as make
targets after the sign-off run. The RTL changed during that run, so the
floorplan check's target synthesized and placed anew and the clock tree
check's target routed anew: the checks then judged another layout than the
one signed off. Fix: the target builds all it needs first and runs the
check scripts on those files, never through targets that rebuild.

Result
------

::

    SIGNOFF PASS vamos_mud: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_floorplan: all checks passed
    check_clock_tree: all checks passed
    SCAN PASS: 8 chains, 1397 shift cycles
    XCHECK PASS: 2874 clk and 2010 hclk samples
    signoff: every check passed

================================== ==========================================
Figure                             Value
================================== ==========================================
Setup, func, slow / typ / fast     +0.396 / +1.979 / +2.593 ns
Setup, shift, slow / typ / fast    +18.68 / +19.11 / +19.34 ns
Hold, func, fast / typ / slow      +0.046 / +0.172 / +0.342 ns
Hold, shift, fast / typ / slow     +0.046 / +0.172 / +0.342 ns
Total negative slack               0 in every mode and corner
Insertion delay, slow (own check)  2.242 ns, limit 2.7
Skew, every clk sink, slow         0.442 ns, limit 0.6
SRAM clock pins ahead              0.200 ns, limit 0.3
Leaves                             877, widest 8, none over its limit
Mean clk latency (sign-off)        2.091 ns slow, register skew 0.369 ns
Clock slew at registers, typ       59 ps, limit 150
Global route                       47 edges over the adjusted capacity,
                                   all with free tracks: real overflow 0
Router and DRC markers             0 and 0; antennas 0
IR drop, VDD                       0.62 mV, 0.05% at 34.2 mW, limit 3%
Cells, area, utilization           63,558 placed, 859,953 um2, 54.7%
================================== ==========================================

The worst hold is at the fast corner into u_vram1's A_DIN[28], from
u_acs.vram_din[28], with a hold buffer already on the path. The flow's own
extraction read +0.10 ns there after the ECO stage: sign-off's extraction
gives the SRAMs' input pins about 50 ps less. A later ECO should aim at
0.1 ns at these pins. Run 07 found the cause (the flow extracted with a
tenth of the LEF's via resistance and read another release of the cell
Liberty) and raised hold at every SRAM input above 0.1 ns.

Stage times on four threads: synthesis 20 s, floorplan to scan stitching
6 s, placement 22 s, clock tree 9 s, repair after the tree 32 s, global
route 31 s, detailed route 24 s, antennas 4 s, ECO 30 s, fill 1 s, GDS
11 s; the hand-off views 45 s.

The clock check without the parasitics read fails with
``FAIL drivers of wires without parasitics: 63739``, and with a skew limit
of 0.05 ns with ``FAIL skew 0.460 ns`` (``make test-checks``). Without
parasitics it would have read an insertion delay of 1.748 ns.


Worst paths and both rails
--------------------------

From the run's sign-off folder by ``flow/signoff_excerpt.py`` (added after the run):

::

    verdict: PASS
    worst setup, func, slow_1p08V_125C:
      +0.397 ns  g_wram[3].u_wram.u_macro -> g_wram[3].u_wram.dout[50]$_DFF_P_  (SRAM read)
      +0.397 ns  g_wram[3].u_wram.u_macro -> g_wram[3].u_wram.dout[51]$_DFF_P_  (SRAM read)
      +0.469 ns  g_wram[3].u_wram.u_macro -> g_wram[3].u_wram.dout[42]$_DFF_P_  (SRAM read)
    worst setup, shift, slow_1p08V_125C:
      +18.683 ns  rst_n -> m_axis_tvalid  (port)
      +18.984 ns  rst_n -> s_axis_tready  (port)
      +24.677 ns  rst_n -> u_est.wram_wen[0]$_DFF_P_  (port)
    worst hold, func, fast_1p32V_m40C:
      +0.046 ns  u_acs.vram_din[23]$_DFF_P_ -> u_vram0.u_macro  (SRAM input)
      +0.046 ns  u_acs.vram_din[28]$_DFF_P_ -> u_vram1.u_macro  (SRAM input)
      +0.046 ns  u_acs.vram_din[36]$_DFF_P_ -> u_vram1.u_macro  (SRAM input)
    worst hold, shift, fast_1p32V_m40C:
      +0.046 ns  u_acs.vram_din[23]$_DFF_P_ -> u_vram0.u_macro  (SRAM input)
      +0.046 ns  u_acs.vram_din[28]$_DFF_P_ -> u_vram1.u_macro  (SRAM input)
      +0.046 ns  u_acs.vram_din[36]$_DFF_P_ -> u_vram1.u_macro  (SRAM input)
    IR drop/VDD: 0.051917 % (at most 3), 0.623 mV at _054731_ (308.75, 203.788)
    IR drop/VSS: 0.047 % (at most 3), 0.564 mV at _054230_ (437.39, 185.467)
    power_mw: 34.1607
    clock_power_mw: 10.9509
    macro_power_mw: 0.971212
    leakage_power_mw: 0.0123047
    synth_cells: 55627
    placed_cells: 63558
    setup_slack_ns: 0.396496
    hold_slack_ns: 0.04628
    die_area_um2: 3.0255e+06

The worst setup paths are SRAM reads into their pin flip-flops (g_wram[3]),
and the worst hold paths are the survivor banks' data inputs. IR drop is
0.05% on VDD and 0.05% on VSS.
