Run 19: release 1.3's revision 2 at 6.410 ns
=============================================

Before laying out the speed grade we timed release 1.3's revision 2, as
run 18 built it, against the speed grade's constraints. These are the
block's constraints with clk at 6.410 ns in func mode and nothing else
changed (``constraints/vamos_mud_rev2_156.sdc``). The layout is run 18's
final database of revision 2, and the parasitics are either run 18's
sign-off extraction or the flow's own. ``flow/rev2_156/analysis.tcl``
reports setup at the slow corner in func mode and groups every endpoint
under +0.3 ns by its start and end registers (bit indices taken off). For
each group's worst path it times the path again with the clock paths'
derate set to 1.0, so the difference is what the 5% derate costs on the
launch and capture clocks beyond their common point.

::

    RESULTS_DIR=build/vamos_mud_rev2 ANALYSIS_SPEF=build/signoff/vamos_mud_rev2/parasitics/slow_1p08V_125C.spef \
        laypnr -no_splash -exit -threads 4 flow/rev2_156/analysis.tcl
    RESULTS_DIR=build/vamos_mud_rev2 laypnr -no_splash -exit -threads 4 flow/rev2_156/analysis.tcl

Flow against sign-off
---------------------

=========================== ================= =================
Figure                      Sign-off          Flow extraction
=========================== ================= =================
Worst setup                 -0.282 ns         -0.336 ns
Total negative slack        -4.52 ns          -15.20 ns
Failing endpoints           92                263
Endpoints under +0.3 ns     1,531             1,663
=========================== ================= =================

The flow's extraction reads 0.054 ns worse at the worst endpoint, as it
did at 6.993 ns, and its worst classes are the same ones in the same
order, except the trellis bank select into the head values, which reads
-0.207 ns in the flow and -0.031 ns at sign-off. The layouts below were
judged on the flow's figures and then on sign-off's.

Failing classes
---------------

Sign-off's parasitics. Derate is the share of the slack that the clock
paths' derate takes.

================================================ ========= ========= =========
Class, by real start and end                     Slack     Derate    Endpoints
================================================ ========= ========= =========
u_seq.trl_count to u_bmu.tap_sum                 -0.282    0.116     30
u_seq.trl_count to u_bmu.tap_diff                -0.227    0.116     29
u_sbuf0 B_DOUT to u_sbuf0.b_dout                 -0.188    0.166     24
u_acs.tail_im to u_acs.partial_sum               -0.165    0.125     88
u_sbuf0.b_dout to u_bmu.g_head                   -0.135    0.168     95
u_acs.partial_sum to u_acs.rival                 -0.095    0.123     26
g_wram A_DOUT to g_wram dout                     -0.088    0.111     159
u_acs.partial_carry to u_acs.tail_re             -0.083    0.125     41
u_acs.rival to u_acs.vram_din                    -0.078    0.123     28
u_sbuf1.b_dout to u_bmu.g_head                   -0.067    0.169     167
u_acs.winner to u_bmu.trl_tail                   -0.043    0.124     55
u_seq.trl_bank to u_bmu.g_head                   -0.031    0.122     37
rst_n to m_axis_tvalid                           -0.016    0.114     1
rst_n to s_axis_tready                           -0.002    0.114     1
================================================ ========= ========= =========

Every class loses 0.11 to 0.17 ns to the clock derate, more than the
worst class misses by apart from the trellis count. The sample bank's
read and its head values lose the most, because the bank's clock pin
and its pin flip-flops part at the trunk corner. In the loop, every
stage crosses between the subtrees of u_cg_select and u_cg_even, which
take their clock from the spine through wires of their own. The reset
paths to the stream handshakes miss by 2 and 16 ps over a route from the
southwest pin. The SRAMs' control inputs have positive setup in the
kit's Liberty (MEN up to +0.974 ns, WEN +0.970 ns, REN +0.646 ns at the
slow corner); their paths keep about 0.8 ns at 6.993 ns and were not
among the failing classes here.

What it decided
---------------

The first layout of the speed grade changes only the period, so that we
see how far the flow's repair at 6.410 ns goes on its own. The SRAM
clock structure of design review DR-35 and the loop buffer of DR-36
come next, since the derate is the largest share that the layout alone
can take back. No RTL change was made before a layout showed that it
was needed.
