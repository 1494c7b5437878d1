Detection algorithm
===================

This is the arithmetic of the block, bit for bit. The reference model in
``model/`` implements it in integers, and the RTL must give exactly the same
soft values. Every division below is a right shift of a two's complement
value (floor), and ``sat_n(x)`` clips ``x`` to the signed ``n``-bit range
``[-2^(n-1), 2^(n-1)-1]``.

Burst and symbols
-----------------

A burst holds 156 samples ``r[0]`` to ``r[155]``, one per symbol. Each
sample is complex with 12-bit signed I and Q. Each user ``u`` (0 or 1)
sends symbols ``a_u[m]`` of value +1 or -1. We write a symbol by its bit
``b = (1 - a) / 2``, so bit 0 is +1 and bit 1 is -1.

========== ============= ==========================================
Symbols    Contents      Use in the block
========== ============= ==========================================
0 to 2     tail          known (+1), end of the left half
3 to 60    data          left half, sent as soft values
61 to 86   training      known from the pair's training word
87 to 144  data          right half, sent as soft values
145 to 147 tail          known (+1), end of the right half
148 to 155 guard         not used
========== ============= ==========================================

The received signal is modelled as

    r[n] = sum over u and k = 0..4 of  h_u[k] * a_u[n-k]  + noise

so sample ``n`` depends on symbols ``n-4`` to ``n``. At release 1.0's
offsets samples 0 to 3 are never read.

The two users' training sequences are stored with the pair's weights. Bit
``i`` of user ``u``'s training field is the bit of symbol ``61 + i``.

Channel estimation
------------------

The estimate uses the 22 samples ``r[65]`` to ``r[86]``, because each of
them depends on training symbols only. Software computes the least-squares
matrix ``W = (S^T S)^-1 S^T`` of the pair, where row ``n`` of ``S`` (n = 0
to 21) holds ``a_0[65+n-k]`` for k = 0..4 followed by ``a_1[65+n-k]`` for
k = 0..4. Column ``c = 5u + k`` of ``S`` belongs to tap ``h_u[k]``. The
weights are loaded as 16-bit signed integers ``w[c][n] = round(W[c][n] *
2^15)``, saturated to 16 bits.

Each tap is accumulated exactly and then rounded to 12 bits, separately
for I and Q:

    acc[c]  = sum over n = 0..21 of  w[c][n] * r[65+n]
    h[c]    = sat_12((acc[c] + 2^14) >> 15)

The order of the additions is free, since the sum is exact. ``h_u[k]`` is
``h[5u + k]``.

Noise power and reliability scale
---------------------------------

With the rounded taps the block forms the residual of every observation,
exactly, and sums its power:

    e[n]  = r[65+n] - sum over u, k of h_u[k] * a_u[65+n-k]
    P     = sum over n = 0..21 of  (Re e[n])^2 + (Im e[n])^2

``L`` is the index of the highest set bit of ``P`` (``L = 0`` for ``P`` of 0
or 1). The reliability shift of the burst is

    nshift = L - 6  if L > 6, else 0

A metric difference ``D`` becomes the 7-bit reliability
``rel(D) = min(127, D >> nshift)``. With ``P`` close to 12 times the noise
power per sample, this makes ``rel`` between five and eleven times the
max-log log-likelihood ratio (about eight on average), in steps of a factor
of two, and it puts bursts of different level and noise on one scale.

The two halves
--------------

The trellis runs outward from the midamble in two halves of 61 steps,
first the left half, then the right. In step ``j`` (0 to 60) a half decides
the symbol pair ``x_j = (a_0, a_1)`` at one symbol index, using one sample.
The taps are renamed per half so that ``t_u[0]`` always multiplies the new
symbol and ``t_u[1]`` the previous one.

========== ============== ============ =========================== ==================
Half       Symbol of x(j) Sample       Taps t_u[0..4]              Start state
========== ============== ============ =========================== ==================
Left       60 - j         r[64 - j]    h_u[4], h_u[3] .. h_u[0]    symbols 61
Right      87 + j         r[87 + j]    h_u[0], h_u[1] .. h_u[4]    symbols 86
========== ============== ============ =========================== ==================

