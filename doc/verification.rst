Verification
============

The top-level bench ``vamos_mud_tb`` (``tb/vamos_mud_tb.sv``) drives every
port of ``vamos_mud`` at its default parameters and checks every port
against the interface document and the reference model's case files. The
port trace harness (``tests/trace/``) records every port at every rising
edge, so that a later revision or another ``LANES`` can be compared with a
recorded reference cycle for cycle.

Bench
-----

Each run is selected by ``+test=NAME``; ``+period_ns`` sets the clk period
(6.993 ns for sign-off) and ``+seed`` the seed of the seeded runs. The bench
reads the case files in ``tests/cases`` with ``$readmemh`` and reads each
file twice over different fills, so that a missing or short file fails the
run. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the number of
failures; every failure is printed with its time. A watchdog ends a run
after 2 ms of simulated time (``+watchdog_us``).

Conventions:

* clk toggles at exactly ``+period_ns`` and hclk at 10 ns, with an offset,
  so that the two are never in a fixed phase. The bench measures both
  periods at the start and stops if the simulator's precision cannot hold
  them.
* Inputs change 1 ns after a rising edge and outputs are read 200 ps
  before it, the same for RTL and gate-level runs.
* Outputs are judged only after the power-on reset has acted. While rst_n
  is low, s_axis_tready and m_axis_tvalid must be low, and s_axis_tready
  must rise within 4 clk cycles of rst_n rising.
* Every burst carries a tag of its own on s_axis_tuser beat 0, and beats 1
  to 155 carry random TUSER bits; TDATA bits 31:28 and 15:12 are random.
  A model of the intake's framing rules decides which offered bursts must
  come out, and the scoreboard compares every soft beat (data, tag, TLAST)
  with the model's expected beats, in order, and checks the AXI4-Stream
  hold rule while TREADY is low.
* The AHB master runs transfers back to back (address phase in the
  previous data phase) and checks the OKAY response and the two-cycle
  ERROR response shape on every transfer.
* The weight window is loaded in full over AHB at the start of every run
  that uses it.

============ ========================================================================= ==================
Run          Checks                                                                    Covers
============ ========================================================================= ==================
workload     24 bursts at full rate, then 6 at one burst per 600 cycles; every beat,   DR-9, DR-10, DR-11
             tag and TLAST; BUSY during traffic; the counters, LAST_BURST (pair and
             nshift) and a write-clear of BURSTS at the end. Prints
             ``FIGURE burst_pair_cycles``, the mean TLAST interval of bursts 2 to
             20, and fails above 600.
stalls       TVALID gaps with random TREADY gaps; TREADY low for 0, 40, 100 and 1000   DR-2, DR-3, DR-10,
             cycles after each TLAST; first-beat holds of 1, 2 and 7 cycles after      DR-11
             TREADY gaps of 0, 5 and 13 cycles; short TREADY stalls at beats 1, 2,
             14, 29, 56 and 57. Each burst 58 beats with one TLAST, no overflow.
overflow     TREADY stalls of 400, 300 and 1000 cycles after beats 1, 20 and 33:       DR-2, DR-11
             the beats received are a prefix of the expected ones with at least 16
             buffered beats, TLAST on the last one, OVERFLOW and OVERFLOWS set, W1C
             and write-clear; a 200-cycle stall before the last 13 beats and a
             500-cycle first-beat hold lose nothing; the bursts after are intact.
framing      TLAST on beats 155, 157, 600, 1, 100 and 87 (each dropped, counted in     DR-6, DR-18
             FRAME_DROPS, no output) between good bursts at full rate; FRAME_ERROR
             W1C and FRAME_DROPS write-clear; a source pause of 600 cycles after
             sample 86, alone and with the next burst behind it; BUSY in the pause.
             Drops after the estimation has started: TLAST on beat 120 after a
             400-cycle pause at beat 100 (the estimation has ended), the next burst
             after 400 idle cycles; no TLAST on beat 155 and 90 beats more, the
             next burst at once (its estimation starts before the dropped one's
             would have ended).
gain         SOFT_GAIN 40 against the gain-40 expectations, with input and output      DR-11, DR-17
             gaps, then 16 and 40 again between bursts. The 12 residual-power
             bursts (P at a power of two or one below it, see Case files), one at
             a time at gain 16 with LAST_BURST (pair and nshift) after each, then
             at full rate at gain 40.
ahb          Reset values, read-only registers, unlisted bits, CTRL width, W1C and     DR-12
             write-clear with real events; ERROR for unmapped addresses, every
             wrong size and every unaligned offset, with no effect; zero-wait OKAY
             for IDLE and BUSY; unselected transfers and an address phase held by
             hready low; back-to-back sequences with ERRORs inside; the weight map
             and halves; full weight read-back; a rewrite of a pair with its own
             values during its estimation, with the burst still exact.
reset_core   rst_n at input beats 1, 50 and 156 and during output; ERROR for core      DR-5, DR-6, DR-7
             transfers in reset while ID and CONFIG answer; a beat, a ready sink and
             a core write in the first cycle after rst_n; minimum-length rst_n in
             traffic; rst_n in each cycle of a weight write (old or new value, new
             after OKAY) and a full read-back; rst_n in each cycle of a register read
             and a weight read (ERROR or correct data). Bursts after each reset exact.
reset_fabric hresetn alone, minimum and long, in full-rate traffic with gain 40: the   DR-5, DR-12
             stream and the core registers are untouched; hresetn in each cycle of a
             weight write that waits out an estimation, then a write and read-back of
             the same word in the first cycle after release; hresetn in each cycle of
             a register read and of a weight read, then a first read elsewhere; full
             read-back.
reset_both   Both resets together for 100 ns at six seeded points of traffic with      DR-5
             concurrent weight reads; after each, CTRL and ID, two exact bursts and
             the counters; full read-back at the end.
burst_count  32,768 bursts at full rate; BURSTS reads exactly 0x7FFF after 32,767 and
             0x8000 after 32,768 (with ``+wrap``, 65,536 bursts and the wrap to 0).
             An extra bench of the sign-off configuration, about 150 s.
============ ========================================================================= ==================

Every run also covers DR-10 and DR-11: each soft beat is checked against
the expected beat of the burst whose tag it carries. Every run also checks
the first-beat latency of the Soft stream section exactly, for each burst
sent at full rate while TREADY has been high since the block was last
empty (all 30 bursts of the workload run).

``tb/run.sh [TEST ...]`` builds the bench with Verilator in
``build/bench/run`` (or ``$BENCH_BUILD``) and runs the given runs, or all of
them, or else every run of the design description's list, printing the
verdict, the simulated time and the wall time of each. The ten runs of
the list take about 7 s of wall time after the build.

ECO revision
~~~~~~~~~~~~

