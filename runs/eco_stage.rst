.. ============================================================================
.. eco_stage.rst   Runs E1 to E8, the release 1.1 gain control ECO
.. ============================================================================

==================================================
BBRX Runs E1 to E8: Functional ECO of Release 1.1
==================================================

1. Result
=========

Run E1 applied the gain control change of release 1.1 (the patch in
``eco/``, first version) to the routed database of release 1.0 (layout L31)
with ``make eco-layout``, on 8 threads. The stage synthesizes the patched
RTL with the release's synthesis script, takes the difference of the two
netlists register by register, and edits a copy of 1.0's routed database
before finishing (``5_route.odb``). That database is the one that 1.0's own
finishing and GDS steps read, so the ECO layout gets them unchanged. The
edit copies the changed fan-in cones under new names, adds the new
registers as scan flops, sweeps the dead logic, and places, routes and
repairs the new cells with every cell of the release locked. From 1.0's
build, with an empty ECO folder, the stage took 8 minutes 50 s: 20 s of
synthesis, 5.5 minutes of netlist difference (most of it in the solver,
section 3.2), 2.5 minutes of layout and 40 s of finishing and GDS. A second
build from an empty ECO folder gave the same change file, DEF and netlist,
byte for byte.

The difference found the changes below. No register was removed.

========================  ========  =====  ======================================
Unit                      Changed   New    Registers
========================  ========  =====  ======================================
``u_apb_regs``            23        40     ``apb_prdata`` (20), ``apb_pslverr``,
                                           ``config_commit_q``,
                                           ``config_pending_q``; new
                                           ``agc_target_q``, ``agc_codes_q``,
                                           ``agc_settle_q`` and their core copies
``u_gearbox``             24        453    ``gain_code`` (24); new window sums,
                                           step, settle and restore registers
``u_packet_sync``         0         2      new ``held_lag``, ``frame_sync_found``
========================  ========  =====  ======================================

The picture shows the 116 by 111 um region (x from 26.1 to 141.9 um, y
from 40.4 to 151.6 um) that holds the 3,923 new and changed cells of layout
E8 (green), west of the middle of the core (``make eco-picture``). Wires are
left out, and the macros show dark.

.. image:: eco_region.png

The sign-off command's frozen check compares the ECO layout with 1.0's
routed DEF:

=================  ======  ==================================================
Figure             Value   Content
=================  ======  ==================================================
cells_added        6,340   3,994 copied cells, 495 registers, 9 clock leaf
                           buffers, and the repair, hold and padding cells
cells_removed      668     549 synthesized cells and 119 repair cells of the
                           old cones
cells_moved        0
cells_resized      0
nets_rerouted      9,563
=================  ======  ==================================================

2. Timing
=========

The table gives the worst slack of each mode and corner in ps, from
``signoff run signoff/bbrx_eco.toml --only slack`` on the ECO layout, next to
run full13 on L31. Every item passed.

=======  ======  ==============  ==============  ==============  ==============
Mode     Corner  Setup, 1.0      Setup, E1       Hold, 1.0       Hold, E1
=======  ======  ==============  ==============  ==============  ==============
full     SS      +14.3           +10.8           +25.4           +25.4
full     TT      +82.8           +80.2           +16.0           +16.2
full     FF      +119.5          +117.8          +7.1            +8.1
reduced  SS      +10.9           +11.3           +25.4           +25.4
reduced  TT      +79.6           +79.7           +16.0           +16.2
reduced  FF      +117.0          +117.2          +9.3            +8.5
shift    SS      +345.2          +279.3          +25.4           +25.4
shift    TT      +554.6          +513.5          +16.0           +16.2
shift    FF      +666.0          +638.8          +9.1            +8.5
=======  ======  ==============  ==============  ==============  ==============

