.. ============================================================================
.. signoff_full13.rst   Sign-off of the final layout on the freeze outline
.. ============================================================================

=======================================
BBRX Sign-Off of the Final Layout
=======================================

1. Runs
=======

The final RTL (commit ``0a2b0ae``) with the synthesis and outline of run L29
(commit ``c8c47df``, ``runs/die_area.rst``) was signed off by the two runs
below, each ``make signoff`` on a clean clone beside the project's other
checkouts, with an empty build folder and an empty HOME. The working
machine had been replaced again, and with it every build folder, so the
layout of L29 was built once more by the first run (layout L31).

=========  ======  ===========  ==================================================================
Run        Layout  Commit       Verdict
=========  ======  ===========  ==================================================================
full13     L31     ``2dd7cd2``  ``--record``: SIGNOFF PASS, 28 checks passed; the own checks
                                passed but the view check (section 2)
full14     L31     ``616ed24``  ``--release``: SIGNOFF PASS, 29 checks passed; every own check
                                and the views passed; release 1.0
=========  ======  ===========  ==================================================================

2. Run full13
=============

Run full13 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``2dd7cd2``, in 80 minutes: synthesis and the layout flow from the RTL
to the GDS (layout L31, about 6 minutes), ``signoff run signoff/bbrx.toml
--record`` (69 minutes), the project's own checks and ``make views``. L31 is
the flow of L29 from the same inputs; its ECO stage and final report gave
L29's figures to the 0.1 ps (``runs/runs.rst``).

Its verdict line::

    SIGNOFF PASS bbrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because ``--record`` wrote the run's
32 main figures to ``runs/signoff.csv`` (commit ``616ed24``). The lock check
compared the project's copies with the locked files and passed. The timing
audits that had needed the doubled time-outs in run full12 ended 62 to 69
minutes into this run::

    PASS  exceptions   3 of 3 items passed, 3703 s
    PASS  clocks       27 of 27 items passed, 3706 s
    PASS  sdc          33 of 33 items passed, 3710 s
    PASS  constrained  26 of 26 items passed, 4128 s
    PASS  goals        3 of 3 items passed, 0 s

The goal on the die area passed (56,616 um2 against at most 56,617 um2), so
``signoff/pending`` lists no row.

The table gives the worst slack of each mode and corner (ps, extracted, 5%
OCV). TNS is 0 in every case, since no end fails.

=======  =================  =================  =================
Mode     SS setup / hold    TT setup / hold    FF setup / hold
=======  =================  =================  =================
full     +14.3 / +25.4      +82.8 / +16.0      +119.5 / +7.1
reduced  +10.9 / +25.4      +79.6 / +16.0      +117.0 / +9.3
shift    +345.2 / +25.4     +554.6 / +16.0     +666.0 / +9.1
=======  =================  =================  =================

The worst setup ends in every functional mode are the deinterleaver read
enables from ``dec_ready`` (reduced, SS: +10.9 ps at block 1), and the
worst hold at FF in the full mode is the same path (+7.1 ps at block 1). In
the reduced mode the worst hold at FF is ``afe_sample[133]`` into the
gearbox capture register (+9.3 ps), and in the shift mode the APB
configuration request into its synchronizer (+9.1 ps). Against run full11
on L28 the worst setup rose from +1.1 to +10.9 ps and the worst hold at FF
from +2.4 to +7.1 ps; the ECO stage set the read-enable chains of L31 with
14.8 and 15.0 ps of setup and 9.7 and 8.8 ps of hold in its own extraction.

Against run full5 on L15, the margins that the closure milestone compares
with, the full mode's setup at SS rose from +13.2 to +14.3 ps and the shift
mode's hold at FF from +2.2 to +9.1 ps. The reduced mode's setup at SS fell
from +14.1 to +10.9 ps, on ``dec_ready`` to the read enable of
deinterleaver block 1. On that path the macro's setup at SS and its 50 ps
hold at FF share one window, and the delay cells that the ECO stage sets in
front of the read enable trade one against the other. The stage times setup
in the full mode only and counts 8.8 ps for the reduced mode's later
decoder budget (plan section 9.7, ``runs/read_enable.rst``), so the reduced
mode keeps the smaller setup margin.

The other figures of the run:

- utilization 51.35%, die 267.462 by 211.680 um (56,616 um2), core 263.142 by
  207.360 um (aspect 1.269), 143,202 placed cells of 21,199 um2 and 18
  macros of 6,611 um2;