``eco/tb.patch`` turns the bench into the ECO revision's, which ``make
eco-bench`` runs on the patched RTL. Its list has twelve runs: the ten
above and stalls with seeds 2 and 3. In the ECO revision the overflow run
repeats the base's long stalls and expects every beat, with OVERFLOW and
OVERFLOWS at 0. The stalls run adds TREADY low for 100 cycles at the first
beat and at beats 1, 29, 46, 50, 56 and 57; stalls of 3 to 31 cycles at
beat 10; 800 cycles from beats 44 and 57 with five bursts queued behind;
3,000 cycles with eight bursts queued (BUSY high throughout, at most two
bursts taken in behind the held output); a sweep of stall length (20 to
41 cycles) against the next burst's offset, so that the occupancy crosses
11 to 12 and 12 to 11 on both cycles of a trellis step; and random TREADY
high on 10%, 50% and 90% of cycles. reset_core and reset_fabric each
assert their reset while the trellis is held. In every run s_axis_tready
may fall only in front of a beat 0, every beat must arrive exactly once and
in order, OVERFLOWS must read 0 and BURSTS must count every burst.

The ECO bench was seen to fail on the base RTL (stalls, overflow and
reset_fabric), on a copy with a threshold of 16 (the same three) and on a
copy whose trellis is not held (stalls). It does not tell a threshold of
14 from 12, nor a trellis that holds within its step from one that
finishes it, because neither changes what the ports show: at most one
beat was seen in flight past the threshold, so 14 still leaves room, and
a held step resumes where it stopped. Equivalence of the ECO netlist with
the patched RTL covers the implementation, not this reading of the
interface document.

Case files
----------

Besides the reference model's files (specification, section Reference
model and test channel), the bench reads files of its own from ``tests/cases``,
written by ``tests/cases/tb_power_cases.py`` from the model:

======================= ==========================================================
File                    Contents
======================= ==========================================================
tb_power_bursts.hex     12 bursts of 157 lines, as main_bursts.hex
tb_power_expect_g16.hex their 58 expected beats each, SOFT_GAIN 16
tb_power_expect_g40.hex the same for SOFT_GAIN 40
tb_last_burst.hex       LAST_BURST after each main burst, then after each of the 12
======================= ==========================================================

The residual power P of each of the 12 bursts (detection algorithm
document, section Noise power and reliability scale) is exactly 2^L (9 bursts) or 2^L - 1
(3 bursts), for L from 7 to 24, so a P that is off by one in the
direction that matters moves nshift, LAST_BURST and, above P of 128, the
soft values. Each is a test-channel burst whose P came within 3% of a power
of two, with one I and one Q sample of the estimation window moved by at
most 40 units to hit it exactly; the 2^L bursts include clipped,
near-full-scale ones and set every pair of bits 0 to 9 together in some
residual magnitude, in I and in Q. The script checks all of this.

Not covered: the saturation of FRAME_DROPS and OVERFLOWS (65535 events
each), BURSTS's wrap except in the opt-in ``+wrap`` run (about 290 s), and
an event and a clear meeting in one clk cycle. The interface document
gives only a range of AHB wait states, so the bench fixes no AHB cycle
count; the port trace compares them cycle for cycle.

Port trace
----------

``tests/trace/run.sh record|compare [LANES]`` builds the harness
``vamos_mud_trace`` with the given ``LANES`` (default 1) in
``build/trace/lanesN`` and runs a fixed, seeded stimulus of about 93 us:
a power-on reset, weights of pairs 1 and 3, bursts at full rate and with
gaps, a hold after TLAST, a first-beat hold and an overflow, early and late
TLAST, register reads and writes with W1C, write-clear and two ERRORs, a
weight write and read during an estimation, one rst_n during an input burst
and one hresetn during a weight write. The stimulus never reads CONFIG,
the one register that differs with ``LANES``.

Each line is one rising edge: ``C`` lines hold the clk-domain and test
ports at a clk edge, ``H`` lines the AHB ports at an hclk edge, each with
the edge time in ps and the values just before the edge. ``record`` writes
``tests/trace/reference.trace`` with a comment header naming the
generator and the command. ``compare`` runs the same stimulus and stops at
the first line that differs, printing both lines, with a non-zero exit.
``TRACE=path`` selects another trace file.

The reference was recorded at LANES 1 from commit 4b14485, the first RTL
that passed the bench, and the comparison runs in the landing checks. The
same stimulus at LANES 4 gives an identical trace (design review DR-4).

Mutants
-------

The release run (run 09) caught 27 of 30 mutants over all modules and 20
of 20 in control logic on the base revision, and 28 of 30 and 20 of 20 on
the ECO revision's patched RTL with its own bench. The sign-off of run 06
had caught 26 of 30 and 18 of 20. Since then the intake writes TDATA bits 31:28 as
constant zeros, so the survivor on those bits is gone, and the bench has
two new checks for two of the other survivors. We wrote each of these
mutants by hand into a copy of the RTL and saw the check fail on it. The
sign-off command's mutant check alone (``--only bench,mutants``) on the
current RTL with this bench then caught 27 of 30 over all modules and 20 of
20 in control logic, est_held in the overflow run and BURSTS bit 15 in
burst_count. Without burst_count, which a release does not count, control
logic stands at 19 of 20.

================================ ============== ==================================================
Mutant                           Caught by      With the mutant
================================ ============== ==================================================
est_held inverted (sequencer)    first-beat     8 of the 9 runs of ``tb/run.sh`` fail, all but
                                 latency, in    reset_fabric. In the workload run 23 of the 30
                                 every run      bursts come out a cycle early or late, the
                                                second one after 592 cycles instead of 593. The
                                                port trace comparison also fails, at line 8361.
BURSTS bit 15 stuck at 0         burst_count    BURSTS reads 0 after 32,768 bursts instead of
                                                0x8000. The read after 32,767 bursts passes.
================================ ============== ==================================================

The first mutant is at line 135 of ``rtl/vamos_seq.sv``. The inverted
flag toggles every cycle, so the next estimation can start a cycle earlier
or later than it should. The soft values stay the same and only move in
time. The latency check applies the rule of the interface document (Soft
stream) to every burst that came in at full rate while TREADY has been
high since the block was last empty. The workload run checks all 30 of its
bursts that way.

The second acts on the increment at line 170 of ``rtl/vamos_regs.sv``.
burst_count is an extra bench of the sign-off configuration and not in the
design's run list, because it needs 32,768 bursts at the sustained rate,
71 ms of simulated time and about 150 s of wall time. With ``+wrap`` it
goes on to 65,536 bursts and checks that BURSTS wraps to 0. That took 142
ms of simulated time and 291 s of wall time, and passed.

The other three survivors cannot be seen at the ports as far as we can
tell from the RTL. The arguments below are reasoning, not proofs. With
each mutant written into a copy of the RTL, the bench runs and both port
trace comparisons (TREADY with stalls and TREADY high) passed.

* The estimator's cancel stuck at 0 (``vamos_seq.sv``, line 135). A
  dropped burst's estimation then runs on to the end of its slot or to the
  next start. The sequencer clears its own busy flag at the drop and never
  starts a trellis on that result, and the next start restarts the slot and
  clears the done flag, so the taps, nshift and the soft stream do not
  change. The extra reads of the weight SRAMs can delay a weight access
  from AHB by one clk cycle, which stays within the wait states that the
  interface document allows. Strictly, the mutant can therefore move
  hreadyout, although no run or trace showed it.
