.. ============================================================================
.. plan.rst   BBRX design plan and datapath specification
.. ============================================================================

=====================================
BBRX Design Plan
=====================================

BBRX is the receive baseband datapath of an ECMA-368 multiband-OFDM
transceiver, built in ASAP7 as one flat level named ``bbrx``. It takes four
antenna branches of converter words on the west edge, finds the packet,
corrects the carrier offset, transforms each branch with a 128-point FFT,
combines the branches per tone by maximal-ratio combining, and delivers
deinterleaved soft bits to the decoder on the east edge. At full rate the core
runs at 1,056 MHz and takes two samples per cycle, one 165-sample symbol from
each of four branches every 330 cycles. At reduced rate it runs at 528 MHz on
branches 0 and 1, again two samples per cycle. Both rates carry every data
rate up to 480 Mb/s. Ports, registers and the behaviour seen at them are in
the BBRX Interface Specification. This document gives the arithmetic of every
unit exactly, so that the reference model (``model/``) and the RTL agree bit
for bit, and the block as built: its pipelines, memories, clocking,
floorplan, scan and budgets.

Conventions used below: ``>>>`` is an arithmetic right shift (rounding toward
minus infinity), ``sat_N(v)`` clamps ``v`` to the N-bit two's complement
range, and a phase is an unsigned fraction of a turn (``2^16`` or ``2^24``
units to the turn).

1. Signal Format
================

1.1 ECMA-368 figures
--------------------

The figures below are taken from ECMA-368, High Rate Ultra Wideband PHY and
MAC Standard, in its clauses on the PLCP frame format, rate-dependent
parameters, subcarrier mapping, bit interleaving and dual-carrier modulation.
A symbol has 165 samples at 528 Msample/s: 128 samples of IFFT output, a
32-sample zero-padded suffix and a 5-sample guard. The standard preamble has
21 packet sync symbols, 3 frame sync symbols and 6 channel estimation
symbols, and the burst preamble 9, 3 and 6. The PLCP header follows in 12
symbols, sent like the 53.3 Mb/s rate (QPSK with frequency and time
spreading). The payload rates are listed in the next table.

=====  =========  ==========  ===  ===  =======  =======
Index  Rate Mb/s  Modulation  FDS  TDS  N_CBPS   N_IBP6S
=====  =========  ==========  ===  ===  =======  =======
0      53.3       QPSK        yes  2    100      100
1      80         QPSK        yes  2    100      150
2      106.7      QPSK        no   2    200      200
3      160        QPSK        no   2    200      300
4      200        QPSK        no   2    200      375
5      320        DCM         no   1    200      600
6      400        DCM         no   1    200      750
7      480        DCM         no   1    200      900
=====  =========  ==========  ===  ===  =======  =======

``N_CBPS`` is the number of distinct coded bits per symbol and ``N_IBP6S`` the
number of information bits per six symbols. An interleaver block spans six
symbols and holds ``N_CBP6S = 6 * N_CBPS / TDS`` distinct coded bits (300,
600 or 1,200). The payload has ``N_SYM = 6 * ceil((8 * LENGTH + 38) /
N_IBP6S)`` symbols.

1.2 Tones
---------

Subcarrier ``t`` (-64 to 63) lies in FFT bin ``t mod 128``. The 12 pilots are
at ``t = -55, -45, ..., -5, 5, ..., 55`` (pilot ``p`` at ``-55 + 10p``). The
100 data tones are the other subcarriers of -56 to -1 and 1 to 56, and data
tone ``i`` (0 to 99) is the ``i``-th of them in ascending order of ``t``, so
tones 0 to 49 are the negative ones. Guard tones, DC and the edge bins are
not used.

The pilots of every header and payload symbol are sent with the polarity
``p_l`` (ECMA-368, High Rate Ultra Wideband PHY and MAC Standard, clause on
pilot subcarriers), where ``l`` counts the symbols from 0 at the first PLCP
header symbol, so body symbol ``k`` has ``l = k - 6``. ``p_l`` is the
127-element sequence of IEEE 802.11a: the scrambler ``x^7 + x^4 + 1`` starts
with its seven state bits ``x1`` to ``x7`` at 1, each step sends ``o = x7 xor
x4`` and shifts ``o`` into ``x1``, and the ``l``-th bit sent (``l mod 127``)
gives ``p_l = +1`` for 0 and ``-1`` for 1. The sequence begins
1 1 1 1 -1 -1 -1 1 -1 -1 -1 -1 1 1 -1 1. The channel estimation symbols carry
``CE_REF`` on every used tone and no polarity.

QPSK carries coded bits ``2i`` and ``2i+1`` of a symbol on data tone ``i``,
on the in-phase and quadrature parts, with a bit of 1 sent as a positive
value. With frequency-domain spreading (FDS), data tone ``50+k`` carries the
complex conjugate of data tone ``49-k``. With time-domain spreading (TDS),
symbols ``2m`` and ``2m+1`` of a block carry the same bits.

Dual-carrier modulation (DCM) maps four coded bits onto data tones ``k`` and
``k+50`` (``k`` from 0 to 49). With ``g(k) = 2k`` for ``k < 25`` and
``g(k) = 2k + 50`` otherwise, the symbols ``a = (2b[g]-1) + j(2b[g+50]-1)``
and ``b = (2b[g+1]-1) + j(2b[g+51]-1)`` are sent as ``(2a + b)/sqrt(10)`` on
tone ``k`` and ``(a - 2b)/sqrt(10)`` on tone ``k+50``.

1.3 Bit interleaving
--------------------

The transmitter permutes the ``N_CBP6S`` coded bits ``U`` of a block in three
steps, over ``J = 6 / TDS`` distinct symbols. ``N_Tint = N_CBPS / 10`` and
``N_cyc = 33``.

- Symbol interleaving: ``S[i] = U[floor(i / N_CBPS) + J * (i mod N_CBPS)]``.
- Tone interleaving, within symbol ``j``:
  ``T[j*N_CBPS + i] = S[j*N_CBPS + floor(i / N_Tint) + 10 * (i mod N_Tint)]``.
- Cyclic shift, within symbol ``j``:
  ``V[j*N_CBPS + i] = T[j*N_CBPS + ((i + j*N_cyc) mod N_CBPS)]``.

Bit ``V[j*N_CBPS + q]`` is coded bit ``q`` of distinct symbol ``j``. The
deinterleaver inverts the three steps and sends ``U`` in order.

2. Datapath
===========

2.1 Gearbox and gain control
----------------------------

The gearbox captures the 512-bit converter word on ``clk_66`` and toggles a
word flag. The core sees the toggle on its next edge (a single-cycle
synchronous path) and takes the word at the edge after, when it writes two
64-bit words (four samples each, sample ``4m`` to ``4m+3`` at address ``m mod
128``) into each active branch's raw sample buffer and starts handing the
eight samples of each branch to the synchronizer, one sample per branch every
two cycles at full rate and every cycle at reduced rate.

Between packets, gain control follows the idle noise. For each active branch it
sums ``|I| + |Q|`` over blocks of 256 samples and compares the sum divided by
256 (the mean magnitude, ``sum >> 8``) with ``AGC.HIGH`` and ``AGC.LOW``.
Above HIGH the gain code falls by one, below LOW it rises by one, within 0 to
63. Blocks are aligned to the sample numbers (samples ``256m`` to ``256m +
255``). The code returns to ``AGC.INIT`` when the core leaves reset and at the
end sample of each packet (2.2). For gain control a packet is in progress
from its trigger lag ``n0`` to its end sample, and not until its last block
is written to the deinterleaver, so a packet that triggers while the previous
one is still being demapped starts from ``AGC.INIT`` and the blocks between
the two can adapt. A block whose last sample lies from ``n0`` to the end
sample changes no code. A trigger whose confirmation
fails also holds the code, for the blocks whose last sample lies from its
``n0`` to the failed lag, and the search that then restarts is not a packet
end.

The trigger of a lag is decided eight core cycles after the lag's sample
leaves the gearbox, at both rates, while a block's sum is complete two cycles
after its last sample. The gain decision of a block therefore waits six more
cycles, until the trigger decision of the block's last lag is known. The
block changes no code if a trigger is decided in that cycle, if a packet is
in progress, or if a packet has ended since the block's last sample. A new
code reaches ``afe_gain`` at the second ``clk_66`` edge after the edge that
captured the block's last sample at full rate, and at the third edge at
reduced rate. ``afe_gain`` reads 0 while the converter domain is in reset.

2.1.1 Gain within a packet
^^^^^^^^^^^^^^^^^^^^^^^^^^

Within a packet the gain is set from the packet's own preamble. From the
trigger the codes hold as above. Once the peak window has closed and the peak
lag ``P`` is known, each active branch ``b`` is measured on the window of
each lag ``P + 165j`` (``j >= 1``), which holds the 128 samples ``P - 127 +
165j`` to ``P + 165j`` of symbol ``j``. The mean is taken over the whole
window, or over its last 64 samples where only those qualify (below)::

    m_b(j) = (sum of |I| + |Q| over the 128 samples) >> 7      (0 to 256)
    m_b(j) = (sum of |I| + |Q| over the last 64 samples) >> 6  (0 to 256)
    L(x)   = 8e + R[k]   for x >= 1, where bit e is the leading one of x
                         and k the four bits below it (zeros below bit 0)
    L(0)   = 0                                                   (0 to 64)
    R[k]   = round(8 * log2(1 + k / 16))
           = 0 1 1 2 3 3 4 4 5 5 6 6 6 7 7 8        (k = 0 to 15)
    s_b    = (CODES * (L(TARGET) - L(m_b(j))) + 64) >> 7   (signed, floor)
    code_b = min(63, max(0, code_b + s_b))

``TARGET`` and ``CODES`` are fields of ``AGC_STEP``. ``L`` is the base-2
logarithm in eighths of an octave, between 0.053 octave above and 0.113
octave below the exact value, and ``CODES`` is the converter's number of
codes per octave of gain in sixteenths of a code. A set of samples qualifies
when both of the following hold:

1. Its first sample lies at least 144 samples after the trigger lag ``n0``.
   The gain control starts to follow the lags when the peak window closes,
   131 samples after ``n0`` at full rate and 135 at reduced rate, so the
   whole window of ``j = 1`` qualifies when ``P`` lies at least 106 lags
   after ``n0``, and its last 64 samples when ``P`` lies at least 42 lags
   after it.
2. Its first sample lies in a word at or after the settle word of the last
   step (below), so that the converter delivered all of it with the codes
   in force.

A branch steps at the lag of every symbol ``j`` of the held band's set A
(2.2) that triggers while the synchronizer confirms or waits for frame sync,
if its window or the window's last 64 samples qualify. Every active branch
steps at such a lag, and a step of 0 changes nothing. The step of the lag of
symbol ``j`` is made when the core takes word ``W + 3``, where ``W =
floor((P + 165j) / 8)`` is the word of the lag's sample. ``afe_gain`` then
carries it from the ``clk_66`` edge that captures word ``W + 4``, and with the
converter's delay ``D`` (``AGC_STEP.SETTLE``, BBRX Interface Specification,
section 1.2) the first word converted with it is ``W + 4 + D``, the settle
word. A step between packets (2.1) reaches ``afe_gain`` at the edge that
captures word ``B + 2`` or ``B + 3``, where ``B`` is the word of the block's
last sample, so its settle word is taken as ``B + 3 + D`` at both rates. After
a converter-domain reset the settle word is the first word taken after it,
plus ``D``, since ``afe_gain`` reads 0 during the reset. A step that changes no
code sets no settle word. The settle word is common to all branches: a step
that changes the code of any branch sets it.

The lags that step are those up to and including the first frame sync
symbol ``j_fs``. Frame sync is found 22 or 23 cycles after the lag of
``j_fs``, which is after that lag's step has been decided and before the
lag of the next symbol, so every step is made at its word ``W + 3`` and no
later lag steps. The codes then hold to the packet's end sample, where they
return to ``AGC.INIT`` as before. The last step reaches the converter by word
``W + 19``, whose first sample lies at most 152 samples after the lag of
``j_fs``, while channel estimation symbol 0 starts 368 samples after it.
Channel estimation and the payload therefore see one code in every class and
at both rates.

When the synchronizer returns from confirmation or lock to the search or to
idle without a packet end (a failed confirmation, or a search stopped for a
configuration copy or a rate change), each branch's code returns to the code
it held at the trigger. The return is made when the core takes word ``W +
3``, where ``W`` is the word of the last lag that the synchronizer followed,
and it sets a settle word like a step. A search that triggers before an
earlier search's return is made counts the returned codes as the codes at
its trigger.

At a packet's end the codes return to ``AGC.INIT`` in the core cycle after the
end is signalled, which follows the sample ``e - 1`` before the end sample
``e`` (3.2). With ``W = floor((e - 1) / 8)`` and ``s = (e - 1) mod 8``,
``afe_gain`` carries ``AGC.INIT`` from the edge that captures word ``W + 1``
when ``s`` is at most 5 at full rate or at most 3 at reduced rate, and from
the edge that captures word ``W + 2`` otherwise. After a reset of any domain
the codes return without a word that this plan fixes, and a testbench must
allow for that. A new ``AGC.INIT`` that is
copied after a packet is used from the next packet's end.

``CODES`` at 0 gives every step as 0, which is the behaviour of release 1.0.

2.1.2 Target level and clipping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The target is set so that the payload is clipped rarely, with quantization
noise far below the receiver's noise. A packet sync symbol is real before
the channel turns it. With rms ``A`` and a mean magnitude of ``rho A`` per
sample, its mean of ``|I| + |Q|`` lies between ``rho A`` and ``1.41 rho A``
depending on its phase, and a payload symbol of the same power is close to
Gaussian, with ``A / 1.41`` rms per part. A measured mean of ``T`` therefore
gives at most ``0.71 T / rho`` rms per part. ``rho`` is 0.80 for a sequence
whose amplitudes are Gaussian and 0.95 for the bench's preamble. Over every
measured mean from 1 to 256 the step leaves the level between 0.92 dB below
and 0.62 dB above ``TARGET`` 28 at one code per dB, from the logarithm and
the rounding of the step, and the converter's allowance of 0.5 dB comes on
top (interface section 1.2).

With ``TARGET`` 28 and ``rho`` of 0.80 the payload is at most 24.7 rms per
part, and 28.2 with both allowances. The converter's full scale of 127 then
lies 4.5 rms away, where a part is clipped with a probability of ``7e-6``.
With the bench's preamble it is 23.8 rms and ``1e-7``, so a settled packet of
the bench shows no clipped sample in its channel estimation and payload. At
24.7 rms per part the quantization noise lies 38.6 dB below the signal.

A clipped window reads low, so its step falls short. A packet sync symbol 20
dB above the target reads 127 to 256 and steps by 13 to 19 codes at one code
per dB, which leaves it 1 to 7 dB above the target. The next window that
qualifies takes it the rest of the way.

The number of windows that qualify before ``j_fs`` follows from the class and
the preamble, as the table below gives for a packet whose first packet sync
symbol of the held band triggers, with ``D`` up to 8. A step lands inside the
window of the next lag, so that window qualifies in its last 64 samples only.
With the standard preamble every class has at least six. With the burst
preamble codes 3 and 4 have two or three, and a packet whose first held pair
is missed has one, from ``j = 1``, when ``P`` lies at least 42 lags after
``n0``, and none otherwise. A packet left with one clipped window keeps its
payload clipped, which is the remaining case of review row V1.


===========  ================================  ================================  ================================
Class        Windows, standard preamble        Windows, burst preamble           A step lands inside the window of
===========  ================================  ================================  ================================
Three bands  ``j`` = 3 to 21 in steps of 3     ``j`` = 3, 6, 9                   lag ``P + 165(j+1)``, another
             (seven)                                                             band's symbol, not evaluated
