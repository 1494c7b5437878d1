Units
=====

The block is one clock domain for the signal path (clk) and a small AHB
front end on hclk. A burst passes through intake, estimation, trellis and
traceback, each on its own resources, so neighbouring bursts overlap. This
document gives each unit's job and the signals between units, which the
top level (``rtl/vamos_mud.sv``) wires.

Units
-----

=========== =============== ========== ==================================================
Instance    Module          Clock      Job
=========== =============== ========== ==================================================
u_intake    vamos_intake    clk        frames bursts, writes samples to port A of a bank
u_est       vamos_est       clk        LANES complex MAC lanes, taps and noise shift
u_seq       vamos_seq       clk        bank ownership, burst order, trellis step counter
u_bmu       vamos_bmu       gated clk  head and tail tables, residuals, branch metrics
u_acs       vamos_acs       gated clk  path metrics, compare and select, survivor words
u_soft      vamos_soft      clk        traceback, soft values, 16-beat buffer, stream
u_regs      vamos_regs      clk        register file, core side of the AHB bridge
u_ahb       vamos_ahb       hclk       AHB-Lite front end, fabric side of the bridge
=========== =============== ========== ==================================================

Wrappers: ``sram_dp_256x32`` (u_sbuf0, u_sbuf1), ``sram_sp_256x64``
(g_wram[0..3].u_wram, u_vram0, u_vram1), ``clock_gate`` (u_cg_trellis),
``sync_2ff`` and ``reset_sync`` (u_rst_core).

Conventions
-----------

* Every clk register is reset synchronously from ``core_rst_n`` (the
  output of u_rst_core, which synchronizes both edges of rst_n), or has
  no reset. No register that drives an SRAM input has an asynchronous
  reset, so every SRAM input changes only on a clk edge. Enables may have
  the synchronous reset, addresses and data have none. hclk registers use hresetn straight,
  which is asserted at any time and released on an hclk edge.
* A pulse is high for exactly one clk cycle.
* SRAM read timing: a unit loads its read enable and address registers
  at edge ``t``, the macro reads at edge ``t+1``, and the wrapper's pin
  flip-flops hold the word after edge ``t+2``. The wrapper's ``capture``
  input stops both the macro read and the pin flip-flops: at an edge where
  it is low the macro is not enabled for reading and keeps its output, and
  the pin flip-flops hold. A consumer that freezes its own registers with
  the same signal therefore freezes every word in flight.
* Writes: the macro writes at the edge after the unit loads its
  enable, address and data registers.

Intake
------

``in_start`` pulses when beat 0 of a burst is accepted, with ``in_bank``,
``in_pair`` and ``in_tag`` (from TUSER). ``in_s86`` pulses once sample 86
is in the SRAM, so that a read issued from the next cycle on returns it.
``in_done`` pulses when beat 155 was accepted with TLAST and is written.
``in_drop`` pulses when the burst is dropped (early TLAST, or no TLAST on
beat 155). ``in_bank``, ``in_pair`` and ``in_tag`` hold their values from
``in_start`` until the next ``in_start``. ``in_s86`` and ``in_done`` are
high in the cycle whose closing edge writes the sample, so a read loaded
in response returns it. A drop or done always follows its start, and the
next ``in_start`` comes at least one cycle later (TREADY is low for one
cycle after a one-beat burst).

The intake writes the bank ``in_bank``. It takes the banks in turn, and
after a drop it reuses the same bank. It accepts beat 0 only while
``bank_free`` of that bank is high. Beats 1 to 155 are never stalled by the
core. ``sa_wen``, ``sa_addr`` and ``sa_din`` are registers without reset,
``sa_din`` is TDATA as received.

Estimator
---------

``est_start`` (pulse, with ``est_bank`` and ``est_pair`` held) starts an
estimation. The estimator first reads the pair's training word, then runs
the 220 multiply-accumulates in LANES lanes, rounds the taps, forms the
noise power over the 22 observations and derives ``nshift``. ``est_done``
rises exactly 272 cycles after ``est_start``, whatever LANES is, and stays
high, with ``est_taps`` and ``est_nshift`` stable, until ``est_release``
(pulse). ``est_cancel`` (pulse) abandons an estimation at any point and
drops ``est_done``. ``est_bank`` must stay valid for the whole estimation,
because it routes the sample port, and ``est_start`` never comes before
the previous ``est_release``.