* trl_run stuck at 1 in the bank-1 copy of the sample banks' read enable
  (``vamos_mud.sv``, line 370). Bank 1's read enable then follows the
  trellis's own, now stale, read enable whenever the last trellis used bank
  1, also while the trellis is idle. The estimator reads bank 1 only for a
  burst that follows one in bank 0, and only after that burst's trellis has
  started, so the last trellis is in bank 0 for the whole estimation. After
  a reset the first burst goes to bank 0, which is also the reset value of
  the trellis bank. The extra reads only reload bank 1's output register,
  and the next trellis or estimation in that bank reloads it again before
  using it.
* The test enable of the trellis clock gate stuck at 1 (``clock_gate.sv``,
  line 9). The trellis registers then take every clk edge, also while the
  trellis is idle with its count at 0. Such an edge repeats the first cycle
  of a trellis start. It loads the taps and the training bits, forces the
  first known selection and requests a sample that the read-enable mux
  ignores while the trellis is idle. It writes no survivor word. The real
  start then does the same with the burst's own values, so this rests on a
  trellis start not depending on what the trellis registers held before,
  which the bench shows for the states that traffic leaves but which we
  have not proved. The argument holds for the base revision only, where the
  gate's enable is the trellis's run flag. The branch-metric unit's
  step-count assertion fails at once with this mutant, so its runs and
  traces above were made with Verilator's assertions turned off, as the
  mutant check reads the RTL without them.

Revision 2
----------

``rev2/tb.patch`` turns the ECO revision's bench into revision 2's. The
twelve runs of the ECO revision are kept unchanged and run at OFFSET_MODE
0. Seven runs are added, which set OFFSET_MODE 1, compare every soft beat
with the model's beats for that setting, bit for bit, and read LAST_OFFSETS
against the model's offsets and shifts. The sign-off command takes at most
twelve runs from the design description, so the description lists seven
of the ECO runs and five new ones, and the other seven (gain, reset_both
with seeds 1 and 5, stalls with seeds 2 and 3, choice_reset_core and
choice_reset_fabric) stand in the sign-off configuration as an extra
bench. ``make rev2-bench`` runs all nineteen, and the three runs of
"Trellis start, held trellises and gains" below.

Each burst that the scoreboard waits for now carries the OFFSET_MODE that
it must have been decoded with. By default this is the setting in CTRL
when the burst's beat 86 went in, which is right whenever the burst finds
the estimator free. Runs that write CTRL during traffic give the setting
of each burst themselves. The scoreboard also counts, for each burst, the
beats that agree with each setting, so a failing burst is reported as
following the other setting or neither.

One existing check had to change. CTRL has gained bit 8, so the ahb run
now expects 0x1FF after a write of all ones and 0x15A after a write of
0xA5A5A55A. It reads LAST_OFFSETS among the reset values (0x40, which is
``s = 4`` and ``t = 0``), checks that a write leaves it unchanged and that a
byte or an unaligned read gets ERROR. 0x2024 has left the unmapped
addresses, and 0x2028 and 0x202C have joined them.

New runs
~~~~~~~~

=========================== ==================================================================
Run                         Checks
=========================== ==================================================================
workload +offsets=choice    The workload run with OFFSET_MODE 1, against the main bursts'
                            beats for that setting. Prints ``FIGURE burst_pair_cycles``, fails
                            above 600 and checks LAST_OFFSETS after the last burst.
offsets                     The single-path and single-user bursts, one at a time. Right after
                            TLAST in, LAST_OFFSETS still holds the previous trellis's value, and
                            after the burst LAST_OFFSETS and LAST_BURST hold the model's. Every
                            beat is compared bit for bit, and every soft value of a user present
                            must be non-zero with the sign of the bit sent. Then the same
                            bursts at full rate, and again at OFFSET_MODE 0.
pairs                       The DR-22 and DR-24 bursts in the same way, at full rate with 20%
                            TVALID gaps and 30% TREADY gaps, and again at OFFSET_MODE 0.
random_channels             The random channels one at a time and at full rate, then output
                            holds of 300 cycles at beats 1, 14, 29, 44 and 57 with three bursts
                            queued behind each, then TREADY high in 30% of cycles with TVALID
                            gaps. A hold stops a trellis at some step while the next burst's
                            estimation runs, and the offsets change from burst to burst.
mode_phase                  OFFSET_MODE written in each phase of a single-path burst, in both
                            directions (table below). The setting used is read from the beats
                            and from LAST_OFFSETS bit 24, for the burst in flight and the next.
choice_reset_core           rst_n with OFFSET_MODE 1, once during a burst's output and once at
                            input beat 50, with a beat offered and a CTRL read in the first
                            cycle after the release (ERROR, or OKAY with 0x10). CTRL then reads
                            0x10, LAST_OFFSETS 0x40 and LAST_BURST 0, the next bursts follow
                            OFFSET_MODE 0, and after a new write of CTRL OFFSET_MODE 1.
choice_reset_fabric         hresetn at its minimum and for 100 hclk cycles in traffic with
                            OFFSET_MODE 1, each followed by a read in the first cycle after the
                            release (CTRL reads 0x110, LAST_OFFSETS has bit 24 set). The stream
                            goes on untouched at OFFSET_MODE 1.
=========================== ==================================================================

mode_phase follows the interface document's rule. A burst uses the setting
in force when its estimation starts, a write that meets that cycle may go
either way, and the whole burst must follow one setting.

===================================== ====================== ===============
CTRL written                          Burst in flight        Next burst
===================================== ====================== ===============
from input beat 30                    new setting            new setting
from input beat 100                   old setting            new setting
50 cycles after TLAST in              old setting            new setting
300 cycles after TLAST in (trellis)   old setting            new setting
in a 100-cycle output hold            old setting            new setting
from beat 97 of the next burst, sent  old setting            new setting
back to back
from beats 72 to 100, in steps of 2   either, for all beats  new setting
===================================== ====================== ===============

In the back-to-back case the next burst's beat 86 comes in under the old
setting, but its estimation waits until the first burst's trellis takes
its taps, about 200 cycles after the first TLAST, and the write lands
before that. The next burst must therefore use the new setting, which a
bench that took the setting at beat 86 would get wrong. In the sweep the
change comes between a write from beat 82 (new setting) and one from beat
84 (old setting), since the core takes a write a few cycles before the
AHB response.

Case files
~~~~~~~~~~

``model/gen_rev2_cases.py`` writes the revision's case files from fixed
seeds, with the test channel of the model's own generator. With
``--check`` it compares the ``rev2_`` files in ``tests/cases`` with a fresh
run and fails on any difference, and on any ``rev2_`` file that it does not
write. Every change of the model's choice must be followed by a new run of
the generator, or this check fails. All expected beats are for
SOFT_GAIN 16.

