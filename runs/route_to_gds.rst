.. ============================================================================
.. route_to_gds.rst   Runs L5 to L10, the final outline to GDS
.. ============================================================================

=======================================
BBRX Runs L5 to L10: Routing to GDS
=======================================

1. Result
=========

Run L10 took the two-correlator netlist (synthesis stamp dad1b886e19ed1da)
on the core of the BBRX Design Plan, section 7.1, through the clock trees,
timing repair at both corners, global and detailed routing, fill and the GDS
merge, with ``make gds`` in ``build/layout``. The figures below are those of
the routed design, with the SDC read again on the extracted wires, which
moves the port reference registers. The final report of the flow, which
chooses them on estimated wires, gives +3.0 ps of setup and +4.8 ps of hold.
Timing in the reduced and shift modes was measured only for the clock
trees.

==========================================  ======================  ===============
Item                                        Target                  L10
==========================================  ======================  ===============
Core                                                                261.738 x 206.280 um
Utilization (``check_floorplan.py``)        52%                     51.8%
Aspect ratio                                1.3 to 1                1.269 to 1
Setup WNS, full mode, SS                    0                       +1.3 ps
Hold WNS, full mode, SS and FF              0                       +4.8 ps
Router markers                              0                       0
Signal layers                               M1 to M7                M2 to M7
Scan chains (``make scan-sim``)              52, at most 600         52, longest 550
GDS                                                                 written
==========================================  ======================  ===============

The insertion delay (latest arrival) and skew of each tree are those of
``make clock-trees``, with the 5% derate of the SDC, at SS. At FF every
tree lies between 174 and 190 ps, with at most 15 ps of skew.

=========  =======================  =======================  =======================
Tree       Full (insertion / skew)  Reduced                  Shift
=========  =======================  =======================  =======================
core       283.7 / 16.8 ps          286.2 / 16.8 ps          286.9 / 16.8 ps
read       279.4 / 7.7 ps           279.4 / 7.7 ps           279.3 / 7.7 ps
converter  276.6 / 8.4 ps           276.6 / 8.4 ps           277.2 / 8.4 ps
APB        294.3 / 6.7 ps           294.3 / 6.7 ps           295.8 / 6.7 ps
all trees  294.3 / 27.4 ps          294.3 / 26.1 ps          295.8 / 26.9 ps
=========  =======================  =======================  =======================

The shift simulation passed through all 52 chains of the routed netlist,
and the whole flow from the netlist to GDS took about 5 minutes on 8
threads.

2. Runs
=======

**L5, markers at the regfile pins.** The first run on the final outline
reached detailed routing with 223 markers (63 spacing, 61 end-of-line, 60
shorts, 37 end-of-line keep-out, 2 corner), every one on M4 within 0.1 um
of the pin edge of a deinterleaver block, between x = 247.231 and 247.247
um against a block edge at 247.331 um.

The regfile's LEF stops its M4 obstruction 100 nm short of the pin edge,
where the fakeram LEFs cover the whole macro, so the router ended pin stubs
inside the macro, against the obstruction and the ends of the supply bars.
The extraction then refused the shorts and the final report stopped. The
layout now reads a copy of the regfile LEF whose M4 obstruction covers the
whole macro. L6 routed with no marker.

**L6 to L9, the read enable window.** In L6 and L7 hold missed by 18 to 20
ps at FF on the read enables of both blocks, from ``dec_ready`` through
two gates. The check counts from the port's reference register at the
early derate against the block clock at the late derate, with the block's
50 ps hold, and hold repair would not pad it, because the same gates feed
the decoder port registers. L7 also read the SDC again before global
routing and the final report, so that the port reference is the register
at the present mean arrival. Delay cells were then put at each enable. The
table gives the slack at the enable of the first block, with the SDC read
again on the extracted wires, and for L9 the final report's worst figures.

=====  ===========  ===================  ===================
Run    Delay cells  Setup at the enable  Hold at the enable
=====  ===========  ===================  ===================
L7     0            met                  -18.4 ps
L8     3            met                  -0.8 ps
L9     5            -28.4 ps             +5.1 ps
L10    4            +1.3 ps              +7.0 ps
=====  ===========  ===================  ===================

The window for this path is narrow, because the input delay of 615 ps
leaves the read enable 236 ps at SS (BBRX Design Plan, section 9.2), while
the block's hold asks for about 90 ps of the path at FF. L10 leaves 1.3 ps
of setup slack at SS and 7.0 ps of hold slack at FF on the enable of the
first block.

3. Open
=======

The design was not run through the sign-off command, so setup and hold in
the reduced and shift modes, the slew and capacitance limits, IR drop, DRC
and LVS on the GDS are unchecked. The sign-off configuration must read the
regfile LEF copy that the layout used. The netlist predates the RTL commits
that hold the preamble patterns and the channel estimate reference as
arrays of words. The read enable path meets with a few ps on each side, so
it will need attention after the next synthesis.
