Interface
=========

This is what a user of ``vamos_mud`` sees at its ports and registers. The
arithmetic behind the soft values is in the detection algorithm document.
A testbench can be written from these two alone.

Ports
-----

=================== ===== ====== ======= ==============================================
Port                Dir   Width  Clock   Function
=================== ===== ====== ======= ==============================================
clk                 in    1              core clock, 143 MHz (speed grade 156 MHz)
rst_n               in    1      async   core reset, active low
s_axis_tvalid       in    1      clk     sample beat valid
s_axis_tready       out   1      clk     sample beat accepted
s_axis_tdata        in    32     clk     I in 11:0, Q in 27:16, other bits ignored
s_axis_tuser        in    14     clk     pair index in 3:0, carrier and slot tag in 13:4
s_axis_tlast        in    1      clk     last beat of a burst (beat 155)
m_axis_tvalid       out   1      clk     soft beat valid
m_axis_tready       in    1      clk     soft beat accepted
m_axis_tdata        out   32     clk     four soft values, see Soft stream
m_axis_tuser        out   10     clk     the burst's carrier and slot tag
m_axis_tlast        out   1      clk     last beat of a burst
hclk                in    1              fabric clock, 100 MHz, asynchronous to clk
hresetn             in    1      async   fabric reset, active low
hsel                in    1      hclk    AHB-Lite select
haddr               in    14     hclk    byte address
htrans              in    2      hclk    transfer type
hwrite              in    1      hclk    write
hsize               in    3      hclk    transfer size, only 2 (32 bit) is accepted
hwdata              in    32     hclk    write data
hready              in    1      hclk    bus ready
hreadyout           out   1      hclk    transfer done
hresp               out   1      hclk    1 for ERROR
hrdata              out   32     hclk    read data
scan_en             in    1              scan shift enable, 0 in functional mode
test_mode           in    1              scan test mode, 0 in functional mode
scan_in             in    8              scan chain inputs
scan_out            out   8              scan chain outputs
=================== ===== ====== ======= ==============================================

The block has a parameter ``LANES`` (1 to 4) for the number of complex
multiply-accumulate lanes in the estimator. It changes area only. Every
port behaves identically, cycle for cycle, for every value.

Sample stream
-------------

A burst is 156 beats (beats 0 to 155), one sample per beat, and its last
beat carries TLAST. The intake frames bursts on TLAST alone. The first beat after a
TLAST is beat 0 of the next burst, and TUSER is taken from that beat only.

=============================== ===============================================
Case                            Outcome
=============================== ===============================================
TLAST on beat 155               burst processed
TLAST before beat 155           burst dropped and counted, next beat is beat 0
no TLAST on beat 155            burst dropped and counted, beats are discarded
                                up to and including the next TLAST
first beats after rst_n         discarded up to and including the first TLAST
=============================== ===============================================

A dropped burst produces no output and sets FRAME_ERROR. Gaps in TVALID
are allowed anywhere. TREADY is low while both sample buffers are held by
earlier bursts, and within the three clk edges after the last beat of a
dropped burst, while its buffer is freed. A buffer is held from a burst's
first beat until the end of its trellis, so at full input rate the intake
stalls for about 305 cycles after every second burst. The sustained rate
is about 310 cycles per burst pair, against the 600 that the modem needs.

The estimation of a burst starts when its sample 86 has been written. The
trellis of a burst starts only after its beat 155 has been accepted with
TLAST, its estimation has finished and the previous trellis has ended, so
a burst whose source pauses after sample 86 is still processed correctly,
only later.

Soft stream
-----------

Each processed burst gives exactly 58 beats, four 6-bit soft values per
beat, each sign-extended to a byte. Byte 0 and byte 1 are users 0 and 1 of
the beat's first symbol, bytes 2 and 3 users 0 and 1 of its second symbol.
Symbols leave in traceback order: 3 to 60 (beats 0 to 28), then 144 down
to 87 (beats 29 to 57). A positive value means symbol +1 (bit 0). TUSER
holds the burst's tag on every beat and TLAST marks beat 57. Bursts leave
in the order in which they arrived.