=============================== ===============================================================
File                            Contents
=============================== ===============================================================
rev2_bursts.hex                 57 bursts of 157 lines, as main_bursts.hex
rev2_expect_fixed_g16.hex       their 58 expected beats each at OFFSET_MODE 0
rev2_expect_choice_g16.hex      the same at OFFSET_MODE 1
rev2_registers.hex              three lines per burst: LAST_BURST, and LAST_OFFSETS at
                                OFFSET_MODE 0 and at OFFSET_MODE 1
rev2_sent_bits.hex              one line per beat: the bits sent, bit k for byte k, and in
                                bits 7:4 the bytes whose sign the bench checks
rev2_main_expect_choice_g16.hex the main bursts' beats at OFFSET_MODE 1
rev2_main_registers.hex         three lines per main burst, as rev2_registers.hex
=============================== ===============================================================

============ ====== ==============================================================================
Bursts       Count  Channel
============ ====== ==============================================================================
0 to 19      20     a single path of amplitude 400 for both users on tap 0, 1, 2, 3 or 4, three
                    bursts at 25 dB and one without noise for each tap
20 to 31     12     the four DR-22 cases at 25 dB, two bursts each and one with the users swapped
32 to 42     11     random five-tap channels: six with taps of 50 to 400 at 20 dB, three with
                    an early profile reversed at 20 dB, two with taps of 150 to 1000 at 25 dB
43 to 48     6      the two DR-24 cases at 25 dB, two bursts each and one with the users swapped
49 to 56     8      one user present at 25 dB (DR-25): user 0 alone on each tap, user 1 alone
                    on tap 1 and on tap 3, and user 0 on tap 2 with user 1 20 dB weaker on tap 0
============ ====== ==============================================================================

Where two users share a tap they are at least 30 degrees apart. The
generator stops if the model breaks what the runs rely on. Every
single-path burst and every present user must be decided without error at
OFFSET_MODE 1 with no soft value of 0, the path must lie in a head tap of
both halves, and a single-path burst must give other beats at OFFSET_MODE
0. Every DR-22 and DR-24 burst must get the offset of its case in its
half. Without noise the estimate puts nothing on the other taps, so two
offsets score exactly the same in at least one half and the rule for ties
decides. Most random channels keep release 1.0's offsets, so the draw
keeps a quota, and 8 of the 11 move an offset.

Results
~~~~~~~

We ran all nineteen runs on the ECO revision's RTL and, with ``make
rev2-bench``, on revision 2's RTL of commit cd1cf09, both with the case
files of commit 3373cc5. The nineteen runs take about 18 s of wall time
after the build.

=================================== ================================ ==========================
Runs                                ECO revision's RTL               Revision 2's RTL
=================================== ================================ ==========================
the eleven ECO runs other than ahb  pass                             pass
ahb                                 fails: CTRL bit 8 reads 0 and    pass
                                    0x2024 answers ERROR
workload +offsets=choice            fails on the 5 bursts whose      pass
                                    offsets move and on LAST_OFFSETS
the six other new runs              fail                             pass
=================================== ================================ ==========================

Both workload runs print ``FIGURE burst_pair_cycles 309`` on revision 2,
the same as release 1.0, since the offsets change values and never
timing.

We wrote nine faults by hand into copies of revision 2's RTL and ran the
nineteen runs on each. Every fault fails at least one run.

=============================================================== ==========================================
Fault                                                           Runs that fail
=============================================================== ==========================================
ties in the right half go to the offset further from t = 0      offsets, pairs, mode_phase,
                                                                choice_reset_fabric
ties in the left half go to the offset further from s = 4       offsets, pairs, mode_phase,
                                                                choice_reset_core, choice_reset_fabric
OFFSET_MODE followed in every cycle instead of taken at the     mode_phase
start of the estimation
LAST_OFFSETS resets to 0                                        ahb, offsets, pairs, random_channels,
                                                                choice_reset_core
the right half renamed from the estimator's taps, not the bank  all nineteen
the left-out energy counted 8 times instead of 12 in the shift  offsets, pairs, random_channels,
                                                                choice_reset_core, choice_reset_fabric
the choice made whatever OFFSET_MODE says                       13 runs, the ECO runs among them
user 1 never counted as absent                                  offsets
no keep test in the right half                                  workload +offsets=choice, pairs,
                                                                random_channels
=============================================================== ==========================================

Trellis start, held trellises and gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three further runs check when LAST_OFFSETS changes, that a held trellis
keeps its own taps and offsets while the next burst's estimation ends, and
OFFSET_MODE 1 at gains other than 16. They are not in the design
description's twelve, so they are extra runs like the seven above
(``+test=offsets_timing``, ``+test=held_taps`` and ``+test=choice_gain``).
All three work at OFFSET_MODE 1 and compare every soft beat bit for bit.

=============== ======================================================================
Run             Checks
=============== ======================================================================
offsets_timing  Ten bursts one at a time, four back to back, and three behind a
                600-cycle TREADY hold from beat 1, with LAST_BURST and LAST_OFFSETS
                read in turn throughout, about one read every 12 cycles. Every read
                must show the values of one trellis and never an older trellis than
                a read before it. Each change must lie inside its trellis's window
                and not wholly inside the hold. In between, 64 bursts one at a time
                each get a single read of one register, started from 196 to 211.5
                cycles after TLAST in, in steps of half a cycle.
held_taps       Five cases of three bursts each. TREADY falls for 500 cycles at beat
                1, 10, 20, 30 or 40 of the first burst, which holds the second
                burst's trellis in its left half while the third burst's estimation
                starts and ends. The second and third bursts differ in channel,
                pair and right-half offset. The registers are read as in
                offsets_timing.
choice_gain     The 57 revision 2 bursts at full rate with 10% TVALID gaps and 20%
                TREADY gaps, at SOFT_GAIN 40 with the sign checks and then at
                SOFT_GAIN 7, then twelve bursts with the gain written between them
                (40, 7, 16, 7, 40, 16). LAST_OFFSETS is read after each pass.
=============== ======================================================================

The interface document says that LAST_BURST and LAST_OFFSETS change
together when a trellis starts. The bench bounds that cycle by the stream
ports. A trellis cannot start before its burst's estimation is done, at
slot cycle 270 counted from the burst's beat 86 (specification, section
Revision 2, Schedule), nor before the previous trellis has run its 254
cycles (specification, section Throughput). Its traceback reads the
survivor bank that the trellis fills, so the burst's first soft beat comes
at least 254 cycles after the start. For a burst alone at full rate, whose
first beat comes 474 cycles after TLAST in, this leaves cycles 201 to 220
after TLAST in, and the bench allows one cycle more on each side for the
way cycles are counted. A read may show a trellis's values only if it ends
after that trellis's window opens, and it must show them if its address
phase comes after the window closes. After 32 cycles of TREADY low early
in a burst the buffer holds 12 beats, so no trellis starts until TREADY
rises again.