- static drop at TT on the sustained workload 1.88% on VDD (13.2 mV) and
  1.92% on VSS (13.4 mV), both at ``u_fft.u_stage_ram1``, from the 490
  sources a rail of ``signoff/bbrx_sources.toml``;
- power 163.2 mW on the sustained workload at TT (macros 91.4 mW, clock
  network 13.1 mW, leakage 2.4 mW);
- 0 judged DRC markers (68,458 markers of 13 stock rules that stock blocks
  also break, on 119 of 594 windows); LVS with 0 opens of 155,147 nets,
  0 shorts and 0 of 804 ports unlabelled;
- clock arrival at the port registers within 8.6 ps of their mean (at most
  47.3 ps allowed at the decoder ports), largest clock slew 35.7 ps;
- 131,309 synthesized cells (131,045 logic cells) and 29,789 registers;
  122,258 excepted endpoints of 241,679 under 24 exceptions;
- lines 98.8% and branches 98.0% covered; mutants 28 of 30 and 19 of 20 in
  the control logic; the twelve bench runs took 52 s together.

The ``rtl`` check proved 29,898 of 29,929 registers' next states, every
output, clock, reset and macro input, and again left the 31 bits of
``u_demapper.linear_offset`` to 64 random runs of 20,000 cycles, with no
difference. ``make equivalence-final`` proved the routed netlist equal to
the RTL in full, from the reset with ``scan_en`` held at 0 and the 18 macros
compared at their pins; its checker found no difference and accepted the
proof.

The own checks after the sign-off run:

======================  =============================================================
Check                   Result on L31
======================  =============================================================
mode change             205 changes on the RTL and the netlist, shortest pulse
                        473.485 ps, worst change 4.00 ``clk_528`` cycles: PASS
SLVT share              9,233 cells, 6.45% (at most 28%): PASS
four-state reset        780 checks, 0 with an unknown output: PASS
scan shift              52 chains shifted in simulation: PASS
utilization             51.4% (21,409 um2 in 150,421 cells and 6,611 um2 in 18
                        macros over 54,565 um2, limit 52%): PASS
clock trees             every mode and corner PASS; largest insertion 301.7 ps
                        (core tree, shift, SS), largest skew in one domain
                        22.7 ps (core tree, SS), 30.3 ps across all trees
                        (reduced, SS)
routed equivalence      proved in full: PASS
views                   FAIL at commit ``2dd7cd2``: the timing models' setup at
                        ``apb_paddr[3]`` 0.654 ps (SS) and ``apb_paddr[6]`` 0.469 ps
                        (FF) under the block's, over the 0.1 ps tolerance
======================  =============================================================

The view check of commit ``2dd7cd2`` compared the models' inputs with the
block at ideal edges only. The cause of the difference was traced and the
check changed at commits ``2d48ddf`` and ``3b10a36`` (``runs/views.rst``,
section 3); the release run below runs the changed check.

3. Run full14, the Release Run
==============================

Run full14 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ``616ed24``, the commit that holds full13's ``runs/signoff.csv``, with
an empty build folder and an empty HOME, in 4,664 s (77.7 minutes): the
layout (about 6 minutes), ``signoff run signoff/bbrx.toml --release``
(about 66 minutes), the own checks, ``make equivalence-final`` and ``make
views`` with the view check of commit ``3b10a36``. It rebuilt L31 into a
DEF identical byte for byte with full13's.

Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  26 of 26 items passed, 3953 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: PASS
    signoff: no step failed

The release bars left nothing open. The record check found all 34 figures
within 2% of full13's ``runs/signoff.csv``, and each of the 175 figures of
its report equals full13's, so the timing, drop, power, DRC, LVS and size
figures of section 2 are those of this run too. The own checks gave the
figures of full13 again: mode change (205 changes, shortest pulse
473.485 ps, 4.00 ``clk_528`` cycles, on the RTL and the netlist), SLVT share
6.45%, four-state reset, scan shift through 52 chains, utilization 51.4%,
clock trees in every mode and corner, and ``make equivalence-final``, whose
checker accepted the proof that the routed netlist equals the RTL. The view
check passed every item; its input comparison read::

    PASS lib full slow inputs   1116 port checks against the block as the model writer times it, largest difference +0.008 ps at apb_paddr[10] setup (at most 0.1)
    PASS lib full slow inputs at ideal edges 1116 port checks against the block with every input at zero slew, most optimistic +0.007 ps at afe_sample[197] setup (at most 0.1), most pessimistic -0.654 ps at apb_paddr[3] setup

This run is release 1.0 of the block.