Pairs        ``j`` = 1 if it qualifies, and    ``j`` = 1 if it qualifies, and    lag ``P + 165(j+1)``: the second
             6, 7, 12, 13, 18, 19 (six or      6, 7 (two or three)               of a held pair, a confirmation
             seven)                                                              or frame sync test
Two bands    ``j`` = 2 to 20, even (ten)       ``j`` = 2, 4, 6, 8                lag ``P + 165(j+1)``, another
                                                                                 band's symbol, not evaluated
One band     ``j`` = 1 if it qualifies, and    ``j`` = 1 if it qualifies, and    lag ``P + 165(j+1)``: a
             2 to 21                           2 to 9                            confirmation or frame sync test
===========  ================================  ================================  ================================

2.1.3 What the synchronizer and estimators see
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A step only scales the converter's samples and must leave their phase in
place (interface section 1.2). The trigger compares ``16 M(n)`` with
``SYNC.RATIO * E(n)`` of one window, the frame sync test takes the sign of
``F_j``, and the offset estimator takes the angle of a sum of products of two
lags. None of them depends on the scale of the samples. A step that lands
inside a window, as it does for the lag after every step, mixes two scales
in that window: ``M`` and ``E`` grow together, so the trigger holds, ``C_b``
keeps its angle, so the frame sync test holds, and that lag's product weighs
more or less in the offset estimate without turning it. This holds at both
rates, with both preambles and in every class. The lags of the offset
estimate (2.3) start at ``j = 2`` and run to the frame sync symbol, so they
span the steps. A lag before the first step is taken from clipped
samples. Clipping each part on its own does not commute with a rotation, so
the product of such a lag can turn a little with the offset. The bench's
gain cases compare the estimate and the soft values with the model, which
clips alike, and with the model of a converter that never clips.
The channel estimator and the payload see the frozen
codes only (2.1.1).

2.2 Packet synchronizer
-----------------------

Every branch keeps a window of its last 128 samples ``x[n-127..n]``. The
preamble pattern register gives 128 signs ``s[k]`` (+1 for a clear bit, -1
for a set bit). At each lag ``n`` and active branch ``b``::

    C_b(n) = sum over k of s[k] * x_b[n-127+k]        (I and Q apart, 16 bits)
    M_b(n) = |Re C_b(n)| + |Im C_b(n)|                  (17 bits)
    E_b(n) = sum over k of |Re x_b[n-127+k]| + |Im x_b[n-127+k]|
    M(n)   = sum over active b of M_b(n),  E(n) alike
    trigger(n) = 16 * M(n) >= SYNC.RATIO * E(n)  and  E(n) > 0

The pair pre-adders form ``x[m] + x[m+1]`` and ``x[m] - x[m+1]`` once per
branch, and each correlator adds 64 of them with the signs of the pattern
pair, which gives the same sum. The condition ``E(n) > 0`` keeps an all-zero
input (a converter in reset) from triggering.

A search starts at reset, when ENABLE is set, after a rate change and when a
packet ends, and only a lag whose whole window lies at or after the sample at
which the search started can trigger. A packet that ends normally ends after
the window of its last payload symbol (sample ``w_k + 160``), and one that
ends with LATE after its payload latch word (2.8). One that ends with TIMEOUT
has its search restart at the lag after its last symbol ``L_t``. Its end
sample follows the sample that leaves the gearbox as the timeout is decided
(3.2). It is ``L_t + 12`` at full rate and ``L_t + 23`` at reduced rate when
the last symbol takes a frame sync test, so that the gain blocks decided
before the decision stay held, and ``L_t + 5`` and ``L_t + 9`` when it takes
none, since the timeout is then decided with the lag. A search that restarts after a
failed confirmation keeps its window.

While no packet is in progress ``afe_band`` holds ``BANDS[3]``, the band of
code position 3 (2.8). The converter delivers only that band, so the
correlators see the preamble symbols sent in it and noise in place of the
others. Position 3 is held because the first frame sync symbol lies there in
every code: a preamble of 21 or 9 packet sync symbols and 3 frame sync
symbols is followed by channel estimation symbol 0 at position 0, so
preamble symbol ``p`` is sent in ``BANDS[p mod 6]`` and the first frame sync
symbol ``p = 21`` or ``p = 9`` lies at position 3.

The code class follows from ``TFC``: ``D`` of 3 gives three bands, ``D`` of 2
two bands, and ``D`` of 1 pairs when ``TFC.BANDS`` holds more than one band
and one band otherwise. The table below gives for each class the code
positions sent in ``BANDS[3]``, the set ``A`` of symbol numbers ``j``
(counted from the peak symbol) that arrive in the held band, and the symbols
that take a frame sync test.

===========  =======  ===  =================  ======================  ==================
Class        Codes    D    Positions held     A                       Tested symbols
===========  =======  ===  =================  ======================  ==================
Three bands  1, 2     3    0, 3               ``j mod 3 = 0``         every ``j`` in A
Pairs        3, 4     1    2, 3               ``j mod 6`` is 0 or 1   ``j mod 6 = 1``
Two bands    8 to 10  2    1, 3, 5            ``j`` even              every ``j`` in A
One band     5 to 7   1    0 to 5             every ``j``             every ``j``
===========  =======  ===  =================  ======================  ==================

For pairs the peak symbol is taken to be the first of its pair (position 2).
If it is the second, the first confirmation falls on a symbol of another
band, fails, and the search goes on to the next pair.

The search runs as follows, with all symbol numbers counted from the peak
symbol (symbol 0):

1. Search: the first lag ``n0`` with ``trigger(n0)`` opens the peak window.
2. Peak: over lags ``n0`` to ``n0+127`` the first largest ``M(n)`` gives the
   peak lag ``P``. The window spans a whole pattern, because a window that
   holds only the first few samples of a symbol after noise can trigger,
   and the aligned lag then lies up to 127 lags later. Each symbol of a
   hopping code arrives after noise while the band is held.
3. Confirm: the lags ``P + 165j`` of the first ``SYNC.CONFIRM`` symbols
   ``j > 0`` of A must all trigger. The last of them is ``j_c`` (``CONFIRM *
   D`` in the periodic classes, and 1, 6 or 7 for pairs). If one does not
   trigger, the search restarts at the lag after it. A confirmation symbol
   that is also a tested symbol takes the frame sync test of step 4 once it
   has triggered.
4. Frame sync: at each lag ``P + 165j`` of a tested symbol ``j`` that has
   triggered as a confirmation, or of any tested symbol ``j > j_c``, the
   frame sync test is
   ``F_j = sum over b of Re(C_b(P+165j) * conj(C_b(P+165(j-D))))``, which
   compares two symbols of the held band. The first ``j`` with ``F_j < 0`` is
   the first frame sync symbol ``j_fs``, and the packet is locked at it even
   if confirmations remain. If no such ``j`` appears by
   ``j = j_c + SYNC.TIMEOUT``, the packet ends with error TIMEOUT at that lag.

Symbols outside A are neither confirmed nor tested. The first frame sync
symbol is in the held band, and the tested symbol before it is a packet sync
symbol, so ``j_fs`` is the first frame sync symbol in every class. The test
on confirmation symbols is needed for the burst preamble, where the first
frame sync symbol can fall on a confirmation. A frame sync symbol triggers,
because ``M(n)`` ignores the sign, so without the test it would pass as a
confirmation and the next tested symbol would be a channel estimation symbol.
For pairs the confirmation at ``j = 1`` shows that the peak symbol lies at
position 2, so the tests at ``j mod 6 = 1`` always compare positions 3 and 2
of one band, and no test compares two bands. When the peak symbol is the
last packet sync symbol at position 2, symbol 1 is the first frame sync
symbol and the packet is locked at ``j = 1``.

Symbol ``j`` starts at sample ``P - 127 + 165j``, so channel estimation
symbol 0 starts at ``tau_0 = P - 127 + 165 * (j_fs + 3)``, and symbol ``k`` of
the packet body (channel estimation symbols 0 to 5, header symbols 6 to 17,
payload symbols from 18) starts at ``tau_k = tau_0 + 165k + o_k``, where
``o_k`` is the sample offset that drift tracking has reached for symbol ``k``
(2.10). Its window starts ``SYNC.BACKOFF`` samples earlier, at
``w_k = tau_k - BACKOFF``.

With ``CORRELATORS`` at four or more every lag of every active branch is
evaluated. Correlators beyond four search the second pattern (``PATTERN_B``)
by the same rules, as if ``CORRELATORS - 4`` correlators were fitted for it,
so it is searched in two passes with six or seven and not at all with five.
The pattern whose trigger comes first (A on a tie) is used for the rest of
the packet.

With two or three correlators the lags are covered in two passes, so the
search can need two packet sync symbols where four correlators need one. A
third correlator would have no pass of its own, so three are built as two.
``M(n)`` and ``E(n)`` sum only the evaluated branches. The block is built
with four correlators, because two cannot lock three of the four code
classes at reduced rate with a converter that follows ``afe_band``
(2.2.1).

At full rate the two correlators finish one branch each per lag. Branches 0
and 1 are evaluated at lags where ``floor(n / 165)`` is even and branches 2
and 3 where it is odd, in the search and in the peak window alike. From the
end of the peak window the lags ``P + 165j`` use the branches of the pass of
``P``. The pass of ``n0`` cannot be kept through the peak window, because the
trigger is decided only after the next lags have been started in their own
pass.

At reduced rate the two correlators take the two halves of one window in a
cycle, so a lag of both branches takes two cycles and no two adjacent lags
can be evaluated. The search and the peak window evaluate the even lags. A
peak on an odd lag is found one symbol later, because 165 is odd and the
peak lags alternate in parity from symbol to symbol. ``P`` may also lie one
sample from the true peak, which the backoff absorbs. From the end of the
peak window the lags ``P + 165j`` are always evaluated, and an odd one takes
the slots of the even lags on either side of it. After a failed
confirmation at lag ``L`` the pattern in use therefore resumes at the first
even lag after ``L + 1``.

2.2.1 Acquisition time
^^^^^^^^^^^^^^^^^^^^^^

The acquisition times below are worked from the rules above for
``SYNC.CONFIRM`` at 2. Each packet sync symbol of the held band is taken to
trigger at its aligned lag when that lag is evaluated, and no symbol of
another band to trigger. Symbols are counted from the first preamble symbol
(``p``). The offset symbols are those that 2.3 adds to ``Z``.

===========  ===========  =======  =====  ==========  ===============  ===============
Class        Correlators  Trigger  Lock   Frame sync  Offset symbols,  Offset symbols,
             and rate     ``p``    ``p``  ``p``       standard         burst
===========  ===========  =======  =====  ==========  ===============  ===============
Three bands  4, both      0        6      21 or 9     7                3
Pairs        4, both      2        8      21 or 9     3                1
Two bands    4, both      1        5      21 or 9     10               4
One band     4, both      0        2      21 or 9     20               8
Three bands  2, reduced   3        9      21 or 9     6                2
Pairs        2, reduced   never    none   none        none             none
Two bands    2, reduced   never    none   none        none             none
One band     2, reduced   1        3      21 or 9     19               7
===========  ===========  =======  =====  ==========  ===============  ===============

With two correlators at full rate every lag is evaluated for one pair of
branches, so the times are those of four correlators. At reduced rate two
correlators search the even lags only, and the rows give the case of a
peak on an odd lag, which is half of all packets:

- Three bands: the held symbols lie 495 samples apart, so the next one has
  an even lag and triggers at ``p = 3``. With the burst preamble the second
  confirmation falls on the first frame sync symbol, and its frame sync test
  locks the packet there.
- Pairs: the two symbols of a pair are 165 samples apart and the pairs 990,
  so the search always triggers on the second symbol of a pair, whose
  confirmation at ``j = 1`` fails. The packet is never locked.
- Two bands: the held symbols lie 330 samples apart and keep the odd lag, so
  the search never triggers.

Four correlators evaluate every lag at both rates and lock every class
by the first frame sync symbol of either preamble. They are the smallest
count within 2 to 8 that does.

With the burst preamble only three packet sync symbols of a three-band code
(``p`` = 0, 3 and 6) and of a code of pairs (``p`` = 2, 3 and 8) reach the
converter, so a missed first symbol leaves no room for a second attempt
without the frame sync test on confirmation symbols. With it, four
correlators and any ``SYNC.CONFIRM`` still lock such a packet at ``p = 9``:

- Three bands, ``p = 0`` missed: the peak is at ``p = 3``, and the
  confirmation at ``p = 9`` is the frame sync symbol. Two symbols are added
  to ``Z``.
- Pairs, ``p = 2`` missed: the peak at ``p = 3`` fails its confirmation at
  ``p = 4``, which is not received. The peak at ``p = 8`` is followed at
  ``j = 1`` by the frame sync symbol. No symbol is added to ``Z``, so
  ``CFO`` reads 0 (2.3).

2.3 Carrier offset estimator
----------------------------

From the end of the peak window, each symbol ``j >= 2`` of A whose
symbol ``j - D`` is in A too adds its lag products to a 40-bit accumulator
``Z``. The frame sync symbol is the inverted packet sync symbol, so its
products are subtracted::

    Z += sum over active b, sum over i = 0..127 of
         x_b[s_j + i] * conj(x_b[s_j + i - 165D]),   s_j = P - 127 + 165j

The confirmation symbols count, so that a burst preamble with a code of three
bands gives three symbols. For pairs only the symbols with ``j mod 6 = 1``
qualify. Symbol 1 is left out, because its window starts at ``P + 38``,
which can precede the last lag ``n0 + 127`` of the peak window, and the
estimator arms only when the peak is decided (3.5). A failed confirmation
discards ``Z`` with the peak.

The older sample is read from the raw sample buffer, up to three words ahead
of its use. The products are formed on two of the rotator's three complex
multipliers, which are idle until the first window starts, so that offset
tracking and compensation share one multiplier set. At frame sync the angle
``theta = cordic(Z)`` (2.9) gives the step ``delta = (theta * R_D) >>> 8`` in
units of ``2^-24`` turn per sample, with ``R_1 = 397``, ``R_2 = 199`` and
``R_3 = 132`` (``round(2^16 / (165 D))``). ``theta`` is read as a signed
16-bit value, so that ``delta`` carries the sign of the offset. ``delta`` is
zero if no symbol was accumulated, and is reported in the ``CFO`` register.

2.4 Rotator and overlap-add
---------------------------

For body symbol ``k`` the rotator reads samples ``w_k`` to ``w_k + 159`` of
each active branch from the raw sample buffer, 4 samples a read, in the order
that the first FFT stage needs (2.5). Sample ``i`` of the window gets the
phase ``phi = (165k + i) * delta mod 2^24`` (the symbol phase ``165k * delta``
is accumulated once per symbol), the table index ``m = ((phi + 2^14) >> 15)
mod 512`` and the products::

    C = round(8191 * cos(2 pi m / 512)),  S = round(8191 * sin(2 pi m / 512))
    y_I = (x_I * C + x_Q * S + 512) >>> 10
    y_Q = (x_Q * C - x_I * S + 512) >>> 10

The suffix is then added onto the start of the symbol:
``u[i] = y[i] + y[i+128]`` for ``i < 32`` and ``i + 128 < c_k``, otherwise
``u[i] = y[i]``. ``c_k`` is the cut (2.8): suffix samples taken after the
band has switched are left out. ``u`` is 13 bits signed, and its magnitude
never exceeds 2,897 (the sum of two samples of magnitude 181 at most, each
turned with a gain of 8191/1024), so no stage of the FFT overflows its width
and the saturations of 2.5 never act on rotator output. Three complex
multipliers rotate 2.5 samples a cycle, so a branch symbol takes 64 cycles.