With TREADY high, a burst's first beat is valid exactly at the latest of
543 cycles after the cycle in which its sample 86 is accepted, 270 cycles
after that of its beat 155, and 275 cycles after the previous burst's
first beat. A burst whose 156 beats are accepted in consecutive cycles
therefore has its first beat 474 cycles (543 - 69) after its beat 155,
unless it waits for the estimator, such as the second of two bursts sent
back to back, which comes out 593 cycles after its TLAST.

The stream follows AXI4-Stream: once TVALID is high, TDATA, TUSER and
TLAST hold until the beat is accepted.

The decoder may hold TREADY low between bursts for any time. Once a
burst's first beat is produced, the traceback holds until that beat is
accepted, and then runs the burst out at one beat every two cycles, with
four cycles from the acceptance of beat 0 to beat 1 and from beat 28 to
beat 29, into a 16-beat buffer. A beat that meets 16 stored beats is still
written when the stream takes the oldest one at the same edge. If TREADY
then falls within the burst for longer than the buffer covers (32 cycles
or more), the first beat that finds all 16 entries occupied, with none
leaving at its write edge, and every later beat of that burst are dropped,
TLAST moves to the newest beat in the buffer, OVERFLOW is set and the
OVERFLOWS count rises by one. The decoder therefore always sees one TLAST
per burst. This is the base revision's behaviour, which suits a decoder
that holds TREADY low only between bursts.

Output hold in the ECO revision
-------------------------------

The ECO revision serves a decoder that may hold TREADY low at any beat.
Everything above holds for it, including the wait for a burst's first
beat, with one change: the traceback and the trellis hold while the output
buffer holds 12 or more beats, so no beat is ever dropped.

The buffer's occupancy is the number of beats stored, counted at each clk
edge. When it reads 12 or more after an edge, the traceback makes no
progress in the following cycle. The trellis first finishes the two-cycle
step that it is in, and an idle trellis does not start. Both resume in
the cycle after the occupancy reads 11 or less. The beat being formed at
the threshold still enters the buffer, so the occupancy reaches at most 14
and never 16. With TREADY high the occupancy never reaches 12, and every
port behaves exactly as in the base revision, cycle for cycle.

=================================== ============================ ============================
Case                                Base revision                ECO revision
=================================== ============================ ============================
TREADY low between bursts           traceback waits at the       same
                                    burst's first beat
TREADY low within a burst, up to    no effect on the output      no beat lost; once 12 beats
31 cycles                                                        are stored (a stall of about
                                                                 23 cycles) the hold delays
                                                                 the rest of the burst
TREADY low within a burst, 32       the rest of the burst can be traceback and trellis hold,
cycles or more                      dropped, from the first beat every beat leaves in order
                                    that finds the buffer full,  when TREADY returns
                                    TLAST on the newest stored
                                    beat, OVERFLOW set,
                                    OVERFLOWS counts
OVERFLOW and OVERFLOWS              set by a long stall          never set
BURSTS                              one per TLAST                one per TLAST
STATUS.BUSY                         high while any beat or       same, and high throughout a
                                    burst is in the block        hold
=================================== ============================ ============================

A hold stops the trellis and not the intake. The intake goes on filling
the free sample buffer, and TREADY on the sample stream falls in front of
the next burst's beat 0 once both buffers are held, as it does at full
input rate. A held trellis keeps its sample buffer and its survivor bank,
so a stall of T cycles delays every later burst by about T cycles, and the
sample stream is held back once the next burst has arrived. No burst is
lost, and the modem's two instances and the decoder keep their order.

AHB-Lite
--------

