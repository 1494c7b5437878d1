Run 20: the speed grade's layout at 6.410 ns
============================================

The speed grade ``vamos_mud_rev2_156`` is revision 2's RTL, unchanged,
laid out against its own constraints at 6.410 ns. Its stages are the
block's scripts, run through ``flow/rev2_156/stage.tcl`` so that our
settings (``flow/rev2_156/config.tcl``) are read on top of revision 2's,
and its own clock tree script. Synthesis and every repair work against
the 6.410 ns constraints from the start. All layouts were built at
THREADS=8 in the level's own folder, each from synthesis or from the
stage that changed, and judged first on the flow's extraction, then on
the sign-off command's slack, electrical and clocks checks.

The speed grade's constraints are the block's with one line changed and
two that name the file. ``diff constraints/vamos_mud.sdc
constraints/vamos_mud_rev2_156.sdc``::

    0a1
    > # Speed grade at 156 MHz: the block's constraints with clk at 6.410 ns in func mode
    9c10
    <     error "vamos_mud.sdc: mode '$mode' is neither func nor shift"
    ---
    >     error "vamos_mud_rev2_156.sdc: mode '$mode' is neither func nor shift"
    14c15
    <     set clk_period 6.993
    ---
    >     set clk_period 6.410

Everything that follows from clk_period follows with it: the bound on
rst_n, the crossing bound (min of clk and hclk) and the test ports' 25%
budgets.

Layouts
-------

=== ============================================ ========== ======== ============ ============ ===================
Run Change                                       Insertion  Skew     Setup        Hold         Power
=== ============================================ ========== ======== ============ ============ ===================
a   revision 2's flow, clk at 6.410 ns           n/m        n/m      -0.035 flow  +0.10 flow   n/m
b   SRAM branches, loop buffer (DR-35, DR-36)    2.553      0.883    +0.165       +0.109       n/m
c   SRAM clock pins 0.15 ns ahead of their       2.514      0.431    +0.206       +0.104       20.61 (run 21)
    pin flip-flops
=== ============================================ ========== ======== ============ ============ ===================

Insertion and skew in ns are the clock tree check's, at the slow corner
over every clk sink, SRAM clock pins included. Setup and hold in ns are
the sign-off command's (slow corner setup in func mode, hold the worst
over corners and modes) unless marked "flow", which is the flow's own
extraction after its last repair. n/m: not measured; layout a's folder
was rebuilt before its clock tree was checked.

Layout a synthesized to 57,483 cells (56,105 at 6.993 ns) and closed all
but four endpoints on the flow's extraction. Those four were the read of
sample bank 0 into its pin flip-flops, at -0.035 ns with 0.174 ns of it
clock derate, as run 19 foretold: the bank's clock pin and its pin
flip-flops took the clock from different trunk buffers.

Layout b gives each SRAM a branch of its own (``clock_branch_sram_*``),
fed from the trunk buffer that fed its old SRAM branch. The sample banks'
24 ungated pin flip-flops each hang below their SRAM's branch buffer,
which stands at their centre; the survivor and weight SRAMs' pin
flip-flops sit below their gates, and each of those gates now takes its
clock from its SRAM's branch buffer. The SRAM clock pins join the
branch's net after the trees below it are built, one stage above the
flip-flops. The trellis's four gates and the control branch take their
clock from one buffer (``clock_trunk_loop``) fed from the band at the
spine's depth and placed at the mean of the gates, and the balancing pads
the loop as one unit ahead of that buffer. The read paths' derate share
fell from 0.166 to 0.009 ns on sample bank 0, and the loop's from 0.125
to 0.102 ns a stage. With sign-off's parasitics, the worst classes were
then (``flow/rev2_156/analysis.tcl`` on layout b)::

    ANALYSIS worst 0.124 ns, total 0.00 ns over 0 failing endpoints, 85 endpoints under 0.30 ns
    CLASS   0.124  0.115     1 rst_n -> s_axis_tready
    CLASS   0.125  0.115     1 rst_n -> m_axis_tvalid
    CLASS   0.164  0.009    23 u_sbuf0.u_macro/B_DOUT -> u_sbuf0.b_dout
    CLASS   0.187  0.102    15 u_acs.partial_sum -> u_acs.rival
    CLASS   0.204  0.161     3 u_sbuf1.b_dout -> u_bmu.g_head

