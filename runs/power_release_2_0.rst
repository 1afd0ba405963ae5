.. ============================================================================
.. power_release_2_0.rst   Power of release 2.0 at both rates
.. ============================================================================

=====================================================
BBRX Run Record: Power of Release 2.0 at Both Rates
=====================================================

1. Runs
=======

Layout Q2 is release 2.0's RTL built from the RTL to the GDS by the flow of
commit ``a5b4f12`` (runs table, notes 17 and 18). Its power at full rate is
that of the whole sign-off run q2b (``signoff run signoff/bbrx.toml
--record`` on commit ``e639de3``, ``SIGNOFF PASS bbrx: 28 passed``), on
the bench run ``workload`` in the full mode. Its power at reduced rate is
that of ``make power-reduced`` (``signoff/bbrx_reduced.toml``: the bench
run ``reduced`` in the reduced mode), run on the same layout. Both are at
TT with every pin's activity, as release 1.1's were
(``runs/power_baseline.rst``), and ``make power-tables`` made the tables
of sections 3 and 4. Run q2a, the first whole run on Q2, gave the same
power and drop.

2. Groups
=========

The table gives the groups of both releases. The macro group holds the
specification's fixed 32 mW in both.

======================  ============  ============  ============  ============
Group (mW)              1.1, full     2.0, full     1.1, reduced  2.0, reduced
======================  ============  ============  ============  ============
Total (``power_mw``)    164.06        107.17        103.33        70.71
Macros                  91.43         52.29         65.95         40.44
Clock network           13.42         12.18         8.05          7.19
Sequential              40.04         31.73         23.30         18.79
Combinational           19.17         10.97         6.03          4.28
Leakage                 2.42          2.45          2.42          2.45
Static drop, VDD        1.88%         1.33%         1.21%         0.78%
Static drop, VSS        1.92%         1.34%         1.24%         0.78%
Goal                    none          139.4         none          87.8
======================  ============  ============  ============  ============

Release 2.0 uses 34.7% less at full rate and 31.6% less at reduced rate,
against the 15% that the goals ask.

3. Savings by Change
====================

The table gives each change's measured saving, as the difference of the
groups or units that it acts on between the two layouts. The other units
moved by less than 0.5 mW each at either rate.

==========================================  ==========  =============  ==========================
Change                                      Full (mW)   Reduced (mW)   Measured as
==========================================  ==========  =============  ==========================
Each macro's clock gated on its accesses    39.14       25.51          macro group
Correlator windows stopped from frame sync  16.52       6.23           ``u_packet_sync`` cells
Clock tree                                  1.32        0.89           clock tree buffers
==========================================  ==========  =============  ==========================

The plan estimated 38.1 and 24.9 mW for the macro gates and 6.8 and 4.2
mW for the windows. The windows saved more, because the correlator groups
and the sums behind them stand still with the windows, which the plan's
estimate left out. The clock tree row is the difference of two trees built
anew, and not a change of its own.

4. Units and Macros
===================

The units at both rates, the macros left out, are these.

==========================================  ==============  =================
Unit                                        Full rate (mW)  Reduced rate (mW)
==========================================  ==============  =================
Clock tree                                  12.05           7.13
FFT (``u_fft``)                             10.69           4.26
Packet synchronizer (``u_packet_sync``)     9.84            8.49
Combiner (``u_combiner``)                   8.90            3.49
Rotator (``u_rotator``)                     5.95            2.68
Offset estimator (``u_cfo_estimator``)      1.90            1.01
Gearbox (``u_gearbox``)                     1.63            0.94
Demapper (``u_demapper``)                   1.14            0.53
APB registers (``u_apb_regs``)              0.85            0.48
Control (``u_control``)                     0.73            0.37
Deinterleaver (``u_deinterleaver``)         0.67            0.59
Raw buffer ports and wrappers               0.47            0.26
Clock mux, resets, test muxes, top level    0.06            0.03
All cells                                   54.88           30.26
==========================================  ==============  =================

Each macro's clock pin now toggles at its access rate: its enable duty is
that of release 1.1 (the same bench runs) and its clock-pin power is that
duty's share of release 1.1's. The table gives each group.

=============================  ========  ===========  ========  ===========
Macros                         Duty,     Clock pins,  Duty,     Clock pins,
                               full      full (mW)    reduced   reduced (mW)
=============================  ========  ===========  ========  ===========
Raw buffers 0 and 1            0.227     0.649        0.405     0.579
Raw buffers 2 and 3            0.227     0.649        0.066     0.095
FFT stage buffers 0 to 3       0.578     1.642        0.343     0.487
FFT output buffers 0 to 3      0.385     1.095        0.220     0.313
Channel estimates 0 and 1      0.257     0.736        0.311     0.442
Channel estimates 2 and 3      0.257     0.736        0.000     0.000
Deinterleaver blocks 0 and 1   write     0.614        write     0.306
                               0.015,                 0.014,
                               read                   read
                               0.201                  0.101
=============================  ========  ===========  ========  ===========

5. Notes
========

Figures that include the macros are estimates, because the kit's SRAM views
are typical and abstract. Glitch power is left out, as in release 1.1's
runs. The power moves with the traffic more than in release 1.1, so a run
with denser packets than ``workload`` would read higher.