A read over the bridge takes about 12 clk cycles, so reading the two
registers in turn catches a change of one without the other only if it
lasts about that long. That is always so when LAST_OFFSETS follows the
estimator instead of the trellis behind a hold, where the two events lie
hundreds of cycles apart. The swept reads tie the registers closer. We
assume that a burst alone at full rate starts its trellis a fixed number
of cycles after TLAST in, and that the bridge samples both registers the
same number of cycles after the address phase, as the RTL does. Then a
single distance from TLAST in must part every read that sees the old value
from every read that sees the new one, whichever register it reads. On
revision 2's RTL both registers were old when addressed up to 203.13
cycles after TLAST in and new from 203.59 cycles on. The run fails if the
reads of either register do not reach both sides of the change.

In held_taps the bench checks its own timing from the ports. The register
reads must show the second burst's trellis to have started before TREADY
rose. The third burst's estimation, which starts once its beat 86 is in
and the second trellis has taken its taps, must then end before TREADY
rises, with 5 cycles to spare, or the run fails as a stimulus error. On
revision 2's RTL the margin was 150 to 232 cycles, and a look inside the
RTL showed the second trellis held at counts 20, 38, 60, 80 and 100.

choice_gain reads two case files that ``model/gen_rev2_cases.py`` writes
beside the others, from the same decisions as the gain-16 beats. At gain
16 many magnitudes already saturate at 31, so 639 of the 3,306 beats
differ at gain 40 and 757 at gain 7. Gain 7 turns magnitudes of 1 and 2
into 0, which has no sign, so the sign checks run at gain 40 only.

=========================== ============================================================
File                        Contents
=========================== ============================================================
rev2_expect_choice_g40.hex  the 58 expected beats of each revision 2 burst at OFFSET_MODE
                            1 and SOFT_GAIN 40
rev2_expect_choice_g7.hex   the same at SOFT_GAIN 7
=========================== ============================================================

The nineteen runs and the three new ones pass on revision 2's RTL, built
by ``make rev2-source rev2-bench`` from the patch of commit 6321018.
offsets_timing takes 1.5 s of wall time (670 us simulated), held_taps
0.6 s (317 us) and choice_gain 1.3 s (553 us). We wrote eight faults by
hand into copies of revision 2's RTL and ran all 22 runs on each.

=============================================================== ===========================================
Fault                                                           Runs that fail
=============================================================== ===========================================
LAST_OFFSETS loaded 3 cycles after LAST_BURST                   offsets_timing (swept reads)
LAST_OFFSETS loaded 1 cycle after LAST_BURST                    offsets_timing (swept reads)
LAST_OFFSETS loaded when the estimation ends                    offsets_timing (swept reads, read order
                                                                behind the hold), held_taps (read order)
LAST_BURST and LAST_OFFSETS both loaded when the estimation     offsets_timing, held_taps (a change
ends                                                            inside the hold)
the branch-metric bank follows the estimator's taps once the    held_taps, offsets_timing, random_channels,
estimation is done                                              overflow, reset_fabric, stalls (three seeds)
the right half's offset and shift taken from the estimator at   held_taps, offsets_timing, random_channels,
count 126 instead of from the bank                              overflow, stalls (three seeds)
the same for the right half's offset alone                      held_taps, offsets_timing, random_channels
soft values scaled as at SOFT_GAIN 16 whenever OFFSET_MODE is 1 choice_gain
=============================================================== ===========================================

A change of both registers one cycle early passes the swept reads, since
they move together, and the window of a burst alone allows it. Only the
hold shows it, because the estimation then ends hundreds of cycles before
the trellis starts. The three faults of the held right half fail all five
cases of held_taps, in most of the second burst's 29 right-half beats.
random_channels catches them as well, with its holds of 300 cycles, and
at OFFSET_MODE 0 the stalls and overflow runs catch the two that also
change the right half's taps or shift. With the gain fault choice_gain
reports 1,414 failures.

Weak points
~~~~~~~~~~~

* The expected values come from the model, so a fault that the model
  shares with the RTL is not seen. Only the sign checks of single paths
  and single users are independent of it.
* LAST_OFFSETS is now tied to LAST_BURST and to the window of its
  trellis, and a change inside an output hold fails. The swept reads
  resolve half a cycle, but only for bursts alone at full rate, and they
  rest on two assumptions of ours that the interface document does not
  state: a fixed trellis start after TLAST in and equal read timing of
  both registers. Elsewhere the read order resolves about one read, 12
  cycles. The window of a burst alone is 20 cycles wide, so both
  registers moving together by a few cycles is not seen there.
* The phases of mode_phase are placed by the schedule of the interface
  document. In the back-to-back case the write ends about 70 cycles before
  the first burst's trellis takes its taps.
* A held trellis that takes the next burst's taps, offset or shift for
  its right half now fails held_taps, random_channels and offsets_timing.
  An output hold can stop a trellis only while the traceback ahead of it
  fills the buffer, and held_taps stops it at counts 20 to 100. We know
  of no stimulus that stops a trellis in its right half.
* OFFSET_MODE 1 runs at SOFT_GAIN 16, 40 and 7 with the revision 2
  bursts, but not with the residual-power bursts, with another LANES or in
  the port trace (``make rev2-trace`` compares OFFSET_MODE 0 only). At
  gate level the sign-off command's gatesim check ran the twelve runs of
  the description, the five with OFFSET_MODE 1 among them, on the
  synthesised and the final netlist from four starts each, and all passed
  (run 11). offsets_timing, held_taps and choice_gain have not run at
  gate level.
* The sign-off command does not count an extra bench at a release, so
  there its bench check runs the twelve runs of the description only. The
  other ten (the seven above and offsets_timing, held_taps and
  choice_gain) run in ``make rev2-bench`` and CI alone.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Revision 2's whole sign-off run (run 11, commit 0cf5110) measured 98.7%
of lines (889 of 901) and 98.0% of branches (435 of 444) with the twelve
runs of the description. Its mutant check caught 28 of 30 mutants over all
modules and 19 of 20 in control logic, and 27 of 30 and 18 of 20 with the
description's runs alone, which is what binds at a release (the gain run
and burst_count, extra benches, caught the others). It listed three
survivors. We wrote each into a copy of revision 2's RTL and ran the
nineteen runs and both port trace comparisons on it, and later the three
runs offsets_timing, held_taps and choice_gain; all passed with each:

* The estimator's cancel stuck at 0 and trl_run stuck at 1 in the bank-1
  copy of the sample banks' read enable: release 1.0's two survivors of
  the same logic, with the reasons given under Mutants above. The same
  trl_run fault in the bank-0 copy fails every run and both traces.
* ``cycle == POWER_SUM + 1`` stuck at 1 in the load enable of
  ``power_half`` (``vamos_est_offset.sv``): the register then loads in
  every running cycle. It is read only when a shift is loaded, in the
  cycle after cycle 256 (left half) and after cycle 257 (right half), and
  then holds the value loaded in cycle 256 or 257 with or without the
  mutant, so no test can tell them apart. This is reasoning from the RTL,
  not a proof.

