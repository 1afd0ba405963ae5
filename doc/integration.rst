.. ============================================================================
.. integration.rst   BBRX integration notes for the chip team
.. ============================================================================

=====================================
BBRX Integration Notes
=====================================

BBRX is a flat hard block with one voltage domain, four clock domains and 18
SRAM macros. It takes the four converter branches on its west edge, sends
soft bits to the decoder on its east edge and is configured over APB on its
north edge. Its ports, registers and behaviour are given in the BBRX
Interface Specification, and its design and budgets in the BBRX Design Plan.
These notes give what the chip must provide around the block and what it
can rely on.

The figures come from the final layout, run L31, its sign-off run full13
and its views (``runs/views.rst``, ``runs/signoff_full13.rst``), unless a
table names another run. L31 is the flow of run L29 built again by ``make
signoff`` on a clean clone of commit ``2dd7cd2``, and gave L29's figures.

Sign-off run full13 gave SIGNOFF PASS on L31, and the release run full14,
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``616ed24``, rebuilt the same layout, gave SIGNOFF PASS with nothing open and
passed every own check and the view check. These notes describe release 1.0
of the block, and section 9 the functional ECO of release 1.1, which sets
the gain within a packet from the packet's own preamble. Release 1.1 is not
yet signed off (section 9.4).

1. Clocks
=========

1.1 Clocks to deliver
---------------------

The block needs the five clocks below. The three synthesizer clocks are
timed as synchronous inside the block, so any misalignment between them at
the block pins counts against the single-cycle crossings between the core,
the converter domain and the read side (1.2).

============  ==========  ================  ================================================
Clock         Frequency   Source            Delivery
============  ==========  ================  ================================================
``clk_1056``  1,056 MHz   synthesizer       always running, edge-aligned with ``clk_528``
                          divided by four   and ``clk_66`` at the block pins
``clk_528``   528 MHz     synthesizer       always running, edge-aligned with ``clk_1056``
                          divided by eight  at the block pins
``clk_66``    66 MHz      converter word    edge-aligned with ``clk_1056`` at the block pins
                          clock
``clk_apb``   100 MHz     APB clock         asynchronous to the others
``clk_scan``  200 MHz at  tester            in scan only, asynchronous to the others
              most
============  ==========  ================  ================================================

The clock mux synchronizes ``rst_core_n`` on ``clk_1056`` and changes the
core clock by a handshake on both ``clk_1056`` and ``clk_528``, so both must
run while the core is in reset and whenever the rate may change.

1.2 Alignment of the synthesizer clocks
---------------------------------------

A clock that arrives at its pin later than another moves the slack of the
crossings between them: setup gains and hold loses on paths into it, and the
reverse on paths out of it. The table gives how far each clock may lead or
lag the other at the block pins before a crossing fails. Each bound is the
smaller of the two slacks that the shift eats, hold into the late clock or
setup out of it, and hold out of the early clock or setup into it. In the
full mode the core and the read side both run on ``clk_1056``, and
``clk_528`` reaches only the slow side of the clock mux handshake. In the
reduced mode the core runs on ``clk_528`` and the read side on ``clk_1056``.