2.5 FFT
-------

The FFT computes ``X[k] = sum u[n] * exp(-j 2 pi n k / 128) / 16`` in three
stages, with ``n = 16 n1 + n2`` and ``k = k1 + 8 k2 + 64 k3``.

The radix-8 butterfly on inputs ``a[0..7]`` is::

    s[m] = a[m] + a[m+4],  d[m] = a[m] - a[m+4]             m = 0..3
    d1 = r((d[1].I + d[1].Q) + j(d[1].Q - d[1].I))           d[1] * (1 - j) / sqrt 2
    d2 = d[2].Q - j d[2].I                                   d[2] * -j
    d3 = r((d[3].Q - d[3].I) - j(d[3].I + d[3].Q))           d[3] * (-1 - j) / sqrt 2
    t0 = s0 + s2, t1 = s0 - s2, t2 = s1 + s3, t3 = s1 - s3
    e0 = d0 + d2, e1 = d0 - d2, e2 = d1 + d3, e3 = d1 - d3
    A[0] = t0 + t2, A[4] = t0 - t2, A[2] = t1 - j t3, A[6] = t1 + j t3
    A[1] = e0 + e2, A[5] = e0 - e2, A[3] = e1 - j e3, A[7] = e1 + j e3

where ``r(v) = (v * 5793 + 4096) >>> 13`` on each part. A twiddle ``W(e)`` is
``round(8191 * cos(2 pi e / 128)) - j round(8191 * sin(2 pi e / 128))``, and a
twiddle product ``tw(v, e, N) = sat_N((v * W(e) + 2^14) >>> 15)`` on each part.

1. Stage 1, for each ``n2``: ``A = radix8(u[16 n1 + n2])`` (16 bits), then
   ``B[k1][n2] = tw(A[k1], n2 * k1, 14)``. ``B`` is held in the stage buffers.
2. Stage 2, for each ``k1`` and ``m2``: ``Cv = radix8(B[k1][2 m1 + m2])`` over
   ``m1`` (17 bits), then ``Dv[k1][k2][m2] = tw(Cv[k2], 8 * m2 * k2, 15)``.
3. Stage 3: ``X[k1 + 8k2] = Dv[k1][k2][0] + Dv[k1][k2][1]`` and
   ``X[k1 + 8k2 + 64] = Dv[k1][k2][0] - Dv[k1][k2][1]`` (16 bits).

The FFT writes bins ``q`` and ``q + 64`` (``q = k1 + 8k2``) into one word of
the output buffer, bin ``q`` in bits 31:0 and bin ``q+64`` in bits 63:32,
each with the in-phase part in the low 16 bits.

2.6 Channel estimator and combiner
----------------------------------

Symbol ``k`` of the packet body is sent in band ``band(k) =
TFC.BANDS[k mod 6]``. For every channel estimation symbol, active branch
``b`` and used tone ``t`` (pilots and data), with ``c_t`` the reference of its
bin from ``CE_REF`` (each part +1 or -1)::

    P = Y * conj(c_t)                                   (18 bits)
    H[b][band][t] = sat_16(H + (P >>> 1))               (H = 0 before the first)

For a header or payload symbol the combiner reads ``Y`` and ``H`` of the
symbol's band and forms, for each used tone::

    z_t = sat_16((sum over active b of conj(H[b][band][t]) * Y_b[t]) >>> SCALE.MRC_SHIFT)

The combiner also forms the gain of each used tone from the same words::

    g_t = min((sum over active b of |H[b][band][t]|^2) >> SCALE.MRC_SHIFT, 32767)    (15 bits)

which has the scale of ``z_t`` and is carried with data tone ``i`` as
``g_i``. It combines the 12 pilots first. The reference of pilot ``p`` in
body symbol ``k`` is ``r_p`` from ``PILOT_REF`` times the polarity ``p_l`` of
1.2, so both of its parts change sign where ``p_l = -1``::

    P_p = z * conj(p_l * r_p)                           (18 bits)
    A   = sum over p of P_p
    Q_p = P_p >>> 2
    B   = sum over p = 0..10 of Q_(p+1) * conj(Q_p)
    thetaA = cordic(A),  thetaS = cordic(B)   (thetaS read as signed 16 bits)

Data tone ``i`` on subcarrier ``t`` is then turned back by the phase
``phi_t = (thetaA + ((t * thetaS * 6554) >>> 16)) mod 2^16``, which removes
the common phase and the phase slope across tones left by sample-clock
drift. ``thetaS`` is measured afresh in every symbol, so it follows a window
that has moved (2.10) without any change here. With ``m = ((phi_t + 64) >> 7) mod 512`` and ``C``, ``S`` as in 2.4::

    z'_I = sat_16((z_I * C + z_Q * S + 4096) >>> 13)
    z'_Q = sat_16((z_Q * C - z_I * S + 4096) >>> 13)

Two complex multipliers form the branch products, one tone of two branches
a cycle, so a symbol takes 224 cycles at full rate and 112 at reduced rate.

2.7 Soft demapper and deinterleaver
-----------------------------------

With ``soft(v) = sat_4(v >>> SCALE.SOFT_SHIFT)``, the demapper writes 200
soft values ``v[0..199]`` for each header or payload symbol:

- QPSK: ``v[2i] = soft(z'_I)`` and ``v[2i+1] = soft(z'_Q)`` of data tone ``i``;
  with FDS the quadrature value of tones 50 to 99 is negated first, because
  those tones carry conjugates.
- DCM: for ``k`` from 0 to 49 with ``m = k + 50``, each part of the pair
  (in-phase, then quadrature) is demapped by max-log over the four
  hypotheses of ``(a, b)``, and ``v[g] = soft(a_I)``, ``v[g+50] = soft(a_Q)``,
  ``v[g+1] = soft(b_I)``, ``v[g+51] = soft(b_Q)``.