Before step 0 the three older decisions of every survivor are the known
training symbols: symbols 62, 63 and 64 (left) or 85, 84 and 83 (right),
nearest first.

Tables
------

A state ``s`` (0 to 3) is the pair of last decisions, ``s = b_0 + 2 b_1``.
For each half the block builds three tables from its taps. ``A(b)`` is +1
for bit 0 and -1 for bit 1.

Head table, 16 complex entries, one per branch from state ``p`` to state
``s``:

    H[p][s] = sum over u of  t_u[0] * A(bit u of s) + t_u[1] * A(bit u of p)

Tail tables, two of 8 complex entries, one per user. Bit ``i`` of the
index ``q`` is the survivor's decision ``i + 2`` steps back (bit 0 the
nearest):

    T_u[q] = sum over i = 0..2 of  t_u[i+2] * A(bit i of q)

Heads and tails are exact (15 and 14 bits).

Step
----

Each state ``p`` has a path metric ``M[p]`` and a survivor with tail
indices ``q_0[p]`` and ``q_1[p]``. One step with sample ``r`` does the
following.

1. For each branch, ``d[p][s] = sat_12(r - H[p][s])`` in I and Q.
2. For each state ``p``, ``c[p] = sat_12(T_0[q_0[p]] + T_1[q_1[p]])`` in I
   and Q.
3. For each branch, ``e = d[p][s] - c[p]`` (13 bits, exact) and the branch
   metric ``B[p][s] = (Re e)^2 + (Im e)^2`` (25 bits).
4. For each new state ``s``, the candidates ``K[p] = M[p] + B[p][s]``.
   The winner ``w`` is the ``p`` with the smallest ``K[p]``; among equal
   values the lowest ``p`` wins.
5. For each user ``u``, ``D_u = K[p'] - K[w]`` minimised over the two
   candidates ``p'`` whose bit ``u`` differs from that of ``w``.
6. New state values: ``M[s] = K[w]``, and for each user
   ``q_u[s] = ((q_u[w] << 1) | (bit u of w)) & 7``.
7. The survivor word entry for state ``s`` holds ``w``, ``rel(D_0)`` and
   ``rel(D_1)``.

Every update in 6 uses the values from before the step. Before step 0,
``M`` is 0 for the start state and 2^24 for the other three, and every
``q_u`` holds the known training symbols.

The RTL keeps ``M`` modulo 2^27 and compares by the sign of the 27-bit
difference. The spread of the four metrics never exceeds 2^25 (the
largest branch metric is 2 x 4095^2), so this gives the same winner and
the same ``D`` as exact integers.

Survivor word
-------------

One 64-bit word per step. The entry of state ``s`` is bits
``16s + 15 .. 16s``:

====== ========================
Bits   Field
====== ========================
1:0    predecessor ``w``
8:2    ``rel(D_0)``, user 0
15:9   ``rel(D_1)``, user 1
====== ========================

Step ``j`` of the left half is stored at address ``j`` and step ``j`` of
the right half at address ``64 + j``. Entries of step 0 describe the known
start state and are never read.

Traceback and soft values
-------------------------

Each half is traced back from its known end: the tail symbol (bit 0 for
both users) is state 0 after step 60. The traceback keeps an excess
``E[s]`` (7 bits, 0 to 127) for each state, the smallest extra metric of
any path through that state, in reliability units.

Start: ``E = (0, 127, 127, 127)`` and the decided state ``z = 0``.

For ``j`` from 60 down to 1, read word ``j`` and:

1. For every state ``s`` with entry ``(w, R_0, R_1)`` and every state
   ``p``, the cost of leaving ``s`` towards ``p`` is 0 if ``p = w``,
   ``R_0`` if ``p = w ^ 1``, ``R_1`` if ``p = w ^ 2`` and
   ``max(R_0, R_1)`` if ``p = w ^ 3``.
2. ``E'[p] = min over s of  min(127, E[s] + cost)``.
3. The decided previous state is ``z' = w`` of entry ``z``. It always has
   ``E'[z'] = 0``.