The figures come from ``make clock-alignment`` on the views of L31 (their
parasitics, the project's constraints with the port drivers, 5% OCV and the
specification's uncertainties; ``runs/views.rst``), whose worst slacks are
compared there with those of sign-off run full13. TT was not run, since FF
and SS bound it. Each bound is rounded down to 0.1 ps. In the shift mode
the only crossings between the three clocks are those of the clock mux
handshake, whose bounds there are no tighter than in the full mode (27.3 ps
of lead at FF), and the functional clocks may stop.

========  =============================  ======  ==========  ===========
Mode      Clocks                         Corner  Lag (ps)    Lead (ps)
========  =============================  ======  ==========  ===========
full      ``clk_66`` to ``clk_1056``     SS      88.9        48.8
full      ``clk_66`` to ``clk_1056``     FF      30.9        22.4
full      ``clk_528`` to ``clk_1056``    SS      22.9        100.5
full      ``clk_528`` to ``clk_1056``    FF      131.4       27.3
reduced   ``clk_528`` to ``clk_1056``    SS      65.0        62.5
reduced   ``clk_528`` to ``clk_1056``    FF      20.5        17.5
reduced   ``clk_66`` to ``clk_528``      SS      92.4        45.3
reduced   ``clk_66`` to ``clk_528``      FF      32.9        20.4
========  =============================  ======  ==========  ===========

The chip must therefore hold ``clk_528`` between 17.5 ps ahead of and
20.5 ps behind ``clk_1056``, and ``clk_66`` between 20.4 ps ahead of and
30.9 ps behind the core clock, at the block pins and at every corner. Both
bounds on ``clk_528`` come from hold at FF in the reduced mode, across the
clock mux handshake and between the deinterleaver's write and read sides;
the tightest at SS is 22.9 ps of lag in the full mode, the setup of the path
from the clock mux's ``clk_528`` stage into the packet synchronizer. The
lead of ``clk_66`` is bounded by the hold at FF of the converter crossing in
the reduced mode (20.49 ps).

1.3 Insertion delay at the port registers
-----------------------------------------

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pins (review row C1). The chip must therefore
deliver the decoder's clock and the converter's clock late by the block's
insertion delay given below, so that the decoder's and the converter's
registers see the same edge as the block's port registers. Otherwise the
difference comes out of the decoder's 615 ps or the converter's 7.0 ns and
6.0 ns. The APB budget of 4.0 ns and the tester's half period count from
the ``clk_apb`` and ``clk_scan`` arrivals in the same way.

The table gives the mean arrival at the port registers of each group and
the largest distance of one of them from that mean over the three corners,
from the clock check of sign-off run full13 on L31
(``runs/signoff_full13.rst``).

=============  ============  =======  ======  ======  ======  ==========
Ports          Clock         Mode     SS      TT      FF      Spread
                                      (ps)    (ps)    (ps)    (ps)
=============  ============  =======  ======  ======  ======  ==========
``dec_*``      ``clk_1056``  full     266.1   206.1   174.6   8.6
``dec_*``      ``clk_1056``  reduced  269.6   209.6   178.1   5.1
``afe_*``      ``clk_66``    both     261.3   204.9   175.5   2.9
``apb_*``      ``clk_apb``   both     268.6   206.3   173.5   2.8
``scan_*``     ``clk_scan``  shift    267.6   207.2   175.6   8.3
=============  ============  =======  ======  ======  ======  ==========

The decoder's port registers sit on the read-side tree, which runs from
``clk_1056`` at both rates, so the decoder clock needs the same delay at
either rate. In the full mode the ``clk_1056`` port registers also include
core registers that ``dec_ready`` reaches, whose tree ends earlier, so the
mean that the decoder budget counts from lies 3.5 ps earlier at SS than in
the reduced mode. The trees of the block reach 301.7 ps at most (core tree,
shift mode, SS) with a skew of 22.7 ps within one domain (core tree, SS) and
30.3 ps across all trees (reduced mode, SS), from ``make clock-trees`` on
L31 in run full13, within the specification's 350 ps and 80 ps.

2. Resets
=========

2.1 Minimum widths
------------------

Each reset pin is asynchronous and enters a two-stage synchronizer in its
domain, so a reset acts only while its clock runs, and it must last long
enough for its peers to see it (BBRX Design Plan, section 6.3). The widths
below are derived from the synchronizers and the reset exchange.

==============  =============================  ==================================================
Reset           Minimum low time               What sets it
==============  =============================  ==================================================
``rst_core_n``  40 ns (4 ``clk_apb`` periods)  The register block must see the core reset, and
                                               the core must see its echo, before the crossing is
                                               cleared, which takes two ``clk_apb`` edges and
                                               four core edges. At reduced rate the core clock
                                               first returns to ``clk_1056``, in at most 16
                                               ``clk_528`` periods, which fits in the same time.
``rst_dec_n``   3 ``clk_1056`` periods         Two edges of the read-side synchronizer and one to
                                               act. Both sides stretch the reset state for each
                                               other.
``rst_afe_n``   61 ns (4 ``clk_66`` periods)   Two edges of the converter synchronizer, then one
                                               more edge, at which the core has seen the reset
                                               and the word toggle is cleared.
``rst_apb_n``   50 ns (5 ``clk_apb`` periods)  Two edges of the APB synchronizer, two more for
                                               the echo from the core, and one to clear the
                                               crossing.
==============  =============================  ==================================================

A reset shorter than its minimum can leave a crossing uncleared and the end
of a packet unreported, but does not make a peer take a false transfer. The
reset pins are timed to their synchronizers within one ``clk_1056`` period
and have no hold check, so the chip may drive them from any clock.

2.2 Sequence
------------

At power-up all four resets are held low together for at least 61 ns, with
all functional clocks running and ``scan_mode`` low. They may then be
released in any order. The first APB access may start in the cycle after
``rst_apb_n`` is released. Software writes the configuration and sets
``CONTROL.ENABLE`` last.

After a core reset alone the register block sends its whole configuration
to the core again, so no register needs rewriting. After an APB reset alone
the registers read their reset values while the core keeps its copy.
Because the next configuration write makes the core copy all registers,
software must then write the whole configuration again, with ``CONTROL``
last.

3. Scan
=======

The 52 chains run from ``scan_in[i]`` to ``scan_out[i]`` on the south edge,
each pair placed along the edge beside its chain, with ``scan_en`` and
``scan_mode`` at the middle. The table gives the test pins.

==================  =========  =====================================================
Pin                 Direction  Use
==================  =========  =====================================================
``scan_mode``       in         high for the whole test, low in functional use
``scan_en``         in         high while shifting, low for capture
``scan_in[51:0]``   in         chain inputs, timed on ``clk_scan`` in shift only
``scan_out[51:0]``  out        chain outputs, timed on ``clk_scan`` in shift only
``clk_scan``        in         shift clock, 200 MHz at most
==================  =========  =====================================================

With ``scan_mode`` high the clock mux closes its ``clk_1056`` and
``clk_528`` gates and opens its ``clk_scan`` gate, and the three test muxes
hand ``clk_scan`` to the read side (in place of ``clk_1056``), the converter
domain (in place of ``clk_66``) and the register block (in place of
``clk_apb``). All four domains then run on ``clk_scan``, and the functional
clocks may stop. The longest chain holds 584 registers (run L31), so a load
takes 584 cycles of ``clk_scan``, 2.92 us at 200 MHz. The tester drives and
samples the chains half a ``clk_scan`` period (2.5 ns) from the mean clock
arrival at the registers (1.3). In shift the tester holds the functional
pins, changes an input no earlier than 2.5 ns after the ``clk_scan`` edge,
and samples the outputs with the scan outputs. The layout flow writes the order of the
registers in each chain to ``scan_chains.txt`` among its reports.

The reset synchronizers, the clock mux state and the bit synchronizers (56
registers) are on no chain, so a test ends with all four resets asserted
before functional use. Capture, with ``scan_mode`` high and ``scan_en`` low,
has no SDC of its own, so its speed is not signed off.

4. Power
========

The block has the nets ``VDD`` and ``VSS`` only, with no power gating. Its
supply pins are its M7 straps, 0.544 um wide and vertical, one of each net
every 5.4 um across the whole block (49 of each in run L31). Signals use M1
to M7, and M8 and M9 over the block belong to the chip.

The block's static drop is held to 3% of the supply on each rail, measured
from its M7 pins. Its analysis takes the chip's M8 straps of each net to
cross every M7 strap of that net at least once every 20 um, from 10 um
above the block's lower edge (490 crossings a rail, listed in
``signoff/bbrx_sources.toml``). M9 plays no part in the
block's analysis. The chip's drop down to its M8 straps adds to the block's,
so the chip must keep its own share of the budget apart from what the block
uses. The table gives the figures of the sign-off runs on the sustained
workload (``workload``) at TT, from sign-off run full13 on L31.