The worst setup ends stay at the deinterleaver read enables from
``dec_ready``, whose delay chains the ECO leaves as they are. The new step
products (``g_step[*].scaled``) were repaired to 15 ps over the clock at
the placement and keep positive slack on the extracted wires. In the shift
mode the worst setup end, the clock mux state, lost 66 ps against 1.0 and
keeps 279 ps. The worst hold at FF in the full mode is still ``dec_ready``
at the read enable of block 1 (+8.1 ps), and in the other modes a new chain
link into ``u_gearbox.window_start[20]`` (+8.5 ps). Every slack meets the
goals of the configuration, which allow 5 ps below 1.0 (100 ps for setup in
the shift mode) and never below 0.

3. Failures and Fixes
=====================

3.1 Synthesis rebuilds logic far from the change
------------------------------------------------

The first difference compared cones by their structure and listed
registers in nine units for a change in three. Synthesis of the patched RTL
had built 15,671 ends of unchanged logic in another form (a different mix of
``AOI``, ``OAI`` and adder cells for the same function). The difference now
compares each cone by its function of the leaves, simulated on 4,096
random words.

3.2 A changed decode that simulation misses
-------------------------------------------

``--only equiv`` on the first gain control layout failed::

    fail registers: 2 of 30287 registers' next states differ from the synthesised netlist: u_apb_regs.config_commit_q, u_apb_regs.config_pending_q

The patch makes a write to the new register's address a configuration
write. That address is one of 1,024 and needs a valid write besides, so the
random words never reached it. Every end of the units that the change may
touch whose cone synthesis built in another form (5,107 on this patch) is
now proved equal by a SAT solver, and an end that the solver does not
decide counts as changed (in a budget of 20 million conflicts since commit
``6a95a6f``; the limit had been 300 s a proof, which made the list depend
on the machine, section 8). The two registers were found, and the next
layout passed ``equiv``. The nine correlator metrics of the packet
synchronizer took up to 160 s each to prove.

3.3 Clock and scan of the new registers
---------------------------------------

New registers first took the clock leaf net of the nearest register of the
release, two a net. With 453 new registers in the gearbox the near leaves
filled, and registers reached leaves and chain neighbours hundreds of
microns away. Old paths lost up to 115 ps of setup, such as
``u_fft.u_stage2_radix.g_path[0].line2_im[0][16]`` at SS (+96.1 ps on L31,
-19.0 ps on the ECO), whose launching flop drove 17 fF and took its clock
52 ps late. The new registers now get leaf buffers of their own, in groups
of up to the tree's leaf load of 64, each of the nearest leaf's master on
that leaf's input net (9 buffers), and each joins its chain behind the
nearest scanned register of its clock whose chain has room under the
release's limit of 600. A first version of the chain insertion left 10
registers off the chains where a delay cell stood before the next scan
input; ``make eco-checks`` found them, and the insertion now follows such
delay cells.

3.4 Placement and repair of 4,500 new cells
-------------------------------------------

Legalized at the mean places of their neighbours, the new cells crowded
the gearbox: the incremental global route left an overflow of 4,090 and
the router started with 16,890 violations. Repair on the extracted routes
then changed a few cells at a time and stopped at -227 ps on the step
products. The new cells are now spread by incremental, timing-driven global
placement among the fixed cells of the release, and repaired on the wires
of that placement before routing. The incremental route then left 5 tracks
over on 5 gcell edges, and the router finished with no violation. The repair stage locks the cells of the
release for all of its steps, since one delay cell put in beside a register
moved two of them by a site.

3.5 A rebuild that differed
---------------------------

The first rebuild from an empty ECO folder gave another change file, and so
another layout. The ends that new registers reach were collected in a set,
whose order follows Python's string hashing, and the cones were copied in
that order. The difference now takes them in name order, and two rebuilds
since gave the same files.

4. Scan Input Hold
==================

