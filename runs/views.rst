.. ============================================================================
.. views.rst   Hand-off views of the final layout and their checks
.. ============================================================================

=======================================
BBRX Views of the Final Layout
=======================================

1. Runs
=======

The views were written from the routed database of the final layout, the
flow of run L29 built again as L31 by ``make signoff --record`` on a clean
clone of commit ``2dd7cd2`` (sign-off run full13, ``runs/signoff_full13.rst``).
Its DEF is the one that full13 judged. The view check itself was first run
on a copy of that database in the working checkout, at commit ``3b10a36``,
with the commands below, and ``make views-check`` then read full13's
report::

    make -j3 views VIEWS_DIR=... VIEWS_ODB=... VIEWS_GDS=... VIEWS_DEF=...
    make clock-alignment ALIGNMENT_MODES="full reduced shift" VIEWS_DIR=... VIEWS_ODB=...
    make views-check VIEWS_DIR=... VIEWS_DEF=... VIEWS_SIGNOFF=.../report.json
    make views-selftest VIEWS_DIR=... VIEWS_DEF=... VIEWS_SIGNOFF=... VIEWS_ODB=...

``make views`` wrote the GDS, LEF, netlist, two SPEF files, three SDC files
and six timing models, each in a session of its own with one corner loaded,
then timed every mode at both corners in 30 sessions of one thread, three at
a time, and checked the views (149 to 287 s). The release run, ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone, runs the same steps as
its last one (``runs/signoff_full13.rst``, section on the release run).

2. Checks
=========

The table gives each check and its result on the views of L31 against
sign-off run full13.

==========================  ================================================  ==============================================
Check                       Compares                                          Result on L31
==========================  ================================================  ==============================================
GDS                         SHA-256 of the view against the GDS that the      same file; full13's verdict is PASS, and its DRC
                            sign-off run read, and that run's verdict         and LVS found no wire, via, pin or cell of the
                                                                              database missing from it, and no open or short
DEF                         SHA-256 of the routed DEF against the sign-off    same file
                            run's
Netlist                     every cell, master and net against the DEF        143,220 cells, the other 182,561 components
                                                                              taps, fill and decap. 155,090 nets equal
LEF                         size, pins, directions, layers, boxes and sides   267.462 by 211.68 um. 802 pins on their DEF
                            against the DEF and the plan's pin table,         boxes, edges and layers. 9 groups with the
                            obstructions                                      plan's counts. M1 to M7 obstructed
SPEF                        every net with a wire and every port              155,092 nets, 802 ports, at both corners
Liberty inputs              setup and hold slack of every input against the   within 0.008 ps (tolerance 0.1 ps)
                            block timed as the model writer characterizes
                            it (section 3)
Liberty inputs at ideal     the same against the block with every input at    never more slack on the model (at most
edges                       zero slew: the model may read less, never more    +0.007 ps); at most 0.654 ps less
                                                                              (``apb_paddr[3]``, setup, SS)
Liberty outputs             setup and hold slack of every output, which       within 0.532 ps (tolerance 1.5 ps). The fast
                            holds the clock to output, at each corner         models carry the fast clock to output (latest
                                                                              464.9 ps against 824.3 ps slow)
Liberty clock arcs          clock tree arcs against the block's clock         equal to 0.001 ps
                            latency, per clock and edge
SDC read back               the written SDC on the written netlist and SPEF   no warning on any object. Worst slack equal to
                            against the routed database                       0.01 ps, and at the slow corner equal to the
                                                                              project's own constraints
==========================  ================================================  ==============================================

The line of the check::

    views: PASS

``make views-selftest`` broke the views in 26 ways, three of them new for
the input comparison of section 3 (a model 1 ps optimistic at an input, the
block's timing in the model writer's state with 1 ps more slack, and that
timing with an input missing). The views as written passed, and each of the
25 broken copies failed the check as it must, in 267 s::

    views-selftest: 26 passed, 0 failed

3. Tolerances and the Input Arcs
================================

The model and the block are timed on the same netlist, parasitics and
derates, and the port budgets give both an ideal edge at every port, which
is the first index of every table of the model.

