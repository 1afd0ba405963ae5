.. ============================================================================
.. die_area.rst   Runs L29 and L30, the final RTL on the freeze outline
.. ============================================================================

==========================================
BBRX Runs L29 and L30: Die Area
==========================================

1. Cause
========

The rows of the second review grew the block, and runs L19 to L28 used a
core of 270.054 by 213.300 um to keep it at 51.7% utilization. The die of
274.374 by 217.620 um (59,709 um2) missed the die area goal of 56,617 um2,
the outline of the RTL freeze, by 5.5%, and the goal stood in the pending
list. Sign-off runs full11 and full12 failed on it alone::

    die_area_um2  fail  59709 (at most 56617)

The routed cells of L28 by kind, from the Verilog of its final netlist and
the kit's LEF sizes, are given below.

===================================  ==========  ===========
Cells                                Area (um2)  Share
===================================  ==========  ===========
Scan flops (``SDFH``)                10,849      47.3%
Two-input muxes (``AO32`` as mux)    2,133       9.3%
Full adders                          2,373       10.3%
Inverters                            1,628       7.1%
Buffers (trees, repair, ports)       904         3.9%
Other logic                          5,054       22.0%
Total                                22,940
===================================  ==========  ===========

The flops are fixed by the function and the scan plan, and the correlator
count cannot go below four (plan section 3.1). The logic was mapped without
the kit's fractional-drive cells (names with ``xp``), which the kit's list of
unused cells bars to ease routing. Those cells hold the smallest muxes
(``OAI22xp33`` with an inverter), inverters and exclusive-or gates of the
kit, at 0.044 to 0.131 um2 against 0.117 to 0.175 um2 for the cells used.

2. Fix
======

Synthesis of the unchanged RTL with the fractional-drive cells allowed gave
131,327 cells (133,855 before) and 17,598 um2 of logic by the Liberty areas
(19,410 before). Run L29 took that netlist through the flow to GDS on the
outline of the RTL freeze, 4,873 sites by 768 rows (263.142 by 207.360 um,
die 267.462 by 211.680 um = 56,616 um2), with the layout's own list of
unused cells unchanged. Run L30, beside it, also opened the fractional cells
to the layout's repair.

The floorplan check on L29's routed DEF gave::

    PASS die                    DEF 267.462 x 211.680 um, config 267.462 x 211.680 um
    PASS utilization            51.4% = (21409 um2 in 150421 cells + 6611 um2 in 18 macros) / 54565 um2, limit 52%; 175342 fill and decap cells left out

The equivalence job proved L29's routed netlist equal to the RTL
(``make equivalence-final``).

3. Results
==========

The table compares the three runs. Timing is the flow's, with the wires
extracted after the ECO stage, in the full mode. The read enables are those
of the deinterleaver blocks, which held the margins of L28.

========================================  ==============  ==============  ==============
Figure                                    L28             L29             L30
========================================  ==============  ==============  ==============
Core (um)                                 270.054 x       263.142 x       263.142 x
                                          213.300         207.360         207.360
Die area (um2)                            59,709          56,616          56,616
Logic of the synthesized netlist (um2)    19,410          17,598          17,598
Cells at routing (um2)                    22,940          21,409          21,250
Utilization                               51.7 %          51.4 %          51.1 %
Overflow of the first global routes       41,285          41,415          49,541
Overflow after global routing             8               1               4
Router markers after detailed routing     0               0               0
Read enable setup, slow (ps)              +9.9            +14.8           +13.1
Read enable hold, fast (ps)               +6.6            +8.8            +7.8
Setup WNS of the final report (ps)        +7.1            +16.4           +10.0
========================================  ==============  ==============  ==============

L29 meets the goal with 0.6 points of utilization to spare, and its read
enables gained 4.9 ps of setup and 2.2 ps of hold over L28 (the paths were
not compared in detail). L30 saved
another 159 um2 but crowded the first global routes more and kept less
setup, so the layout keeps the kit's list. The outline of L29 is committed
with the synthesis setting, and the drop sources are written again from its
straps (980 points, against 1,100 on the larger core).

4. Not done
===========

Clock gating of the 8,956 registers with an enable, in place of their
muxes, was not tried, since it changes every tree that holds them. The
sign-off figures of the new layout are those of run full13.