The block is an AHB-Lite slave on hclk. Only 32-bit transfers (``hsize``
2) to word-aligned addresses are accepted. Any other size, an unaligned
address or an unmapped address completes with the two-cycle ERROR
response. IDLE and BUSY transfers complete at once with OKAY.

The weight window and the registers marked ``clk`` live in the core
domain. A transfer to them is passed over a request and acknowledge bridge
and takes a variable number of wait states (5 to 13 hclk cycles at 143 MHz
and 5 to 12 at 156 MHz, the most for a weight transfer that follows
another core transfer at once, or meets the estimator's weight reads). In
the speed grade, at 156 MHz (6.410 ns), the bridge's clk side takes 12.8
to 19.2 ns instead of 14.0 to 21.0 ns, so against the asynchronous 10 ns
hclk a transfer may finish one hclk cycle earlier, and a register write
may take effect on another clk cycle. Software must not count on a fixed
number of wait states at either clock. One transfer is in progress at a
time, so a read after a write to the same address returns the written
value. While the core is in reset, or has not yet been seen out of it by
the fabric side, such a transfer completes with ERROR and has no effect. A
transfer already passed to the core when rst_n falls also completes with
ERROR, and a weight write among them may have been done (the word is then
whole). In the first two hclk cycles after hresetn rises such a transfer
waits instead, until the fabric side has sampled the core's state. The
``hclk`` registers answer with no wait state at all times.

Address map
~~~~~~~~~~~

=============== ============ ================================================
Address         Domain       Contents
=============== ============ ================================================
0x0000-0x1FFF   clk          weight window
0x2000          hclk         ID
0x2004          clk          CTRL
0x2008          clk          STATUS
0x200C          clk          FRAME_DROPS
0x2010          clk          OVERFLOWS
0x2014          clk          BURSTS
0x2018          clk          LAST_BURST
0x201C          hclk         CONFIG
0x2020                       unmapped (ERROR)
0x2024          clk          LAST_OFFSETS (revision 2; unmapped in release 1.0)
0x2028-0x3FFF                unmapped (ERROR)
=============== ============ ================================================

Weight window
~~~~~~~~~~~~~

Each of the 16 training pairs has 64 words of 64 bits. Byte address
``512 p + 8 i + 4 h`` holds half ``h`` (0 low, 1 high) of word ``i`` of
pair ``p``. Pair ``p`` is kept in weight SRAM ``p mod 4`` at word
``64 (p div 4) + i``.

============ =========================================================
Word         Contents
============ =========================================================
0 to 54      weights, four per word: ``w[c][n]`` with ``q = 10 n + c``
             in word ``q div 4``, bits ``16 (q mod 4) + 15 .. 16 (q mod 4)``
55           training word: user 0's 26 training bits in 25:0 and user 1's
             in 57:32, bit ``i`` for symbol ``61 + i``
56 to 63     not used by the block, readable and writable
============ =========================================================

The weights survive rst_n and hresetn. Their contents after power-up are
undefined. A weight write waits for a cycle in which the estimator does
not read any weight SRAM. If a pair is rewritten while a burst with that
pair is being estimated, each 32-bit half that the estimator reads is
either the old or the new value, and which one is not specified.

Registers
~~~~~~~~~

============ ========= ====== =========== ==================================================
Register     Bits      Access Reset       Function
============ ========= ====== =========== ==================================================
ID           31:0      RO     0x564D5544  identifies the block
CTRL         7:0       RW     0x10        SOFT_GAIN ``G`` of the soft values
CTRL         8         RW     0           OFFSET_MODE (revision 2): 0 release 1.0's offsets,
                                          1 offsets chosen per burst
STATUS       0         W1C    0           OVERFLOW, a burst lost beats at the output
STATUS       1         W1C    0           FRAME_ERROR, a burst was dropped at the input
STATUS       2         RO     0           BUSY, a burst is anywhere in the block
FRAME_DROPS  15:0      RC     0           bursts dropped at the input, saturating
OVERFLOWS    15:0      RC     0           bursts cut short at the output, saturating
BURSTS       15:0      RC     0           bursts sent with TLAST, wrapping
LAST_BURST   4:0       RO     0           reliability shift ``nshift`` of the newest trellis
LAST_BURST   11:8      RO     0           pair index of the newest trellis
CONFIG       2:0       RO     LANES       number of estimator lanes
LAST_OFFSETS 2:0       RO     0           right-half offset ``t`` of the newest trellis
LAST_OFFSETS 6:4       RO     4           left-half offset ``s`` of the newest trellis
LAST_OFFSETS 12:8      RO     0           right-half reliability shift of the newest trellis
LAST_OFFSETS 20:16     RO     0           left-half reliability shift of the newest trellis
LAST_OFFSETS 24        RO     0           OFFSET_MODE that the newest trellis's burst used
============ ========= ====== =========== ==================================================

CTRL.OFFSET_MODE and LAST_OFFSETS exist in revision 2 only. In release
1.0's revisions CTRL bit 8 reads 0 and ignores writes, and 0x2024 is
unmapped. A burst uses the OFFSET_MODE that is set when its estimation
starts, which is when its sample 86 has arrived and the estimator is free
(at the earliest one cycle after the previous burst's trellis has taken
its taps), and keeps it to its last soft value. A write that meets that
cycle takes effect for that burst or for the next one, and which is not
specified. LAST_OFFSETS and LAST_BURST change together, when a trellis
starts, and in revision 2 LAST_BURST's ``nshift`` is the burst's shift
from ``P`` alone, which both halves use at OFFSET_MODE 0.

Unlisted bits read 0 and ignore writes. RC means that any write clears the
register. If an event and the clear or a W1C write meet in one clk cycle,
the clear acts first and the event is then counted or set, so a counter
reads 1 and a flag stays set. A new SOFT_GAIN takes effect at a beat
boundary, and which beat of a burst in progress uses it first is not
specified.

Resets
------

Each reset clears its own domain only.

``rst_n`` is synchronized into clk for both edges. Every register of the
core domain is reset synchronously. The weight SRAMs keep their contents,
and no write to them can be cut short, because every SRAM input changes
only on a clk edge. While rst_n is low, s_axis_tready and m_axis_tvalid
are low at once, without waiting for the synchronizer. A soft burst in
progress is cut short without TLAST and the samples of every burst not
yet sent are lost. After rst_n rises, s_axis_tready rises after the third
clk edge that follows the release (the fourth if the release meets the
synchronizer's setup window), and the intake then discards beats up to the
first TLAST. CTRL, STATUS and the counters return to their reset values.

``hresetn`` clears the AHB front end and the fabric side of the bridge.
It may be asserted at any time, and it must be released on an hclk edge,
as AHB asks of its bus reset, with the same 5.0 ns budget as the other AHB
inputs. The front end takes it straight, so a transfer whose address phase
comes in the first hclk cycle after the release is performed.
A transfer in progress is abandoned, and a core action already passed to
the core finishes there. After hresetn rises the fabric side waits until
the core side has finished that action before it starts a new one, so a
new transfer is never lost or answered with stale data. ID and CONFIG
stay readable throughout.

Both resets must stay low for at least 100 ns, and clk must run for at
least 4 cycles while rst_n is low, at power-up too. This covers the
two-stage synchronizers and the bridge's four-phase handshake in both
clocks (at most 4 clk cycles, 28 ns, for the core to enter reset, and 3
hclk cycles, 30 ns, for the fabric side to see it). Neither reset length
has to cover the longest core action behind a request, because the fabric
side waits for the core's busy level after its own reset.

Test ports
----------

In functional mode scan_en and test_mode are 0. scan_out is low in the
RTL and becomes the chain outputs after scan insertion. With test_mode at
1 the rst_n synchronizer passes rst_n straight through. hresetn has no
synchronizer and drives the fabric side directly in both modes.
