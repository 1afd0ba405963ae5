.. ============================================================================
.. signoff_first.rst   Sign-off runs full1 and full2
.. ============================================================================

=======================================
BBRX Sign-Off Runs full1 and full2
=======================================

1. Result
=========

Two whole runs of ``signoff run signoff/bbrx.toml`` judged the routed
design. Run full1 read the layout of run L10 (``build/layout``), and run
full2 the layout of run L11 with its ECO stage, from ``-D
layout=build/snap3/6_final``, a copy of that layout's final DEF and GDS. The
RTL was that of the freeze commit ``ce421bf`` in both, and run full2 was
started on commit ``24cc7fc``. Neither run had finished its DRC windows and
its netlist simulations when this record was written, so neither gave a
verdict, and the table below gives the checks that ended.

==============  ==============================  =========================================
Check           full1 (L10)                     full2 (L11)
==============  ==============================  =========================================
lock            pass                            pass
design          pass                            pass
bench           pass                            pass
coverage        pass                            pass
size            pass                            pass
placement       pass                            pass
macros          pass                            not ended
grid            pass                            pass
lvs             pass                            pass
routing         pass                            not ended
equiv           error, netlist unreadable [1]   pass
rtl             error, netlist unreadable [1]   not ended
structure       error, netlist unreadable [1]   fail, 2 unread inputs [2]
crossings       error, netlist unreadable [1]   fail, 2 entries match nothing [3]
power           error, netlist unreadable [1]   pass
ir              error, netlist unreadable [1]   VDD 1.92% (VSS not ended)
parasitics      fail, 1,092 nets [1]            pass
electrical      fail, 82 ports unbuffered       fail, 35 scan outputs unbuffered
slack           fail, 6 of 54 items             pass, 54 of 54 items
sdc             pass                            pass
exceptions      pass                            pass
corners         pass                            pass
==============  ==============================  =========================================

[1] The netlist that sign-off writes named 1,092 scan enable buffers and
their output nets alike, which a netlist reader refuses::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
    name was already created

The scan stitching now names the nets apart (commit ``d5c6ea4``), and run
full2 read its netlist.

[2] ``apb_paddr[1:0]`` are unread by design. They are now listed under
``[[allow]]``, after run full2.

[3] Two shift-mode entries for the functional inputs and the clock mux state
were taken by earlier entries. They were removed after run full2.

2. Timing
=========

Run full1 found six slack items failing on L10::

    fail setup/full/SS: -0.001909 ns, dec_ready to u_deinterleaver.u_block_ram0.u_macro/ren_in
    fail setup/reduced/SS: -0.003809 ns, dec_ready to u_deinterleaver.u_block_ram0.u_macro/ren_in
    fail setup/shift/SS: -0.083367 ns, u_clock_mux.slow_stage2_q$_DFF_P_/QN to u_packet_sync.decision_metric[0][10]$_DFF_P_/D
    fail hold/shift/SS: -0.064316 ns, scan_in[10] to u_rotator.output_queue[2][97]$_DFFE_PP_/SI

Run L11 added the ECO stage (``runs/routed_eco.rst``) and widened the
shift-mode bound on the clock mux state, and run full2 passed every slack
item. The table gives the worst path of its reports in each mode and
corner, with the regfile and SRAM paths as estimates.

=======  ======  ==========  ==========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  ==========
full     SS      +12.6       +18.3
full     TT      +82.3       +11.2
full     FF      +118.4      +5.0
reduced  SS      +17.2       +18.3
reduced  TT      +85.9       +11.2
reduced  FF      +121.6      +5.0
shift    SS      +206.1      +18.3
shift    TT      +437.8      +11.0
shift    FF      +567.1      +4.9
=======  ======  ==========  ==========

3. DRC
======

Run full2 was stopped with 46 of the 119 DRC windows of the deck done. Most
of their markers are of the rules that stock blocks also break, which the
check counts apart, but some are not. The table gives the counts in those
46 windows, from the windows' marker files.

==================================  =======  =================
Rule                                Markers  Stock rule
==================================  =======  =================
``V4.M5.AUX.2`` and like vias       22,314   yes
``LIG.S.4-5``, ``GATE.S.1``         3,902    yes
``M4.S.5``, ``M5.S.5``, ``M4.S.3``  1,733    yes
unnamed category                    3,706    not known
``GCUT.AUX.1``                      129      no
``M4.W.5``                          38       no
``M4.S.2``                          12       no
``M2.A.1``                          10       no
==================================  =======  =================

The markers of the last four rules have not been looked at yet.

4. Open
=======

The scan outputs of 35 chains ended on a register pin with no buffer in
L11, which failed ``electrical``; run L12 buffers them
(``runs/scan_outputs.rst``). Run full2 was stopped before its DRC windows,
netlist simulations, ``rtl``, ``clocks``, ``constrained``, ``mutants`` and
the drop on VSS had ended, and full1's DRC was stopped for full2. After
full2, runs of single checks on the L12 layout passed ``structure`` (7 of 7
items, with the unread address bits listed), ``crossings`` (10 of 10),
``slack`` (54 of 54), ``parasitics`` and ``electrical`` (every item but the
pending row of the scan outputs, which that run still read and which is now
removed).
