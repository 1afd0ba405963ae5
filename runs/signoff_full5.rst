.. ============================================================================
.. signoff_full5.rst   Sign-off runs full4, full5 and full6
.. ============================================================================

=======================================
BBRX Sign-Off Runs full4 to full6
=======================================

1. Runs
=======

Run full4 was ``make signoff`` on a clean clone of commit ``e271d43`` with
an empty build folder, after ``make synth`` and ``make gds`` in that clone;
``make signoff`` then found every stage up to date and ran the drop-source
check, the sign-off command (its default folder and cores) and the
project's own checks. The rebuilt layout was run L13 again: its synthesized
netlist and final DEF were byte for byte those of L13. It took 66 minutes.

Run full5 was ``signoff run signoff/bbrx.toml -j 12 --record --out
build/signoff/full5 -D layout=build/snap7/6_final`` on commit ``1433f7f``,
on a copy of the final DEF and GDS of run L15. It took 62 minutes and wrote
its figures to ``runs/signoff.csv``. The RTL of both runs is that of the
freeze commit ``ce421bf``.

The verdict lines::

    full4: SIGNOFF FAIL bbrx (not signed off): 27 passed; failed: ir, record;
           not applicable: frozen, antenna, rebuilt, levels, faults
           signoff: FAIL
           failed: signoff run signoff/bbrx.toml

    full5: SIGNOFF PASS bbrx: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

2. Run full4
============

``ir`` failed with the sources at the M8 crossings on the grid of L13::

    fail drop/VDD: 3.3123 % (at most 3), 23.2 mV at u_fft.u_stage_ram1.u_macro (128.922, 100.8)
    fail drop/VSS: 3.2743 % (at most 3), 22.9 mV at u_fft.u_stage_ram1.u_macro (128.922, 100.416)

``runs/power_grid.rst`` gives the cause and the grid of runs L14 and L15.
``record`` failed because ``runs/signoff.csv`` was not yet committed::

    error run: runs/signoff.csv has no row for bbrx: run once with --record, and commit it

``rtl`` passed with the history arrays listed under ``[[retimed]]``
(``runs/signoff_full3.rst``, 3.1)::

    note: not a full proof: 256 of 85508 compare points rest on 20000 random cycles
    (u_packet_sync.history_i[0][2][0], ... and 253 more)

``drc`` passed with no judged marker. The project's checks that ``make
signoff`` runs after the sign-off command all passed on the rebuilt L13:
drop sources, mode change, SLVT, four-state reset, scan shift, utilization,
clock trees and the views.

3. Run full5
============

Every check passed. The table gives the items and figures.

=============  ===========================================================
Check          Items and figures
=============  ===========================================================
bench          19 of 19; symbol_cycles 330.0, overflows 0
coverage       lines 98.6%, branches 98.1%
mutants        93.3% of all, 100% in control logic
gatesim        24 of 24, synthesized and final netlists
equiv          6 of 6, final netlist against the synthesized one
rtl            7 of 7; 28,369 of 28,625 registers proved, the rest by 64
               random runs of 20,000 cycles with no difference
crossings      10 of 10, 610 crossings
placement      utilization 51.9%
routing        0 router markers, 668,380 um of signal wire
power          162.6 mW on the workload at TT (macros 91.4 mW)
ir             VDD 1.85% (12.9 mV), VSS 1.85% (13.0 mV), at the 490
               M8 crossings of each rail, at FFT stage buffer 3
drc            0 judged markers; 68,488 in the 13 rules that stock blocks
               break, on 119 of 594 windows
lvs            0 opens of 147,480 nets, 0 shorts, 0 unlabelled ports
clocks         27 of 27; clock slew 32.5 ps at most
slack          54 of 54, see 4
=============  ===========================================================

4. Slack
========

Worst slack from the extracted routed design, 5% OCV, with the limits'
uncertainties (ps). TNS is 0 in every mode and corner, since no path fails.

=======  ======  ===========  ==========
Mode     Corner  Setup WNS    Hold WNS
=======  ======  ===========  ==========
full     SS      +13.2        +19.7
full     TT      +81.0        +11.4
full     FF      +116.9       +5.2
reduced  SS      +14.1        +19.7
reduced  TT      +81.5        +11.4
reduced  FF      +117.5       +5.2
shift    SS      +248.7       +18.1
shift    TT      +467.7       +11.2
shift    FF      +590.1       +2.2
=======  ======  ===========  ==========

The worst setup paths of the full and reduced modes run from the input
``dec_ready`` to a deinterleaver read enable. The worst hold path of all,
+2.2 ps in the shift mode at FF, runs from the APB register of the payload
request into the first stage of its synchronizer.

5. Run full6
============

Run full6 was ``make signoff`` alone, with ``HOME`` empty, on a clean clone
of commit ``62edfe2`` with an empty build folder. It synthesized the RTL,
took the netlist through the flow to GDS (the final DEF was byte for byte
that of run L15), ran the drop-source check, the sign-off command and the
project's own checks, and wrote the views, in 67 minutes. Its last lines::

    SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    views: PASS
    signoff: no step failed

The ``record`` check compared 17 items with the figures of run full5 in
``runs/signoff.csv`` and passed.