In release 1.3 we tried to prove the first two survivors invisible with
the SRAM read model of the hold proof (see Revision 2's clock gates
below). Each mutant was written into a copy of revision 2's RTL, as the
sign-off command's mutant list gives it, and compared with revision 2's
RTL at the ports and at every SRAM pin from reset, with registers free
and a budget of 50 minutes. As a check of the set-up, revision 2's RTL
against itself is proved in 20 s.

=================================== ==================================================== ===========
Mutant                              Outcome                                              Tool time
=================================== ==================================================== ===========
``u_seq.est_cancel`` stuck at 0     NOT-EQUIVALENT at ``A_ADDR[0]`` of weight SRAM 0     126 s
(``vamos_seq.sv``, line 137)        (``g_wram[0].u_wram``) in frame 636
``trl_run`` stuck at 1 in the       undecided, no relation between the registers         2,193 s
bank-1 copy of ``sb_ren``           found within the budget
(``vamos_mud.sv``, line 431)
=================================== ==================================================== ===========

The first mutant is visible at the weight SRAMs' pins. The points that
differ are the estimator's running flag and its read selects, so the
estimation that revision 2 cancels runs on and reads weight SRAM 0. This
agrees with the extra reads argued under Mutants. Neither the bench nor
the port traces have shown it at a port. The second is out of the tool's
reach. Its extra reads of bank 1 begin only after a trellis has used
bank 1, which takes two bursts and lies far deeper than the frames the
tool searched, so it stays a survivor argued from the RTL. By that
argument it would also show at bank 1's read-enable pins, so a proof at
the pins could not pass.

Release 1.2: spares, pins and the metal-only ECO
------------------------------------------------

Release 1.2 changes no RTL, so the benches, traces and model checks of
the revisions stand as they are. What is new is layout, and every new
check of our own is seen to fail on a bad input made by its own make
target:

============================ ================================== ==========================================
Check                        What it compares                   Failure test
============================ ================================== ==========================================
``check-pins``               every level's final DEF and        ``test-check-pins``: one pin moved by three
                             hand-off LEF against the pin table tracks, one pair of neighbours swapped
spare checks in              groups, kinds, fixed status, ties, ``test-check-spares``: a spare moved and one
``check-floorplan``          read-bit distance, cell ceiling    left PLACED, an input on a read bit, a
                                                                bank group used up, a ceiling of 50,000
``spare-clock`` in           no clock gate above a spare        ``test-check-spares``: a known-change spare
``check-clock-tree``         flip-flop of the known change      flip-flop moved below the trellis gate
``check-eco``                base cells unchanged, spares put   ``test-check-eco``: a limit of 5
                             to use counted against 250, nets
                             rerouted, used flip-flops on their
                             branch and in a chain
``check-base-layers``        the ECO's GDS against the base's   ``test-check-base-layers``: one cell moved
                             on every layer below Metal1        by one site
``trace-netlist``,           the port trace of each final       ``test-trace-netlist``: the base's netlist
``eco-trace-netlist``        netlist against its RTL's, under   against the ECO's trace, a hold
                             stalls and with TREADY high        multiplexer held, the hold flip-flop
                                                                clocked below the trellis gate
============================ ================================== ==========================================

The netlist traces run the kit's cells in Verilator, two-state from
reset. The kit's flip-flop and latch tables raced across clock leaves
there, so the harness replaces them with plain edge-triggered modules,
and it leaves out the scan outputs (tied low in the RTL) and the first
line of each clock (sampled before the first edge).

The stall runs matter for the ECO: a spare flip-flop clocked below the
trellis clock gate would close that gate at the first hold for good
(design review DR-28), which only a stalled run on the netlist shows. The
failure test builds exactly that netlist, and the run ends at the bench's
5 ms watchdog.

Weak points of release 1.2:

* Tying a hold multiplexer's select to the pass state is not seen at the
  ports with this stimulus, even for all of bank 0 at once, so the
  netlist trace checks the hold path and not the pass path of each
  multiplexer. Equivalence with the patched RTL covers both.
* The spare logic itself is never exercised: its inputs are tied and its
  outputs open until a change uses it, and the spare flip-flops only
  shift in the scan test.
* The flow's scan shift test still uses the kit's flip-flop tables, which
  raced in the trace harness. It passes on every level, but it was not
  rerun with the plain models.

Release 1.3
-----------

Release 1.3 changes revision 2 alone, so the base and the ECO revision must
come out of the flow exactly as they were released in 1.2. ``make
check-digests`` compares the sha256 of each released level's synthesized
netlist and final DEF (the ``synth`` and ``def`` files of its sign-off
configuration) with release 1.3's table, ``tools/release_1_3_digests.txt``,
and prints one PASS or FAIL line with the digest for each file. That table
holds revision 2 as well, and its base and ECO lines equal release 1.2's
table. A missing file fails.

The table also records the thread count and tool versions of the build it
was written from, and the check compares them with the first line of each
settings stamp of the build. The ECO revision is synthesized and laid out
under the base's stamps, and revision 2 under its own. A stamp that differs
fails with a line saying that the build was made under other settings,
because another thread count or tool version can change the layout. Note
that release 1.3 was built with ``THREADS=8``, so the sign-off must run as
``make signoff THREADS=8`` to pass.

The table is generated by ``tools/digests.py write`` from run 18's clean
checkout of 4c548ec, whose design and flow are release 1.3's, and its header
names the command and marks each line as equal to release 1.2's table (from
a clean checkout of f629f52) or new. The table is written again only when a
release changes one of these levels.

``make test-check-digests`` builds scratch copies of the build folder in
``build/digests_test`` from links to the real files, replaces one file in
each, and requires the check to fail with the line below:

=================================== ==================================================
Scratch build                       Line required
=================================== ==================================================
the base's ``synth.v`` copied, with ``FAIL vamos_mud/synth.v sha256`` and the copy's
byte 100,000 changed                digest
revision 2's ``10_fill.def`` copied ``FAIL vamos_mud_rev2/10_fill.def sha256`` and the
with byte 40,000,000 changed        copy's digest
the ECO's ``e3_fill.def`` removed   ``FAIL vamos_mud_eco/e3_fill.def: missing``
the layout stamp at threads 1       ``FAIL settings ...: the build was made under
                                    other settings``
=================================== ==================================================

Revision 2's clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench, its cases, the bench patches and the port traces with
their references are locked with the limits, so release 1.3 adds no
stimulus. What it adds are proofs and checks around the same bench.