One part of ``z'_k`` and ``z'_m`` (``y_k`` and ``y_m``) lies near
``c g_k (2a + b)`` and ``c g_m (a - 2b)``, where ``c`` is the ratio of ``z'`` to ``g`` for a
dual-carrier level of 1. A DCM level of 1 is sent at ``1/sqrt(10)`` and a
channel estimation part at ``1/sqrt(2)``, and each estimate adds ``N``
symbols of its band (``N`` is the number of entries of ``TFC.BANDS`` equal
to the symbol's band), so ``c = 1 / (sqrt(5) N)``. The metric of a
hypothesis is ``c (g_k s_k^2 + g_m s_m^2) - 2 (y_k s_k + y_m s_m)``, with
``s_k = 2a + b`` and ``s_m = a - 2b``. Its differences reduce to a clamp
around the linear values::

    p = 2 y_k + y_m,   q = y_k - 2 y_m                        (18 bits)
    K = round(256 / (sqrt(5) N))                              (7 bits)
    e = ((g_m - g_k) * K) >>> 7                               (16 bits)
    f(x) = e if x >= |e|,  -e if x <= -|e|,  sign(e) * x otherwise
    a = (p + f(q)) >>> 1,   b = (q + f(p)) >>> 1              (18 bits)

``K`` is 114, 57, 38, 29, 23 and 19 for ``N`` from 1 to 6, and ``sign(0)``
is +1. Equal gains give ``e = 0`` and half the linear values ``p`` and ``q``.
A tone ``m`` at zero gain leaves ``y_m = 0`` and ``e = -2 c g_k``, and the pair is
decided from tone ``k`` alone, because ``|e|`` is then the level
``2 c g_k`` that separates ``|s_k| = 1`` from 3. The values rise with the
gains at any ratio, with no truncated weight. The final halving puts a DCM
value at ``sqrt(5) / 2`` (1.12) times a QPSK value of the same gain and
noise, so one ``SCALE.SOFT_SHIFT`` serves the header and the payload.

A block of six symbols is stored as 1,200 values, symbol ``s`` at value
addresses ``200s`` to ``200s + 199``, 16 values to a word. Spreading copies
are stored apart and added on read. For coded bit ``q`` of distinct symbol
``j`` the read side adds, with one final ``sat_4``, the values at ``q`` and,
with FDS, at ``c(q) = 2 * (99 - floor(q / 2)) + (q mod 2)``, in physical
symbol ``j`` (no TDS) or in both physical symbols ``2j`` and ``2j + 1``
(TDS). It then inverts the interleaving of 1.3 and sends ``U[0]`` to
``U[N_CBP6S - 1]`` to the decoder, 16 values a word, one read a cycle on
``clk_1056`` (9.4). A packet that ends early drops the block that is being written, so a packet that ends
with LATE sends only the first header block.

2.8 Hop schedule
----------------

While no packet is in progress and until the last frame sync symbol ends,
``afe_band`` holds ``BANDS[3]`` (2.2). For the hops the last frame sync
symbol is taken as body symbol ``-1`` in ``BANDS[3]``. From then on, between
body symbols ``k`` and ``k+1`` (``k >= -1``) whose bands differ, the band
switches at the antenna at sample ``h_k = 8 * floor((tau_k + 160) / 8)``,
the last converter word edge at or before the guard interval, with
``tau_-1 = tau_0 - 165``. ``afe_band`` takes the new band ``HOP.LEAD`` words
earlier, at the ``clk_66`` edge that captures the word holding sample
``h_k - 8 * LEAD``, to cover the converter's delay. Suffix samples from
``h_k`` on belong to the next band, so the cut of symbol ``k >= 0`` is
``c_k = h_k - w_k``, and ``c_k = 160`` where the band does not change. With
three bands and one band ``BANDS[3]`` equals ``BANDS[0]`` and symbol ``-1``
changes nothing.

After the last payload symbol ``afe_band`` returns to ``BANDS[3]`` by the same
rule, as if the next symbol were in ``BANDS[3]``, so the last symbol is cut
too when its band is not ``BANDS[3]``. A packet that ends early, with LATE
too, returns ``afe_band`` to ``BANDS[3]`` at the capture edge of the word
after the one whose taking ended it.

The converter delivers a band from the first sample of the second word after
the capture edge at which ``afe_band`` selects it, so a band taken at the edge
that captures word ``w`` arrives from sample ``8w + 16`` on. This delay of 16
samples is the one that ``HOP.LEAD`` at its reset value of 2 covers exactly,
and the bench's converter model applies it. A converter with another delay
needs ``LEAD`` set to that delay in words.

The payload latch word (BBRX Interface Specification, section 4.3) is the
converter word that holds ``w_18``, the first sample of the window of payload
symbol 0, and the latch edge is the edge at which the core takes it.

2.9 CORDIC
----------

``cordic(x + jy)`` gives the angle of its argument in units of ``2^-16``
turn. The input is first scaled: with ``v = max(|x|, |y|)``, ``sh`` is the
smallest shift with ``(v >> sh) < 2^14``, and ``x``, ``y`` are shifted right
arithmetically by ``sh``. If ``x < 0`` both are negated and the angle starts
at ``0x8000``, otherwise at 0. Then for ``i = 0`` to 13, if ``y >= 0``:
``x, y = x + (y >>> i), y - (x >>> i)`` and the angle gains ``atan_i``,
otherwise ``x, y = x - (y >>> i), y + (x >>> i)`` and the angle loses
``atan_i``, where ``atan_i = round(2^16 * atan(2^-i) / (2 pi))``. The result
is taken modulo ``2^16``. ``cordic(0)`` is 0.

2.10 Sample clock drift
-----------------------

The converter's sample clock may differ from the transmitter's by up to 40
ppm, so the symbols drift against the windows by up to 0.0066 samples a
symbol, 1.5 samples over a 4,095-byte packet at 480 Mb/s. A timing error of
``d`` samples turns tone ``t`` by ``-t * d / 128`` turn, which the pilot
tracker sees as ``thetaS = -5120 d`` (2.6). The control unit owns the sample
offset ``o_k`` of 2.2 and moves the window and the hop schedule by one sample
whenever the tracked drift passes half a sample. The residual error then stays
within 0.57 sample at 40 ppm, which is half a sample plus the filter's lag
of 0.046 sample and the 0.026 sample that the symbols drift between a
decision and its effect. ``BACKOFF`` at its reset value of 4 absorbs it.

At frame sync the tracked slope ``T`` and the offset are set to zero, and no
move is pending. For every header or payload symbol ``k`` whose ``thetaS``
is known, in symbol order, the control unit does the following.

1. Correct: ``S = thetaS + 5120 * m`` if a move of direction ``m`` (+1 or
   -1) was decided from an earlier symbol and takes effect after ``k``
   (``k < e``), otherwise ``S = thetaS``. This puts the slopes of windows
   placed before the move on the scale of the moved window.
2. Track: ``T = T + ((S - T) >>> 3)``.
3. Decide, only for a payload symbol (``k >= 18``) with no move pending
   (no earlier move, or ``k >= e``): if ``T < -2560`` the signal has come half
   a sample late, so ``m = +1`` and ``T = T + 5120``. If ``T > 2560``,
   ``m = -1`` and ``T = T - 5120``. The move takes effect at ``e = k + 4``.

The offset is the sum of the moves that take effect at or before the symbol,
``o_k = sum of m over the moves with e <= k``. A move shifts ``tau_k`` and the
window ``w_k`` of symbol ``e`` and every later symbol by one sample. The hop
instant ``h_k``, the ``afe_band`` change and the cut ``c_k`` follow from the
moved ``tau_k`` by the rules of 2.8. Because ``h_k`` stays on a word edge, it
either stays in place, and ``c_k`` changes by one sample against the move,
or it moves by a whole word, and ``c_k`` changes by seven samples with the
move. The hop between symbols ``e - 1`` and ``e`` still follows
``tau_(e-1)``. The per-symbol ``thetaS`` of 2.6 turns the data
tones as before, so the soft bits see no step when the window moves. Only
the tracked slope, which decides the moves, is shifted by one sample's 5120.

The symbol number that comes with each slope has 8 bits, while a 4,095-byte
packet at 53.3 Mb/s has up to 1,985 body symbols. Every comparison of a
symbol ``k`` with ``e``, in the tracker and in both schedulers, is therefore
made on ``(e - k) mod 256``, and ``k < e`` holds when that difference lies
between 1 and 128. A pending ``e`` is never more than four symbols after a symbol that
is compared with it, so this gives the order of the full numbers. For
example, a move decided at ``k = 253`` takes effect at ``e = 257``, which is
1 modulo 256, and symbols 254 to 256 still count as before it.

A move is decided from payload symbols only, so ``e >= 22`` and the payload
latch word (2.8) never moves. A move whose ``e`` lies after the last symbol
of the packet is dropped. The packet's end sample (2.2) is that of the last
window as moved, ``w_last + 160``, so the next search also starts one sample
later or earlier for each move. A packet that ends early drops its offset
and any pending move, and the next packet starts again from zero. The rotator
keeps the phase ``(165k + i) * delta`` of 2.4, so a moved window takes a
common phase error of ``o_k * delta``, about 0.13 degree a sample at 40 ppm,
which ``thetaA`` removes with the rest of the common phase.

Only one move is pending at a time, so moves are at least four symbols
apart. The filter gain of 1/8 leaves a lag of seven symbols of drift, 0.05
samples at 40 ppm. ``thetaS`` of symbol ``k`` is known about 1.4 symbols
after its window starts at full rate and 2.1 symbols after it at reduced
rate (3.2). The first use of ``o_(k+4)`` is the ``afe_band`` change after
symbol ``k + 4``, about 3.9 symbols after that start at the reset ``LEAD``
of 2 and at least 3.6 symbols at ``LEAD`` 7. The margin is therefore about
1.8 symbols at reduced rate (1.5 at ``LEAD`` 7) and 2.5 at full rate, so the
effective symbol is fixed at four symbols on at both rates. The decision of symbol
``k`` reaches the control unit while its window scheduler waits for symbol
``k + 2`` and its hop scheduler for ``k + 2`` or ``k + 3``, so a move is
never late while the rotator keeps pace. A scheduler that has placed its
last symbol drops the move. For a code whose band never changes the hop
scheduler waits for no word, so it has placed every symbol as soon as the
payload length is known. An assertion in the control unit
fails if a move reaches the window scheduler after the window of its
effective symbol has started. No register reports the
offset. The moves are seen at ``afe_band`` and at the packet end.

3. Pipelines
============

3.1 Units
---------

The units are pipelined for the 946.97 ps period of ``clk_1056`` and run
unchanged on ``clk_528``. The register and cell counts below come from
synthesis of the final RTL (commit ``0a2b0ae``) at the slow corner with
``CORRELATORS`` at 4 and the fractional-drive cells allowed (7.1), before
scan insertion (``scripts/unit_cells.py``). A
macro counts as one cell. The planned figures are the first estimates,
which were made for four correlators and grouped some units.

=========================  ==============================  =========  =======  ================
Unit                       Instance                        Registers  Cells    Planned cells
=========================  ==============================  =========  =======  ================
Gearbox                    ``u_gearbox``                   1,163      3,653    3,000
Raw sample buffer ports    ``u_raw_port0`` to 3            256        256
Raw sample buffers         ``u_raw_ram0`` to 3             0          319
Packet synchronizer        ``u_packet_sync``               12,556     46,561   18,000
Offset estimator           ``u_cfo_estimator``             1,486      5,813    6,000
Rotator                    ``u_rotator``                   3,276      15,654   (with estimator)
FFT                        ``u_fft``                       4,226      21,199   13,000
Combiner                   ``u_combiner``                  3,677      25,232   7,000
Demapper                   ``u_demapper``                  742        3,725    4,000
Deinterleaver              ``u_deinterleaver``             446        1,680    (with demapper)
Control                    ``u_control``                   586        3,293    2,500
APB registers              ``u_apb_regs``                  1,361      3,732    (with control)
Clocks, resets, top level  ``u_clock_mux``, ``u_reset_*``  14         210
Total                                                      29,789     131,327  53,500
=========================  ==============================  =========  =======  ================

The block holds 2.5 times the estimated cells, and more than the 100,000 of
the specification's limits. The four correlator windows alone hold 8,192
registers, the rotator's three multipliers and its output queue were not
estimated apart, and the FFT and the combiner each carry three complex
multipliers of the three-stage form (3.5 to 3.7). The combiner also forms
the tone gains of the dual-carrier demapper (2.6, 2.7).

The freeze RTL (commit ``ce421bf``) had two correlators, 123,466 cells and
28,165 registers. The rows of the second review added the rest: four
correlators and the held-band acquisition (row S7 with rows V5 to V7, about
4,300 cells and 840 registers), the tone gains, the dual-carrier demapper
and the pilot polarity (rows S8, S9 and V8, about 5,300 cells), the window
move under drift (row S1, about 750 cells in the control unit) and the gain
hold of row S11 (16 registers). Two correlators cannot lock the codes of pairs and
of two bands at reduced rate when the peak lag is odd (2.2.1), which sets
the correlator count. The added registers fit the 52 scan chains of at
most 600 (8).

3.2 Latency and throughput
--------------------------

The table gives each unit's latency in core cycles, as seen in the bench run
``workload`` at full rate and ``reduced`` at reduced rate, and the rate
of each unit. The synchronizer's and estimator's figures come from their unit
simulations and are the same at both rates.

=================  ===================================================  ====================================
Unit               Latency                                              Throughput
=================  ===================================================  ====================================
Gearbox            The word is taken at the second core edge after the  One converter word per ``clk_66``
                   ``clk_66`` edge that captured it, and sample 8w is   period
                   on the stream in the next cycle.
Synchronizer       ``trigger`` 8 cycles and the frame sync test 22      Two branches of a lag every second
                   cycles after the lag's newest sample.                cycle (2.2)
Offset estimator   ``delta_valid`` 30 cycles after ``frame_sync``.      Two lag products a cycle
Rotator            First sample 27 to 30 cycles after                   2.5 rotations a cycle, 64 cycles a
                   ``window_start``, 32 at reduced rate.                branch symbol
FFT                First output word 109 cycles after the first         Two samples a cycle
                   sample, ``spectrum_done`` 108 cycles after the
                   last.
Combiner           First data tone 76 cycles after ``spectrum_done``,   One data tone every second cycle,
                   63 at reduced rate.                                  every cycle at reduced rate
Demapper           Last write 5 cycles after the last tone at QPSK      One tone a cycle
                   rates and 6 at DCM rates (3.8).
Deinterleaver      First decoder word 68 ns after the last write of     One read per ``clk_1056`` cycle
                   the block.
=================  ===================================================  ====================================

A window holds the rotator for 268 to 270 cycles at full rate and 138 to 141
at reduced rate, against 330 and 165 cycles a symbol. From the start of the
window of the last symbol of a block to the first decoder word of that block
the datapath took 752 cycles at full rate (712 ns) with a demapper of six
stages. The demapper of 3.8 has one stage fewer, which gives 751 cycles by
count, not measured again.

3.3 Gearbox and raw buffer ports
--------------------------------

The converter word is captured on ``clk_66`` beside a word toggle. The core
follows the toggle in two registers and takes the word at its second edge,
over a single-cycle synchronous path. It writes the two raw words of each
active branch in the next two cycles. Sample 7 of a word is copied at the
take edge, because at reduced rate it leaves the stream one cycle after the
next ``clk_66`` edge has overwritten the capture register.

A raw buffer port grants in a fixed order: the gearbox write, then the
estimator's read, then the rotator's. The estimator and the rotator do not
request in the same phase of a packet, so no other arbitration is needed.
Read data arrives two cycles after the grant and is registered straight
after the macro.

3.4 Packet synchronizer
-----------------------

Four windows of 128 samples shift behind a clock gate each, which opens
for each sample while a search runs (10.4). At full rate window ``b`` holds branch ``b``, and the two
halves of a window are summed in the two cycles after its newest sample. At
reduced rate windows 0 and 1 both hold branch 0, and windows 2 and 3 hold
branch 1 one sample late, at every correlator count. Each window then
presents its older half on the even stream and its newer half on the odd
one, so with four correlators a lag of branch 0 is summed in the cycle of
its newest sample and the same lag of branch 1 in the next cycle, when the
decision of the lag is issued. This is the same cycle as at full rate, so
``trigger`` follows the lag's newest sample by 8 cycles at both rates. A
probe of ``trigger`` against the cycle of the lag's newest sample, added to a
copy of the bench outside the repository, gave 8 cycles for every trigger of
the runs ``workload`` and ``tfc_classes`` (12 at full rate) and ``reduced``
(7) on commit ``a209f6b``.
Any rule that waits for a trigger decision, such as the hold of a gain
block, must take these 8 cycles. The configuration fields are copied into
registers beside the correlators.

The pair adders form only the sums ``x[m] + x[m+1]``. Each correlator adds
the samples of negative sign over half a window (nothing, one sample or the
pair sum), and the lag value is the window sum less twice that total. This
is the ``C_b(n)`` of 2.2 bit for bit, with about half the adders of a
sum-and-difference tree. The five adder levels of a correlator are
registered after the first, third and fifth. The frame sync test forms
``F_j`` one product a cycle on a single multiplier, in 13 cycles. It is
started for a tested confirmation symbol too, and a frame sync found there
moves the search straight to frame sync and raises ``locked`` one cycle
ahead of ``frame_sync``, because the control unit takes frame sync only
after the lock. Frame sync found on a confirmation is therefore reported 23
cycles after the lag's newest sample instead of 22. Only even
correlator counts are built: three builds two, five builds four and seven
builds six.

A symbol position counter, modulo 6 and started at the peak symbol, marks
the symbols of A (2.2) and the tested ones. The confirmation and the frame
sync test skip the other symbols, but the history still shifts once a
symbol, so entry ``D`` always holds symbol ``j - D``. Every symbol after the
peak window is reported to the estimator once, with a flag that tells
whether it is added to ``Z`` and another that tells whether it is
subtracted.

3.5 Offset estimator and rotator
--------------------------------

The estimator arms when the peak window closes and follows every symbol
window from symbol 2 on. That window starts at least 330 samples after the
search restarted, when the rotator has finished the previous packet and
left multipliers 0 and 1 free. Each window waits for the
synchronizer's report of its symbol, which tells whether its sum is added
to ``Z``. A failed confirmation disarms the estimator and clears ``Z``. At frame sync
the estimator starts no further window and waits for the report of the
frame sync symbol, which subtracts its sum as the inverted sum with a carry
into bit 0, before the CORDIC starts. It reads the older samples up to three raw
words ahead into a three-word queue (768 registers). A word is read only once
the stream has passed its last sample, because with ``DISTANCE`` 1 and a
peak late in the peak window the first older samples of symbol 2 (from
``P + 38``) are not yet written when the estimator arms. The window of
symbol 2 starts at ``P + 203``, so the queue is full long before it. The
estimator hands two lag products
a cycle to multipliers 0 and 1 of the rotator, which return them four cycles
later. A symbol sum is kept as a 16-bit low part and a 10-bit high part with a
registered carry, and ``Z`` is updated once a symbol in three steps. The
CORDIC takes 18 cycles.

The rotator first steps the symbol phase ``165 * delta`` once a cycle up to
the token's symbol number. It then reads the window in stride order, for each
group of four columns the suffix rows 8 and 9 first and then rows 0 to 7,
each raw word once (41 reads when the window does not start on a word). Rows
pass a four-row queue, a phase stage and a table index stage, and the four
lanes of a row are spread over the three multipliers, three rows in four
cycles. Each multiplier has a sine and cosine table, three product
stages and a rounding register, and the overlap-add follows.

The first plan had no output queue. A branch symbol must leave for the FFT in
64 unbroken cycles, so the rotator queues up to eight rows and starts a branch
symbol only when four are queued. A taken row can wait in the lane hold for
the next one, so the start level must stay below the depth, or the two wait
for each other. The reads of the next window overlap the tail of the current
one.

3.6 FFT
-------

Both radix-8 stages are single-path delay feedback pipelines with two paths.
Stage 1 takes lanes 0 and 2 of each row on one path and lanes 1 and 3 on the
other, with a latency of 20 cycles, and its twiddle product uses a table, a
three-stage complex multiplier and a round-and-saturate register. The stage
buffers hold ``B[k1][n2]`` in bank ``k1[0] xor n2[0]`` at address ``{k1,
n2[3:1]}``, so each bank makes one access a cycle. A frame is read in the 64
cycles after its last write.

Stage 2 runs the butterflies ``m2 = 0`` and ``m2 = 1`` side by side, with a
latency of 13 cycles, and feeds the radix-2 stage directly. The 16-sample
register buffer of the first plan is therefore not built. The ``m2 = 0``
path multiplies by ``W(0) = 8191`` as ``8192 v - v`` in the same three cycles
as the other path's multiplier. The RTL carries ``A`` in 17 bits and ``Cv``
in 18 bits, one bit more than 2.5 needs, and its results are the same.

3.7 Combiner
------------

Two complex multipliers form ``conj(H) * Y`` for two branches a cycle. Lane
``l`` reads branch ``l + 2 * pair``, and the pair alternates at full rate
only. A third multiplier, which the first plan did not count, turns the data
tones back by ``phi_t``, and forms the pilots' slope products before the
angles are known. The pilot tracker has two further CORDICs, for
``thetaA`` and ``thetaS``. The combiner holds at most one waiting symbol,
because the FFT fills the other pair of output buffers meanwhile.

The combiner hands ``thetaS`` of each header and payload symbol to the
control unit with a pulse in the cycle after the angles are out, and holds
it with the symbol number and kind until the next symbol's angles. The
control unit runs the steps of 2.10 one a cycle, and
both of its schedulers, the window and the hop schedule, take a move into
their own ``tau`` once their symbol has reached ``e``, unless they have
placed their last symbol. A scheduler that is
already waiting for a word of symbol ``e`` or later takes the move and
recomputes that word, which it can do because the move is decided at least
1.5 symbols before the word is taken (2.10).

The data tones leave in ascending order, except at the DCM rates, where they
leave in the pairs 0, 50, 1, 51 and so on to 49, 99, so that the demapper
combines each pair as it arrives.

Each lane also squares its channel estimate in a Booth multiplier of its
own, three cycles deep like the branch product, and the gain ``g_t`` is
summed, shifted and limited alongside ``z_t`` and leaves with the tone. The
spare channel estimate words are not needed for it, because the combiner
reads every branch's estimate of a tone anyway.

The pilot polarity comes from the scrambler of 1.2 in the combiner, which
holds the state that belongs to one body symbol number. Each channel
estimation symbol resets it to the state of symbol 6. Once a header or
payload symbol ``k`` is taken, the scrambler steps once a cycle until its
symbol number is ``k`` (one step for consecutive symbols), and its output
bit inverts both sign bits of the pilot reference code. The first pilot
reaches the reference register ten cycles after the symbol is taken, so a
gap of up to eight skipped symbols is covered. No register sets the start,
since every packet counts from its first header symbol. The pilot tracker
sees the reference with the polarity applied, so it removes the polarity
before it forms ``A`` and ``B``.

3.8 Demapper and deinterleaver
------------------------------

The demapper has an input register and four stages: the linear values and
the offset, the clamped values, soft values, and word assembly in two
streams. The input register holds the gain of each lower tone, registers
``g_m - g_k`` with the upper tone, and looks up ``K`` from the count of
the symbol's band in ``TFC.BANDS``. The first stage forms ``p`` and ``q``,
and ``e`` in one 16 by 7 bit multiplier shared by both parts. The second
stage forms ``p +- e``, ``q +- e``, ``p + q``, ``p - q`` and ``q - p`` side
by side and selects by the signs of these sums and of ``e``, so no adder
follows another. QPSK tones take the same stages with ``p = 2 z'_I``, ``q =
2 z'_Q`` (negated as 2.7 asks for FDS) and ``e = 0``. Every rate therefore
has the same pipeline depth, and the last tone of a symbol is written 5
cycles after it arrives. At DCM rates the quadrature word of the last pair
follows the in-phase word one cycle later, so the last write of a DCM symbol
comes 6 cycles after its last tone. It writes words with a bit mask, so that
a word shared by two symbols is merged in the block. A symbol's slot in its
block follows the symbol number, so a symbol skipped after a raw buffer
overrun leaves a gap rather than shifting the rest.

The read side of the deinterleaver has a three-stage address generator, a
two-entry read queue, the read, the spreading sums, the word packer and the
output register. The output register loads only while it is empty, so a word
waits one cycle after each transfer, which costs nothing at 16 or more reads
a word. ``dec_ready`` reaches only the read enable, the queue pointers,
``dec_valid`` and a few state registers, each as the last select.

4. Memories
===========

The 18 macros are the kit's abstract SRAMs, each behind a wrapper that
registers the read data straight after the macro and gates the macro's clock
on its access (10.4). Their timing views are
typical only, so every figure that rests on them is an estimate, and the SDC
derates them by 10%. The macros take 6,611 um2.

=====================  ====================  =====  ==============  =========================================
Group                  Macro                 Count  Size (um)       Use
=====================  ====================  =====  ==============  =========================================
Raw sample buffers     fakeram7_128x64       4      16.72 x 21.60   one per branch, 512 samples, circular
FFT stage buffers      fakeram7_64x28        4      14.63 x 6.00    two frames of ``B``, two banks each
FFT output buffers     fakeram7_128x64       4      16.72 x 21.60   buffers 0, 1 even symbols, 2, 3 odd
Channel estimates      fakeram_256x64        4      16.72 x 42.00   one per branch, 64 words per band
Deinterleaver blocks   fakeregfile_128x64    2      8.36 x 33.60    ping-pong blocks of 75 words
=====================  ====================  =====  ==============  =========================================

FFT output buffer ``2 * (k mod 2) + (b mod 2)`` holds branch ``b`` of body
symbol ``k`` at word ``64 * floor(b / 2) + q``. Channel estimate buffer ``b``
holds band ``n`` at words ``64n + q``, with the same packing as the FFT
output. Its last 64 words are unused, because the kit has no 192-word macro.

All macros but the deinterleaver blocks have a single port. The next table
gives the accesses that share each port and how they are kept apart.

=====================  ==========================================================================
Group                  Port use
=====================  ==========================================================================
Raw sample buffers     Two writes per converter word at one address in all active buffers, then
                       the estimator's reads (before frame sync, all buffers at one address) or
                       the rotator's (after frame sync, one buffer at a time). The write goes
                       first, and the estimator and the rotator do not meet.
FFT stage buffers      Stage 1 writes two samples a cycle into the two banks of one frame while
                       stage 2 reads two a cycle from the two banks of the other frame.
FFT output buffers     The FFT writes one word a cycle into a buffer of the symbol's parity, and
                       the combiner reads one word a cycle from each buffer of the other parity.
Channel estimates      During channel estimation a buffer is read every second cycle and written
                       five cycles after each read, in the cycles between. Otherwise it is only
                       read.
Deinterleaver blocks   The demapper writes masked words on the core clock, and the read side
                       reads one word per ``clk_1056`` cycle on the second port.
=====================  ==========================================================================

5. Unit Interfaces
==================

Every unit runs on ``clk_core`` unless the table says otherwise. A pulse is
high for one cycle. The symbol token ``token`` has the 24 bits below. The
rate is 0 for channel estimation and header symbols.

=====  =========================================================
Bits   Field
=====  =========================================================
23:16  body symbol number ``k`` (low 8 bits)
15:14  kind: 0 channel estimation, 1 header, 2 payload
13:12  band ``TFC.BANDS[k mod 6]``
11:9   rate index
8:1    cut ``c_k`` (2.8)
0      last symbol of the packet
=====  =========================================================

The units exchange the signals in the next table.

================================================================  ====================  ================================  ============================================================
Signal                                                            From                  To                                Meaning
================================================================  ====================  ================================  ============================================================
``sample_valid``, ``sample[b]``, ``sample_number[23:0]``          gearbox               synchronizer, estimator, control  one sample of every active branch, in order
``word_taken``, ``word_number[20:0]``                             gearbox               control                           pulse when the core takes a converter word
``raw_write*`` (enable, address, data)                            gearbox               raw ports                         two writes per word and branch
``raw_read_request``, ``raw_read_address``                        estimator or rotator  raw ports                         read request, held until granted
``raw_read_grant``, ``raw_read_data``                             raw ports             estimator, rotator                data two cycles after the grant
``sync_state``, ``trigger``, ``locked``                           synchronizer          control, gearbox                  search progress
``frame_sync``, ``tau0[23:0]``                                    synchronizer          control, estimator                pulse at frame sync, with ``tau_0``
``delta[23:0]``, ``delta_valid``                                  estimator             rotator, control                  step per sample, valid from frame sync
``window_start``, ``window_sample[23:0]``, ``token``              control               rotator                           start symbol ``k`` at ``w_k``
``window_busy``                                                   rotator               control                           the rotator cannot take a window
``u_valid``, ``u_first``, ``u_last``, ``u_column``, ``u_branch``  rotator               FFT                               two samples of one branch a cycle, 64 cycles a branch symbol
``u_data[51:0]``, ``u_token``                                     rotator               FFT                               the samples and the symbol token
``spectrum_write*``, ``spectrum_done``, ``token``                 FFT                   combiner                          output buffer writes, pulse per symbol
``tone_valid``, ``tone[31:0]``, ``tone_index[6:0]``, ``token``    combiner              demapper                          derotated data tones (at DCM rates in pairs ``i``, ``i+50``)
``tone_gain[14:0]``                                               combiner              demapper                          gain ``g_i`` of the tone
``soft_write*``                                                   demapper              deinterleaver                     soft value writes, 16 a word
``soft_block_end``, ``soft_block_last``                           demapper              control                           last block of the packet written
``deint_overrun``                                                 deinterleaver         control, registers                block dropped, both blocks full
``payload_latch``                                                 control               registers                         the cycle that ends at the latch edge
``payload_taken``, ``payload_late``                               registers             control                           outcome of the payload request
``payload_rate``, ``payload_length``                              registers             control                           the taken request
``search_enable``                                                 control               synchronizer                      low for a cycle restarts the search
``product_request``, ``product_a``, ``product_b``                 estimator             rotator                           two lag products a cycle before frame sync
``product_valid``, ``product_re``, ``product_im``                 rotator               estimator                         the products, in order
``packet_abort``                                                  control               all units                         end the packet early
``band_next``                                                     control               gearbox                           band for the next ``clk_66`` edge
``packet_receiving``, ``packet_end``                              control               gearbox                           packet span for gain control
``slope_valid``, ``slope[15:0]``, ``slope_symbol[7:0]``           combiner              control                           ``thetaS`` of a symbol and its ``k``
``slope_payload``                                                 combiner              control                           the symbol is a payload symbol
================================================================  ====================  ================================  ============================================================

``window_start`` of symbol ``k`` is high two cycles after the
``word_taken`` pulse of the word that holds sample ``w_k + 159``, or, if the
rotator is busy then, in the cycle after the first one with ``window_busy``
low. The payload rate and the last-symbol flag reach the back end in
the token. N_SYM is found from the taken length by a restoring division,
within 25 cycles of the latch edge, long before the first payload window.

The synchronizer counts a sample into a new search when ``search_enable`` was
high in the cycle before it. The control unit raises it so that the first
sample counted is the end sample of the last packet (2.2), unless a
configuration copy or a rate change waits for that packet's end. The search
then starts after the copy, and for a rate change after the switch. A packet stays in
progress until its last block has been written to the deinterleaver, so the
next packet can be triggered and locked while the back end finishes the
previous one.

6. Clocks, Resets and Modes
===========================

6.1 Clock domains
-----------------

The clocks at the pins are given in the BBRX Interface Specification,
section 2.1. Inside the block each clock drives one domain, named by its
net. The register counts are those of the scan stitching of the current
netlist and leave out the 56 registers that are not scanned (section 8).

============  ===========================  ===================================  =========
Domain        Source                       Root cell                            Registers
============  ===========================  ===================================  =========
``clk_core``  ``clk_1056`` or ``clk_528``  OR of the clock mux ``u_clock_mux``  26,382
``clk_read``  ``clk_1056``                 test mux ``u_test_mux_read``         413
``clk_word``  ``clk_66``                   test mux ``u_test_mux_word``         539
``clk_reg``   ``clk_apb``                  test mux ``u_test_mux_reg``          775
============  ===========================  ===================================  =========

The crossings between ``clk_core``, ``clk_word`` and ``clk_read`` are timed
as single-cycle synchronous paths, because their clocks leave one
synthesizer edge-aligned. The converter word, its toggle, ``afe_band`` and
the gain codes cross between ``clk_word`` and the core, and the deinterleaver
block flags, block details and abort toggle cross between the core and
``clk_read``. Each receiving side reads them only in a cycle in which they
are stable.

Crossings into or out of ``clk_reg`` are toggles through a two-stage
synchronizer (``bbrx_sync_bit``). The configuration fields, the payload
request and the packet report travel beside their toggles as static buses,
which the receiving side copies only after it has seen the toggle.

6.2 Clock mux
-------------

The core clock is the OR of three integrated clock gates on ``clk_1056``,
``clk_528`` and ``clk_scan``. The fast side keeps two enable stages on
``clk_1056`` and the slow side two on ``clk_528``, and each side opens only
while both stages of the other side are low, so a request that reverses in
flight cannot leave both gates open. Each gate latches its enable while its
clock is low, which gives whole pulses. The control unit changes
``select_reduced`` only while no packet is in progress and no search runs,
and takes the change as complete when ``rate_reduced`` (the second slow
stage) equals it.

The mux takes ``rst_core_n`` through a separate synchronizer on ``clk_1056``,
because the core clock, and with it the core reset, waits for the mux to
choose a clock. A core reset returns the mux to ``clk_1056``. ``scan_mode``
closes both functional gates and opens the scan gate. The test enables of
the three gates are tied low, so ``scan_en`` cannot open a functional clock
while the core shifts. The six state registers of the mux are not scanned.

In the mode-change simulation (``make mode-change-sim``, 205 checks on the
RTL and on the synthesized netlist without delays) the shortest high and low
pulses were 473.485 ps and the slowest change took 7.58 ns, 4.0 cycles of
``clk_528`` against the 16 allowed. The core clock stops for most of a
change.

6.3 Resets and the peer reset exchange
--------------------------------------

Each reset pin enters a two-stage synchronizer of plain registers in its
domain, so both assertion and release are synchronous and a domain resets
only while its clock runs. The synchronized reset is an active-high
synchronous reset of all registers of the domain. What each reset clears,
and what its peers do, is given in the BBRX Interface Specification, section
2.2.

A domain learns of a peer's reset through a synchronizer of the peer's reset
state. The registers of a crossing must not be cleared while the peer
still reads them as running, because a toggle that falls would look like a
transfer. Each crossing follows one of the rules below.

==================================  ==============================================================
Crossing                            Rule
==================================  ==============================================================
Core and converter (gearbox)        The core holds its reset state until the converter side has
                                    seen it, so a core reset shorter than a ``clk_66`` period
                                    still pauses the word toggle. The toggle is cleared only once
                                    the core has seen the converter reset. No word is taken while
                                    either side is in reset or the held state is up.
Core and read side (deinterleaver)  Each side stretches its reset state until the other side has
                                    seen it, because a one-cycle ``clk_read`` reset can fall
                                    between two ``clk_528`` edges. The block flags of a resetting
                                    core are cleared only once the read side has seen the reset,
                                    and a read-side reset empties both blocks.
Core and APB (register block)       Each side clears its crossing registers, and the core its
                                    configuration copy, only while its own reset is asserted and
                                    the echo of its reset state has come back from the peer. The
                                    APB reset is masked in the core for one cycle beyond its
                                    synchronized end. The states are not stretched, so a reset too
                                    short to be echoed leaves the crossing as it was.
==================================  ==============================================================

The minimum reset widths that follow from these rules are given in the BBRX
Integration Notes.

6.4 Modes and timing exceptions
-------------------------------

The three modes are timed with separate SDC files, which share the clocks, the
uncertainties and the derates. In ``full`` case analysis holds ``scan_mode``
low and the outputs of the ``clk_528`` and ``clk_scan`` gates of the mux
low, so the core runs on ``clk_1056``. In ``reduced`` the ``clk_1056`` and
``clk_scan`` gate outputs are held low instead. In ``shift`` ``scan_mode``
and ``scan_en`` are high, both functional gate outputs are held low, and the
test muxes pass ``clk_scan`` to the other domains.

The SDC has the timing exceptions below, each with its reason in the file.

======================================  ==============================================  =============
Paths                                   Exception                                       Modes
======================================  ==============================================  =============
Reset pins to their synchronizers       At most one ``clk_1056`` period, no hold check  all
``clk_apb`` and the synthesizer clocks  At most one ``clk_1056`` period, no hold check  all
``clk_scan`` into the mux handshake     At most one ``clk_1056`` period, no hold check  all
Mux state to the scan flops             At most one ``clk_scan`` period, no hold check  all
Scan pins                               At most one ``clk_scan`` period, no hold check  full, reduced
======================================  ==============================================  =============

7. Floorplan and Clocking
=========================

The block is one flat level. Its macros lie in columns along the data flow
from west to east, with their pins facing the logic that reads and writes
them, so that the macro paths are short and the core logic of each unit sits
between its macros. Signals use M1 to M7, and M8 and M9 are left to the chip.

7.1 Outline
-----------

The core is sized from measured areas, so that the routed design lands at
the specification's 52%. Utilization is the area of the standard cells
(taps, tree and repair buffers included, fill excluded) and the macros over
the core. The first outline came from the placed design and a trial run's
growth; the routed layouts then measured the area that the core must hold.
The table gives the areas behind the outline.

================================================  ==========  ==================================
Item                                              Area (um2)  Source
================================================  ==========  ==================================
Logic of the synthesized netlist                  17,596      synthesis at ``CORRELATORS`` = 2,
                                                              120,118 cells, 28,165 registers
Scan flops in place of 28,109 registers           2,049       0.073 um2 more for each ``SDFHx1``
Taps, port buffers, scan tree, placement repair   937         placed design
Cells after placement                             20,582      placed design
Growth from placement to routing, 3.4%            700         trial run on a core of 265.68 by
                                                              209.25 um: trees, hold and setup
                                                              repair
Macros                                            6,611       18 macros of the kit
Cells and macros at routing, first estimate       27,893
Cells at routing, measured                        21,613      run L12: 143,001 cells with the
                                                              scan output buffers and ECO cells
Cells and macros at routing, measured             28,224      run L12
Core at 51.7%                                     54,592
================================================  ==========  ==================================

The first outline, 4,847 sites by 764 rows (261.738 by 206.280 um, 53,991
um2), was drawn for 51.7% from the first estimate, and the routed layouts
on it measured 51.8% (run L10) to 52.3% (run L12). The outline of the RTL
freeze, 4,873 sites by 768 rows (263.142 by 207.360 um, 54,565 um2), was
drawn for 51.7% at the area that run L12 measured, and run L15 measured
51.9% on it. The 0.3 points below the limit cover the spread of repair
between runs, which was 0.5 points from run L10 to run L12.

The rows of the second review (S1, S7, S8, S9 and S11, with the review
rows V1 to V17 that followed them) and the four correlators grew the
synthesized netlist from 123,466 cells and 28,165 registers to 133,855
cells and 29,789 registers, and its logic area from 18,221 to 19,666 um2
(7.9%). Trial run L18 on the freeze outline measured 29,627 um2 of cells
and macros at routing, 54.3%. For runs L19 to L28 the core was drawn again
for 51.7% at that area, as 5,001 sites by 790 rows (270.054 by 213.300 um),
which gave a die of 59,709 um2, 5.5% over the 56,617 um2 of the freeze
outline that the specification's limits hold as a goal.

Synthesis then took the kit's fractional-drive cells, which the kit's own
list of unused cells bars to ease routing. They map the muxes, inverters and
exclusive-or gates of the logic in smaller cells, and the final synthesis
holds 131,327 cells and 29,789 registers in 17,598 um2 of logic by the
Liberty areas, 9.3% less than the 19,410 um2 before. The layout keeps the kit's list for the cells that it adds.
The table gives the routed areas on the freeze outline, which the block
uses again.

============================================  =====================  =====================
Item                                          Run L28, 270.054 x     Run L29, 263.142 x
                                              213.300 um core        207.360 um core
============================================  =====================  =====================
Logic of the synthesized netlist (um2)        19,410                 17,598
Cells at routing (um2)                        22,940                 21,409
Macros (um2)                                  6,611                  6,611
Core (um2)                                    57,603                 54,565
Utilization                                   51.7%                  51.4%
Die (um2)                                     59,709                 56,616
============================================  =====================  =====================

Global routing of run L29 on the freeze outline ended with 1 track of
overflow (run L28: 8), and detailed routing left no marker. With the
fractional cells also open to repair (run L30), the first global routes
overflowed by 49,541 tracks against L29's 41,415, and the read enables kept
1.7 ps less setup, so repair keeps the kit's list.

7.2 Macro placement
-------------------

The core is divided into five regions along the data flow, from the
converter pins on the west edge to the decoder pins on the east edge. Each
region holds the units listed below and takes the share of the core width
that its units have of the synthesized area, macros included, so that the
logic density is about even from west to east. The floorplan script reads
the unit areas that synthesis reports (``scripts/unit_cells.py``), computes
the region edges, and places each macro, found by its master and instance
name, against the edge of its region that faces the logic that reads and
writes it. A unit that no region names stops the floorplan, and the
floorplan check derives the regions again from the same table.

The table gives the derivation for the synthesized netlist of the RTL
freeze (123,466 cells) on the core of 263.142 um. The APB registers lie at
the north centre of the synchronizer region.

============  ====================================  ==========  ==============  ==============================================
Region        Units                                 Area (um2)  Span (um)       Macro placement
============  ====================================  ==========  ==============  ==============================================
converter     gearbox, raw ports, raw sample        2,075.7     0 to 22.2       raw sample buffers in one column at mid-height
              buffers                                                           against the east end, pins east
synchronizer  packet synchronizer, offset           10,769.7    22.2 to 137.5
              estimator, rotator, control, APB
              registers, clock mux
fft           FFT with its stage buffers            3,467.1     137.5 to 174.7  stage buffers as a 2 by 2 group at the centre,
                                                                                backs together, pins facing the butterflies on
                                                                                either side
combiner      combiner with the FFT output and      7,097.6     174.7 to 250.7  FFT output buffers in one column at mid-height
              channel estimate buffers                                          against the west end, pins east; one pair of
                                                                                channel estimate buffers on the north edge and
                                                                                one on the south edge against the east end,
                                                                                backs together, with the combiner logic
                                                                                between the pairs
decoder       demapper, deinterleaver, decoder      1,166.1     250.7 to 263.1  deinterleaver blocks in one column at mid-
              port registers                                                    height against the west end, pins east
============  ====================================  ==========  ==============  ==============================================

Stacked macros keep blocked channels of 4.32 um, and each macro has a halo
of 2 um. Macro origins lie on the 48 nm M4 grid in y, so that their M4 pins
meet the tracks. The macro obstructions end at M4, so M5 to M7 route over
them. The four cells of the clock mux and the three test muxes are placed
together at the core centre, against the north edge of the stage buffers.

7.3 Pins
--------

Pins are placed by script from their port groups, evenly over a stretch of
their edge and alternately on the two layers of the edge.

==========================  =====  ========================================  ======  ====
Group                       Edge   Place                                     Layers  Pins
==========================  =====  ========================================  ======  ====
``afe_sample``              west   24 um from the south end to 4 um from     M4, M6  512
                                   the north end, branch 0 at the north
``afe_band``, ``afe_gain``  west   4 to 20 um from the south end             M4, M6  26
``dec_*``                   east   36 um centred on the edge, ``dec_ready``  M4, M6  68
                                   in the middle
clocks                      north  4 um centred on the edge                  M7      5
resets                      north  3 to 5 um west of the centre              M5, M7  4
APB inputs                  north  7 to 40 um west of the centre             M5, M7  47
APB outputs                 north  4 to 32 um east of the centre             M5, M7  34
``scan_in``, ``scan_out``   south  chain i at its own place, evenly from 10  M5, M7  104
                                   um to 10 um short of the east end
``scan_en``, ``scan_mode``  south  2 um centred on the edge                  M5, M7  2
==========================  =====  ========================================  ======  ====

7.4 Power grid
--------------

The grid has one voltage domain with the nets ``VDD`` and ``VSS``. The
supply pins of the block are its M7 straps, which the chip's M8 straps cross.
The macros' supply pins are M4 bars across the whole macro. Over each macro
and its halo, M5 straps five times denser than the core's meet those bars
and the core's M6 straps, which pass over the macros.

======  ==========  ==========  ===========================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ===========================================
M1, M2  0.018       0.54        rails and followpins of the rows
M5      0.120       5.4         vertical straps over the core
M5      0.120       1.08        vertical straps over each macro, meeting the
                                macros' M4 supply bars
M6      0.288       5.4         horizontal straps over the core and the
                                macros
M7      0.544       5.4         vertical straps, the block's supply pins
======  ==========  ==========  ===========================================

The first grid had M7 straps at a pitch of 10.8 um and the core's M5 straps
alone over the macros. Fed at the M8 crossings of 9.5, it dropped 3.31% at
the FFT stage buffers, whose supply current leaves through one M6 strap
each. The denser M5 over the macros brought that to 2.99%, and the M7 pitch
of 5.4 um, which halves the M6 path to an M7 strap, to 1.85% (runs L13 to
L15).

The V6 cuts between M6 and M7 are set 78 nm apart, because the grid
generator would place them 34 nm apart, under the 45 nm that the rules ask
for.

7.5 Clock trees
---------------

The clock pins lie at the middle of the north edge on M7. The core tree
starts at the clock mux at the core centre, so that its far registers lie
about half a core diagonal away, and the mux inputs have matching cells, so
that one tree holds its skew at both rates. The read-side, converter and APB
trees start at their test muxes. Below the mux the core tree passes the four
clock gates of the correlator windows, which clock 8,192 registers. Macro
clock pins are balanced against the registers of their domain rather than
on a separate tree. All trees are built to the same insertion delay, because
shift mode times the paths between the trees on one clock. The budgets are
derived in 9.6.

Each clock pin drives its wire to the centre through two equal buffers
(``BUFx16f`` SLVT), one at the pin and one at the centre, and all gate
inputs of that clock hang on the second. Every mode therefore reaches every
tree within a few ps of the others. The mux cells and test muxes are
swapped to their SLVT twins. The tree builder builds the trees from the
clock pins with SLVT buffers and a skew limit of 40 ps. Each macro clock pin
then gets a copy of the nearest leaf buffer of its domain, fed from the same
net, and every tree that ends earlier than the latest one gets delay cells at
its root until its mean arrival meets it. In release 2.0 the wrapper's clock
gate takes the place of that copy (10.4.2). ``make clock-trees``
measures the insertion delay and skew of every tree in each mode and at both
corners.

8. Scan
=======

All registers except the reset synchronizers (8), the clock mux state (6)
and both stages of each bit synchronizer (42) are replaced by a scan flop
(``SDFHx*``) after the floorplan and stitched after global placement. Since no
synchronizer stage is scanned, no chain starts or ends on one. ``scan_en``
drives the scan enable of all scan flops and the test enable of all clock
gate outside the clock mux and the test muxes, through a buffer tree that the
stitching script builds by location.

A chain holds registers of one domain only, at most 600 of them, and runs
from ``scan_in[i]`` to ``scan_out[i]`` of the 52 chains. A register's domain
is the cell that starts its clock net. Each domain first gets the chains its
registers need, and the remaining chains go one at a time to the domain with
the longest chains. A domain is then cut into upright strips of equal count,
one a chain, and each chain runs north through the west half of its strip and
back south through the east half, so that it starts and ends near its pins
on the south edge. Chains are numbered from west to east, as their pins are.

The chains of the current netlist are listed below. The core has room for
about 2,400 more registers before it needs another chain.

============  =========  ======  =============  =====
Domain        Registers  Chains  Longest chain  Room
============  =========  ======  =============  =====
``clk_core``  26,382     48      550            2,418
``clk_reg``   775        2       388            425
``clk_word``  539        1       539            61
``clk_read``  413        1       413            187
Total         28,109     52                     3,091
============  =========  ======  =============  =====

A load of the longest chain takes 550 cycles of ``clk_scan``, 2.75 us at
200 MHz. In shift mode all scanned registers run on ``clk_scan``, the
tester drives and samples the chains half a ``clk_scan`` period from the
mean clock arrival, and the paths between the trees are held by matching
their insertion delays (9.6). The shift simulation through all chains is
``make scan-sim``.

9. Sizes and Margins
====================

9.1 Setup budget
----------------

Setup is timed at SS (0.63 V, 100 C) with a derate of 5% each way on cells
and nets and 10% on the macros. The flop figures below are the kit's
Liberty values for a register-to-register path with a 40 ps clock slew and a
light load. The budget for a path from one core register to the next,
within one domain, is derived in the table.

=====================================================================  ==============  =================
Item                                                                   Full rate (ps)  Reduced rate (ps)
=====================================================================  ==============  =================
Period                                                                 946.97          1,893.94
Setup uncertainty, 3% of the period                                    -28.5           -56.9
Setup of a scan flop (SDFHx1)                                          -25.3           -25.3
Skew within the domain, the specification's limit                      -80.0           -80.0
Derate of the clock paths not shared, 5% of about 100 ps on each side  -10.0           -10.0
Left for the launch and the data path                                  803.2           1,721.7
The same before the 5% late derate                                     764.9           1,639.8
Clock to output of a scan flop (SDFHx1, 1.1 fF)                        -88.7           -88.7
Left for logic and wire                                                676.2           1,551.1
=====================================================================  ==============  =================

A pipeline stage at full rate is therefore held to about 680 ps of logic and
wire, which is one 16-bit carry-propagate add or one partial-product
reduction. The first placement had a worst path of 780 ps of logic inside
the FFT's third stage, with ideal clocks (BBRX Run P1: First Placement,
section 2). A macro read takes 239.8 ps from clock to output (218 ps at
typical with the 10% derate), and the read data is registered straight after
the macro, so about 535 ps remain for the wire to that register.