On layouts L15 to L28 the check compared each input of the model with the
block at zero slew on every input, and the setup of the APB address inputs
came out lower on the model, by 0.052 ps on L15, 0.25 ps on L28 and
0.654 ps here (``apb_paddr[3]``), against a tolerance of 0.1 ps. The cause
is the model writer's own state. It characterizes the setup of each input
with the other inputs left at the largest slew of their tables, 319 to
320 ps, in the late analysis, and the hold with them at zero slew. Where
several inputs meet at one gate, as the address bits do in the APB decode,
the timer carries the largest of the slews that arrive, so the path from
the input under test sees a slew that a lone ideal edge would not give it.
Timed in the working checkout with every other ``apb_paddr`` input at
319.8 ps, the block read 4,836.494 ps of setup slack at ``apb_paddr[3]``
(full, SS) against 4,837.145 ps with ideal edges, and the model reads
4,836.490 ps; with the other inputs at that slew for the early analysis too,
the hold of ``apb_penable`` rose by 1.24 ps on the block and not on the
model.

The check therefore times the block a second way in each of its block
sessions: each data input at zero slew, one at a time, with every other
data input at the ``max_transition`` of its model pin for the late analysis
(``flow/view_probe.py`` writes those slews from the model). The model is held
to that timing within the rounding of its tables, and to the timing with
ideal edges on one side only, so that a model that reads more slack than the
block fails.

==================  =========  =========  ==================================================
Comparison          Tolerance  Largest    Basis
                    (ps)       seen (ps)
==================  =========  =========  ==================================================
Input setup, hold   0.1        0.008      tables printed to 0.01 ps, against the block in the
                                          model writer's state
Input, ideal edges  0.1        +0.007     the same rounding, one-sided: the model may read
                                          less slack than the block, by 0.654 ps at most
                                          here, and at most 0.1 ps more
Output setup, hold  1.5        0.532      the 10 fF probe load lies between the load points
                                          6.5 and 11.5 fF, where linear interpolation of a
                                          convex delay errs by at most a quarter of the
                                          interval times the change of slope: 5.0 / 4 x
                                          (3.11 - 2.26) ps/fF = 1.07 ps for ``dec_valid``
                                          (layout L15)
Clock tree arcs     0.1        0.000      tables printed to 0.01 ps, read at zero slew
SDC read back       0.01       0.000      same netlist and parasitics, SDC printed to
                                          0.0001 ps
==================  =========  =========  ==================================================

For the chip the model is thus pessimistic at the APB address inputs by up
to 0.65 ps of setup at SS and 0.47 ps at FF, where the chip's own slews lie
below the tables' largest, and exact elsewhere.

Release 1.1's ECO layout adds a case that this state does not reproduce.
Written from layout E8 in the working checkout (commit ``49e5966``, ``make
eco-views``), the models of every mode read less hold slack than the block
at two inputs: ``apb_pwrite`` by 2.174 ps at SS and 0.905 ps at FF, and
``apb_pwdata[18]`` by 0.652 ps at SS and 1.015 ps at FF; every other input
stayed within 0.009 ps. Each of the two reaches a new gate of
``u_apb_regs`` whose other inputs come from registers: ``apb_pwrite`` an
OAI32 of the read-data register ``apb_prdata[9]``, ``apb_pwdata[18]`` an
OAI22 of the new ``AGC_STEP`` register ``agc_settle_q[2]``. Timed in a
working session of the same netlist and SPEF at SS with ideal clocks, the
hold constraint of a rising ``apb_pwrite`` (the register's hold time less the
data arrival from an ideal edge at the port) was -113.74 ps on the block and
-111.45 ps on the model. With the four other arcs of that OAI32 disabled in
both, the two agreed within 0.06 ps (-116.12 and -116.06 ps; -134.67 ps for
a falling edge on both); with the gate's other input pins assigned zero slew
on the block, it read -109.38 ps, beyond the model. Other input ports at zero or at 319 ps of slew left the model
unchanged. The writer therefore merges the early slews at such a gate from
the register side otherwise than the block timer does, in a state that the
ports cannot set, and the model is pessimistic there; the difference is the
same at every slew of the table (2.17 ps at SS at each of 0, 40 and 320 ps on
either pin).