4. For each user ``u``, the magnitude is ``L_u = min E'[p]`` over the two
   states ``p`` whose bit ``u`` differs from bit ``u`` of ``z'``.
5. ``E = E'``, ``z = z'``.

Steps 60 and 59 yield tail symbols, which are not sent. Steps 58 down to 1
yield the 58 data symbols of the half, in the order of the traceback: the
left half gives symbols 3, 4, .. 60 and the right half symbols 144, 143,
.. 87.

The soft value of user ``u`` is

    v = min(31, (L_u * G) >> 4)
    soft = +v if bit u of z' is 0, else -v

where ``G`` is the 8-bit soft gain register (16 at reset). The soft value
is a 6-bit two's complement number from -31 to +31, positive for symbol
+1.

The costs in step 1 are lower bounds of the true metric differences, since
a word keeps only the smallest difference per user. The excess can
therefore come out lower than the exact max-log value of the four-state
trellis, never higher. Against max-log over all symbol sequences a value
can come out higher, since each state keeps a single survivor. When
the two candidates of a user's opposite bit have equal metrics (one user
absent), it is exact.

Packing
-------

A half gives 58 symbols, two per beat, so a burst is 29 + 29 = 58 beats.
Each soft value fills one byte, sign-extended from 6 to 8 bits.

====== ===================================
Bits   Content
====== ===================================
7:0    user 0, first symbol of the beat
15:8   user 1, first symbol of the beat
23:16  user 0, second symbol of the beat
31:24  user 1, second symbol of the beat
====== ===================================

Beat 0 carries symbols 3 and 4, beat 28 symbols 59 and 60, beat 29
symbols 144 and 143, and beat 57 (with TLAST) symbols 88 and 87.

Limits of the method
--------------------

A half decides its new symbol from tap ``t_u[0]`` and its state from
``t_u[1]``. In release 1.0 the left half runs backward in time, so these
are taps 4 and 3, while the right half uses taps 0 and 1. A channel whose
energy sits in taps the half does not use as head taps gives that half
little to decide on before the decision is already taken. A single path
on tap 0 or 1 defeats the left half, one on tap 3 or 4 the right half, and
one on tap 2 both. The usual channel, with its energy in the early taps,
therefore costs the left half most. Release 1.0's two revisions keep this
limit. Revision 2 removes most of it with a sample offset per half, below.

Sample offsets (revision 2)
---------------------------

In revision 2 each half reads its samples at an offset, the right half at
``t`` and the left half at ``s`` (0 to 4 each). Release 1.0 is ``t = 0``
and ``s = 4``, and CTRL.OFFSET_MODE 0 keeps it. With OFFSET_MODE 1 the
block chooses both offsets per burst from the taps.

========== ============== =============== ================================= ================
Half       Symbol of x(j) Sample          Taps t_u[k]                       Left out
========== ============== =============== ================================= ================
Left       60 - j         r[60 + s - j]   h_u[s - k], zero below 0          h_u[s+1 .. 4]
Right      87 + j         r[87 + t + j]   h_u[t + k], zero above 4          h_u[0 .. t-1]
========== ============== =============== ================================= ================

Everything else of a half, its tables, steps, start state and traceback,
is as above. The taps left out multiply symbols that the half has not
decided yet, so they act as interference. The samples read stay within
0 to 151.