9.2 Decoder port budget
-----------------------

The decoder port budgets count from the mean clock arrival at the port
registers, so the insertion delay of the read-side tree cancels (BBRX
Integration Notes). ``dec_ready`` arrives 615 ps after that edge and must
stop the deinterleaver read in the same cycle. It reaches the read enable of
the blocks through its input buffer and one gate, and each register that it
reaches takes it as the last select.

=====================================================================  ==============  ============
Item                                                                   dec_ready (ps)  Outputs (ps)
=====================================================================  ==============  ============
Period of ``clk_1056``                                                 946.97          946.97
Input or output delay                                                  -615.0          -615.0
Setup uncertainty                                                      -28.5           -28.5
Read enable setup of a deinterleaver block, with the 10% macro derate  -55.0
Left before the 5% late derate                                         248.5           303.5
Left after it                                                          236.7           289.0
Clock to output of the port register (SDFHx1)                                          -88.7
Left for buffers, gates and wire                                       236.7           200.3
=====================================================================  ==============  ============

The deinterleaver blocks lie within 30 um of the decoder pins to keep the
wire of this path short. A port register whose clock arrives later than the
mean gains that difference on an output and loses it on ``dec_ready``.

9.3 Raw sample buffer occupancy
-------------------------------

The gearbox overwrites sample ``s`` of a branch when it writes sample
``s + 512``. The table gives, for each reader, the span from the oldest
sample it still needs to the newest sample written, and what remains of the
512. The rotator figures were measured in the bench runs ``workload`` and
``reduced`` at the first read of the last branch of each window, with 7
samples added for a word written ahead of the sample stream.