``make eco-input-hold`` times every input at FF with an ideal edge and no
port driver, in each mode, on L31 and on the ECO layout. The ECO stage pads
each end under its hold margin of 10 ps in the shift and full modes with
ideal edges. The table gives the inputs that had less than 10 ps on L31.

==============================  ============  ============  ====================
Input                           L31 (ps)      E1 (ps)       First register
==============================  ============  ============  ====================
``scan_in[50]``, shift          -2.16         +11.38        ``fetch_entry[13]``
18 other scan inputs, shift     +3.85 to 9.9  over +10      first of each chain
``apb_pwdata[0]``, full         +3.23         over +10      ``events_q[0]``
``dec_ready``, full             +5.80         +7.11         read enable, block 1
28 other inputs, full, reduced  +6.2 to 9.9   over +10      capture registers
==============================  ============  ============  ====================

``dec_ready`` is left with 7.11 ps, because padding the read enable would
take the setup that its delay chain was set for. On L31 the check flags
``scan_in[50]``, so it is seen to fail on a layout that misses hold.

5. Checks
=========

=========================  =======================================================
Check                      Result on E1
=========================  =======================================================
frozen                     ports, pins, pin order, outline and clock tree kept,
                           with the 9 leaf buffers and 495 registers excepted
equiv                      30,287 of 30,287 registers proved equal to the
                           patched RTL's netlist
goals                      cells and slack goals of the ECO met; the limits'
                           bench and die goals need a whole run
placement, routing         PASS
crossings, structure       PASS, with the new configuration registers qualified
equivalence-final          routed netlist proved equal to the patched RTL
scan shift                 52 chains shifted, longest 600 registers
mode change                205 changes on the RTL and the netlist
four-state reset           PASS
SLVT share                 6.91% (at most 28%)
clock trees                every mode and corner PASS; core tree at SS 325.7 ps
                           of insertion at most and 50.8 ps of skew (L31: 301.7
                           and 22.7 ps), from the new leaf buffers
utilization                FAIL: 52.4% (22,000 um2 in cells and 6,611 um2 in
                           macros over 54,565 um2), limit 52%
=========================  =======================================================

6. Second Version of the Patch
==============================

A second version of the gain control patch counts the windows with narrow
position and settle counters in place of 21- and 24-bit sample numbers. The
stage ran on it unchanged, in 7 minutes 54 s from the first version's
build. The difference found the same 47 changed registers and 295 new ones,
with 2,382 cells to copy. The edit added 9 clock leaf buffers and put every
new register on a chain. The configuration's frozen table and cell goals
follow the change list, and were written again for this version. The
project's own checks ran on it; the sign-off command's parts did not.

=========================  =======================================================
Check                      Result on the second version
=========================  =======================================================
equivalence-final          routed netlist proved equal to the patched RTL
scan shift                 52 chains shifted, longest 600 registers
utilization                PASS: 52.0% (21,755 um2 in cells), limit 52%
clock trees                every mode and corner PASS; core tree at SS 311.0 ps
                           of insertion at most and 32.0 ps of skew
SLVT share                 6.65%
input hold, ideal edges    ``scan_in[50]`` +10.97 ps; every input over +10 ps
                           but ``dec_ready`` (+7.44 ps)
mode change, four-state    PASS
=========================  =======================================================

7. Whole Sign-off Runs
======================

7.1 Run eco1 on E2
------------------

