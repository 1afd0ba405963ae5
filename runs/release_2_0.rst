.. ============================================================================
.. release_2_0.rst   Release run r20 of release 2.0
.. ============================================================================

==============================================================
BBRX Run Record: Release Run r20
==============================================================

1. Run
======

Release run r20 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``d4e661a`` with an empty build folder and an empty HOME,
from 13:25 to 14:31 on 2026-12-23, with short testbench simulations
beside it at low priority. It built layout Q4 from the RTL
to the GDS. The routed DEF is equal byte for byte to the one that run q4b
judged, and the GDS differs only in its header. Every figure of the
report equals run q4b's but the RTL simulation time (30.6 s against
29.8 s).

2. Sign-off Command
===================

The table gives each check of the sign-off command, in the order of its
report, with the seconds from the start of its phase.

============  ======  ==============  =========
Check         Status  Items passed    Seconds
============  ======  ==============  =========
lock          PASS    3 of 3          0
placement     PASS    4 of 4          54
size          PASS    2 of 2          57
structure     PASS    7 of 7          80
grid          PASS    7 of 7          91
design        PASS    14 of 14        94
bench         PASS    19 of 19        101
coverage      PASS    3 of 3          230
equiv         PASS    6 of 6          259
crossings     PASS    11 of 11        471
lvs           PASS    7 of 7          507
electrical    PASS    19 of 19        561
parasitics    PASS    3 of 3          568
slack         PASS    54 of 54        577
corners       PASS    14 of 14        577
mutants       PASS    2 of 2          626
macros        PASS    19 of 19        893
gatesim       PASS    24 of 24        957
power         PASS    6 of 6          996
drc           PASS    3 of 3          1147
ir            PASS    2 of 2          1202
routing       PASS    6 of 6          1369
rtl           PASS    7 of 7          1465
exceptions    PASS    3 of 3          2215
clocks        PASS    27 of 27        2216
sdc           PASS    33 of 33        2218
constrained   PASS    26 of 26        2357
goals         PASS    4 of 4          0
record        PASS    95 of 95        0
============  ======  ==============  =========

Frozen, rebuilt, antenna, levels and faults were not applicable: the
configuration freezes nothing and lists no rebuilt view or fault, the kit
has no antenna rules, and the block is one level. The verdict::

    SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Own Checks
=============

The own checks of ``make signoff`` gave these lines.

::

    late_peak    pass    1.77 s
    drift_one_band pass    4.11 s
    core_reset   pass    2.81 s
    power-sources: PASS
    SIGNOFF PARTIAL bbrx_reduced (not signed off): 5 passed (power 70.23 mW, drop 0.79 %)
    Verdict: EQUIVALENT (equivalence-final)
    clock mux: 205 passed, 0 failed (RTL and routed netlist)
    slvt-share: PASS 9.45 % SLVT against at most 28 %
    xprop-sim: PASS
    scan-sim: PASS, 52 chains
    PASS utilization 51.6%, limit 52%
    input-hold: PASS (dec_ready +2.84 ps full, +1.05 ps reduced)
    clock-trees: PASS in every mode and corner (core 41.6 ps of skew, shift, SS)
    gate-equivalence: 4 proved, 0 not proved
    gate-review: every timed enable meets setup and hold
    views: PASS
    lef-compare: PASS, size, origin, pin order and every pin shape equal
    signoff: no step failed

The reduced-rate configuration runs only its power, drop, placement, bench
and goal checks, so its verdict is partial by design. The lines are taken
from the run's log, some shortened, and the parts in parentheses come from
the reports of the same run.