The gating step (``rev2/rtl_gating.patch``) is proved equal to release
1.2's revision 2 RTL by ``make rev2-gating-proof``. The equivalence tool
compares the synthesized netlist of the new RTL with the reference of the
old one register by register (mode strict, registers paired), takes each
library clock gate as the enable of its flip-flops and leaves the resets
free. It pairs 5,714 registers, takes 1 gate of the old design and 20 of
the new one as enables and compares 79 outputs and the 2,308 pins of the
eight SRAMs. The pass is given with scan_en held at 0, the control rule
off, the SRAMs compared at their pins, and a register allowed to hold the
complement of its partner, because the kit has no set flip-flop and
synthesis keeps seven registers of the AHB front end inverted. Twelve
register bits that nothing reads in either design (two bits of the trellis
training word, bit 3 of three soft-output tags and seven low bits of the
offset choice's power sum) have no partner on either side.

``make test-rev2-gating-proof`` opens the tap ring's gate also in the
clear cycles (``ring_turn || ring_clear``) in a copy of the new RTL. The
tool then ends without an answer (exit 2) rather than with a difference,
since the changed enables leave registers that do not pair one to one, but
it reports the ring's 660 registers among the points that differ and
names the ring's gate as a suspect. The test requires exactly that: no
proof, the ring's registers among the differences and the gate among the
suspects. It is weaker than a proof of a difference. Small units
(``vamos_est``, ``vamos_ahb``) alone do give a difference (exit 1).

The holds (``rev2/rtl_hold.patch``) are not proved. ``make
rev2-hold-proof`` compares the gating step's RTL with the final RTL at the
outputs and at every SRAM pin from reset, with registers free. The
equivalence tool takes each SRAM macro as a box whose pins are compared
in every cycle and whose outputs are free in every cycle. A real macro
holds its output from one read to the next, and the weight SRAMs' pin
flip-flops now rely on that, since they load only in the cycle after a
read. The trellis's head registers likewise rely on the sample banks'
pins holding through a step. There have been four attempts:

=============================== ==================================================
Attempt                         End
=============================== ==================================================
SRAMs as boxes                  NOT-EQUIVALENT at an ``hrdata`` bit in frame 42
                                (``hrdata[13]`` in a development run,
                                ``hrdata[0]`` in run 18)
SRAMs as boxes, without the     NOT-EQUIVALENT at ``u_vram0.u_macro.A_DIN[51]``
weight SRAMs' change            in frame 1456
SRAMs as boxes, datapath gate   undecided after 2,926 s, no relation found
alone                           between the registers
SRAM read model                 NOT-EQUIVALENT at
                                ``u_vram0.u_macro.u_cell.A_DIN[41]`` in frame
                                1844, after 294 s (5 min 21 s in all)
=============================== ==================================================

The fourth attempt reads every SRAM through a model that only the proofs
use (synthesis, layout and sign-off never see it). As in the kit's
simulation model, the macro's read data is a register that loads at a
clock edge with MEN and REN high, a write with REN included, and holds
in every other cycle. The word it loads is a free value that both
designs share, and the macro's pins are still compared in every cycle.
This is sound for the claim. While an SRAM's pins are equal in both
designs, both memories have taken the same writes, so every read returns
the same word in both, which is one choice of the shared value. The first
cycle in which the real designs differ at an output or an SRAM pin is
therefore also a difference with the model.

With the model the difference at ``hrdata`` is gone. The proof now ends
at a data input of the first survivor bank in a cycle in which neither
design enables that bank (the trellis and the soft output both leave it
idle), and the trace shows the data pin at 1 in the gating step and at 0
in the final RTL. The tool names ``u_cg_even`` as a suspect. So the pins
really differ while the bank is idle, which no memory model can hide,
and a proof of the holds would have to compare SRAM accesses (address
with the enable, data and mask only in write cycles) rather than pins.
The item stays in ``signoff/pending``, and a simulation names the
registers that differ (below).

``make test-rev2-hold-proof`` opens the gate of weight SRAM 0's pin
flip-flops in the read cycle instead of the cycle after, in a copy of the
final RTL, so that the flip-flops take the word of the read before. The
proof must end NOT-EQUIVALENT with its first difference at an output,
since the good candidate already differs at a survivor bank's pin. It
ends at ``hrdata[0]`` in frame 39, after 1 min 34 s.

The same model serves the speed grade. ``make speed-proof`` proves the
speed grade's RTL against revision 2's register by register, and where
the registers do not pair, at the outputs and SRAM pins from reset with
the model. With no speed patch yet it passes register by register, with
5,744 registers paired (twelve unread bits on each side without a
partner, seven stored as the complement), in 2 min 18 s. ``make
test-speed-proof`` inverts bit 0 of the sample banks' read address. The
paired proof ends without an answer (exit 2), and the proof from reset
ends NOT-EQUIVALENT at ``u_sbuf0.u_macro.u_cell.B_ADDR[0]`` in frame 546,
after 5 min 49 s in all.

``make rev2-hold-diff`` stands in for the hold proof. It simulates the
bench's workload, stalls and AHB runs on the gating step's RTL and on the
final RTL, records at every clk cycle the registers below the hold gates
(121 registers, 2,337 bits, matched to the hold rows of the power group
table), each SRAM's enable, write, read and address pins with its data
and mask in write cycles, and the output ports, and compares them. The
ports and every SRAM access are equal in every cycle of all three runs,
so the SRAMs hold the same data and return the same words. Six of the
fourteen held groups differ in some cycles:

====================== ================= ========================= =========================
Group (gate)           Workload cycles   Stalls cycles             When
====================== ================= ========================= =========================
est_power_pipeline     39,555 from 1     72,317 from 1             estimator idle
(u_est.u_cg_datapath)
offset_energy          3,762 from 36,174 42,082 from 36,215        estimator idle
(u_est.u_cg_datapath)
acs_partial            90 from 36,176    649 from 36,217           even counts, and 94 in
(u_cg_even)                                                        stalled trellis cycles
acs_rival              90 from 36,177    555 from 36,218           odd counts
(u_cg_select)
bmu_head               30 from 36,177    185 from 36,218           odd counts
(u_cg_select)
bmu_tail               52 from 36,302    431 from 36,343           even counts, and 94 in
(u_cg_even)                                                        stalled trellis cycles
====================== ================= ========================= =========================

The weight SRAMs' pins, the lanes, the slot count and the offset choice's
datapath never differ. The difference from cycle 1 is Verilator's zero
start: the gating step loads at the first edge and the final RTL holds
until its gate first opens. ``make test-rev2-hold-diff`` requires the
comparison to fail with ``u_cg_even``'s enable inverted (the survivor
bank's write data differ from cycle 36,183) and with a weight gate on
another SRAM's load flag, and to refuse a record cut short and a group
table without the rival registers. The check samples the SRAM pins at the
falling clock edge, which holds because every driver of those pins changes
just after a rising edge. It is a simulation of three runs, not a proof.

Revision 2's port traces are compared on its RTL (``make rev2-trace``)
and on its final netlist (``make rev2-trace-netlist``): with TREADY high
against the reference and under stalls against the ECO revision's trace.
With the enable multiplexers gone, a gate that stays open changes what
its registers hold, so ``make test-rev2-trace-netlist`` ties the tap
ring's gate enable high in a copy of the final netlist and requires a
TRACE MISMATCH. The bench's twelve runs of the description and the ten
extra runs pass on the RTL, and the sign-off command runs the bench on the
synthesized and final netlists.

The clock tree check of revision 2 also holds the reserve's 90 spare
flip-flops on ungated leaves (spare-reserve), and ``make
test-rev2-reserve-clock`` moves one below the trellis gate in a copy of
the final database and requires that line to fail. ``tools/xcheck.sh``
runs on revision 2's RTL with its SRAM wrappers, whose pin flip-flops now
take a clock of their own.

``tests/power`` counts each gate's open cycles on the workload beside its
group's load cycles in release 1.2, and ``tests/power/record.sh`` makes
the power record from a sign-off folder. Its failure tests cover a signal
that does not exist, a wrong gate for a group, a flip-flop in no group,
counts given twice, a missing sign-off folder and RTL that differs from
the sign-off's digests.

Release 1.4: the speed grade
----------------------------

The speed grade has revision 2's RTL, so its bench, coverage and mutants
are revision 2's, run at its own period. Its design description gives
clk at 6.410 ns, and the sign-off command runs the twelve runs of the
description at that period on the RTL, on the synthesized netlist and on
the final netlist (run 21: bench 16 of 16 and gatesim 24 of 24 items
passed). ``make speed-bench`` runs the description's runs and the ten
extra runs on the RTL at 6.410 ns; all pass, with 309 cycles a burst
pair. Coverage is 98.66% of lines and 97.77% of branches, and the mutant
check caught 27 of 30 and 20 of 20, as for revision 2.

The trace harness keeps its 6.993 ns clock, since the bridge's handshake
to the 10 ns hclk takes another number of clk cycles at 6.410 ns and the
reference traces were recorded at 6.993 ns. ``make speed-trace`` and
``make speed-trace-netlist`` compare the speed grade's RTL and final
netlist with TREADY high against the reference and under stalls against
the ECO revision's trace, and all four match. ``make
test-speed-trace-netlist`` holds the tap ring's gate open in a copy of
the final netlist and requires a TRACE MISMATCH (it appears at line
7,914). The equivalence tool proves the final netlist equal to the
speed grade's RTL (``make speed-equivalence-final``), and ``make
speed-proof`` proves that RTL equal to revision 2's (section Release
1.3 above).

