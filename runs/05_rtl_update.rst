Run 05: the finished trellis and the new AHB reset
==================================================

The RTL changed twice while run 04 was signed off: the trellis units were
finished, and hresetn now goes straight to the front end and is timed as an
AHB input (u_rst_fabric is gone). The whole flow ran again from synthesis:
55,548 cells, 4,928 flip-flops, 2,133 of them below u_cg_trellis.

A chain that could not end
--------------------------

The second rebuild stopped in scan stitching::

    scan_stitch: chain 7 on hclk, ...
    Error: scan_stitch.tcl, 101 scan_stitch: chain 7 holds only first stages of synchronizers

Diagnosis: a chain may not end on a synchronizer's first stage, and the
script mended that by swapping the last two flip-flops until the last was
none. In the new placement the hclk chain's serpentine order ended on two
first stages (u_ahb's acknowledge and busy synchronizers), so the swap went
back and forth until it gave up. Fix: the last flip-flop that is no first
stage moves to the end of the chain. The chain now ends on
u_ahb.br_addr[3].

Sign-off groups on the new layout
---------------------------------

``signoff run --only`` with the layout groups, timing, the SDC checks,
crossings, equivalence and the RTL check:

================================ ===============================
Figure                           Value
================================ ===============================
Setup, func, slow / typ / fast   +0.205 / +1.844 / +2.564 ns
Setup, shift, slow               +18.62 ns
Hold, func, fast / typ / slow    +0.116 / +0.202 / +0.346 ns
Hold, shift, fast                +0.116 ns
Mean clk latency, slow           1.907 ns (registers)
Skew, registers, slow            0.172 ns
Clock slew at registers, typ     57 ps (limit 150)
Router violations, wire          0, 3.20 m, 465,518 vias
Cells, utilization               63,278 placed, 54.7%
================================ ===============================

The flow's own extraction read setup +0.18 ns and hold +0.10 ns, within
25 ps of sign-off's. ``flow/check_clock_tree.tcl`` on the same layout:
insertion delay 2.073 ns, skew 0.395 ns over every clk sink, the SRAM clock
pins 0.235 ns ahead of the first register, 780 leaves of at most 8 sinks.
The trellis tree came out one level shallower than in run 03, which took
0.38 ns off the latest arrival.

Every group passed but crossings, which found a path that the new RTL
opened::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
        rst_n (asynchronous) to u_regs.br_rdata[2] (clk)

The STATUS register's busy bit reads ``core_busy || m_axis_tvalid``, and
m_axis_tvalid is gated by the raw rst_n, so the asynchronous reset reaches a
data register of clk through logic. This is for the RTL to mend (the
registered valid, before its gate, serves the busy bit); it is not listed as
a crossing.

The SDC's crossing bounds each have a comment of their own now, with blank
lines between them: the exceptions check had taken the comment under the
first bound for the second's and left the last false path without one.
