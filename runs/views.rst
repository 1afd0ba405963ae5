.. ============================================================================
.. views.rst   Hand-off views of layout L28 and their checks
.. ============================================================================

=======================================
BBRX Views of Layout L28
=======================================

1. Runs
=======

The views were written from the routed database of run L28, the final
layout that ``make signoff --record`` built on a clean clone of commit
``6665926`` and that sign-off run full11 judged (``runs/signoff_full11.rst``).
``make signoff`` ran ``make -j4 views`` as its last step, and the commands
below followed in the same clone::

    make clock-alignment ALIGNMENT_MODES="full reduced shift"
    make views-selftest

``make views`` wrote the GDS, LEF, netlist, two SPEF files, three SDC files
and six timing models, each in a session of its own with one corner loaded,
then timed every mode at both corners in 30 sessions of one thread, four at
a time, and checked the views.

2. Checks
=========

The check failed on L28 in two ways, and passed every other comparison.
The table gives each check and its result.

==========================  ================================================  ==============================================
Check                       Compares                                          Result on L28
==========================  ================================================  ==============================================
GDS                         SHA-256 of the view against the GDS that the      same file. The sign-off's DRC and LVS found no
                            sign-off run read, and that run's verdict         wire, via, pin or cell of the database missing
                                                                              from it, and no open or short. FAIL, because
                                                                              full11's verdict is FAIL (its timing audits
                                                                              timed out)
DEF                         SHA-256 of the routed DEF against the sign-off    same file
                            run's
Netlist                     every cell, master and net against the DEF        145,948 cells, the other 192,183 components
                                                                              taps, fill and decap. 158,419 nets equal
LEF                         size, pins, directions, layers, boxes and sides   274.374 by 217.62 um. 802 pins on their DEF
                            against the DEF and the plan's pin table,         boxes, edges and layers. 9 groups with the
                            obstructions                                      plan's counts. M1 to M7 obstructed
SPEF                        every net with a wire and every port              158,421 nets, 802 ports, at both corners
Liberty inputs              setup and hold slack of every input against the   FAIL: within 0.012 ps except ``apb_paddr[6]``,
                            block under the same port budgets                 whose setup is 0.247 ps (SS) and 0.160 ps (FF)
                                                                              lower on the model (tolerance 0.1 ps)
Liberty outputs             setup and hold slack of every output, which       within 0.69 ps (tolerance 1.5 ps). The fast
                            holds the clock to output, at each corner         models carry the fast clock to output (latest
                                                                              585.8 ps against 1,105.7 ps slow)
Liberty clock arcs          clock tree arcs against the block's clock         equal to 0.001 ps
                            latency, per clock and edge
SDC read back               the written SDC on the written netlist and SPEF   no warning on any object. Worst slack equal to
                            against the routed database                       0.01 ps, and at the slow corner equal to the
                                                                              project's own constraints
==========================  ================================================  ==============================================

The input at ``apb_paddr[6]`` starts the longest path of the APB address
decode, 1,150 ps through 15 cells to ``u_apb_regs.ce_ref_q[55]``. Timed
alone from the port, that path reads 4,772.827 ps (rise) and 4,766.076 ps
(fall) of setup slack on the block, and the model's arcs at zero slew read
4,772.460 and 4,765.830 ps, the table corners of 927.54 and 934.17 ps. The
model is thus 0.37 and 0.25 ps pessimistic, about 0.03% of the path; every
other input comes within the rounding of the written tables. Why the timing
model's characterization differs on this path was not traced, and the
tolerance of 0.1 ps, set on layout L15, was not changed, so the check stands
failed on L28.

``make views-selftest`` on the views of L28 broke them in 23 ways. The 21
broken copies failed the check as they must. The two cases that start from
passing views failed, because the views of L28 fail their check: the views
as written did not give ``views: PASS``, and the copy of a failed sign-off
report could not be told from the real one::

    views-selftest: 21 passed, 2 failed

3. Timing Against Sign-off
==========================

The views' own timing leaves out the port drivers, since a model must not
count the clock pin's driver. ``make clock-alignment`` times the same
parasitics with the project's constraints, drivers included. The table gives
the worst slack of each against full11.

=======  ======  ================  ================  ================
Mode     Corner  full11 (ps)       Views without     Views with
                 setup, hold       drivers (ps)      drivers (ps)
=======  ======  ================  ================  ================
full     SS      +9.93, +25.17     +13.80, +25.24    +9.48, +25.24
full     FF      +123.13, +2.35    +124.11, +3.97    +122.47, +3.60
reduced  SS      +1.14, +25.17     +10.74, +25.24    +0.57, +25.24
reduced  FF      +115.06, +8.19    +119.59, +7.26    +114.68, +10.00
shift    SS      +38.07, +25.17    +41.96, +19.27    +39.22, +25.24
shift    FF      +506.62, +8.54    +508.73, +5.71    +507.58, +10.00
=======  ======  ================  ================  ================

With the drivers, the views come within 1.2 ps of full11 in setup and within
1.9 ps in hold. The written SDC, read back on the written netlist and SPEF,
gave the same worst slack as the routed database under it in all six cases,
and at the slow corner the same as the project's own constraints. At the
fast corner it reads up to 2.0 ps more hold than the own constraints in the
full mode, because its port budgets count from registers chosen at the slow
corner.

4. Clock Alignment
==================

``make clock-alignment`` gives the worst slack of the crossings between
``clk_1056``, ``clk_528`` and ``clk_66`` in each direction. Every bound
lies within 0.01 ps of that of L23. The two tightest are these::

    alignment full slow clk_528 -> clk_1056 setup 18.44 hold 109.28
    alignment reduced fast clk_528 -> clk_1056 setup 507.58 hold 15.33

The first is the path from the clock mux's ``slow_stage2_q`` into the energy
registers of the packet synchronizer, so ``clk_528`` may lag ``clk_1056`` by
at most 18.4 ps at the pins. The second is the hold from ``abort_packet`` in
the deinterleaver's write side into ``error_packet`` on the read side in the
reduced mode, so ``clk_528`` may lead ``clk_1056`` by at most 15.3 ps. The
integration notes give all bounds.

5. Earlier Runs
===============

On L15 and sign-off run full5 every view check passed (inputs within
0.052 ps) and the self-test broke the views in 22 ways. That run found that
the models' clock to output and clock tree arcs carry no derate, while their
setup and hold arcs do, so the integration notes ask the chip for the
block's derate on the model's delay arcs. On L23 the views were written and
timed, but the check could not run, because run full8 wrote no report.

6. Not Checked
==============

The views have not been read at a chip level. The GDS is compared with the
LEF only through the DEF that both come from. The models were compared at
zero input slew and a 10 fF load only, TT has no views, and capture in scan
mode has no view. The kit's SRAM macros have no layout, so the block's GDS
holds empty cells for them.
