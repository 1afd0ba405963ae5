.. ============================================================================
.. clock_trees.rst   Runs L1 to L4, building the clock trees
.. ============================================================================

=======================================
BBRX Runs L1 to L4: Clock Trees
=======================================

1. Result
=========

Runs L1 to L4 took the two-correlator netlist (synthesis stamp
dad1b886e19ed1da, 120,118 cells, 28,165 registers) through the clock tree
and global routing on a trial core of 265.68 by 209.25 um. They settled how
the four trees are built to one insertion delay, and measured the growth of
cell area from placement to routing that sizes the final core. The figures
below are the arrivals at the register and macro clock pins in the full
mode, at SS with the 5% late derate, from ``make clock-trees`` on the
database after the tree, with wires estimated from the placement.

====  ==================================  =========  ========  =========  =========  =========
Run   Change                              Core mean  Core max  Converter  APB mean   All trees
                                          (ps)       (ps)      mean (ps)  (ps)       skew (ps)
====  ==================================  =========  ========  =========  =========  =========
L1    tree builder alone                  357.4      404.6     222.8      155.5      252.1
L2    SLVT tree, muxes at the centre,     382.4      409.9     380.3      388.6      37.6
      delay cells at the tree roots
L4    gate inputs on the centre buffers   289.7      307.8     280.4      287.9      31.3
====  ==================================  =========  ========  =========  =========  =========

The table gives the figures of each run at global routing.

====  ===========  ==========  ===========  ==============  ===========  ========
Run   Setup WNS    Hold WNS    Hold         Cell area       Utilization  Overflow
      (ps)         (ps)        buffers      (um2)
====  ===========  ==========  ===========  ==============  ===========  ========
L1    +10.8        -18.4       7,959        21,484          50.5%        0
L2    +20.8        -15.2       6,866        21,460          50.5%        0
L4    +9.2         -4.0        5,070        21,301          50.2%        0
====  ===========  ==========  ===========  ==============  ===========  ========

In L4 the cell area grew from 20,596 um2 after placement to 21,301 um2 at
global routing, by 3.4%, which the outline in the BBRX Design Plan, section
7.1, takes.

2. Runs
=======

**L1.** The tree builder alone, with LVT buffers, gave each clock its own
tree, balanced the branches of ``clk_1056`` against each other and left the
converter and APB trees about 135 and 200 ps earlier than the core, which
cost 7,959 hold buffers. The macros, hung on the nearest leaf of the
register tree, came about 50 ps after its registers::

    full     slow   apb           801     152.5     155.5     157.8     5.3
    full     slow   converter     543     221.4     222.8     227.2     5.9
    full     slow   core        26416     352.8     357.4     404.6    51.8
    full     slow   all trees   28179     152.5     349.1     404.6   252.1
    FAIL full slow all trees: skew 252.1 ps over 80 ps

The first placement script had put the three mux gates on separate row
segments, up to 65 um apart, and each tree buffer of the core took about
40 ps. The mux cells were then placed together on the nearest free rows
north of the stage buffers, the test muxes beside them, and the tree was
built of SLVT buffers.

**L2.** A first attempt built the trees from the mux outputs alone
(``-clk_nets``). The tree builder then left the four clock gates of the
correlator windows without a tree, with 5.8 ns slews on 8,192 registers,
and the run was stopped. Built from the clock pins again, with delay cells
at the roots of the early trees, all trees ended together, but 60 ps late.
The tree builder had added two buffers on the way from ``clk_scan`` to the
scan gate, 115 ps against 75 ps for ``clk_1056``, and the other gate inputs
were padded to match.

**L3 and L4.** Each clock pin now drives its wire to the centre through two
``BUFx16f`` cells, and after the tree every gate input is moved onto the
second of them, which removes the buffers that the tree builder had put
between. All nine gate inputs then arrive within 3 ps of each other::

    [INFO FLW-0954] Gate inputs moved onto the centre buffers, 3 tree buffers without a load removed.
    [INFO FLW-0951] u_clock_mux.u_gate_fast.u_cell/CLK  0 delay cells,    62.2 ps for a target of    64.3 ps
    [INFO FLW-0952] latest tree mean arrival 289.6 ps

L3 had the centre buffers without the move and reached a core mean of 335
ps. It was stopped after the tree.

3. Open
=======

In L4 hold repair left one miss of 4 ps at the read enable of a
deinterleaver block, on the path from ``dec_ready``, whose setup had 130 ps
to spare. The runs were not routed in detail, and their wires were estimated
at every stage.