=====================================  ======================================  ===========
Item                                   Value                                   Run
=====================================  ======================================  ===========
Static drop, VDD                       1.88% (13.2 mV)                         full13, L31
Static drop, VSS                       1.92% (13.4 mV)                         full13, L31
Left of the 3% for the chip's grid     1.12% on VDD, 1.08% on VSS              full13, L31
Power, total                           163.2 mW                                full13, L31
Macros                                 91.4 mW                                 full13, L31
Clock network                          13.1 mW                                 full13, L31
Leakage                                2.4 mW                                  full13, L31
=====================================  ======================================  ===========

Leakage at SS is several times the TT figure and is not given by the
sign-off run.

5. Converter Interface
======================

5.1 Hop band
------------

The band changes at the antenna at the last converter word edge before the
guard interval of a symbol, so the switch falls 0 to 7 samples ahead of the
guard, inside the zero-padded suffix, and the block leaves the suffix
samples after it out of the overlap-add (BBRX Design Plan, section 2.8). In
the worst case 5 samples (9.47 ns) then remain before the next symbol, and
the synthesizer must settle within them.

``afe_band`` changes ``HOP.LEAD`` converter words before the switch is due
at the antenna, to cover the delay from ``afe_band`` through the
synthesizer and the converter to the captured samples. The chip sets
``HOP.LEAD`` to that delay in whole words, as the table shows.

