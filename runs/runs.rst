.. ============================================================================
.. runs.rst   Table of the layout runs of bbrx
.. ============================================================================

==========
BBRX Runs
==========

1. Runs
=======

The table lists every layout run of the synthesized netlist. Timing is setup
at the slow corner in the full mode, after placement and before the clock
tree, with ideal clocks and wire loads estimated from the placement.
Overflow is that of a trial global route which is not kept. Utilization is
the plan's: cells with taps and buffers, and the macros, over the core.

=====  =================  =========================  ========  ========  =======  ========  =======  ===========
Run    Core (um)          Stage reached              WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Utilization
=====  =================  =========================  ========  ========  =======  ========  =======  ===========
P1     210.0 x 165.0      global placement, stopped  not run   not run   not run  not run   not run  82.5 % [1]
P1a    210.0 x 165.0      detailed placement [2]     -20.18    -26.58    not run  0         not run  80.6 %
P1b    268.5 x 211.4      detailed placement [2]     -32.39    -72.12    not run  0         not run  49.3 %
=====  =================  =========================  ========  ========  =======  ========  =======  ===========

[1] The placer's figure for the cells over the free core, as the run
stopped before a DEF was written.

[2] With the chain limit raised from 600 to 800, which the specification
does not allow. The record of the first placement gives the cause.