The trellis count into the renamed taps, run 19's worst class at
-0.282 ns, is no longer under +0.3 ns. Layout b failed our own clock tree
check, though: the gate and the leaves below it put the weight SRAMs'
flip-flops up to 0.44 ns behind their clock pins, so g_wram[0]'s clock pin
came at 1.670 ns, 0.883 ns before the latest sink::

    FAIL skew 0.883 ns, from 1.670 ns at g_wram[0].u_wram.u_macro/A_CLK (limit 0.60)
    FAIL SRAM clock pins early by 0.439 ns, g_wram[0].u_wram.u_macro/A_CLK against the first register ... (limit 0.30)

Layout c gives each SRAM's clock pins delay cells of their own
(``clock_pad_sram_*``) until they lead the mean of their own pin
flip-flops by 0.15 ns within 0.05 ns, the lead that revision 2 planned
against the tree's mean. The branch is still shared up to the SRAM's
branch buffer::

    clock_tree: SRAM u_sbuf0.u_macro clock pins at 1.937 ns, 0.193 ns ahead of its 24 pin flip-flops
    clock_tree: SRAM u_sbuf1.u_macro clock pins at 2.007 ns, 0.156 ns ahead of its 24 pin flip-flops
    clock_tree: SRAM u_vram0.u_macro clock pins at 1.944 ns, 0.183 ns ahead of its 64 pin flip-flops
    clock_tree: SRAM g_wram[1].u_wram.u_macro clock pins at 2.015 ns, 0.104 ns ahead of its 64 pin flip-flops

Our own checks on layout c::

    PASS insertion delay 2.514 ns at u_soft.beat_data[10]$_DFFE_PP_/CLK (limit 2.70)
    PASS skew 0.431 ns, from 2.083 ns at u_bmu.tap_diff[2][0][0]$_DFF_P_/CLK (limit 0.60)
    PASS SRAM clock pins early by -0.009 ns, g_wram[0].u_wram.u_macro/A_CLK against the first register ... (limit 0.30)
    PASS spare-reserve 90 flip-flops, 0 below a clock gate

Sign-off's slack, electrical and clocks checks on layout c (the layout's
own copy, read with a scratch configuration that names it)::

    PASS  electrical   19 of 19 items passed, 360 s
    PASS  slack        42 of 42 items passed, 362 s
    PASS  clocks       16 of 16 items passed, 683 s
    figures: period_ns=6.41 setup_slack_ns=0.20555 hold_slack_ns=0.10377

Levers not used
---------------

The plan also named placement levers: the loop compact, each sample
bank's pin flip-flops with the bank multiplexer and head subtractors at
its read pins, and strong drivers with upper-metal repeaters on the reset
paths to the stream handshakes. None was put in, because after the clock
structure no path of these classes reads under +0.12 ns at sign-off and
we could not justify a change for it. Moving the sample pin flip-flops to
the read pins would take from the head-value half of the read chain
(+0.204 ns) what it gives the read half (+0.164 ns). The reset paths to
s_axis_tready and m_axis_tvalid read +0.124 and +0.125 ns, with the mean
register arrival at 2.240 ns against release 1.3's 2.298 ns. No RTL
change was needed, so the speed grade has no patch of its own and its RTL
is revision 2's.

Layout b was also built a second time through the settings overlay of
``tools/layout_overlay.sh``, which every make rule of the level now uses.
Its final DEF was equal byte for byte to the first build's.