=============  ==================================  ======================
``HOP.LEAD``   Converter delay covered             Note
=============  ==================================  ======================
0              none                                ``afe_band`` at the
                                                   switch itself
2              up to 30.3 ns (2 words)             reset value
7              up to 106.1 ns (7 words)            largest setting
=============  ==================================  ======================

The bench's converter model applies no such delay, so the lead has been
checked only at the ``afe_band`` pins.

5.2 Gain codes
--------------

``afe_gain`` holds one 6-bit code per branch. Between packets a code moves
by at most one step per 256 samples. Within a packet, from the peak to the
first frame sync symbol, each code steps toward ``AGC_STEP.TARGET`` by a
step computed from the mean of the held band's preamble symbols, and it
holds from frame sync to the packet's end sample, where it returns to
``AGC.INIT``, which can lie several hundred samples before ``EVENTS.DONE``.
At reduced rate the codes of branches 2 and 3 do not step. They return to
``AGC.INIT`` at the next packet end or reset.

The steps rest on the converter's gain per code and its delay, which the
chip must write to ``AGC_STEP.CODES`` and ``AGC_STEP.SETTLE`` before it
sets ``CONTROL.ENABLE``. The converter must meet the four requirements of
the BBRX Interface Specification, section 1.2: a gain in dB within 0.5 dB
of a straight line in the code, a fixed delay of 1 to 15 words, no phase
change with the code, and clipping at the eight-bit limits. The reset
values suit a converter of one dB a code and a delay of two words.
``AGC_STEP.CODES`` at 0 turns the steps off, which gives release 1.0's
behaviour.

6. Decoder Stream
=================

A packet that ends normally has ``dec_last`` on its last word. A packet that
ends early sends its complete blocks, then one all-zero word with
``dec_last`` and ``dec_error`` (BBRX Interface Specification, section 4.3).
The decoder must drop the whole packet on ``dec_error``, since the blocks
before it are complete but the packet is not. A packet that ends before any
of its words is offered sends nothing, so the MAC learns of it from
``EVENTS`` and ``STATUS`` only.

A packet counts as ended when its last block is written, before its last
words leave the port, and the next packet may be acquired meanwhile. The MAC
must therefore take ``EVENTS.DONE`` as the end of the packet inside the
block, not at the port.

The MAC reads the rate and length from the PHY header in the first decoder
words of a packet and writes ``PAYLOAD`` before the deadline (BBRX Interface
Specification, section 4.3). ``dec_ready`` may be low for any time. On
average the read side can stand still for about 700 of the 1,980
``clk_1056`` cycles of a block period before a block is dropped (BBRX Design
Plan, section 9.4).

7. Hand-off Views
=================

7.1 Views
---------

``make views`` writes the views of the routed block into ``build/views``
from the final database of ``make gds``, times them and checks them. Each
view comes from a session of its own, and each timing model from a session
with one corner loaded, so that a fast model carries no slow delay.
``make signoff`` writes and checks the views last. ``VIEWS_ODB``,
``VIEWS_GDS``, ``VIEWS_DEF`` and ``VIEWS_SIGNOFF`` point the views at
another routed database and its sign-off report.

The table gives each view, the file that holds it, the make target that
builds it from a clean checkout and what it holds. MODE stands for
``full``, ``reduced`` or ``shift``, and CORNER for ``slow`` or ``fast``.