============================================  ==============  ===============
Reader                                        Span (samples)  Spare (samples)
============================================  ==============  ===============
Offset estimator, distance 3                  495             17
Offset estimator, distance 2                  330             182
Rotator, full rate, four branches             268             244
Rotator, reduced rate, two branches           241             271
Rotator, window started at the overrun limit  496             16
============================================  ==============  ===============

The estimator reads its older samples up to three words ahead of their use.
An early read is safe, because a sample is younger when it is read early.
At full rate the rotator reads the last branch about 200 cycles after the
window starts. A window that starts at the overrun limit (BBRX Interface
Specification, section 4.4) leaves 128 samples for the reads of all branches
and 16 samples of margin.

9.4 Deinterleaver read budget
-----------------------------

A block holds six symbols, which take 1,980 cycles of ``clk_1056`` at either
rate. The read side adds the spreading copies of each coded value on read,
one stored value a cycle, so each rate needs 1,200 reads a block, as the
table shows.

================  ========  ========  =======  =======  =======
Rates (Mb/s)      Values a  Copies a  Reads a  Words a  Reads a
                  block     value     block    block    word
================  ========  ========  =======  =======  =======
header, 53.3, 80  300       4         1,200    19       64
106.7, 160, 200   600       2         1,200    38       32
320, 400, 480     1,200     1         1,200    75       16
================  ========  ========  =======  =======  =======

The read side needs 1,200 of the 1,980 cycles of a block period, and its
first word follows the last write of the block by 72 cycles. It can
therefore stand still for about 700 cycles a block period, on average,
before a third block would have to be written. It stands still only once
``dec_ready`` has been low long enough to fill the two-entry read queue and
the output register, which is three words or 48 reads at the DCM rates.

9.5 IR drop budget
------------------

The static drop is checked on each supply net at the power of the final
netlist on the workload, fed at the points where the chip's M8 straps cross
the block's M7 supply pins: one source on each M7 strap every 20 um, from
10 um above the die's lower edge. The sources are generated from the routed
DEF into an include of the sign-off configuration, and ``make signoff``
holds that include to the routed DEF. The budget is set out below.

==========================================================  ==================================
Item                                                        Value
==========================================================  ==================================
Supply at the corner of the check (typical)                 0.70 V
Limit on each of VDD and VSS, 3%                            21 mV
Macros: 14 of 128x64 or 256x64 at 2 mW, 4 of 64x28 at 1 mW  32 mW
Macro current on each rail                                  45.7 mA
Cells                                                       power of the final netlist on the
                                                            workload, not measured yet
Sources                                                     the M7 supply pins, crossed by the
                                                            chip's M8 straps every 20 um
==========================================================  ==================================

The drop of the chip grid from its supplies down to the M8 straps adds
to the block's drop, so the chip must keep its share apart from the 3%
of the block. The 20 um crossing pitch is an assumption of the block's
analysis that the chip grid must meet.

9.6 Insertion delay and skew
----------------------------

The trees are held to the budgets below. The cell delays are the kit's
Liberty values at SS.

===========================================  ===========  ====================================
Item                                         Budget (ps)  Basis
===========================================  ===========  ====================================
Insertion delay of every tree, mux included  350          the specification, at both rates
Clock mux, one gate and the OR               80           52 ps rising and 82 ps falling at SS
                                                          with a light load
Core tree below the mux                      270          the rest of the insertion delay
Test mux of the other trees (AO22)           41 to 49     rising and falling at SS
Skew within a domain                         80           the specification, at both rates
Difference between the trees                 as small as  single-cycle crossings and
                                             possible     shift-mode hold
===========================================  ===========  ====================================

Port budgets count from the mean clock arrival at the port registers, so
the insertion delay itself costs nothing at the ports, provided the chip
delivers the decoder's and converter's clocks with it. A difference between
the core tree and the read-side or converter trees moves the setup and hold
slack of their single-cycle crossings by the same amount. In shift mode
all trees run on ``clk_scan``, and a path from one tree to another holds
at FF only while the capture tree arrives no later than about 25 ps after
the launch tree (SDFHx1 clock to output 44.6 ps less 5%, hold 9.1 ps,
uncertainty 8 ps). The derate of two unshared trees takes a tenth of their
insertion delay out of that, so even matched trees need hold repair on the
paths between domains in shift mode.

The rise and fall delays of the mux cells differ by about 30 ps at SS, which
shortens the low phase of the core clock at full rate to about 443 ps. The
pulse-width checks of static timing hold the duty cycle of the tree.

9.7 Hold margin
---------------

