.. ============================================================================
.. routed_eco.rst   Run L11, timing repair on the routed design
.. ============================================================================

========================================
BBRX Run L11: ECO on the Routed Design
========================================

1. Result
=========

Run L11 took the two-correlator netlist of synthesis stamp 81c57561551311de
from the current RTL to GDS with ``make gds`` in a layout folder of its own,
on the outline of the BBRX Design Plan, section 7.1. The flow now has an ECO
stage (``5_4_eco``, ``flow/eco.tcl``) between fill and the final report. It
times the full and shift modes at both corners on extracted wires, sets the
delay at each deinterleaver read enable, repairs setup by flavour swaps and
pads the hold ends of shift. A second build from an empty folder gave the
same figures.

The table gives the worst slack of each mode and corner on the routed
database before the ECO and on the final database. Each figure comes from a
session of one mode and one corner, with that mode's SDC read on the
extracted wires, as sign-off reads them. The shift setup before the ECO is
that of the earlier ``clk_scan`` crossing bound (section 3.4). Where
ends fail, their number and TNS in ps follow the worst slack. The read
enable slacks rest on the regfile's typical-only model with its 10% derate,
so they are estimates.

=======  ======  =========================  =========================  ============  ============
Mode     Corner  Setup before (ps)          Hold before (ps)           Setup after   Hold after
                                                                       (ps)          (ps)
=======  ======  =========================  =========================  ============  ============
full     SS      -11.0 (4 ends, -23.1)      +18.5                      +8.1          +18.5
full     FF      +111.4                     +5.2                       +118.8        +5.2
reduced  SS      -6.4 (2 ends, -12.0)       +18.5                      +16.7         +18.5
reduced  FF      +114.3                     +5.2                       +121.7        +5.2
shift    SS      -84.0 (47 ends, -1,728.7)  -62.2 (52 ends, -2,609.7)  +202.1        +18.5
shift    FF      +387.3                     -44.5 (53 ends, -1,875.0)  +566.0        +5.2
=======  ======  =========================  =========================  ============  ============

The final report of the flow, in the full mode with both corners loaded,
went from -12.56 ps of setup (TNS -26.18 ps) to +8.14 ps (TNS 0), with hold
at +5.24 ps before and after. The router and a separate DRC check of the
final database found no marker, and no antenna violation remained.

2. Read Enables
===============

``dec_ready`` reaches the read enable of each block through its input
buffer, three gates and the four ``BUFx2`` delay cells that the clock tree
stage puts there. The final report before the ECO showed the setup miss at
SS::

                     15.80    2.72  979.10 v read_enable_delay6999/A (BUFx2_ASAP7_75t_R)
         1    5.34   35.12   42.63 1108.68 v read_enable_delay7002/Y (BUFx2_ASAP7_75t_R)
                     26.36    0.55 1109.23 v u_deinterleaver.u_block_ram0.u_macro/ren_in (fakeregfile_128x64)
                            -50.00 1096.68   library setup time
                                    -12.56   slack (VIOLATED)

The four cells take about 130 ps at SS and 54 ps at FF, while the enable of
the second block had 15.9 ps of hold at FF. Dropping one RVT cell would gain
about 28 ps of setup and lose 11 ps of hold, which leaves that enable 5 ps
of hold. Swapping a cell to its LVT or SLVT twin, which has the same
footprint, takes off about four times as much delay at SS as at FF, against
under three times for a whole RVT cell. The ECO therefore tries every
flavour mix of the chain and keeps the one whose smaller slack is largest. The table gives some mixes on the
second block before the ECO, slower cells first.

================  ===============  ==============
Mix               Setup, SS (ps)   Hold, FF (ps)
================  ===============  ==============
R, R, R, R        -10.3            +15.9
R, L, L, L        +13.7            +10.2
L, L, L, L        +21.2            +8.2
SL, SL, SL, SL    +38.6            +3.9
================  ===============  ==============

The ECO chose the mixes below. The reduced mode, which the ECO does not
time, leaves the second block 1.3 ps less hold than the full mode.

=============  ==============  ===========  ===========  =============  =============
Read enable    Mix             Setup, full  Hold, full   Setup,         Hold,
                               SS (ps)      FF (ps)      reduced SS     reduced FF
=============  ==============  ===========  ===========  =============  =============
block 0        R, R, SL, SL    +14.9        +13.3        +19.6          +12.0
block 1        R, R, L, SL     +11.9        +10.4        +16.7          +9.0
=============  ==============  ===========  ===========  =============  =============

3. Other Ends
=============

3.1 Setup after extraction
--------------------------

Behind the read enables two more ends missed setup in the full mode at SS,
by 1.0 and 0.8 ps, on ``rate_reduced`` from ``u_clock_mux.slow_stage2_q``
(``clk_528``) to ``u_packet_sync.decision_metric[0][17]`` and ``[16]``. The
repair swapped four cells of that path to faster flavours (``OAI22x1`` RVT
to LVT, two ``FAx1`` LVT to SLVT and a ``BUFx4`` hold buffer RVT to LVT),
which left +8.1 ps.

3.2 Shift hold at the scan inputs
---------------------------------

Hold repair times the full mode alone, where the scan pins have no hold
check, so in shift every chain's first flop missed hold. The input delay
counts from the port reference register (``estimate_next[43]``)::

              31.62    2.29  231.10 ^ u_combiner.u_estimator0.estimate_next[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       1.82   17.69    3.29  234.39 v scan_in[22] (in)
              36.06    3.23  275.62 ^ u_fft.u_stage1_radix.g_path[0].line1_re[4][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      13.36  296.98   library hold time
                             -62.22   slack (VIOLATED)

The ECO puts one ``BUFx2`` RVT cell before each end under the hold margin
of 5 ps, in rounds, until none is left. Five rounds placed 223 cells: three
to five at each of the 50 scan inputs that drive their first flop directly,
and one at each of the two that pass a buffer first.

3.3 Shift hold at the reset echoes
----------------------------------

In shift the core and APB trees run on ``clk_scan``, so the reset echoes
between them are timed as one-clock paths. Two missed hold, by up to 6.0 ps
at FF (``u_apb_regs.u_sync_apb_reset.stage1_q``), and a third had less than
5 ps. One cell at each took them over 5 ps.

3.4 Shift setup from the clock mux state
----------------------------------------

In shift, 47 of the 454 ends of ``rate_reduced`` missed setup by up to
84.0 ps against the crossing bound of one ``clk_1056`` period. Every path
from ``clk_1056`` or ``clk_528`` into ``clk_scan`` in that mode starts at
``slow_stage2_q`` and ends at a functional input of a scan flop, which
shift does not capture. The bound on that direction is now one ``clk_scan``
period (BBRX Design Plan, section 6.4), and these ends keep at least
+202 ps.

4. Open
=======

Utilization is 52.1% (21,539 um2 of cells and 6,611 um2 of macros over
53,991 um2), over the specification's 52%. The routed database before the
ECO already stood at 52.1%, and the ECO adds 16 um2. The ECO does not time
the reduced mode, and its read enable of the second block keeps 9.0 ps of
hold there. The padding is chosen before the new nets are routed, so its
margin is confirmed only by the figures above. The sign-off command, the
clock tree report, the scan shift simulation and the hand-off views were not
run on this layout.