============================  ====================================  =================  ==================================================
View                          File                                  Make target        Content
============================  ====================================  =================  ==================================================
RTL                           ``rtl/*.sv``                          none               Committed source, listed in ``design.json``
Constraints, one per mode     ``constraints/bbrx_MODE.sdc``         none               Committed SDC, read by the layout and the sign-off
                                                                                       command
Netlist after synthesis       ``build/synth/bbrx.v``                ``make synth``     Flat netlist before scan insertion
Scan chain order              ``scan_chains.txt`` among the         ``make ci-place``  Registers of each of the 52 chains in shift order,
                              layout reports                                           written at global placement
GDS                           ``build/views/bbrx.gds``              ``make views``     Copy of the final GDS, with empty SRAM cells
LEF                           ``build/views/bbrx.lef``              ``make views``     Abstract of 267.462 by 211.680 um. Signal pins
                                                                                       on M4 and M6 at the west and east edges and on M5
                                                                                       and M7 at the north and south edges, ``VDD`` and
                                                                                       ``VSS`` on the M7 straps, M1 to M7 obstructed over
                                                                                       the whole block
Netlist after routing         ``build/views/bbrx.v``                ``make views``     Flat netlist with the clock trees, repair buffers
                                                                                       and scan cells, without taps, fill and decap cells
SPEF, one per corner          ``build/views/bbrx_CORNER.spef``      ``make views``     Extracted parasitics of every net with a wire
SDC, one per mode             ``build/views/bbrx_MODE.sdc``         ``make views``     The mode's constraints as read on the routed block
                                                                                       at the slow corner, with propagated clocks, each
                                                                                       port budget against its reference register and no
                                                                                       port drivers, in ps and fF
Liberty, per mode and corner  ``build/views/bbrx_MODE_CORNER.lib``  ``make views``     One cell ``bbrx`` with setup and hold at each
                                                                                       input against its clock, clock to output at each
                                                                                       output, the clock tree delay of each clock pin
                                                                                       and the minimum pulse width at each clock pin
============================  ====================================  =================  ==================================================

7.2 Using the timing views
--------------------------

The timing views are written from a copy of the constraints without their
``set_driving_cell`` lines, because a timing model would count the clock
pin's driver into every arc. The chip's own drivers take their place. The
written SDC names the port registers that the sign-off installation's
``sdc.tcl`` chose as reference, so it can be read without that file. Those
registers are chosen at the slow corner, so at the fast corner the written
SDC times the ports a few ps apart from the project's own constraints
(7.3).

The setup and hold arcs of a model include the block's 5% OCV derate, but
its clock to output and clock tree arcs do not. The chip must therefore put
the block's derate on the model's delay arcs, for example
``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05`` on
``[get_lib_cells */bbrx]``, and no derate on its check arcs. Without it a
model reads up to 30 ps more output slack than the block (7.3).

The model writer characterizes the setup of each input with the other
inputs at the largest slew of their tables, so where inputs share gates the
model reads less setup slack than the block with ideal edges: by up to
0.65 ps at SS and 0.47 ps at FF on the APB address inputs of L31, and
within 0.01 ps elsewhere (7.3). The model is the pessimistic side there.

The constraints time every input through the port driver that the
specification names. With an ideal edge at the pin and no driver, the shift
mode at FF reads -2.16 ps of hold at ``scan_in[50]`` (views of L31), so the
tester path must give release 1.0's scan inputs at least the delay and slew
of that driver, as any real driver does. Release 1.1 removes this limit:
its ECO stage repairs hold with the shift and full modes timed at FF with
ideal edges and no port drivers as well, and every input meets hold there
with the specification's 8 ps of uncertainty (section 9.4).

Ports that start or end no path have no arcs in the models. These are
``scan_mode`` in every mode, ``scan_en`` in shift, the unconnected
``apb_paddr[1:0]``, and in shift ``clk_66`` and ``clk_apb``, which the test
muxes replace by ``clk_scan``. Exceptions given with ``-to`` or
``-through`` are left out of the models, so a model can be tighter than the
block's own timing.

The kit's extraction rules hold a single set, so the two SPEF files carry
the same parasitics, and the corners differ only in the libraries behind
the timing models.

7.3 Checks
----------

``make views`` checks the views against the signed-off database, the plan
and the block's own timing, and ``make views-selftest`` shows each check
failing on a broken copy. The table gives each check and its result on the
views of L31 against sign-off run full13 (``runs/views.rst``).
Every check passes there, and ``make views-selftest`` on the same views saw
all 26 of its cases behave as they must.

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
SPEF                        every net with a wire and every port              155,092 nets, 802 ports
Liberty inputs              setup and hold slack of every input against the   within 0.008 ps (tolerance 0.1 ps)
                            block timed as the model writer characterizes it
Liberty inputs at ideal     the same against the block with ideal edges; the  at most +0.007 ps more on the model, and
edges                       model may read less slack, never more             0.654 ps less at ``apb_paddr[3]``
Liberty outputs             setup and hold slack of every output, which       within 0.532 ps (tolerance 1.5 ps). The fast
                            holds the clock to output, at each corner         models carry the fast clock to output
Liberty clock arcs          clock tree arcs against the block's clock         equal to 0.001 ps
                            latency, per clock and edge
SDC read back               the written SDC on the written netlist and SPEF   no warning on any object. Worst slack equal to
                            against the routed database                       0.01 ps, and at the slow corner equal to the
                                                                              project's own constraints
