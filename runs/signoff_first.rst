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

3. Open
=======

The scan outputs of 35 chains still end on a register pin with no buffer,
which fails ``electrical`` and stands in ``signoff/pending``. The DRC
windows, the netlist simulations, ``rtl``, ``clocks``, ``constrained``,
``mutants`` and the drop on VSS of run full2 did not end in this session,
and full1's DRC was stopped for full2. The fixes of ``structure`` and
``crossings`` were made after full2 and have not been through a run.
