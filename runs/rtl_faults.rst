.. ============================================================================
.. rtl_faults.rst   Three RTL faults of release 2.0's main line
.. ============================================================================

==============================================================
BBRX Run Record: Three RTL Faults and Layouts Q3 and Q4
==============================================================

1. Faults and Tests
===================

Three faults of the RTL at commit ``671abb3`` were mended at commit
``7715699``. The offset estimator fetched the older samples of symbol 2's
window before the gearbox had written them when ``DISTANCE`` is 1 and the
peak lies late in the peak window, so ``CFO`` and the rotator's step were
off. Each raw read now waits until the stream has passed the word's last
sample. A scheduler that was done could never clear its move flag, so the
second move decision of a one-band packet failed ``move_taken_before_next``.
A done scheduler now drops the move. A packet ended by ``rst_core_n`` kept
the previous packet's ``CFO`` and ``TIMING``. The core port now keeps the
values of the packet in progress through the reset.

The tests were then made stronger. Case ``late_peak`` places its peaks 101
to 127 lags after the trigger, after idle noise of 4 to 12 rms, at both
rates (commit ``b28308f``). The core reset test runs codes 1 and 5, each at
full and at reduced rate, with the four reset places at each rate (commit
``d92a06c``). Each test was run on the mended RTL of its commit and, with
its testbench files and cases copied in, on the RTL of ``671abb3``. The
table gives each test on both.

=====================================  ==================================================  =============
Test                                   RTL of ``671abb3``                                  Mended RTL
=====================================  ==================================================  =============
``make bench-late_peak``               FAIL, packet 0 word 1 (soft value one off)          pass, 2.31 s
``make bench-drift_one_band``          FAIL, assertion ``move_taken_before_next``          pass
``core-reset-report``, code 1          FAIL, CFO of packet 1 read 00000438 for 00fffae9    pass, 3.98 s
``core-reset-report``, code 5          FAIL, CFO of packet 1 read 00000435 for 00fffad5    pass, 3.93 s
``make fault-tests-8``, four runs      FAIL, each with the message of its run above        pass, 16.4 s
=====================================  ==================================================  =============

``make fault-tests-8`` (commit ``6f1250e``) builds both testbenches with
``CORRELATORS`` at 8 and runs the four cases above on them. The simulator
sets only top-level parameters and neither testbench top passes one to ``bbrx``,
so that build compiles a copy of ``bbrx.sv`` whose default is 8. The
generator writes the cases for eight correlators, and they equal those for
four. From an empty build folder the target took 402 s: 39 s and 28 s for
the two builds, 318 s for the cases and 16.4 s for the runs. On the RTL of
``671abb3`` it fails every run with the same first message as with four
correlators. On commit ``6f1250e``, with built binaries, ``make
bench-late_peak bench-drift_one_band core-reset-report`` took 15.0 s.

With ``+record`` the two core reset runs on ``671abb3`` miss ``CFO`` and
``TIMING`` of all eight reset packets of each case, at both rates and every
place. The ``late_peak`` run on ``671abb3`` misses the ``CFO`` of seven of
its eight packets, as the next table shows (units of 2^-24 turn).

======  =======  ====  =====  ===========  ===========  =====
Packet  Rate     Peak  Noise  Expected     Read         Error
======  =======  ====  =====  ===========  ===========  =====
0       full     127   4      ``0002d7``   ``0002c4``   -19
1       full     116   6      ``fffae1``   ``fffad2``   -15
2       full     101   12     ``000717``   ``000708``   -15
3       full     116   10     ``fff735``   ``fff738``   +3
4       reduced  126   4      ``000acd``   ``000ad0``   +3
5       reduced  121   4      ``fff269``   ``fff298``   +47
6       reduced  101   10     ``000d86``   same         0
7       reduced  116   8      ``fff069``   ``fff025``   -68
======  =======  ====  =====  ===========  ===========  =====

2. Layouts
==========

Layout Q3 is the mended RTL built afresh from synthesis to GDS. Its whole
sign-off run q3a failed electrical: nine pins over the 0.32 ns slew limit
at SS, each an HB1xp67 hold buffer from the repair after global routing at
the head of a net to macro pins (worst ``hold13591/Y``, 0.459 ns). The run
was stopped in its constraint audits. Commit ``0dba34c`` makes the ECO
stage buffer every net over 290 ps, and on the same placement it buffered
10 nets (layout Q4). Run q4b (``make signoff SIGNOFF_FLAGS=--record`` on
commit ``75ae758``) gave::

    SIGNOFF PASS bbrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: no step failed

Run q4a on commit ``0fe1ef8`` had failed the design check (14 bench runs,
at most 12) and was stopped, so the new cases run beside the sign-off's
bench. README section 3.3 gives Q4's figures against Q2's.

3. Not Checked
==============

The peak positions of ``late_peak`` are those that the pattern of seed 481
allows (101, 116, 121, 126 and 127 lags after the trigger), and none lies
exactly 100 or 114 lags after it. Packet 6 (reduced rate, 101 lags) reads
the right ``CFO`` on ``671abb3`` too, so at reduced rate this case shows the
old fault only for peaks from 116 lags on. ``drift_one_band`` still shows
its fault only through the assertion. Release run r20 (commit ``d4e661a``)
ran the tests as they were before these changes.