==========================  ================================================  ==============================================

Some things are not checked. The views have not been read at a chip level.
The GDS is compared with the LEF only through the DEF that both come from.
The models' arcs were compared at zero input slew and a 10 fF load only, and
capture in scan mode has no view. Ports under a max-delay exception (resets and
scan pins in the functional modes) are left out of
the model comparison, because the exception ignores the clock latency that a
model folds into its arcs. The kit's SRAM macros have no layout, so the
block's GDS holds empty cells for them, and the chip must merge the macros'
layouts.

8. Known Limits
===============

The block has the following functional limits. Each is a row of the BBRX
Design Review, with its figure and what shows it.

- In release 1.0 the gain code that a packet gets is set by the idle noise
  before it, because gain control holds the code from the first trigger. A
  packet 20 dB above noise whose mean magnitude lies between ``AGC`` LOW
  and HIGH clips the 8-bit samples (row V1). Release 1.1 steps the code
  from the packet's own preamble (section 9). A burst packet of codes 3
  and 4 whose first held pair is missed still has one measured window at
  most, and stays clipped if that window was (row V19).
- At 480 Mb/s and 40 ppm of sample-clock drift a packet of the longest
  length makes one window move, because its second move would fall after
  the last symbol. The residual timing error stays within 0.57 sample, and
  an ``afe_band`` change can come up to two words earlier or later than
  the timing found at frame sync (rows S1, V14, V15; bench run ``drift``).
- With the burst preamble, codes 3 and 4 get their offset estimate from one
  symbol, and none when their first held symbol is missed, so ``CFO`` then
  reads 0 (rows V6, V7).
- The converter must deliver only the band that ``afe_band`` selects, within
  16 samples of the ``clk_66`` edge that changes it, which ``HOP.LEAD`` at its
  reset value of 2 covers (Interface Specification, section 1.2).
- ``PILOT_REF`` is one pattern for the whole packet, and the polarity ``p_l``
  counts from the first header symbol (row S9).

The block is built with four correlators, so that every code class locks
before the first frame sync symbol of either preamble with a converter that
follows ``afe_band`` (BBRX Design Plan, section 2.2.1).

The timing limits below are known. Each has its figure and the run that
shows it.

=========================================  ===============================================  =================
Limit                                      Figure                                           Run
=========================================  ===============================================  =================
Setup margin at SS, full and reduced       +14.3 and +10.9 ps, ``dec_ready`` to the read    full13, L31
                                           enable of deinterleaver block 1
Hold margin at FF, full and reduced        +7.1 and +9.3 ps. The full mode's is             full13, L31
                                           ``dec_ready`` to the read enable of block 1,
                                           the reduced mode's ``afe_sample[133]`` into
                                           the gearbox
Hold margin in shift at FF                 +9.1 ps, the APB configuration request into      full13, L31
                                           its synchronizer
Hold at FF with ideal edges at the         Release 1.0: +3.2 ps in the full and reduced     views of L31;
inputs, no port drivers                    modes, and -2.16 ps in shift at ``scan_in[50]``  ``make
                                           with the project's constraints (-0.26 ps with    eco-input-hold``
                                           the written SDC). Release 1.1: every input
                                           meets it, the least ``dec_ready`` at +8.46 ps
                                           in the full mode, ``scan_in[50]`` at +11.68 ps
                                           (layout E8)
Views against sign-off                     with the port drivers, within 3.2 ps of full13   views of L31
                                           in setup and 0.9 ps in hold
Timing models at the APB address inputs    setup up to 0.65 ps (SS) and 0.47 ps (FF)        views of L31
                                           lower on the model than on the block with
                                           ideal edges, from the model writer's slews
Release 1.1's models at two APB inputs     hold of ``apb_pwrite`` up to 2.17 ps (SS) and    ECO views of E8
                                           of ``apb_pwdata[18]`` up to 1.02 ps (FF) lower
                                           on the model than on the block, from the model
                                           writer's slews at new gates that these inputs
                                           share with registers
Alignment of ``clk_528`` at the pins       at most 17.5 ps ahead of and 20.5 ps behind      ``make
                                           ``clk_1056``                                     clock-alignment``
                                                                                            on L31
=========================================  ===============================================  =================

9. Release 1.1
==============

9.1 The change
--------------