The second version's layout, E2, had its first whole sign-off run, eco1
(``signoff run signoff/bbrx_eco.toml --record`` on commit ``a93ff06``). It
failed two checks and passed 27::

    FAIL  electrical   15 of 19 items passed, 620 s
            fail slew/full/SS: 3 pins over; worst hold19880/Y 0.3498 ns (at most 0.32), hold19875/Y 0.3495 ns (at most 0.32)
            fail port_buffers: 20 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[6], apb_paddr[8] and 15 more
    FAIL  clocks       24 of 27 items passed, 2637 s
            fail slew/full/TT: 89.416 ps (at most 60), u_gearbox.scaled[13]$_DFFE_PP_/CLK; 15 of 30084 pins over
    SIGNOFF FAIL bbrx_eco (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every slack passed, and so did frozen, equiv, rtl, gatesim, DRC, LVS,
routing, power and drop. An earlier start of the same run beside the ECO's
own checks was stopped by the kernel for memory, at 46 GB of the machine's
47, which is why ``make signoff`` runs the two configurations in turn.

The three causes were these:

1. The copied cones read each input at its port, while release 1.0 buffers
   every input before its logic. The new address decode of ``AGC_STEP``
   therefore hung on 20 APB ports directly.
2. Hold repair put buffers of the smallest hold size before SRAM mask pins
   that tie three or four bits together. Once routed they drove 0.35 ns of
   slew against 0.32 ns.
3. The new registers' clock leaves took groups of up to 64 registers,
   formed at the registers' first places. Placement then spread them, and
   the far ends of the leaf nets saw 89 ps of slew at TT against 60 ps.

7.2 Fixes, E3 and E4
--------------------

A copied cone now reads an input at the release's buffer of that port, and
``repair_design`` runs again after hold repair with 20% of slew and load in
hand (E3, commit ``1770908``, with ``17b6e8f`` for a net that placement had
buffered again). The clock leaf groups hold at most 16 registers (E4, commit
``c04626f``).

7.3 Run eco2 on E4
------------------

Run eco2 (``--record`` on commit ``c04626f``) passed 28 checks and failed
clocks alone, on four clock pins of new registers at 67.4 ps of slew at TT
(15 pins and 89.4 ps on E2). Its figures stand in ``runs/signoff.csv``. The
leaf buffer of ``u_gearbox.scaled[10]`` stood at its group's first place,
130 um from the registers that placement had spread, so each leaf buffer
is now moved to the centre of its registers after placement (E5, commit
``52f963c``).

The table gives E4's worst slack in ps next to run full13 on L31.

=======  ======  ==========  ==========  ==========  ==========
Mode     Corner  Setup, 1.0  Setup, E4   Hold, 1.0   Hold, E4
=======  ======  ==========  ==========  ==========  ==========
full     SS      +14.3       +10.7       +25.4       +25.1
full     TT      +82.8       +81.5       +16.0       +16.2
full     FF      +119.5      +118.2      +7.1        +8.4
reduced  SS      +10.9       +11.2       +25.4       +25.1
reduced  TT      +79.6       +79.8       +16.0       +16.2
reduced  FF      +117.0      +117.3      +9.3        +9.3
shift    SS      +345.2      +305.0      +25.4       +25.1
shift    TT      +554.6      +531.1      +16.0       +16.2
shift    FF      +666.0      +651.2      +9.1        +9.3
=======  ======  ==========  ==========  ==========  ==========

TNS is 0 in every mode and corner. The other figures of eco2 are these:
frozen keeps ports, pins, pin order, outline and clock tree, with 4,155
cells added, 668 removed, none moved or resized and 6,905 nets rerouted
(goals: at most 5,354 added, 1,092 removed, 0 moved); equiv proves 30,087
registers and 127 outputs equal to the patched RTL's netlist; rtl leaves
37 compare points of ``u_demapper.linear_offset`` to random cycles, as on
release 1.0; DRC passes with no judged marker and LVS with no open or
short; the static drop is 1.88% on VDD and 1.92% on VSS; power is 164.3
mW at TT on the workload (163.2 on L31); electrical passes with the worst
slew at 0.220 ns (at most 0.32).


7.4 Layouts E5 to E8
--------------------

E5 moved each leaf buffer to the centre of its registers after placement,
E6 and E7 formed the groups again at the placed centres (E7 split any group
wider than 40 um, and its 37 leaves of the tree's cell took utilization to
52.003%), and E8 gives the new leaves BUFx6f (commit ``49e5966``): 32
leaves, the farthest register 28.1 um from its buffer against 130 um on E4,
measured on the DEF, at 51.99% utilization (``runs/runs.rst``).

7.5 Run eco3 on E8
------------------

Run eco3, ``signoff run signoff/bbrx_eco.toml --record`` in the working
checkout at commit ``49e5966`` on layout E8, passed every check in 2,931 s,
and its figures replaced eco2's in ``runs/signoff.csv`` (commit
``51dba7a``)::

    PASS  frozen       6 of 6 items passed, 459 s
    PASS  electrical   19 of 19 items passed, 667 s
    PASS  slack        54 of 54 items passed, 735 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  clocks       27 of 27 items passed, 2714 s
    PASS  goals        24 of 24 items passed, 0 s
    SIGNOFF PASS bbrx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives E8's worst slack in ps next to run full13 on L31. TNS is 0