The check therefore takes a list of such deviations, each an input, a check
and a bound (``VIEWS_DEVIATIONS``; ``make eco-views`` lists these two with
2.5 ps, the largest difference rounded up to the next half picosecond, and
release 1.0's views list none). A listed input passes when the model reads
less slack than the block by no more than its bound; it fails when the
model reads more slack, or less by more than the bound, and the check fails
when a listed deviation is seen in no mode or corner. ``make
views-selftest`` gained four cases for it, run on release 1.0's views with
``dec_ready`` listed at 2.5 ps: a listed deviation that no model shows, the
block's hold in the writer's state 2 ps over the model (passes), 3 ps over
it (fails on its bound) and 1 ps under it (fails as optimistic). In the
working checkout the self-test passed 30 of 30 cases in 233 s. For the chip the
release 1.1 models are pessimistic by up to 2.2 ps of hold at these two
APB inputs.

4. Timing Against Sign-off
==========================

The views' own timing leaves out the port drivers, since a model must not
count the clock pin's driver. ``make clock-alignment`` times the same
parasitics with the project's constraints, drivers included. The table gives
the worst slack of each against full13.

=======  ======  ================  ================  ================
Mode     Corner  full13 (ps)       Views without     Views with
                 setup, hold       drivers (ps)      drivers (ps)
=======  ======  ================  ================  ================
full     SS      +14.31, +25.45    +22.90, +23.38    +12.45, +25.67
full     FF      +119.54, +7.08    +125.20, +3.28    +119.32, +7.52
reduced  SS      +10.92, +25.45    +20.85, +23.38    +10.40, +25.67
reduced  FF      +116.97, +9.26    +122.79, +3.28    +116.82, +10.11
shift    SS      +345.16, +25.45   +344.98, +7.44    +342.00, +25.67
shift    FF      +666.03, +9.09    +665.90, -0.26    +664.65, +9.07
=======  ======  ================  ================  ================

With the drivers, the views come within 3.2 ps of full13 in setup (shift,
SS) and within 0.9 ps in hold. Without them, the columns give the written
SDC read back on the written netlist and SPEF, which the check holds equal
to the routed database under the same SDC in all six cases.

Without the drivers the shift mode at FF reads -2.16 ps of hold at
``scan_in[50]`` under the project's constraints (-0.26 ps under the
written SDC, whose budgets count from registers chosen at the slow corner).
The constraints time every input through the driver that the specification
names, and the sign-off run and the views with drivers meet hold there; an
ideal edge at the pin, with no driver delay, would not. The integration
notes pass this on.

5. Clock Alignment
==================

``make clock-alignment`` gives the worst slack of the crossings between
``clk_1056``, ``clk_528`` and ``clk_66`` in each direction. The tightest
are these::

    alignment reduced fast clk_528 -> clk_1056 setup 648.09 hold 17.55
    alignment reduced fast clk_1056 -> clk_528 setup 678.57 hold 20.51
    alignment reduced fast clk_66 -> clk_528 setup 1432.64 hold 20.49
    alignment full slow clk_528 -> clk_1056 setup 22.97 hold 100.58

So ``clk_528`` may lead ``clk_1056`` by at most 17.5 ps and lag it by at
most 20.5 ps at the pins, both bounds from hold at FF in the reduced mode,
and ``clk_66`` may lead the core clock by at most 20.5 ps. The integration
notes give all bounds.

6. Earlier Runs
===============

On L15 and sign-off run full5 every view check passed (inputs within
0.052 ps) and the self-test broke the views in 22 ways. That run found that
the models' clock to output and clock tree arcs carry no derate, while their
setup and hold arcs do, so the integration notes ask the chip for the
block's derate on the model's delay arcs. On L23 the views were written and
timed, but the check could not run, because run full8 wrote no report. On
L28 the check failed on the verdict of run full11 and on the input at
``apb_paddr[6]`` (0.247 ps under the block at SS, then untraced), and the
self-test saw 21 of its 23 cases behave as they must.

7. Not Checked
==============

The views have not been read at a chip level. The GDS is compared with the
LEF only through the DEF that both come from. The models were compared at
zero input slew and a 10 fF load only, TT has no views, and capture in scan
mode has no view. The kit's SRAM macros have no layout, so the block's GDS
holds empty cells for them.