Release 1.1 is a functional ECO of release 1.0 that fixes review row V1. From
the peak of a packet to its first frame sync symbol, the gain control
measures each active branch on the windows of the held band's preamble
symbols and steps its code toward ``AGC_STEP.TARGET`` by a step computed
from the measured mean (BBRX Design Plan, sections 2.1.1 to 2.1.3). The
RTL, model and bench changes are the patches in ``eco/``, which ``make
eco-tree`` applies to a copy of release 1.0's sources. The ECO stage (``make
eco-layout``) copies the changed logic into release 1.0's routed database
with every cell of the release in place, so ``make`` still builds release
1.0 bit for bit.

The ports, their pins and the outline are those of release 1.0, and the
ECO's LEF must equal release 1.0's byte for byte (``make eco-lef-check``).
The register map gains one register, which the table describes.

======  ============  ====  ====================================================
Offset  Name          Type  Change
======  ============  ====  ====================================================
0x038   ``AGC_STEP``  RW C  New: TARGET (28), CODES (96) and SETTLE (2). Release
                            1.0 answered this address with ``apb_pslverr``.
0x01C   ``AGC``       RW C  Unchanged fields. LOW and HIGH now act between
                            packets only, and INIT as before.
======  ============  ====  ====================================================

9.2 What the chip must set
--------------------------

Before it sets ``CONTROL.ENABLE`` the chip must write ``AGC_STEP.CODES``
and ``AGC_STEP.SETTLE`` for its converter, and the converter must meet the
requirements of the BBRX Interface Specification, section 1.2 (section 5.2
above). ``AGC_STEP.TARGET`` may stay at 28, from which plan section 2.1.2
derives a clipping probability of at most ``7e-6`` a part in the payload.
``AGC_STEP.CODES`` at 0 gives release 1.0's behaviour.

9.3 Views
---------

``make eco-views`` writes and checks the views of the ECO layout into
``build/eco/views`` as ``make views`` does for release 1.0 (section 7),
from the ECO's sign-off report. The table gives which views change.

===========================  ==========================================================
View                         Release 1.1 against release 1.0
===========================  ==========================================================
LEF                          Equal, byte for byte (``make eco-lef-check``)
GDS, netlist, SPEF           Changed: the ECO's cells and wires
Liberty, per mode, corner    Changed: the arcs follow the ECO layout's timing; the
                             hold arcs of ``apb_pwrite`` and ``apb_pwdata[18]`` are
                             up to 2.17 ps pessimistic (section 8)
SDC, per mode                The same constraints, read on the ECO layout
RTL                          ``build/eco/tree/rtl``, release 1.0's with the patch
===========================  ==========================================================

9.4 Status
----------

Release 1.1 is signed off and released at commit ``7fbdd1f``: its
release run r14 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
with an empty build folder and an empty HOME) passed the sign-off command
with the release bars on both configurations, every own check on both
layouts and the views of both (README, section 3.2). The table gives the
figures of release 1.1 that the chip sees, from the ECO sign-off of run
r14 on layout E8, next to those of release 1.0 (run full13, layout L31).

===================================  ======================  ======================
Figure                               Release 1.0             Release 1.1
===================================  ======================  ======================
Setup at SS, full / reduced / shift  +14.3 / +10.9 / +345.2  +11.2 / +10.1 / +303.5
Hold at FF, full / reduced / shift   +7.1 / +9.3 / +9.1      +8.8 / +8.8 / +8.4
Input hold at FF, ideal edges, 8 ps  -2.16 ps                +8.46 ps
Latest clock to output, slow / fast  826.7 / 465.4 ps        844.2 / 472.7 ps
Clock insertion at SS, core, worst   301.7 ps                312.1 ps
Clock skew at SS, core               22.7 ps                 38.7 ps
Power at TT, sustained workload      163.2 mW                164.1 mW
Static IR drop, VDD / VSS            1.88% / 1.92%           1.88% / 1.92%
Outline, pins, pin order, LEF        267.462 x 211.680 um    the same, LEF equal
===================================  ======================  ======================

