.. ============================================================================
.. power_baseline.rst   Power of release 1.1 at both rates
.. ============================================================================

=====================================================
BBRX Run Record: Power of Release 1.1 at Both Rates
=====================================================

1. Runs
=======

Release 1.1 was rebuilt from its release commit ``7fbdd1f`` by ``make
release-1.1``, which gave its layout E8 again, and ``make power-baseline``
then ran the sign-off command's power and drop checks on E8 twice, each with
``--only power,ir`` and a folder of its own. The first run uses the ECO
configuration of release 1.1 as released, whose power workload is the bench
run ``workload`` in the ``full`` mode. The second uses
``signoff/releases/bbrx_eco_reduced.toml``, the same configuration with the
bench run ``reduced`` as the workload, timed in the ``reduced`` mode. Both
are at TT, with the activity of every pin (100% of 575,658 pins annotated)
and the extracted parasitics of E8. The sign-off command times the reduced
run as it does the sustained one: its power check compares each clock of
the run with the mode's period (``clk_528`` at 1.8939 ns in both runs) and
passed.

The tables below are the output of ``scripts/power_table.py`` on the two
runs' ``report.json``, ``power/instances.tsv`` and pin activity, with the
scripts of the commit that adds this record. Like every figure that includes the macros,
they are estimates, because the kit's SRAM views are typical and abstract.

2. Groups
=========

The groups are those of the sign-off command. The macro group holds the
Liberty power of the 18 macros and the specification's fixed 2 mW for each
128x64 or 256x64 macro and 1 mW for each 64x28 (32 mW in all). Leakage and
internal and switching power overlap the other groups.

======================  ================  =================
Group                   Full rate (mW)    Reduced rate (mW)
======================  ================  =================
Total (``power_mw``)    164.06            103.33
Clock network           13.42             8.05
Sequential              40.04             23.30
Combinational           19.17             6.03
Macros                  91.43             65.95
Leakage                 2.42              2.42
Internal                103.83            57.81
Switching               25.82             11.10
Run length              90,603 ns         101,733 ns
Static drop, VDD        1.88% (13.2 mV)   1.21% (8.49 mV)
Static drop, VSS        1.92% (13.4 mV)   1.24% (8.65 mV)
======================  ================  =================

The goals of release 2.0 follow from the totals: at most 85% of 164.06 mW
(139.45 mW, taken as 139.4) at full rate and at most 85% of 103.33 mW
(87.83 mW, taken as 87.8) at reduced rate.

Of the 2.42 mW of leakage, 2.32 mW are the macros' (0.129 mW each). The
macros' Liberty power is almost all internal power at their clock pins,
which the kit's views charge at every edge, whether the macro is enabled or
not: 2.84 mW a clock pin at 1,056 MHz and 1.44 mW at 528 MHz.

3. Units
========

Registers, macros and cells placed by the RTL carry their unit's name.
Other logic cells are given to the unit of the first named cell that their
output reaches (``scripts/unit_cells.py --assignments`` on the routed
netlist of E8), and the clock buffers form the clock tree row. The macros
are left out here and listed in section 4.

========================================  ==============  =================
Unit                                      Full rate (mW)  Reduced rate (mW)
========================================  ==============  =================
Packet synchronizer (``u_packet_sync``)   26.36           14.72
Clock tree                                13.37           8.02
FFT (``u_fft``)                           10.65           4.24
Combiner (``u_combiner``)                 8.80            3.45
Rotator (``u_rotator``)                   5.97            2.69
Offset estimator (``u_cfo_estimator``)    1.89            1.00
Gearbox (``u_gearbox``)                   1.71            1.02
Demapper (``u_demapper``)                 1.14            0.53
APB registers (``u_apb_regs``)            0.84            0.48
Control (``u_control``)                   0.73            0.37
Deinterleaver (``u_deinterleaver``)       0.66            0.58
Raw buffer ports and wrappers             0.47            0.26
Clock mux, resets, test muxes, top level  0.05            0.03
All cells                                 72.63           37.38
========================================  ==============  =================

The synchronizer's four correlator windows alone, the 8,196 registers of
``g_window``, take 8.55 mW at full rate, and the correlator groups behind
them (``g_group``, 2,263 cells) 4.78 mW.

4. Macros
=========

The table gives each macro's access duty, the share of the run in which
its chip enable (``ce_in``) or its write and read enables (``wen_in``,
``ren_in``) were high, and the internal power at its clock pins. Macros of
one group have equal figures within 0.01 mW, and the group's figure is that
of each macro. The register files' read clock stays on ``clk_1056`` at
reduced rate.

=============================  ========  ===========  ============  ===========
Macros                         Duty,     Clock pins,  Duty,         Clock pins,
                               full      full (mW)    reduced       reduced (mW)
=============================  ========  ===========  ============  ===========
Raw buffers 0 and 1            0.227     2.845        0.405         1.441
Raw buffers 2 and 3            0.227     2.845        0.066         1.438
FFT stage buffers 0 to 3       0.578     2.841        0.343         1.438
FFT output buffers 0 to 3      0.385     2.841        0.220         1.438
Channel estimates 0 and 1      0.257     2.847        0.311         1.438
Channel estimates 2 and 3      0.257     2.847        0.000         1.437
Deinterleaver blocks 0 and 1   write     5.682        write 0.014,  4.278
                               0.015,                 read 0.101
                               read
                               0.201
=============================  ========  ===========  ============  ===========

A clock gate that passes only the edges of an access would keep the share
``d`` of a clock pin's power. Over all 20 clock pins that is a saving of
about 39.2 mW at full rate and 25.5 mW at reduced rate, before the gates' own
power and the tree below them.

5. Notes
========

The run ``reduced`` is shorter in packet bodies than ``workload``: they fill
47% of its converter words against 79%, so its power is not the sustained
power at reduced rate. It is the bench's reduced-rate run, which the goal of
release 2.0 is measured on. Glitch power is left out, as the sign-off's note
says, because the activity comes from a run without cell delays. The drop
checks passed on both runs. Nothing was left unrun.