The flow's repair meets hold with 5 ps to spare in every scene, and the ECO
stage on the routed and extracted block pads every hold end that remains
under 10 ps at FF, in every mode. The 10 ps cover two effects that the
block's own timing does not see. Flat timing of a block inside a chip
commonly reads hold 4 to 6 ps worse than the block alone, because the
chip's clock tree and its derate act on the block's clock pins. The flow's
extraction also read the block's worst hold end about 3 ps better than
sign-off did (layout L15: +5.1 ps in the ECO stage against +2.2 ps in run full5,
both at FF). The two together leave 1 to 3 ps at the chip. The
padding stops with an error where a delay cell would leave a padded end
under the 5 ps setup margin, so hold is never bought with setup.

The read enables of the deinterleaver blocks are the exception. Their path
from ``dec_ready`` is checked for setup at SS and for the block's 50 ps hold
at FF, and its window between the two is about 24 ps before extraction.
The ECO stage sets their delay chains with setup counted 15 ps short, 6 ps
for the extraction of the chain's wires and 8.8 ps for the reduced mode,
whose decoder budget starts later and which the ECO stage does not time, so
their hold is left at about 3 to 4 ps (runs L20 to L24). The chip's flat
timing must therefore include these two ends with the block's own clock
tree, as the integration notes say.

10. Power
=========

Release 1.1 uses 164.1 mW at TT, as the sign-off's power check measures it
on the routed layout with the activity of the bench run ``workload`` at full
rate. Release 2.0 must use at least 15% less at both rates, with the same
function, the same LEF and every target of the specification met. It stops
the clock of each macro in the cycles without an access, and the correlator
windows from frame sync to the next search. Every figure here rests on the
kit's abstract SRAM views and is an estimate (section 4). The figures of
release 1.1 are measured (10.1). The estimates of the savings take the shares of the bench run ``workload`` at both rates. The
run ``reduced`` carries six short packets, whose body fills 46.8% of the
run against 79.2% in ``workload``, so it stays the run of the code classes
at reduced rate and is not used to weigh the savings (10.2).

10.1 Release 1.1
----------------

The sign-off's power check gives release 1.1's power on its layout E8 at
TT, on the bench run ``workload`` in the full mode and on the bench run
``reduced`` in the reduced mode (``runs/power_baseline.rst``). The table
gives the groups. The macro group includes the specification's fixed 32
mW, and leakage, internal and switching power overlap the other groups.

===================================  ==============  =================
Group                                Full rate (mW)  Reduced rate (mW)
===================================  ==============  =================
Total                                164.06          103.33
Macros, Liberty and fixed            91.43           65.95
Clock network                        13.42           8.05
Sequential                           40.04           23.30
Combinational                        19.17           6.03
Leakage, within the rows above       2.42            2.42
===================================  ==============  =================

The kit's SRAM views charge 1.345 pJ on each edge at a clock pin, whether
the macro is enabled or not, so a clock pin takes 2.84 mW at 1,056 MHz and
1.44 mW at 528 MHz. Each single-port macro has one clock pin and each
register file two, 20 in all, which take 56.8 mW at full rate and 33.6 mW at
reduced rate, where the register files' read pins stay on ``clk_1056``. Of
the 2.42 mW of leakage, 2.32 mW is the macros' (128.9 uW each).

The units take the power below, the macros left out. Logic cells without a
unit name count with the unit that they feed.

=========================  ==============================  =========  ==============  =================
Unit                       Instance                        Registers  Full rate (mW)  Reduced rate (mW)
=========================  ==============================  =========  ==============  =================
Packet synchronizer        ``u_packet_sync``               12,556     26.36           14.72
Clock tree                 buffers of the trees            none       13.37           8.02
FFT                        ``u_fft``                       4,226      10.65           4.24
Combiner                   ``u_combiner``                  3,677      8.80            3.45
Rotator                    ``u_rotator``                   3,276      5.97            2.69
Offset estimator           ``u_cfo_estimator``             1,486      1.89            1.00
Gearbox                    ``u_gearbox``                   1,163      1.71            1.02
Demapper                   ``u_demapper``                  742        1.14            0.53
APB registers              ``u_apb_regs``                  1,361      0.84            0.48
Control                    ``u_control``                   586        0.73            0.37
Deinterleaver              ``u_deinterleaver``             446        0.66            0.58
Raw sample buffer ports    ``u_raw_port0`` to 3            256        0.47            0.26
Clocks, resets, top level  ``u_clock_mux``, ``u_reset_*``  14         0.05            0.03
=========================  ==============================  =========  ==============  =================

The 15% of release 2.0 is 24.6 mW at full rate and 15.5 mW at reduced rate,
so the goals are at most 139.4 mW and 87.8 mW.

10.2 Macro access duty
----------------------

A macro is accessed in a cycle in which its chip enable is high, and a
register file port in a cycle in which its write or read enable is high.
The table gives, from the RTL, when that is and how many cycles it takes.

=====================  =========================================  ==========================  ==========================
Group                  Enable high for                            Full rate                   Reduced rate
=====================  =========================================  ==========================  ==========================
Raw sample buffers     the gearbox's two writes of each word, an  writes 2 of 16 cycles,      writes 2 of 8 cycles,
                       estimator read request (all four buffers)  estimator 33 and rotator    estimator 33 and rotator
                       and a rotator read request of the branch   41 of 330 a symbol          41 of 165 a symbol, none
                                                                                              in buffers 2 and 3 but
                                                                                              the estimator's
FFT stage buffers      stage 1 writing the frame, then stage 2    256 of 330 cycles a symbol  128 of 165 cycles a symbol
                       reading it for 64 cycles
FFT output buffers     the FFT writing a word of the buffer, and  128 writes in 660 cycles,   64 writes in 330 cycles,
                       every combiner issue of the buffer's       128 reads a channel         64 reads a channel
                       parity                                     estimation symbol and 224   estimation symbol and 112
                                                                  a header or payload symbol  a header or payload symbol
Channel estimates      combiner issues and updates of the         128 of 330 cycles in        128 of 165 in channel
                       buffer's branch pair                       channel estimation, 112 of  estimation, 112 of 165
                                                                  330 otherwise               otherwise, none in buffers
                                                                                              2 and 3
Deinterleaver, write   a demapper word into the block in writing  about 16 of 330 cycles in   about 16 of 165 cycles in
                                                                  one of the two blocks       one of the two blocks
Deinterleaver, read    a read of the block (``clk_1056``)         1,200 reads a block         1,200 reads a block
=====================  =========================================  ==========================  ==========================

Over a run the duty is the share of cycles with an access. It follows from
the share of the run that each part of a packet takes, which the word
numbers of the cases give. The shares of ``reduced`` are given for
comparison only. The body runs from channel estimation symbol 0 to
the packet's end sample, frame sync comes about 46 words before the body,
and the offset estimator reads from symbol 2 to frame sync (165 words with
the burst preamble, 392 with the standard one). The run is taken as its
converter words, so the bench's set-up and tail, which add idle time, make
every saving below slightly low.

==================================  ===========================  =========================
Share of the run                    ``workload``, 5,626 words    ``reduced``, 6,348 words
==================================  ===========================  =========================
Body, ``f_B``                       4,454 words, 0.792           2,970 words, 0.468
Frame sync to packet end, ``f_F``   4,638 words, 0.824           3,246 words, 0.511
Offset estimator reading, ``f_E``   660 words, 0.117             1,671 words, 0.263
==================================  ===========================  =========================

A gated pin keeps the share ``d`` of its power, so the saving is the pins'
power times ``1 - d``. For a raw sample buffer at full rate ``d = 2/16 +
(41/330) 0.792 + (33/330) 0.117 = 0.235`` and the saving is ``2.84 (1 -
0.235) = 2.17`` mW. At reduced rate the same shares give ``d = 2/8 +
(41/165) 0.792 + (33/165) 0.117 = 0.470`` for buffers 0 and 1. A
deinterleaver read pin reads 19,200 times (four packets of eight blocks of
1,200 reads, half in each block) in 90,016 cycles of ``clk_1056`` at either
rate, so ``d = 0.213``. The table gives every group with the shares of
``workload`` at both rates.

========================  ==========  =========  ===========  ============  ===========
Group                     Clock pins  ``d``,     Saving,      ``d``,        Saving,
                                      full rate  full (mW)    reduced rate  reduced (mW)
========================  ==========  =========  ===========  ============  ===========
Raw sample buffers 0, 1   2           0.235      4.35         0.470         1.50
Raw sample buffers 2, 3   2           0.235      4.35         0.023         2.77
FFT stage buffers         4           0.614      4.38         0.614         2.19
FFT output buffers        4           0.409      6.71         0.409         3.36
Channel estimates 0, 1    2           0.273      4.13         0.546         1.29
Channel estimates 2, 3    2           0.273      4.13         0             2.84
Deinterleaver, write      2           0.019      5.57         0.038         2.73
Deinterleaver, read       2           0.213      4.47         0.213         4.47
All macros                20                     38.09                      21.16
========================  ==========  =========  ===========  ============  ===========

With the shares of ``reduced`` the macros would save 24.9 mW at reduced
rate, because its short packets leave the macros idle for longer. The
measurement at reduced rate therefore takes a run with the traffic of
``workload`` (10.7).

The measured duty and clock pin power of each macro replace these figures.
The gate's clock pin toggles in every cycle, as the input of the copy that
it replaces did (10.4.2), and only the short wire from the gate to the
macro pin stops with the pin, so the clock network is taken as unchanged.

10.3 Candidates
---------------

The table weighs every change that was considered, at its estimated saving
at each rate. The costs are those of the changes as the following
subsections describe them.

===============================  ======  =======  ==============================================  ======
Change                           Full    Reduced  Cost in cells, timing and test                  Taken
                                 (mW)    (mW)
===============================  ======  =======  ==============================================  ======
Clock of each macro gated on     38.1    21.2     20 gates, each in the place of a leaf buffer    yes
its access, in its wrapper                        copy. An enable has about 26 ps less than the
                                                  chip enable had at the macro (10.4.1). Proved
                                                  equal to release 1.1 (10.6).
Correlator windows stopped from  6.8     6.8      About 25 cells. One AND gate on the window      yes
frame sync to the next search                     gates' enable. Not provable, covered by
                                                  bench runs (10.6).
Offset estimator stopped         1.1     0.4      One to three gates, with an enable that must    no
outside its windows                               hold the clears of a failed confirmation and
                                                  of a stale read. Not provable.
Channel estimate update stopped  0.7     0.3      One gate on the update stage, with its          no
outside channel estimation                        enable three cycles behind the issue tags.
Branches 2 and 3 stopped at      0.3     0.3      Their macros are in the first row (5.5 mW at    no
reduced rate, beyond their                        reduced rate). The rest is the raw ports'
macros                                            128 read registers and the gearbox's sums.
Load enables of register banks   see     see      0.82 uW for each idle register at full rate.    no
made clock gates                 text    text     Gates outside the wrappers, and many new
                                                  branches for the tree to balance.
Clock tree rebuilt               small   small    Slower buffers would take insertion past the    no
                                                  350 ps limit.
Cells with slack moved to a      0.05    0.05     No cells. Moves every path's setup at SS        no
slower threshold voltage                          towards the 5 ps margin.
===============================  ======  =======  ==============================================  ======

With the two changes taken, release 2.0 saves about 44.9 mW at full rate
(27.3% of 164.1 mW) and about 27.9 mW at reduced rate (26% of the
estimated 106 mW), against the 15% of the specification. The changes that
are not taken stay in reserve, in the order of the table, should the
measurement fall short. The threshold move is left out of the reserve,
because the cells' leakage that it acts on is only 0.10 mW.

The window figures count the window registers alone. Each of the 8,192
takes, per shift, about 0.55 fJ of internal power at its clock pin, 0.75 fJ
for its data when half of the bits change (output and input internal power
and the output net), and 0.6 fJ in the clock net below its gate (pin, wire
and leaf buffers), 1.9 fJ in all. A sample arrives every 1.89 ns at both
rates, so the windows take ``8,192 x 1.9 fJ x 528 MHz = 8.2`` mW at both,
and stopping them for ``f_F`` saves ``0.824 x 8.2 = 6.8`` mW at either rate
(``0.511 x 8.2 = 4.2`` mW with the shares of ``reduced``). The half
selects are held with them, so the stream multiplexers, pair adders and
correlators behind the windows stand still as well, and their measured
share adds to these figures.

The offset estimator's 1,486 registers are idle for about 87% of the
workload and 71% of the run ``reduced``. Held, a register still takes about
0.78 fJ a cycle at its clock pin and pin net, so gating them would save
``1,486 x 0.78 fJ x 1,056 MHz x 0.87 = 1.1`` mW and ``1,486 x 0.78 fJ x 528
MHz x 0.71 = 0.4`` mW. The channel estimate update (two lanes of about 265
registers, ``bbrx_channel_estimator``) loads the combiner's read words in
every cycle, in payload symbols too, where its result is unused. At about
1.3 fJ a register and cycle for the 89% of the body outside channel
estimation it takes about 0.7 mW at full rate and 0.3 mW at reduced rate.

Registers that load through an enable and stand idle cost 0.82 uW each at
full rate. Which banks stand idle for how long is not known before the
measurement gives the sequential group by unit. Gates made by synthesis
from their enables would stand outside the wrappers that the specification
asks for, and each adds a branch that the tree builder balances coarsely
against the 80 ps of skew. Of the 2.42 mW of leakage at TT only 0.10 mW is
in the cells, and moving cells by slack saved about half of a cell's
leakage on this kit, so about 0.05 mW at both rates. It would also move the
flavours of the read enable delay chains, whose window is about 24 ps (9.7).

10.4 Gated clocks
-----------------

Release 2.0 has the gated clocks below. Each macro gate stands inside the
macro's wrapper (``bbrx_sram_64x28``, ``bbrx_sram_128x64``,
``bbrx_sram_256x64`` and ``bbrx_regfile_128x64``) as a ``bbrx_clock_gate``,
and its output is the macro's only clock. The four window gates of release
1.1 stay where they are with a new enable.

=================================  ===============================  ============================================  ====================================
Gate                               Behind it                        Enable                                        Enable driven by
=================================  ===============================  ============================================  ====================================
``u_raw_ram0`` to 3                ``fakeram7_128x64``, raw buffer  the raw port's ``ram_chip_enable``            ``u_gearbox.raw_write_enable``,
                                   of branch b                                                                    ``u_cfo_estimator.raw_read_request``,
                                                                                                                  ``u_rotator.request`` and
                                                                                                                  ``read_branch``, ``u_reset_core``
``u_fft.u_stage_ram0`` to 3        ``fakeram7_64x28``, bank r[0]    the FFT's ``ram_chip_enable[r]``              ``u_fft.stage1_tags[6]``,
                                   of frame r[1]                                                                  ``read_active``, ``read_frame``
``u_combiner.u_spectrum_ram0``     ``fakeram7_128x64``, FFT         ``spectrum_writing[s] || spectrum_read[s]``   ``u_fft.output_valid``,
to 3                               output buffer s                                                                ``output_token``, ``output_branch``,
                                                                                                                  ``u_combiner.issue_valid``,
                                                                                                                  ``issue_parity``
``u_combiner.u_channel_ram0``      ``fakeram_256x64``, channel      ``channel_writing[b] || channel_read[b]``     ``u_combiner.update_valid``,
to 3                               estimates of branch b                                                          ``update_pair``, ``issue_valid``,
                                                                                                                  ``issue.pair``
``u_deinterleaver.u_block_ram0``   ``fakeregfile_128x64`` ``wclk``  ``write_enable[b]``                           ``u_demapper.soft_write``,
and 1, write                       of block b                                                                     ``u_deinterleaver.writing``,
                                                                                                                  ``write_block``, ``core_down``,
                                                                                                                  ``read_down_seen``, ``u_reset_core``