in every mode and corner.

=======  ======  ==========  ==========  ==========  ==========
Mode     Corner  Setup, 1.0  Setup, E8   Hold, 1.0   Hold, E8
=======  ======  ==========  ==========  ==========  ==========
full     SS      +14.3       +11.2       +25.4       +25.4
full     TT      +82.8       +80.8       +16.0       +16.2
full     FF      +119.5      +118.7      +7.1        +8.8
reduced  SS      +10.9       +10.1       +25.4       +25.4
reduced  TT      +79.6       +78.9       +16.0       +16.2
reduced  FF      +117.0      +116.6      +9.3        +8.8
shift    SS      +345.2      +303.5      +25.4       +25.4
shift    TT      +554.6      +530.5      +16.0       +16.2
shift    FF      +666.0      +651.7      +9.1        +8.4
=======  ======  ==========  ==========  ==========  ==========

The worst setup end of the full and reduced modes is still ``dec_ready``
at the deinterleaver read enables, and of the shift mode the clock mux
state; the worst hold at FF is a scan link into ``u_rotator.symbol_phase``
in the full and reduced modes and the payload request's synchronizer in
the shift mode. The other figures of eco3: frozen keeps ports, pins, pin
order, outline and clock tree, with 4,183 cells added, 668 removed, none
moved or resized and 6,914 nets rerouted (goals: at most 5,354 added,
1,092 removed, 0 moved); equiv proves 30,087 registers, 127 outputs and
1,332 macro inputs equal to the patched RTL's netlist; rtl proves 30,187 of
30,224 next states and leaves the 37 of ``u_demapper.linear_offset`` to 64
random runs of 20,000 cycles, with no difference; DRC passes with no judged
marker (258 rules), LVS with no open in 158,765 nets, no short and every
one of 804 port labels; the static drop is 1.88% on VDD and 1.92% on VSS
(at most 3%), at ``u_fft.u_stage_ram1``; power is 164.1 mW at TT on the
workload (163.2 on L31); clocks pass with the worst clock slew at 36.3 ps;
coverage is 98.86% of lines and 98.29% of branches, and mutants 28 of 30
(control 18 of 20).

The ECO's views, written from E8 in the working checkout, failed the view
check at first on the hold of two APB inputs, where the model reads up to
2.17 ps less slack than the block; the cause and the listed deviation that
the check now takes are in the views record, section 3. With it, the check
passed against eco3's report, and the ECO's LEF equals release 1.0's byte
for byte (``make eco-lef-check``).

7.6 Review of the ECO's Logic on E8
-----------------------------------

