.. ============================================================================
.. signoff_full11.rst   Sign-off runs on clean clones of the final commits
.. ============================================================================

=======================================
BBRX Sign-Off Runs on Clean Clones
=======================================

1. Runs
=======

The working machine of the earlier runs was replaced, and with it every
build folder, so the layout of run L27 and the reports of run full10 were
lost before full10 had written its verdict. The final layout was therefore
built again by ``make signoff`` on clean clones, each with an empty build
folder and an empty HOME. Both runs below use the RTL of commit ``0a2b0ae``
and the flow of run L27 (``runs/read_enable.rst``).

=========  ======  ===========  ==================================================================
Run        Layout  Commit       Verdict
=========  ======  ===========  ==================================================================
full11     L28     ``6665926``  FAIL: clocks, sdc, constrained and exceptions stopped by the
                                60-minute time-out of the timing audit; goals open (die area,
                                pending); 22 checks passed
full12     L28     ``e2fc3ea``  release run, FAIL: goals (die area, which a release may not
                                leave open); 28 checks passed
=========  ======  ===========  ==================================================================

2. Run full11
=============

Run full11 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``6665926`` with an empty HOME, in 110 minutes: synthesis and the
layout flow from the RTL to the GDS (layout L28, 17 minutes), ``signoff run
signoff/bbrx.toml --record`` (91 minutes), the project's own checks and
``make views``. The layout is built by the same flow from the same inputs
as L27, and its ECO stage, final report and sign-off timing gave the same
figures as L27 and run full10 to the 0.1 ps (``runs/runs.rst``).

Its verdict line::

    SIGNOFF FAIL bbrx (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four failed checks did not judge the design. They share one timing
audit per mode and corner, which traces each of the 685 signal ports alone
in a single thread, and the audit of the full mode at SS was stopped by the
tool's time-out after tracing 405 ports on their far side::

    ERROR sdc          0 of 1 items passed, 5478 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/bbrx/timing/full/SS/audit.log

On the earlier machine the same audits had ended within the time-out in
runs full9 and full10. Commit ``ddf2766`` doubles every time-out
(``patience = 6`` in ``signoff/bbrx.toml``); the design and the
constraints are unchanged. The lock check had nothing to compare, because
the clean clone stood outside the project's workspace.

Every other check passed, among them slack (54 of 54), drc, lvs, rtl, ir,
gatesim, mutants, coverage, crossings and electrical. The ``rtl`` check
again left 31 of 90,700 compare points, the bits of
``u_demapper.linear_offset``, to 20,000 random cycles::

    note: not a full proof: 31 of 90700 compare points rest on 20000 random cycles (u_demapper.linear_offset[0], u_demapper.linear_offset[10], u_demapper.linear_offset[11] and 28 more)

``make equivalence-final`` (commit ``24f1691``) proved the routed netlist of
L28 equal to the RTL in full, from the reset, with ``scan_en`` held at 0,
the scan outputs removed on both sides and the 18 macros compared at their
pins, in about two minutes. The equivalence checker found no difference,
and its proof was complete.

The table gives the worst slack of each mode and corner (ps, extracted, 5%
OCV). TNS is 0 in every case, and the figures equal those of run full10 on
L27.

=======  =================  =================  =================
Mode     SS setup / hold    TT setup / hold    FF setup / hold
=======  =================  =================  =================
full     +9.9 / +25.2       +84.1 / +16.0      +123.1 / +2.4
reduced  +1.1 / +25.2       +75.1 / +16.0      +115.1 / +8.2
shift    +38.1 / +25.2      +339.4 / +16.0     +506.6 / +8.5
=======  =================  =================  =================

The other figures of the run: utilization 51.7%, die 274.374 by
217.620 um (59,709 um2, the open goal), static drop 1.72% on VDD and 1.95%
on VSS at TT, 0 judged DRC markers (70,083 markers of the stock rules), LVS
with 0 opens of 159,156 nets and 0 shorts, lines 98.8% and branches 98.0%
covered, mutants 28 of 30 and 19 of 20 in the control logic, power 167.7 mW
on the sustained workload at TT (macros 91.4 mW, clock network 12.9 mW,
leakage 2.4 mW), 133,837 synthesized cells and 29,789 registers.

The own checks after the sign-off run all passed: the mode change (205
changes, shortest pulse 473.485 ps, at most 4.0 ``clk_528`` cycles, on the
RTL and the netlist), the SLVT share (3.47%), the four-state reset (780
checks), the scan chains (52, shifted in simulation), the utilization
(51.7%) and the clock trees (largest insertion 301.9 ps, core tree, reduced
mode, SS; largest skew 27.9 ps, core tree, SS). ``make views`` wrote and
timed every view, and its check failed in two ways: the GDS check asks for a
sign-off verdict of PASS or OPEN, and the timing model's setup at
``apb_paddr[6]`` lies 0.247 ps (SS) and 0.160 ps (FF) below the block's,
against the tolerance of 0.1 ps (``runs/views.rst``).

3. Run full12, the Release Run
==============================

Run full12 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ``e2fc3ea`` beside the project's other checkouts, with an empty build
folder and an empty HOME, in 133 minutes: the layout (17 minutes), ``signoff
run signoff/bbrx.toml --release`` with the doubled time-outs (about 116
minutes), the own checks, ``make equivalence-final`` and ``make views``. It
rebuilt the layout of L28 into a DEF identical byte for byte with full11's.

Its verdict line::

    SIGNOFF FAIL bbrx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The one failed item is the goal on the die area, which the pending list
holds open and which a release run does not accept open::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 59709 (at most 56617) [open: 59,709 um2 against 56,617: ...]

Every other check passed, among them lock (against the locked limits),
slack (54 of 54), clocks (27 of 27), sdc (33 of 33), constrained (26 of
26), exceptions, drc, lvs, rtl, ir, gatesim, mutants, coverage and record
(34 of 34 figures within 2% of ``runs/signoff.csv``). The timing audits
that had timed out in full11 ended 107 to 116 minutes into the run::

    PASS  exceptions   3 of 3 items passed, 6396 s
    PASS  clocks       27 of 27 items passed, 6400 s
    PASS  sdc          33 of 33 items passed, 6408 s
    PASS  constrained  26 of 26 items passed, 6951 s

No run without ``--release`` was made on this commit. With these results
such a run would end SIGNOFF OPEN, because its only failure is on the
pending list, and that is the best verdict that the block can have while
the die area goal is open. Its timing, drop,
power, DRC and LVS figures equal full11's (section 2). The clock check gives
the mean clock arrival at the port registers of each clock, which the
integration notes pass on: 257.4 ps for ``clk_1056`` in the full mode and
266.9 ps in the reduced mode at SS, with at most 12.3 ps between a port
register and that mean (0.5 ns and 47.3 ps allowed for the APB and decoder
ports). It counted 122,258 excepted endpoints of 241,679 under 24
exceptions, as full9 and full10 did.

The own checks passed again: mode change, SLVT share (3.47%), four-state
reset, scan shift through 52 chains, utilization (51.7%), clock trees, and
``make equivalence-final``, which proved the routed netlist equal to the
RTL. ``make views`` failed as in full11, on the sign-off verdict and on the
timing models' setup at ``apb_paddr[6]`` (``runs/views.rst``). The release
is therefore not 1.0.