Slacks are in ps, at the block's ports with the specification's port
budgets; TNS is zero in every mode and corner of both. The input hold row
is the least hold slack of any input at FF with an ideal edge and 8 ps of
uncertainty (``scan_in[50]`` in shift on release 1.0, ``dec_ready`` in full
on release 1.1; ``make eco-input-hold``). The clock to output is the
latest of the timing models of the three modes, as the view check reads
them in r14. The release 1.0 column is run full13 on L31, except the
input hold, clock to output and IR rows, which are r14's sign-off and view
check of the same layout (r14 gave full13's slacks and power).

The views of release 1.1 are written by ``make eco-views`` into
``build/eco/views``; the view check passed on them in run r14 with the two
listed hold deviations of section 9.3, and the LEF equals release 1.0's byte
for byte.

10. Release 2.0
===============

10.1 The change
---------------

Release 2.0 lowers the block's power with the function, ports, pins and LEF
of release 1.1. Each macro is clocked through a clock gate in its wrapper
that passes only the edges of its accesses, and the four correlator windows
stand still from frame sync to the next search (BBRX Design Plan, section
10). The register map, the interface and the converter's requirements of
release 1.1 stand unchanged. Release 2.0 is built from the RTL to the GDS
by ``make signoff``, and releases 1.0 and 1.1 are rebuilt from their
release commits by ``make release-1.0`` and ``make release-1.1``. The
targets named ``eco-*`` in section 9 belong to release 1.1's commit.

10.2 Power and drop
-------------------

The table gives the power and the static drop at TT of layout Q2 against
release 1.1's layout E8, on the bench runs ``workload`` (full rate) and
``reduced`` (reduced rate), with the drop sources of section 4. The figures
include the specification's fixed 32 mW for the macros and rest on the
kit's typical SRAM views, so they are estimates.

=====================================  ==============  ==============  ==============  ==============
Figure                                 1.1, full       2.0, full       1.1, reduced    2.0, reduced
=====================================  ==============  ==============  ==============  ==============
Power, total                           164.06 mW       107.17 mW       103.33 mW       70.71 mW
Macros                                 91.43 mW        52.29 mW        65.95 mW        40.44 mW
Clock network                          13.42 mW        12.18 mW        8.05 mW         7.19 mW
Static drop, VDD                       1.88%           1.33%           1.21%           0.78%
Static drop, VSS                       1.92%           1.34%           1.24%           0.78%
Left of the 3% for the chip's grid     1.08%           1.66%           1.76%           2.22%
=====================================  ==============  ==============  ==============  ==============

The power now follows the traffic more closely than in release 1.1: a
macro takes clock power only in the cycles of its accesses, and the
synchronizer's windows only while a search runs. A chip budget for the
block's peak current must therefore take the packet-dense figure at full
rate, not an average over idle time.

10.3 Clock gates
----------------

The 20 macro gates and the four window gates are ICG cells whose test
enable is ``scan_en``. The chip must know the following of them.

- Shift: with ``scan_en`` high every gate is open, so the shift reaches
  every register, and the macros are clocked by ``clk_scan`` in every shift
  cycle as in release 1.1. The 52 chains of section 3 hold all 30,028
  scan registers of layout Q2.
- Capture: with ``scan_en`` low each gate follows its functional enable,
  so a macro takes a capture edge only where the captured state asserts
  its chip, write or read enable.
- Mode change: the clock mux and its handshake run ahead of the gates, on
  ``clk_1056`` and ``clk_528``. A gate that is closed while the core clock
  changes passes the first whole pulse of the new rate where its enable is
  high. The mode-change simulation gives the same figures as release 1.1
  (473.485 ps, 4.0 cycles of ``clk_528``).
- The read gates of the deinterleaver blocks are on ``clk_1056`` at both
  rates, and ``dec_ready`` is not in their enable, so its budget at the
  port (section 6) is that of release 1.1.
- No gate stands on ``clk_66`` or ``clk_apb``.

10.4 Views
----------

``make views`` writes and checks the views of release 2.0 as section 7
describes (every item passed on layout Q2 against run q2b), and ``make lef-compare`` holds the LEF's size, pin order and pin
shapes to release 1.1's. The table gives which views change.

===========================  ==========================================================
View                         Release 2.0 against release 1.1
===========================  ==========================================================
LEF                          Equal byte for byte on layout Q2
GDS, netlist, SPEF           Changed: a new layout from the RTL
Liberty, per mode, corner    Changed: the arcs follow layout Q2's timing. The latest
                             clock to output of the models is 959.7 ps at SS and
                             500.2 ps at FF (release 1.1: 844.2 and 472.7 ps), and
                             every output meets its budget at the block
SDC, per mode                The same constraints
RTL                          ``rtl/``, with the clock gates in the macro wrappers
===========================  ==========================================================

10.5 Room for a later change
----------------------------

Layout Q2 uses 51.68% of the core by the sign-off's count against the
specification's 52%, which leaves 0.32 points, about 175 um2 of cells, for
a later ECO on the same outline. Release 1.1 had left 0.007 points.