``make eco-review`` (commit ``fda0cbb``, run in the working checkout on E8
with run eco3's voltage maps) times the routed ECO database on the ECO
stage's own extraction, in each mode at the slow, typical and fast corners,
and gives the worst setup and hold path that passes through at least one of
the 4,183 cells that the ECO stages added or resized, next to the worst of
the whole block. Its extraction is the flow's, not sign-off's, so the
block's figures lie within 0.4 ps of section 7.5's at SS.

=======  =======  ======  ========  ========  ==========================================================
Mode     Corner   Check   ECO (ps)  Block     Worst path through the ECO's cells
=======  =======  ======  ========  ========  ==========================================================
full     slow     setup   +15.3     +11.6     ``u_clock_mux.slow_stage2_q$_DFF_P_`` to ``u_packet_sync.g_energy[2].change_energy[5]$_DFFE_PP_``
full     slow     hold    +48.2     +25.7     ``u_gearbox.scaled[7]$_DFFE_PP_`` to ``u_gearbox.scaled[7]$_DFFE_PP_``
full     typical  setup   +248.5    +81.2     ``u_gearbox.gain_code[16]$_DFFE_PP_`` to ``u_gearbox.afe_gain[16]$_DFF_P_``
full     typical  hold    +27.9     +16.4     ``u_rotator.g_lane[1].u_mult.stage1_digits_im[2]$_DFF_P_`` to ``u_gearbox.step_code[0][5]$_DFFE_PP_``
full     fast     setup   +310.5    +119.5    ``u_gearbox.gain_code[8]$_DFFE_PP_`` to ``u_gearbox.afe_gain[8]$_DFF_P_``
full     fast     hold    +13.0     +10.1     ``u_rotator.g_lane[0].u_sincos.sine[2]$_DFF_P_`` to ``u_rotator.g_lane[0].u_sincos.sine[0]$_DFF_P_``
reduced  slow     setup   +124.1    +9.8      ``u_deinterleaver.nibble_entry[5]$_DFF_P_`` to ``u_deinterleaver.packer[32]$_DFFE_PP_``
reduced  slow     hold    +48.2     +25.7     ``u_gearbox.scaled[7]$_DFFE_PP_`` to ``u_gearbox.scaled[7]$_DFFE_PP_``
reduced  typical  setup   +383.7    +78.5     ``u_deinterleaver.nibble_entry[5]$_DFF_P_`` to ``u_deinterleaver.packer[32]$_DFFE_PP_``
reduced  typical  hold    +27.9     +16.4     ``u_rotator.g_lane[1].u_mult.stage1_digits_im[2]$_DFF_P_`` to ``u_gearbox.step_code[0][5]$_DFFE_PP_``
reduced  fast     setup   +530.2    +116.4    ``u_deinterleaver.nibble_entry[5]$_DFF_P_`` to ``u_deinterleaver.packer[32]$_DFFE_PP_``
reduced  fast     hold    +13.0     +10.1     ``u_rotator.g_lane[0].u_sincos.sine[2]$_DFF_P_`` to ``u_rotator.g_lane[0].u_sincos.sine[0]$_DFF_P_``
shift    slow     setup   +299.6    +299.6    ``u_clock_mux.slow_stage2_q$_DFF_P_`` to ``u_clock_mux.fast_stage1_q$_DFF_P_``
shift    slow     hold    +48.2     +25.7     ``u_gearbox.scaled[7]$_DFFE_PP_`` to ``u_gearbox.scaled[7]$_DFFE_PP_``
shift    typical  setup   +527.8    +527.8    ``u_clock_mux.slow_stage2_q$_DFF_P_`` to ``u_clock_mux.fast_stage1_q$_DFF_P_``
shift    typical  hold    +27.9     +16.4     ``u_rotator.g_lane[1].u_mult.stage1_digits_im[2]$_DFF_P_`` to ``u_gearbox.step_code[0][5]$_DFFE_PP_``
shift    fast     setup   +649.8    +649.8    ``u_clock_mux.slow_stage2_q$_DFF_P_`` to ``u_clock_mux.fast_stage1_q$_DFF_P_``
shift    fast     hold    +13.0     +10.1     ``u_rotator.g_lane[0].u_sincos.sine[2]$_DFF_P_`` to ``u_rotator.g_lane[0].u_sincos.sine[0]$_DFF_P_``
=======  =======  ======  ========  ========  ==========================================================

The ECO's cells are nowhere the block's worst in the full and reduced
modes. Their worst setup, +15.3 ps at SS, 3.7 ps over the block's
``dec_ready`` ends, is a path from the clock mux's state register to
``u_packet_sync`` whose only listed cell is ``rebuffer17636``, a buffer that
the edit stage added at that register's output; their worst hold, +13.0 ps
at FF, a scan link in ``u_rotator`` through ``eco_hold_delay19714``, a hold
buffer of the repair stage. In the shift mode the block's worst setup, the
clock mux state, passes through ``rebuffer17978``, another buffer of the
edit stage, and keeps +299.6 ps (the listed cells on each path were read
from the review's path reports). The new gain registers' own paths are
at +248.5 ps (TT) and more. The static drop at the ECO's cells is at most
4.2 mV on VDD (0.61%, at ``rebuffer17971``, 221.7 and 165.5 um) and 3.5 mV
on VSS (0.50%, at ``rebuffer18544``), against 13.2 and 13.4 mV for the
whole block at the SRAM ``u_fft.u_stage_ram1``; the region that the ECO
touched (section 1, picture) lies west of that SRAM, away from the block's
worst drop. The review is a report: it passes or fails nothing, and stops
only when an input is missing or unreadable.

8. Release Runs
===============

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone with an empty build folder and an empty HOME. It builds release 1.0
and the ECO to GDS, runs the sign-off command on both configurations in
turn, and then the own checks and the views of both layouts.

Run r11a, on commit ``51dba7a``, took 7,790 s and ended with a failure in
the ECO's view check alone. Its sign-off runs gave ``SIGNOFF PASS bbrx: 29
passed`` and ``SIGNOFF PASS bbrx_eco: 30 passed``, and ``make signoff``
listed ``eco-views`` as its one failed step. Both sign-off runs passed with the record (34 of 34 and 95 of 95 figures
within their bounds of ``runs/signoff.csv``), and every own check passed on
both layouts. The ECO's view check failed on ``gds signed off``: ``make
eco-checks`` had built the ECO stage again from its repair step on, after
the sign-off run, and the GDS of that second build carries another date in
its header. The repair step's key listed the ECO's constraint files with a
name list that make drew up when it started, before the ECO tree that
holds them was written, so the list was empty in the first build and full
in the second. Commit ``34452b0`` gives them as shell patterns that the
step reads when it runs. The ECO DEF of r11a is byte for byte that of run
eco3, and its release 1.0 DEF that of full13.

Run r12, on commit ``34452b0``, on the machine that had replaced the one
of r11a and beside a CI run, rebuilt release 1.0 (its ECO stage ends with
the read enables and the worst slack of L31) and stopped after 1,865 s in
the ECO stage's repair step, whose scan chain walk met
``rebuffer18500``, an inverter of a clock class, on chain 3. Its netlist
difference had listed 48 changed registers and 3,004 cells to copy, where
the one of eco3 listed 47 and 2,382: one of the nine correlator metrics of
``u_packet_sync`` (``decision_metric``) had run past the 300 s limit of a
proof and counted as changed (section 3.2). The same difference, run again
on r12's build with the machine idle, took up to 271 s for those nine
proofs and gave eco3's list; ``z3 -st`` on four of them counted 2.6 to 3.6
million conflicts in 173 to 252 s. The list therefore depended on the
machine's speed and load. Commit ``6a95a6f`` gives each proof a budget of
20 million conflicts (``sat.max_conflicts``), past which the end counts as
changed whatever the machine, keeps a limit of 3,600 s that stops the
difference with an error in place of a verdict, and stops it as well when
the solver ends with no verdict; ``tests/test_eco_diff.py`` runs the proof
step on formulas of known answer before each difference. On r12's build
the new difference gave 47 changed registers and 2,382 cells to copy, with
no proof undecided, and ``make eco-layout`` then ran the ECO stage to GDS
in 913 s with 32 clock leaves of ``BUFx6f``, as on E8.

Run r13, on commit ``6a95a6f``, was cut off in its sign-off phase when its
machine was replaced; its build folder and log went with the machine, and
it left no figure. Commit ``7fbdd1f`` adds only the solver to the tools'
list. Run r14, on a clean clone of that commit with an empty build folder
and an empty HOME and nothing else running, took 6,812 s and passed::

    SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bbrx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    views: PASS
    eco-input-hold: PASS
    eco-checks: no check failed
    views: PASS
    eco-lef-check: the ECO's LEF equals release 1.0's
    signoff: no step failed

The own checks of release 1.0 between its sign-off and its views (mode
change, SLVT share, X propagation, scan, utilization and clock trees)
passed as well; the README, section 3.2, gives all the verdict lines. The
ECO sign-off's slowest checks were ``constrained`` (2,570 s), ``sdc``,
``clocks`` and ``exceptions`` (about 2,410 s each), and ``rtl`` (1,802 s)::

    PASS  frozen       6 of 6 items passed, 468 s
    PASS  electrical   19 of 19 items passed, 562 s
    PASS  slack        54 of 54 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 703 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  clocks       27 of 27 items passed, 2410 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       95 of 95 items passed, 0 s

The ECO layout that r14 built on a clean clone gave the same figures as
eco3 on E8 in every row of the table of section 7.5: setup at SS +11.2,
+10.1 and +303.5 ps (full, reduced, shift), hold at FF +8.8, +8.8 and +8.4
ps, TNS 0; 4,183 cells added, 668 removed, none moved or resized, 6,914
nets rerouted; 0 judged DRC markers of 258 rules, LVS with 0 opens in
158,765 nets, 0 shorts and 804 of 804 port labels; IR drop 1.88% (13.2 mV)
on VDD and 1.92% (13.4 mV) on VSS; 164.1 mW at TT; worst clock slew
36.3 ps; coverage 98.86% of lines and 98.29% of branches; mutants 28 of
30, control 18 of 20. Its release 1.0 sign-off gave full13's slacks.

The ECO's own checks in r14: mode change 205 of 205 on the RTL and the
routed netlist (shortest pulse 473.485 ps, 4.00 cycles of ``clk_528`` at
worst), SLVT 6.69%, 52 scan chains traced and shifted, utilization 52.0%
(limit 52%), clock trees in every mode and corner (core skew at most
38.7 ps, insertion at most 312.1 ps at SS in shift), ``make
eco-equivalence-final`` proved, and every input's hold at FF with ideal
edges at least +8.46 ps (``dec_ready``, full), where release 1.0 reads
-2.16 ps at ``scan_in[50]`` in shift.

9. Open
=======

Release 1.1 is signed off and released (run r14). What stays open is
this:

- A burst packet of codes 3 and 4 whose first held pair is missed has one
  measured window at most, and stays clipped if that window was (review
  row V19). No bench run has the case.
- The timing models of ``apb_pwrite`` and ``apb_pwdata[18]`` read up to
  2.17 ps less hold slack than the block (views record, section 3); the view
  check lists them as deviations bounded at 2.5 ps.
- Utilization is 51.99% on the frozen outline against 52%, 0.007 points to
  spare, so a later change on that outline has no room.
- The ends of units outside the change that synthesis rebuilt rest on
  simulation in the difference, and the equivalence checks are their proof
  (sign-off's ``equiv`` and ``make eco-equivalence-final``, both passed in
  r14).
- The sign-off command's rtl check leaves 37 compare points of
  ``u_demapper.linear_offset`` to random cycles (31 on release 1.0); ``make
  eco-equivalence-final`` proves the routed netlist equal to the patched
  RTL in full.
