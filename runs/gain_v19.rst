.. ============================================================================
.. gain_v19.rst   Missed first held pair of review row V19
.. ============================================================================

=====================================================
BBRX Run Record: Missed First Held Pair of Row V19
=====================================================

1. Cause
========

A packet of codes 3 or 4 with the burst preamble has two held pairs, packet
sync symbols 2 and 3 and then 8 and 9. When the first pair is missed, the
packet locks on the second, with frame sync at symbol 9 (BBRX Design Plan,
section 2.2.1), and only the window of ``j = 1`` can be measured for its
gain. That window counts only when the peak lag ``P`` lies at least 42 lags
after the trigger lag ``n0`` (BBRX Design Plan, section 2.1.1). Review row
V19 leaves such a packet open: it keeps the codes of a clipped window, or of
no window at all, to its end. This run gives the case a bench run.

2. Case
=======

The case ``burst_pair_missed`` holds four packets 20 dB above idle noise of
17.5 rms per part, as in ``rate_change``, through a converter that follows
``afe_band`` and ``afe_gain``. They are listed below.

======  ====  =========  =======  ===========================
Packet  Code  Rate Mb/s  Rate     Level over the idle noise
======  ====  =========  =======  ===========================
0       3     53.3       full     20 dB
1       4     480        full     20 dB
2       3     480        reduced  20 dB
3       4     53.3       reduced  20 dB
======  ====  =========  =======  ===========================

Each packet directly follows four packet sync symbols of its own code and
level. The search of that burst confirms on its symbol 3 and fails 2 to 4
samples before the aligned lag of the packet's symbol 4, which is sent in
another band. The packet's symbols 2 and 3 therefore pass while the
synchronizer confirms the burst, and the search that follows triggers on
symbol 8. ``AGC`` LOW 1 and HIGH 255 keep the gain blocks that end on a
burst from stepping. The case holds the model's decoder words and three
other model runs: with ``AGC_STEP`` CODES 0, and with a converter that never
clips, with and without the steps.

3. Run
======

The figures were made on commit ``a1e658e`` with the bench built by
Verilator (``make bench-build BENCH_JOBS=4``). The commands were::

    build/bench/top/Vbbrx_tb +test=burst_pair_missed +period_ns=0.94697
    make gain-figures GAIN_RUN=burst_pair_missed
    make gain-v19

The run passes bit-exact against the model in 1.3 to 2.0 s of wall time.
Its last lines read::

    FIGURE acquisition_symbols_3 8.99
    [66343.3 ns] 4 packets, 4298 afe_band checks, 4011 afe_gain checks, 0 stalls
    BENCH PASS

``make gain-v19`` holds the run to the expectation of V19 that a packet is
settled once its steps are made, which means no clipped sample in channel
estimation, header or payload. It fails with status 1 when the run differs
from the model, and with status 2 when the run is bit-exact but a packet
stays clipped. It failed with status 1 on a copy of the case under
``build/`` whose decoder word 10 of packet 1 had been changed.

4. Results
==========

The clipped samples of the active branches are given below for each packet
section. A sample counts once when either part is clipped.

======  ========  ==========  ======  =======  ==========
Packet  Preamble  Channel     Header  Payload  Gain steps
                  estimation
======  ========  ==========  ======  =======  ==========
0       1,746     2,175       4,030   1,936    0
1       1,731     2,099       3,936   2,181    0
2       862       1,085       2,011   1,116    0
3       865       1,039       1,939   965      0
Total   5,204     6,398       11,916  6,198    0
======  ========  ==========  ======  =======  ==========

About half of the samples of every section after frame sync are clipped,
at both rates and with both codes. Every trigger falls on the aligned lag of
symbol 8, 1,447 samples after the packet's first sample in the model, so
``P`` equals ``n0`` and neither the whole window of ``j = 1`` nor its last 64
samples qualify. No step is made, ``afe_gain`` holds ``AGC.INIT`` (32) at
every word of the run, and ``CFO`` reads 0 because no offset symbol is left
(BBRX Design Plan, section 2.2.1). The bench's acquisition times of 8.98 and
8.99 symbols agree with that trigger and its 0.2 symbols of latency and
polling.

The 5,400 soft values of the four packets compare with the model runs as
follows.

=========================================  ========  ===========  ==============
Model run                                  Equal     Other sign   More than 2
                                                                  apart
=========================================  ========  ===========  ==============
Steps, clipping converter (the model)      100 %     0            0
CODES 0, clipping converter                100 %     0            0
CODES 0, converter that never clips        88.80 %   7.70 %       10.43 %
Steps, converter that never clips          88.80 %   7.70 %       10.43 %
=========================================  ========  ===========  ==============

The RTL matches the model bit for bit. The model with steps matches the
model without them, because no window qualifies with either converter.
Against a converter that never clips, 2.2 % and 4.9 % of the values of the
53.3 Mb/s packets have another sign, and 8.9 % and 10.6 % of those at 480
Mb/s. Lines from ``make gain-v19``::

    FIGURE decoder values 5400 equal 100.00% sign 0.00% apart 0.00%
      packet 0: 0 steps, 8141 clipped samples
    bit for bit against the model: pass
    settled packets: listed miss, 4 of 4 packets clipped

The case is a pass for bit-exactness and a listed miss for V19. No fix
is made here. Review row V19 names a step from the peak symbol's own
energy, at the cost of a correlator change.

5. What Was Not Checked
=======================

The case gives no packet one measured window. With this idle noise every
trigger falls on the aligned lag, so the branch of V19 with a single
clipped window (``P`` at least 42 lags after ``n0``) is not run. The
figures rest on one seed, ``SYNC`` CONFIRM 2 and ``AGC_STEP`` SETTLE 2. The
case is not in the runs of ``make bench``.