``u_deinterleaver.u_block_ram0``   ``fakeregfile_128x64`` ``rclk``  ``read_now[b] || read_on_take[b]``            ``u_deinterleaver.queue``,
and 1, read                        of block b                                                                     ``queue_count``, ``queue_read``,
                                                                                                                  ``outstanding``, ``dec_valid``
``u_packet_sync.g_window[w]``      2,048 window registers, and at   ``sample_valid && window_run``                ``u_gearbox.sample_valid``,
``.u_gate``                        w = 0 the 16 of                                                                ``u_packet_sync.state``
                                   ``delayed_branch1``
=================================  ===============================  ============================================  ====================================

10.4.1 Enable timing
^^^^^^^^^^^^^^^^^^^^

The ICG takes its enable in a latch that is open while the clock is low, so
the enable must meet the cell's setup to the rising edge at the gate's own
clock pin. A macro gate is fed from the input net of the nearest leaf buffer
of its tree (10.4.2), so its clock pin sees the edge before the registers
around it by about the delay of a leaf buffer copy, 33 to 37 ps at SS in the
routed layout of release 1.1. The budget below takes 37 ps, an estimate
until the layout of release 2.0 measures it. It follows 9.1 for an enable
launched by a core register, with the setup of 45 ps at SS of the ICGx4 in
SLVT that the layout places (40 ps slews). The gates on ``clk_read`` have
the full-rate budget in both modes.

===================================================  ==============  =================
Item                                                 Full rate (ps)  Reduced rate (ps)
===================================================  ==============  =================
Period                                               946.97          1,893.94
Setup uncertainty, 3% of the period                  -28.5           -56.9
Setup of the ICG at SS (ICGx4, SLVT)                 -45.0           -45.0
Skew within the domain, the specification's limit    -80.0           -80.0
Gate clock ahead of the registers around it          -37.0           -37.0
Derate of the clock paths not shared                 -10.0           -10.0
Left for the launch and the enable path              746.5           1,665.0
The same before the 5% late derate                   710.9           1,585.8
Clock to output of a scan flop (SDFHx1, 1.1 fF)      -88.7           -88.7
Left for logic and wire                              622.2           1,497.1
===================================================  ==============  =================

The same enable had 648.0 ps at the macro's own pin in release 1.1, with the
macro's setup of 55 ps in place of the ICG's and no lead, so the gate costs
it about 26 ps at full rate. Every macro enable is one to three gates after
its registers, and the read gates' enables never see ``dec_ready``, so each
uses a small part of the 622.2 ps. The sign-off of release 1.1 gives the
worst macro enable +269.8 ps of setup at SS (``wen_in`` of block 0, from the
core reset), so no enable fails. A window gate stands above its own subtree
of 2,048 registers, so its clock pin is ahead of the registers that launch
``sample_valid`` by that subtree's delay in place of the 37 ps.
The routed layout of release 1.1 has an ICGx8DC in SLVT there. Release 2.0
adds one AND gate, about 15 ps at SS, to an enable path whose slack at SS
in release 1.1 is at least +416.5 ps, and the state decode runs beside
``sample_valid`` inside the synchronizer. The sign-off's setup items at the
gate enable pins, in the full and reduced modes at SS, check both.

Every gate's clock pin is ahead of the registers that launch its enable,
by about 18 ps at FF at a macro gate (an estimate, as at SS) and by its
subtree at a window gate. The ICG's hold at FF is about -9 ps, so an enable
path needs ``-9 + 8 - 18 = -19`` ps, and the launch flop's clock to output
alone gives 42 ps. No enable needs hold padding.

10.4.2 Macro clock pins
^^^^^^^^^^^^^^^^^^^^^^^

In release 1.1 each macro clock pin hangs on a copy of the nearest leaf
buffer of its tree, fed from that buffer's input net (7.5). In release 2.0
the wrapper's gate takes the place of that copy. Its clock pin is fed from
the same net, the layout sizes it to ICGx4 in SLVT, and it drives the
macro's clock pin alone. No copy stands behind the gate, and no delay cell
in front of it.

The macro's edge therefore moves by the difference between the gate's delay
and the copy's. By the kit's tables an ICGx4 in SLVT takes 46 to 49 ps at SS
into the 25 fF of a macro clock pin (20 to 40 ps slews), against the 33 to
37 ps of the copies in the routed layout of release 1.1, so the edge moves
about 12 ps later at SS and about 6 ps later at FF. These figures are
estimates, to be measured on the layout of release 2.0. The macro's input
setup gains the difference. Its input hold at FF loses it against the 50 ps
that the macro asks (with the 10% derate), and the flow's hold repair takes
that up, so the macro inputs keep release 1.1's margins only after the
repair. The read data leaves later by as much, out of the 535 ps that the
wire to the read register has (9.1). The deinterleaver's read enable window
moves with the edge, and the ECO stage sets its delay chains from the
extracted slack as before (9.7).

10.4.3 Scan
^^^^^^^^^^^

Every gate takes ``scan_en`` as its test enable, as the scan stitching
connects every gate outside the clock mux and the test muxes (8). In shift
each window gate is open, so the shift reaches all 8,192 window registers,
as in release 1.1. A macro gate has no register behind it. In shift it is
open, and the macro is clocked by ``clk_scan`` in every shift cycle with
chip and write enables formed from registers that hold scan data, as its
ungated clock was in release 1.1. The macros are outside the chains, and
their contents are lost in shift in both releases. In capture (``scan_en``
low) every gate follows its functional enable.

The layout flow's timer passes the edge through an ICG whose test enable
case analysis holds high. With an ICGx2 in SLVT it gave the register behind
the gate a rising arrival of 45.4 ps at SS and timed its setup path, as
release 1.1's shift rows already show for the window registers. The flow's
hold repair and the ECO stage therefore cover the macro inputs in shift as
well, and ``make clock-trees`` rests on that timer. OpenROAD's own timer
gives no arrival behind such a gate, so with it the check would find the
8,208 window registers and the 20 macro pins without an arrival in shift,
and fail. The macro clocks come through the same tree as in full mode, and
the mux inputs meet within a few ps (7.5).

10.4.4 Skew and insertion delay
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The window gates are not moved. Each macro pin arrives later than in
release 1.1 by the difference between its gate's delay and the copy's,
about 12 ps at SS (10.4.2), and no delay cell corrects it. The skew and the
largest insertion delay of release 2.0 therefore allow for a macro pin that
much late, and stay within the specification's limits at both rates. The
figures of release 1.1 are those of one tree, whose mux inputs are matched
(7.5). Those of release 2.0 are estimates, to be measured on its layout.

=======================================================  ==============  =================
Item                                                     Full rate (ps)  Reduced rate (ps)
=======================================================  ==============  =================
Insertion delay including the mux, the specification     350             350
Largest insertion delay of release 1.1                   312             312
Largest insertion delay of release 2.0, at most          324             324
Skew within a domain, the specification                  80              80
Core skew of release 1.1                                 38.7            38.7
Core skew of release 2.0, at most                        50.7            50.7
=======================================================  ==============  =================

``make clock-trees`` lists each macro pin behind its gate as a sink of its
tree and holds it to these limits in every mode and at both corners.

10.4.5 Mode change
^^^^^^^^^^^^^^^^^^

The clock mux changes the rate only with no packet in progress and no
search running (6.2). Its six state registers are clocked by ``clk_1056``
and ``clk_528`` ahead of the trees, and ``select_reduced`` comes from the
control unit on the ungated core clock, so the handshake depends on no
gated clock. While the core clock stands low during a change, every gate's
latch is open and follows its enable, which is formed from registers that
stand still. The first edge of the new clock then passes exactly where the
enable is high, as a register with that enable would take it. An ICG cannot
shorten a pulse that the mux delivers whole, so the gated clocks carry whole
pulses at both rates. The gates on ``clk_read`` are not on the mux.

10.5 Enables and hazards
------------------------

The enables of 10.4 are exact. A macro gate's enable is the wrapper's chip
or write enable net itself, formed in the same cycle as the access, so the
gate is open in exactly the cycles in which the macro was enabled in release
1.1. It is never a registered or earlier copy, and it takes no other
domain's reset than the enable already did. The read gate of a register
file is the exception. Its enable ``read_clock_enable[b] = read_now[b] ||
read_on_take[b]`` is the read enable ``read_now[b] || (read_on_take[b] &&
dec_ready)`` with ``dec_ready`` taken as high. It is formed by a gate of its
own beside the read enable and kept through synthesis, so that ``dec_ready``
still reaches the read enable through its input buffer and one gate (9.2).
The window gates take ``sample_valid && window_run``, where ``window_run`` is
high while ``state`` is SEARCH, PEAK, CONFIRM or LOCK, and the five
registers of each window's half select (``upper_copy``) load only while
``window_run`` is high.

The table works the hazards through these enables.

=======================================  ===================================================================
Case                                     Outcome with the enables of release 2.0
=======================================  ===================================================================
Back-to-back packets (``workload``,      The next search starts at the end sample while the back end still
packets 2 and 3)                         works and ``packet_active`` stays high. The windows follow the
                                         synchronizer's state, not the packet span, so they run from the
                                         first cycle of the new search.
A confirmation that fails and returns    CONFIRM goes to SEARCH without FOUND, so the windows never stop.
to the search                            The estimator's clearing of ``Z`` is no concern, because it is not
                                         gated.
Search restart after frame sync,         The state passes IDLE, where the fill count and the running sums
TIMEOUT or an early end                  are cleared. Only a lag whose window holds 128 samples counted
                                         since then is eligible (2.2), and the windows take every one of
                                         them, so no entry from before the stop is read.
Window move                              The rotator's read requests move with the window, and the raw
                                         buffer gates follow the requests. No enable is derived from a
                                         schedule.
``dec_ready`` stalls                     The read gates do not see ``dec_ready``, and a read that waits for
                                         a take keeps its gate open through the stall (``read_on_take``),
                                         so no read that ``dec_ready`` allows finds its gate closed.
Rate change between packets              No access and no search run during the change (10.4.5). At reduced
                                         rate the buffers of branches 2 and 3 see no access but the
                                         estimator's reads, and they keep their contents as in release 1.1.
Core reset alone, then an access in      Every core macro enable already holds off in reset and is formed
its first cycle                          in the cycle of the access, so the first access is clocked. The
                                         reset takes the synchronizer to IDLE, and the windows run from
                                         the first SEARCH cycle.
Read-side reset alone, then a read in    The read gates are formed from read-side registers only and close
its first cycle                          with the empty queue. The first read after the reset comes from
                                         the generator with its gate in the same cycle.
Converter or APB reset alone             No word is taken during a converter reset, and no gate is on
                                         ``clk_word`` or ``clk_reg``.
Frame sync found on a confirmation       FOUND follows the test, whose sums are held in the history, not
symbol                                   the windows, and the reports of the frame sync symbol leave in the
                                         same cycle.
=======================================  ===================================================================

10.6 Equivalence and verification
---------------------------------

A gate read as an enable turns into an enable on the registers or the macro
port behind it, on its domain's clock. The table gives what that reading
proves against the RTL of release 1.1 and what covers the rest.

=================================  ============================================  =====================================
Change                             Equal to release 1.1 with gates read as       Covered by
                                   enables
=================================  ============================================  =====================================
Macro gates on the chip or write   Yes. The port's enable becomes the enable     ``make gate-equivalence``, one
enable                             ANDed with itself.                            proof for each single-port wrapper
                                                                                 and one for the deinterleaver
Register file read gates           Yes. The read enable implies the gate's       the deinterleaver's proof, and an
                                   enable, so their AND is the read enable.      assertion of the implication in
                                                                                 the wrapper
Windows stopped from frame sync    No. The windows, ``delayed_branch1`` and the  every bench run against the model,
to the next search                 half selects hold other values from frame     above all ``workload``, ``stalls``,
                                   sync until 128 samples into the next search,  ``errors``, ``enable``, ``resets``,
                                   where no eligible lag reads them.             ``rate_change``, ``tfc_classes``,
                                                                                 ``reduced`` and ``drift``
=================================  ============================================  =====================================

The block-level equivalence check compares each macro as a box at its
pins, where no register can take a gate's enable, so it would find all 20
macro clock pins unequal to release 1.1. ``make gate-equivalence``
therefore proves each single-port wrapper of release 2.0 against release
1.1's, and the deinterleaver with both register files, since the read
gates' enable is formed there. Each proof takes the macro's simulation
model in place of the box and reads every gate as an enable, with the test
enable held low. Synthesis builds a memory of more than 4,096 bits from
registers only with its limit raised, to 16,384 bits for the 256x64. The
target passes only when all four are proved. The block-level check keeps
the boxes and compares the netlist with the RTL of release 2.0.

The bench runs compare every trigger, ``CFO``, ``TIMING`` and decoder word
with the model, and the hazards of 10.5 lie in them: back-to-back packets
in ``workload``, failed confirmations in ``stalls`` and ``errors``, TIMEOUT
and early ends in ``errors`` and ``deadline``, window moves in ``drift``,
``dec_ready`` stalls in ``stalls``, rate changes in ``rate_change``, and
each reset alone in mid-traffic with an access in the first cycle after it
in ``resets``. A mutant that keeps a gate open changes only power, so the
sign-off's mutant check sets it aside where its proof finishes, and
otherwise it stands as a survivor. A mutant that closes a gate too early is
caught by these runs. An assertion in the synchronizer holds that a sample
finds its window gate closed only in FOUND, EXPIRED or IDLE.

10.7 RTL changes
----------------

The changes are made in the order below. The macro gates come first and are
proved equal to release 1.1 before the windows are changed.

====  ===================================  ================================================================
Step  File                                 Change
====  ===================================  ================================================================
1     ``rtl/bbrx_sram_64x28.sv``,          A ``test_enable`` input, and a ``bbrx_clock_gate`` whose enable is
      ``rtl/bbrx_sram_128x64.sv``,         ``chip_enable`` and whose output clocks the macro.
      ``rtl/bbrx_sram_256x64.sv``
2     ``rtl/bbrx_regfile_128x64.sv``       ``test_enable`` and ``read_clock_enable`` inputs, a gate on
                                           ``write_enable`` for ``wclk`` and one on ``read_clock_enable``
                                           for ``rclk``, and the assertion that ``read_enable`` implies
                                           ``read_clock_enable``.
3     ``rtl/bbrx_fft.sv``,                 A ``scan_en`` input to the wrappers. The deinterleaver forms
      ``rtl/bbrx_combiner.sv``,            ``read_clock_enable[b]`` from ``read_now[b]`` and
      ``rtl/bbrx_deinterleaver.sv``        ``read_on_take[b]`` in a kept net.
4     ``rtl/bbrx.sv``                      ``scan_en`` to the raw buffer wrappers, the FFT, the combiner and
                                           the deinterleaver.
5     ``rtl/bbrx_packet_sync.sv``          ``window_run`` from ``state``, the window gates' enable
                                           ``sample_valid && window_run``, ``upper_copy`` loaded only with
                                           ``window_run``, and the assertion of 10.6.
====  ===================================  ================================================================

The layout follows in its own steps. ``flow/cts_pre.tcl`` takes the macro
gates' clock pins off their nets in place of the macro pins, and sizes the
gates to ICGx4 in SLVT. ``flow/clock_balance.tcl`` hangs each gate's clock
pin on the input net of the nearest leaf buffer, where the copy of release
1.1 was fed, and adds no copy (10.4.2). The sign-off configuration gains a
variant that measures power in the reduced mode on a run with the traffic
of ``workload`` at reduced rate. The variant gives that run through its own
plusargs, because the bench already has its twelve runs, and ``reduced``
stays the run of the code classes. Both releases are measured on it.