**Choice.** The energies are coarse, in units of 256. With ``c(x)`` the
ones' complement magnitude of a 12-bit part shifted right by four (``x
>> 4`` for ``x >= 0`` and ``(-x - 1) >> 4`` below, 7 bits), ``E_u[k] =
c(Re h_u[k])^2 + c(Im h_u[k])^2`` (15 bits), and ``E_u[k] = 0`` outside 0
to 4. A tap below 16 in both parts, which is noise at any level the block
serves, then counts nothing. The head energy of user ``u``
at an offset is ``E_u[t] + E_u[t+1]`` in the right half and
``E_u[s] + E_u[s-1]`` in the left half, and ``L`` is the sum of
``E_u[k]`` over both users and the taps left out. The score of an offset
is

    score = min over u of (head energy of u)  -  4 L

and each half takes the offset with the highest score. On equal scores
the offset nearer release 1.0's wins (``t`` lower, ``s`` higher). A half
keeps release 1.0's offset, whatever the scores, while the weaker user's
head energy there is more than three times the noise power per sample,
that is ``1024 h > P`` with ``h`` in units of 256 (``P`` holds 12 times
the noise). Such a half already decides well, and another offset would add a
floor of errors from the taps it leaves out: with user 0 on tap 1 and user
1 on taps 0 (ten dB weaker) and 2, ``t = 1`` scores higher but gives about
4% symbol errors at any SNR where ``t = 0`` gives none. Each user's own energies enter, never their sum: two bursts with
the same summed profile can need different offsets (design review DR-22).
The weaker user present decides, because a user with nothing in the head is lost
and its wrongly cancelled tail then disturbs the other user too. The
factor 4 on ``L`` keeps the offset where the gain in head energy would be
paid for with interference. On the model's main cases no user does worse
than at release 1.0's offsets.

**Shift per half.** Each half gets its own reliability shift from the
residual power and its own left-out energy,

    P_half = P + 3072 L_half,   shift_half = highest set bit of P_half - 6 (0 if that is 6 or less)

``P`` holds the noise of 12 of the 22 observations' complex dimensions,
because the estimate fits 10 taps, so the left-out energy of one sample
enters 12 times (3072 in units of 256) to keep both on one footing. At ``t = 0`` and ``s = 4``
nothing is left out and both shifts equal ``nshift``. Without this the
left half of a burst with taps (400, 280, 120, 60, 30) and ``s = 1``
would send soft values about 20 times too large (DR-21).

**Examples.** A single path on any tap, for both users: each half takes
the offset nearest release 1.0's that holds the path in a head tap, which
puts it on the state tap where it can (``t`` one below the path's tap and
``s`` one above it, ``t = 0`` for tap 0 and ``s = 4`` for tap 4). Both
halves then decide without error at 25 dB in the model, as long as the two
users' taps are at least 30 degrees from collinear, as the model's
single-path check keeps them. Two users with equal or opposite taps cannot
be told apart. User 0 on
taps 1 and 2 at amplitude 400 with user 1 on tap 0 ten dB weaker: ``t =
0`` stays, since ``t = 1`` would leave user 1 nothing. User 0 on taps 0
(ten dB weaker) and 1 with user 1 on tap 2: ``t = 1`` serves both, and
the weak tap 0 left out costs about 4% symbol errors at 25 dB, against
over 40% for user 1 at ``t = 0``.

**Spreads that are served.** A half serves both users when one offset
puts energy of both users into its two head taps while the taps that it
leaves out carry less than a quarter of the weaker user's head energy.
Every channel whose users share a tap or sit on neighbouring taps, with
little energy on the side that the half leaves out, is served, and a half
that release 1.0 serves with a head of more than three times the noise keeps
release 1.0's offset. A user whose total energy ``sum over k of E_u[k]`` is below 1/64 of the
other user's (18 dB) counts as absent, and the weaker head energy is then
the present user's own, so a single user is served like a single path
(design review DR-25). Users whose energy sits two or more taps
apart, with strong taps on both sides, are not served: with user 0 on
taps 0 and 1 and user 1 on tap 2, all at amplitude 400, ``t = 1`` would
leave out as much as it gains, so the right half keeps ``t = 0`` and user
1 is lost there (over 40% symbol errors). The left half of the first
DR-22 case (user 0 on taps 1 and 2, user 1 on tap 0) is not served for
the same reason.