The estimator reads one weight word every four cycles whatever LANES is,
so an AHB weight access sees the same free cycles, and the same wait, in
every build. More lanes therefore finish the multiply-accumulates sooner
but change no port's timing. ``est_known`` carries the training bits that start
and seed the two halves: bits 3:0 are user 0's training bits 3 to 0
(symbols 64 to 61), bits 7:4 its bits 25 to 22 (symbols 86 to 83), and
bits 15:8 the same for user 1. Tap ``c`` (``c = 5u + k``) is
``est_taps[24c+11:24c]`` (I) and ``est_taps[24c+23:24c+12]`` (Q).

The estimator owns every input of the four weight SRAMs. A weight access
from u_regs (``wacc_req`` level, with ``wacc_write``, ``wacc_addr`` =
``{pair[3:0], word[5:0], half}``, ``wacc_wdata``) is done in a cycle in which
the estimator does not read any weight SRAM, and ``wacc_ack`` pulses once it is
complete, with ``wacc_rdata`` valid for a read. The request stays high
until the ack, and falls in the cycle after it.

Sequencer
---------

u_seq keeps the state of both sample banks and both survivor banks and
orders the bursts. It starts the estimation of the oldest burst whose
sample 86 has arrived when the estimator is free. It starts the trellis of
a burst when the burst is complete (``in_done``), its ``est_done`` is high,
the previous trellis has ended and the survivor bank to be written has
been traced back. On a drop it cancels the burst's estimation (if started)
and frees the bank. ``bank_free`` of a bank rises when its trellis has
ended. ``trl_run`` is high for the whole trellis of a burst (both halves),
``trl_bank`` names its sample bank and ``vram_wbank`` the survivor bank it
writes. ``tb_start`` (pulse) starts the traceback of survivor bank
``vram_rbank`` with ``tb_tag``, and ``tb_done`` (pulse, from u_soft) frees
that bank.

The step counter runs the trellis in two-cycle steps. It advances only
while ``step_enable`` is high, and ``step_boundary`` is high in the second
cycle of a step, when a hold may take effect.

Trellis
-------

u_bmu and u_acs run below ``u_cg_trellis``, whose enable is
``trellis_enable`` (forced on during the core reset, so that the gated
registers reset). u_bmu loads the taps and ``nshift`` at the start of the
trellis. It keeps the tap sums and differences rather than the tables
themselves, and forms from them the sixteen ``d`` values of the next step
and the four candidate tails, which it registers. The squares lie inside
the loop, so they sit in u_acs, in sixteen ``vamos_branch`` instances (the
subtract, both squares and the path-metric add, in carry-save form). A
trellis takes 254 enabled cycles: the left half's steps in cycles 4 to 125,
the taps swapped at 126 and the right half's steps in 130 to 251. It fetches the samples of the next step a step ahead through its own
read registers (``sb_ren``, ``sb_addr``) and the bank's pin flip-flops.
u_acs writes one survivor word per step to bank ``vram_wbank``, at the
addresses of the detection algorithm document.

The loop (tail mux, residual, squares, path-metric add, compare and select)
has exactly two register stages and one step takes exactly two cycles.

Soft output
-----------

u_soft traces back bank ``vram_rbank`` after ``tb_start``, one word per
cycle, and writes two soft beats per four words into the 16-beat output
buffer. The three enables that a hold acts on are assigned next to the
buffer's occupancy register:

================= ===============================================================
Signal            Base revision
================= ===============================================================
trellis_enable    ``trl_run`` (the trellis clock gate)
step_enable       ``trl_run`` (the step counter)
traceback_enable  traceback running and not waiting for the burst's first beat
================= ===============================================================

At most 4 beats are in flight between ``traceback_enable`` and the buffer
write. ``ev_overflow`` pulses for each burst that loses beats and
``ev_burst_sent`` when a beat with TLAST is accepted.

Registers and bridge
--------------------

u_ahb decodes AHB-Lite in hclk, answers ID and CONFIG itself and passes
every other access over the bridge: ``br_req`` rises with the bundle
``br_write``, ``br_addr`` (``haddr[13:2]``) and ``br_wdata`` stable, u_regs
answers with ``br_ack`` high and ``br_rdata``, ``br_error`` stable, the
fabric side drops ``br_req``, and u_regs drops ``br_ack``. Each side
synchronizes the other's level with ``sync_2ff``. ``br_error`` marks an
unmapped core address, which u_ahb answers with the ERROR response. ``br_busy`` is high from
the core's sight of a request until it drops the ack, and ``br_alive`` is
high while the core is out of reset. The bundle and the returned data have
no reset.
