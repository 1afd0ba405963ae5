.. ============================================================================
.. place_first_netlist.rst   First placement of the synthesized netlist
.. ============================================================================

=======================================
BBRX Run P1: First Placement
=======================================

1. Result
=========

The first full netlist (synthesis stamp 37788a49c8769a4a) has 126,414
cells, 28,640 registers and 24,977 um2 of area with the macros, about two
and a half times the plan's 50,000 cells and 9,300 um2 of logic. The flow
placed it in the plan's core of 210 x 165 um and stopped after global
placement, when the chains were stitched::

    [INFO GPL-0018] Movable instances area:      20815.852 um^2
    [INFO GPL-0019] Utilization:                    82.462 %
    [ERROR FLW-0921] The registers need 49 chains of at most 600, the design has 40.

Of the 28,640 registers, 56 stay out of scan (six of the clock mux, eight
of the reset synchronizers and 42 synchronizer stages). The 28,584 scan
flops need 49 chains of at most 600, against the 40 scan ports.

=========  ==========  ====================
Domain     Registers   Chains of 600 needed
=========  ==========  ====================
core       26,857      45
APB        775         2
converter  539         1
read side  413         1
=========  ==========  ====================

2. Trials
=========

Two further runs went on to detailed placement with the chain limit raised
to 800 in a copy of the stitching script. P1a kept the plan's core. P1b
took a core of 268.5 x 211.4 um (4,972 sites by 783 rows, aspect 1.27),
given on the make command line, sized for 52% after about 9% of growth to
routing. The macro regions stretch with the core width.

The table compares the two runs.

==============================  ==============  ==============
Figure                          P1a             P1b
==============================  ==============  ==============
Core                            210.0 x 165.0   268.5 x 211.4
Utilization, placed             80.6 %          49.3 %
Cells, taps included            137,259         139,354
SLVT cells                      12,681          3,896
WNS at the slow corner          -20.18 ps       -32.39 ps
TNS at the slow corner          -26.58 ps       -72.12 ps
Trial global route usage        25.0 %          16.2 %
Tightest global route cell      89 %            90 %
Run time to detailed placement  68 s            60 s
==============================  ==============  ==============

In P1a the worst path is inside the FFT's third stage, 780 ps of logic
(``u_fft.half_re[1]`` to ``u_fft.u_stage3.difference_re[14]``, -20.2 ps),
followed by three correlator adders of the first level (-3.8 to -0.7 ps).
In P1b the worst path runs 94 um from the gearbox sample registers to the
packet synchronizer's energy registers (-32.4 ps), since the wider core
spreads the correlators, and two FFT twiddle products follow. Neither run
has had timing repair yet. Placement overflows nowhere in either run; the
tightest spot of P1a lies at the pins of the lowest raw sample buffer.

3. Open
=======

The specification's 52% cannot be reached in the plan's core with this
netlist, and its registers do not fit 40 chains of 600. Either the logic
shrinks to the plan's estimate or the outline and the scan ports change,
which is an architecture change for review. Hold, the clock tree, routing,
DRC and IR drop were not run. The outputs, scan_out among them, have no
transition limit in the constraints, so repair left 34 of them unbuffered
(the slowest 300 ps at scan_out[3]).
