.. ============================================================================
.. gain_v1.rst   Strong packets of review row V1 on releases 1.0 and 1.1
.. ============================================================================

=================================================
BBRX Run Record: Strong Packets of Review Row V1
=================================================

1. Cause
========

Release 1.0 sets the converter's gain code from the idle noise alone. A
packet 20 dB above an idle noise whose mean magnitude lies between ``AGC``
LOW and HIGH therefore reaches the converter at ``AGC.INIT``, about 175 rms
per part against a full scale of 127, and is clipped from its first preamble
symbol to its last payload symbol. Release 1.1 steps each branch's code from
the packet's own preamble and holds it from frame sync (BBRX Design Plan,
sections 2.1.1 to 2.1.3).

2. Case
=======

The ECO bench's run ``rate_change`` holds the case. Its converter model
applies the codes that the block itself drives on ``afe_gain``, one dB a code
with code 32 at unity gain and ``AGC_STEP`` SETTLE words of delay, before
rounding and clipping to eight bits. The idle noise has 17.5 rms per part, a
mean magnitude of 28 between LOW 16 and HIGH 48, so no gain block steps. The
five packets are listed below.

======  =========  =======  ===========================
Packet  Rate Mb/s  Rate     Level over the idle noise
======  =========  =======  ===========================
0       53.3       full     20 dB
1       480        full     20 dB
2       53.3       reduced  20 dB
3       480        reduced  20 dB
4       400        full     20 dB
======  =========  =======  ===========================

The same bench was built on the frozen RTL of release 1.0 with ``make
eco-v1-on-1.0``, which runs it with ``+record``, so that every miss is
listed and the run goes on, and expects the run to fail. ``make eco-v1``
runs it on the RTL of release 1.1. Both print the figures below through
``eco/v1_figures.py``, against the model and against three other model runs
that the case holds: with ``AGC_STEP`` CODES 0, as release 1.0 behaves, and
with a converter that never clips, with and without the steps.

3. Results
==========

The clipped samples of the active branches, summed over the five packets,
are given below for each packet section. The release 1.1 figures were made
on the first version of the RTL patch and again on the second (commit
``2c8a5b5``), whose gain control is smaller and acts on the same words, and
both gave the same counts and soft values.

================  ========  ==========  ======  =======
RTL               Preamble  Channel     Header  Payload
                            estimation
================  ========  ==========  ======  =======
Release 1.0       20,217    8,507       15,769  8,428
Release 1.1       6,873     0           0       0
================  ========  ==========  ======  =======

In release 1.1 the clipped samples lie in the preamble before the first
step has settled. Every section after frame sync has none, as plan 2.1.2
derives for a settled packet of the bench's preamble (a part clipped with a
probability of about ``1e-7``).

The 7,200 soft values of the five packets compare with the model runs as
follows. A value differs in sign when one of the two is positive and the
other is not.

=========================================  ============  ============  ============  ============
Model run                                  Release 1.0   Release 1.0   Release 1.1   Release 1.1
                                           equal         sign, > 2     equal         sign, > 2
=========================================  ============  ============  ============  ============
Steps, clipping converter (the model)      48.7 %        2.8 %, 42 %   100 %         0, 0
CODES 0, clipping converter                100 %         0, 0          48.7 %        2.8 %, 42 %
CODES 0, converter that never clips        95.7 %        3.0 %, 3.9 %  49.8 %        0.4 %, 41 %
Steps, converter that never clips          48.2 %        2.8 %, 42 %   97.4 %        0, 0
=========================================  ============  ============  ============  ============

Release 1.0 matches the model run with CODES 0 bit for bit, which shows that
the bench's converter and the model's clip alike. Against a converter that
never clips, 3.0 % of its soft values have the other sign and 3.9 % lie more
than 2 apart. Release 1.1 matches the model bit for bit, and against a
converter that never clips no value has another sign or lies more than 2
apart. The values that differ by 1 or 2 come from the converter's rounding
at the lower codes. The other rows compare runs at different codes, whose
soft values differ in scale, and are given only for completeness.

Lines from the release 1.0 run::

    BENCH MISS packet 1: 2147 clipped samples in the estimation, the model clips 0
    BENCH MISS afe_gain 820820 after the edge capturing word 114, expected 40f410
    BENCH MISS CFO of packet 2: register 02c expected 00fffb4f (mask 00ffffff), got 00fffc01
    BENCH FAIL 3881 checks missed
    strong packets on release 1.0: fails as expected

Lines from the release 1.1 run::

    FIGURE decoder values 7200 equal 100.00% sign 0.00% apart 0.00%
    FIGURE steps_unclipped values 7200 equal 97.40% sign 0.00% apart 0.00%
    strong packets with steps within a packet: pass

4. What Was Not Checked
=======================

The release 1.0 run lists 3,881 misses: 3,482 ``afe_gain`` checks that
expect the steps, 365 decoder words, 20 clip counts, the ``CFO`` of all five
packets, which the clipped preamble turns by up to 0.3 %, and 9 accesses to
``AGC_STEP``, which release 1.0 does not map. Its other checks passed. The
figures rest on one seed and five packets, all with the burst preamble and
the three-band code 1. A packet of codes 3 or 4 whose first held pair is
missed measures one window, which can leave its payload clipped (plan
2.1.2). That remaining case of V1 is not in this run.