``make speed-check-clock-schedule`` holds the clock rules of the
specification's Speed grade section on the final layout: the mean
register arrival (2.240 ns against 2.298 ns), the earliest SRAM clock pin
within 0.6 ns of the latest sink (0.422 ns), each SRAM's clock pins and
pin flip-flops on its own branch, the loop's gates on the loop buffer,
and no gate below another. ``make test-speed-clock-schedule`` shows it
failing on a mean limit of 1.5 ns and on a copy of the database with
u_sbuf0's B_CLK moved to the other bank's branch, u_cg_survivor0 moved
to the other survivor bank's branch and u_cg_even put below u_cg_select.
``make test-speed-reserve-clock`` moves a reserve flip-flop below
u_cg_trellis and requires the clock tree check's spare-reserve line to
fail.

Release 1.4 also tried the two older revision 2 survivors as proofs with
the SRAM read model (section Coverage and mutants). The estimator's
cancel stuck at 0 differs from revision 2 at weight SRAM 0's address pin
in frame 636: the cancelled estimation goes on reading the weight SRAM.
No run of the bench or trace shows it at the ports, so it is a gap of
the locked bench at an SRAM pin. trl_run stuck at 1 in bank 1's read
enable ended undecided after 2,193 s.

Release 1.5: the compact level
------------------------------

The compact level has the speed grade's RTL byte for byte, and its
synthesized netlist equals the speed grade's (``compact-synth-same`` in
``make signoff``), so its bench, coverage and mutants are the speed
grade's, run by the sign-off command at 6.410 ns on its own RTL copy and
on its synthesized and final netlists. No proof of its RTL beyond the
speed grade's is needed; the equivalence tool proves its final netlist
equal to that RTL (``make compact-equivalence-final``).

``make compact-trace-netlist`` compares the level's final netlist at the
harness's 6.993 ns with TREADY high against the reference (21,973 lines
equal) and under stalls against the ECO revision's trace (22,702 lines
equal). ``make test-compact-trace-netlist`` holds the tap ring's gate
open in a copy of the final netlist and requires a TRACE MISMATCH, which
appears at line 7,914 as for the speed grade. ``make compact-scan``
shifts every chain of the final netlist (8 chains, 5,737 flip-flops with
the reserve's 51, 1,629 shift cycles, every gate open in shift).

The level's own checks and the tests that show each failing:

============================== ================================= ==========================================
Check                          What it holds                     Failure test
============================== ================================= ==========================================
compact-check-floorplan        the level's outline (1979.52 x    test-compact-check-floorplan: the speed
                               1224.72 um core), utilization     grade's core and die fail frozen_core and
                               0.66 within -0.02 and +0.10,      frozen_die
                               pins on their edges, spares
compact-check-clock-tree       insertion and skew, the           test-compact-reserve-clock: a reserve
                               reserve's flip-flops on ungated   flip-flop below u_cg_trellis fails
                               leaves, and no trunk, branch or   spare-reserve; test-compact-clock-places:
                               lead cell inside a macro or its   the column's trunk buffer moved into
                               keep-out (clock places)           u_wram1's keep-out fails clock-places
compact-check-clock-schedule   mean arrival, SRAM floor, SRAM    test-compact-clock-schedule: the speed
                               branches, loop buffer, no gate    grade's mutations and a mean limit of
                               below another                     1.5 ns
check-pins-compact             final DEF and abstract against    (the pin check's own test, test-check-pins)
                               the level's pin table
compact-pins-table             the committed table against its   test-compact-pins-table: a table written
                               generator's output                from release 1.0's with htrans[0] two
                                                                 tracks east differs (run here after the
                                                                 release run, which did not run it)
============================== ================================= ==========================================

Release 1.6: 31-cycle stalls of the soft stream
-----------------------------------------------

The interface document promises that a TREADY stall of up to 31 cycles
within a burst has no effect on the base revision's output. A stall of
exactly 31 cycles that began with a beat stored dropped the rest of the
burst until the output buffer's mend of release 1.6, and neither the
bench nor the port trace failed on it. ``make stall`` (``tests/stall``)
runs it directly on the base RTL at LANES 1. One burst alone in the block
first runs with TREADY high, and its 58 beats are checked against the
model's expected values. It then runs 114 more times, each after a fresh
core reset, with TREADY low for exactly 31 cycles after the acceptance of
beat ``k`` (``k`` = 0 to 56), starting one cycle after that acceptance
(phase A) or at once (phase B). A case passes when every beat leaves in
order with the reference's data and tag, TLAST is on beat 57 alone, no
beat changes while it is held, and STATUS.OVERFLOW and OVERFLOWS read 0
afterwards. All 114 cases pass.

``make test-stall`` puts the unmended write and overflow lines back into a
copy of the soft-value unit and requires the test to fail. It fails in 23
of 114 cases, all in phase A, at ``k`` = 1 to 11 and 29 to 40, each burst
cut at beat ``k + 16`` with OVERFLOW set. Both targets run in the landing
checks and among the sign-off run's own checks on the base. The mend
leaves both port traces of the base RTL equal to their references, and
the ECO revision's and revision 2's RTL, whose hold keeps the buffer
below 16 beats, equal to theirs with TREADY high and under stalls.
