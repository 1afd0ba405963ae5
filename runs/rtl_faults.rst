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

The table gives each test on the RTL before and after the mend.

=============================  ================================================  ==========
Test                           RTL of ``671abb3``                                Mended RTL
=============================  ================================================  ==========
``make bench-late_peak``       FAIL, packet 1 word 5 (CFO off by 4 to 12 units)  pass
``make bench-drift_one_band``  FAIL, assertion ``move_taken_before_next``        pass
``make core-reset-report``     FAIL, CFO of packet 1 read 00000443 for 00fff9f7  pass
=============================  ================================================  ==========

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

The tests cover one peak position, full rate for the core reset, and 4
correlators only. The release run of 2.0 was not made.
