.. ============================================================================
.. outline.rst   Run L13, the outline derived from the routed area
.. ============================================================================

=======================================
BBRX Run L13: Outline
=======================================

1. Cause
========

The first outline, a core of 261.738 by 206.280 um, was drawn for 51.7%
from the placed area and the growth of a trial run. The routed layouts on it
measured 51.8% (run L10), 52.1% (run L11) and 52.3% (run L12, with its 52
scan output buffers and ECO cells), over the specification's 52%. Run L12
holds 21,613 um2 of standard cells (143,001 cells, fill and decap left out)
and 6,611 um2 of macros, 28,224 um2 in all.

2. Change
=========

The core is sized for 51.7% at the area that run L12 measured, which leaves
0.3 points for the spread of repair between runs (0.5 points from L10 to
L12). It is 4,873 sites by 768 rows, 263.142 by 207.360 um (54,565 um2, 1.269
to 1), inside the same margin of 2.16 um, for a die of 267.462 by 211.680 um
(commit ``98d37e6``, plan 7.1). The macro regions stretch with the core
width. Run L13 took the netlist of run L12 through the whole flow from the
floorplan, with ``make gds`` in the default layout folder, in 5.6 minutes
at 8 threads.

The floorplan check's utilization mode took the core from the configuration
without holding the DEF's die to it, so it gave L12's DEF 51.7% over the new
core. It now checks the die in that mode too (commit ``c498dba``).

The mode-change check then stopped on the netlist of L13 with
``rate_reduced must come from one register, found []``: the mux's rate
register reached the other units through a hold buffer and a repair buffer
in a row, and the extraction followed one buffer only. It now follows any
chain of buffers and inverters (commit ``de73695``).

3. Result
=========

The table compares runs L12 and L13. Timing is the flow's final report in
the full mode with both corners loaded; the other figures come from the
project's own checks on each routed DEF and netlist.

==============================  ==================  ==================
Figure                          L12                 L13
==============================  ==================  ==================
Core (um)                       261.738 x 206.280   263.142 x 207.360
Setup WNS (ps)                  +6.1                +5.8
Hold WNS (ps)                   +5.0                +5.2
Global route overflow           0                   0
Router markers, antennas        0, 0                0, 0
Utilization                     52.3 %              51.7 %
SLVT share                      4.2 %               4.8 %
Scan chains, own shift check    52, pass            52, pass
Four-state reset check          pass                pass, 780 checks
Mode change, netlist            pass                pass, 205 changes
==============================  ==================  ==================

The own clock tree check (``make clock-trees``) on L13, from the extracted
routed design, gave the insertion delays and skews below (ps). Every tree
lies within 350 ps and every domain within 80 ps of skew in each mode.

=======  ======  ==================  ==================  ==================  ==================  ==========
Mode     Corner  core max / skew     read max / skew     converter max/skew  APB max / skew      All trees
=======  ======  ==================  ==================  ==================  ==================  ==========
full     SS      295.2 / 28.0        282.8 / 4.0         276.8 / 7.1         294.8 / 4.6         28.0
full     FF      190.6 / 20.4        185.6 / 4.5         183.5 / 5.1         189.0 / 4.9         20.4
reduced  SS      299.9 / 28.0        282.8 / 4.0         276.8 / 7.1         294.8 / 4.6         30.3
reduced  FF      193.2 / 20.4        185.6 / 4.5         183.5 / 5.1         189.0 / 4.9         20.4
shift    SS      297.4 / 28.0        281.5 / 4.0         276.2 / 7.1         295.1 / 4.6         28.4
shift    FF      192.1 / 20.4        184.4 / 4.5         182.7 / 5.1         188.9 / 4.9         20.4
=======  ======  ==================  ==================  ==================  ==================  ==========
