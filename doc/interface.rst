.. ============================================================================
.. interface.rst   BBRX ports, registers and their behaviour
.. ============================================================================

=====================================
BBRX Interface Specification
=====================================

BBRX receives four antenna branches of converter words on its west edge,
delivers soft bits to the decoder on its east edge, and is configured over
APB on its north edge. This document gives every port and register, the
behaviour seen at them, and the outcome wherever two requests meet on one
address or resource. Sizes, formats and algorithms are in the BBRX Design
Plan. Figures that depend on the kit's SRAM views are estimates, because
those views are typical only.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Directions are seen from the block. The
budgets are the specification's and are measured from the mean clock arrival
at the port registers.

============================  ===  =====  ==========  ======================================
Port                          Dir  Edge   Clock       Budget
============================  ===  =====  ==========  ======================================
``afe_sample[511:0]``         in   west   clk_66      input delay 7.0 ns
``afe_band[1:0]``             out  west   clk_66      output delay 6.0 ns
``afe_gain[23:0]``            out  west   clk_66      output delay 6.0 ns
``dec_data[63:0]``            out  east   clk_1056    output delay 615 ps
``dec_valid``                 out  east   clk_1056    output delay 615 ps
``dec_last``                  out  east   clk_1056    output delay 615 ps
``dec_error``                 out  east   clk_1056    output delay 615 ps
``dec_ready``                 in   east   clk_1056    input delay 615 ps
``apb_psel``                  in   north  clk_apb     input delay 4.0 ns
``apb_penable``               in   north  clk_apb     input delay 4.0 ns
``apb_pwrite``                in   north  clk_apb     input delay 4.0 ns
``apb_paddr[11:0]``           in   north  clk_apb     input delay 4.0 ns
``apb_pwdata[31:0]``          in   north  clk_apb     input delay 4.0 ns
``apb_prdata[31:0]``          out  north  clk_apb     output delay 4.0 ns
``apb_pready``                out  north  clk_apb     output delay 4.0 ns
``apb_pslverr``               out  north  clk_apb     output delay 4.0 ns
``clk_1056``                  in   north              1,056 MHz, 946.97 ps
``clk_528``                   in   north              528 MHz, 1,893.94 ps
``clk_66``                    in   north              66 MHz, 15,151.52 ps
``clk_apb``                   in   north              100 MHz, 10,000 ps
``clk_scan``                  in   north              200 MHz, 5,000 ps
``rst_core_n``                in   north  async       core domain reset, low active
``rst_dec_n``                 in   north  async       decoder domain reset, low active
``rst_afe_n``                 in   north  async       converter domain reset, low active
``rst_apb_n``                 in   north  async       APB domain reset, low active
``scan_mode``                 in   south  static      high in scan shift and capture
``scan_en``                   in   south  clk_scan    high in scan shift
``scan_in[51:0]``             in   south  clk_scan    shift mode only
``scan_out[51:0]``            out  south  clk_scan    shift mode only
============================  ===  =====  ==========  ======================================

1.2 Converter samples
---------------------

Each ``clk_66`` rising edge captures one converter word of eight consecutive
samples from each of the four branches. Branch ``b`` and sample ``s`` of the
word lie at bits ``128*b + 16*s``, with the in-phase part in the low byte and
the quadrature part in the high byte, both two's complement. Sample 0 is the
earliest. The block numbers samples from the first word that the core takes
after reset, so its word ``w`` holds samples ``8w`` to ``8w+7``. The core takes
a word at the second core clock edge after the ``clk_66`` edge that captured
it. At reduced rate only branches 0 and 1 are used and
the bits of branches 2 and 3 are ignored.

``afe_band`` selects the hop band within the band group (0, 1 or 2, the value
3 is never driven). While no packet is in progress, and within a packet up
to the hop after the last frame sync symbol, it holds ``TFC.BANDS``
position 3, the band of the first frame sync symbol. It does not change
between a trigger and frame sync. The search uses only the preamble symbols
sent in that band. From then on it follows the hop schedule, leading each
antenna-side hop by ``HOP.LEAD`` words, and after the last symbol of the
packet it returns to position 3 (BBRX Design Plan, sections 2.2 and 2.8). ``afe_gain`` holds one 6-bit gain code per branch, branch
``b`` at bits ``6b+5:6b``. Both change only on ``clk_66`` rising edges.

The block steps the gain from measured means, so the converter must meet
the following, which the chip states to the block through ``AGC_STEP``:

1. A higher code gives more gain. Over the range that the chip uses, the
   gain in dB lies within 0.5 dB of ``G`` times the code plus a constant.
   ``AGC_STEP.CODES`` gives ``G``.
2. The word captured at the ``clk_66`` edge ``k`` is converted with the code
   that ``afe_gain`` carried after edge ``k - D``, for ``D`` from 1 to 15.
   Words captured before that may be converted with either code or in
   between. ``AGC_STEP.SETTLE`` gives ``D``.
3. A change of code changes the phase of neither part, nor their balance.
4. Each part is clipped at -128 and +127, as a sample of the eight bits
   allows.

The bench's converter model meets these exactly, with ``G`` of 1 dB, code
32 at unity gain and ``D`` from ``AGC_STEP.SETTLE``.

1.3 Decoder stream
------------------

Soft bits leave as a valid/ready stream on ``clk_1056``. A word transfers on a
rising edge where ``dec_valid`` and ``dec_ready`` are both high. Once
``dec_valid`` is high, the word, ``dec_last`` and ``dec_error`` are held until
the transfer. Each 64-bit word carries 16 soft values of 4 bits, the first
value in bits 3:0. A soft value is two's complement from -8 to +7, and a
positive value means that the coded bit is more likely 1.

Each interleaver block of the packet (two header blocks, then the payload
blocks) is sent in ``ceil(N/16)`` words, where ``N`` is the block's number of
coded bits (300 for the header, and for the payload 300, 600 or 1,200 by data
rate). The last word of a block is filled up with zero values. ``dec_last``
is high on the final word of the packet. ``dec_error`` is high only together
with ``dec_last``, on the final word of a packet that ended early (section 4).

``dec_ready`` may be held low for any time. While both deinterleaver blocks
are full the core drops the soft values of the next block, counts one
deinterleaver overrun (``OVERFLOW.DEINT``) and ends the packet with an error
(section 4.3).

1.4 APB
-------

The APB port is an APB3 completer on ``clk_apb`` with 12-bit byte addresses
and 32-bit data. ``apb_pready`` is high in every access phase, so each
transfer takes two cycles, except in the two cycles after ``rst_apb_n`` is
released, when an access waits for the register block to leave reset.
Address bits 1:0 are ignored. ``apb_pslverr`` is high for an access to an address
that no register occupies, and for a write to a read-only register. Such a
write changes nothing. Byte strobes are not supported: every write is of the
whole word. Reads of write-only fields return zero.

1.5 Scan
--------

In shift mode (``scan_mode`` and ``scan_en`` high) every scanned register is
clocked by ``clk_scan``, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The 52 chains are stitched in the layout, so in the RTL
``scan_in`` is unread and ``scan_out`` is driven low. A chain holds the
registers of one clock domain, at most 600 of them, and its length is given
by the stitching report of the layout. ``scan_mode`` must be low
in functional operation and is changed only while every domain is in reset.

2. Clocks and Resets
====================

2.1 Clocks
----------

``clk_1056``, ``clk_528`` and ``clk_66`` come from one synthesizer, rise
together every 66 MHz period, and are timed as synchronous. ``clk_apb`` is
asynchronous to all of them. The core clock is the output of the on-block
clock mux, which selects ``clk_1056`` at full rate and ``clk_528`` at reduced
rate. The deinterleaver read side and the decoder port always run on
``clk_1056``. The converter capture registers and the ``afe_band`` and
``afe_gain`` outputs run on ``clk_66``.

2.2 Resets
----------

Each domain has its own low-active reset. Assertion and release both pass
through a two-stage synchronizer in the domain, so a reset acts only while
its clock runs, and takes effect two clock edges after the pin falls. The
table lists what each reset clears and what its peers do. A peer learns of a
reset through its own synchronizer of the reset state, so it reacts two to
three of its cycles later.

==============  ================================  ===========================================================
Reset           Clears                            Effect on the other domains
==============  ================================  ===========================================================
``rst_core_n``  synchronizer, correlators,        The packet in progress ends with error code CORE_RESET
                offset estimator, FFT, combiner,  (``dec_last`` and ``dec_error`` on a final word), and
                demapper, control, clock-mux      ``CFO`` and ``TIMING`` report its values. PACKETS and
                request, the core's counters,     OVERFLOW are APB registers and keep counting, and the
                gain control (codes to            packet that the reset ends is counted. The read side
                ``AGC.INIT``)                     empties both deinterleaver blocks. Words of an ended packet
                                                  that have not yet left are dropped too, and the final word
                                                  with ``dec_last`` and ``dec_error`` follows them. The
                                                  packet's status is unchanged. The gearbox stops offering
                                                  words. APB configuration stays as written.
``rst_dec_n``   deinterleaver read side,          The core ends the packet in progress with error code
                decoder port                      DEC_RESET and empties both blocks. ``dec_valid`` is low
                                                  during reset and until a new packet starts.
``rst_afe_n``   capture registers, word toggle,   The core ends the packet in progress with error code
                ``afe_band``, ``afe_gain``        AFE_RESET and takes no word until the converter
                                                  domain has left reset. A gain step not yet made is
                                                  dropped, and no window counts before the converter
                                                  has delivered ``AGC_STEP.SETTLE`` words after the reset.
``rst_apb_n``   APB registers                     Registers return to their reset values. The core keeps
                                                  the configuration that it holds, and the packet in
                                                  progress continues, with its gain steps. A payload
                                                  request not yet taken is withdrawn.
==============  ================================  ===========================================================

No port accepts a transfer while the logic behind it is in reset.
``apb_pready`` is low during ``rst_apb_n`` and ``dec_valid`` is low during
``rst_dec_n``. The decoder port belongs to the read side, so during
``rst_core_n`` alone a word already offered stays offered until it is taken,
and no new block is offered. The first APB access after ``rst_apb_n``
ends may start in the first cycle after the release and completes normally.
The first converter word captured after ``rst_afe_n`` is released is taken
normally, but a packet can start only at a new trigger. While the converter
domain or the read side is in reset, the core does not search.

3. Registers
============

3.1 Register map
----------------

All registers are 32 bits wide at word addresses. Fields not listed read as
zero and ignore writes. Configuration registers (marked C) are held in the
APB domain and copied into the core only while no packet is in progress
(section 4.2).

======  =====================  ====  ======================================================
Offset  Name                   Type  Content
======  =====================  ====  ======================================================
0x000   ``ID``                 RO    0x4242_5258
0x004   ``CONTROL``            RW C  bit 0 ENABLE, bit 1 REDUCED
0x008   ``STATUS``             RO    packet and rate state
0x00C   ``EVENTS``             W1C   sticky events
0x010   ``OVERFLOW``           RO    bits 15:0 RAW, bits 31:16 DEINT, cleared on read
0x014   ``TFC``                RW C  bits 11:0 BANDS, bits 13:12 DISTANCE
0x018   ``SYNC``               RW C  synchronizer settings
0x01C   ``AGC``                RW C  gain control settings
0x020   ``HOP``                RW C  bits 2:0 LEAD
0x024   ``SCALE``              RW C  bits 4:0 MRC_SHIFT, bits 11:8 SOFT_SHIFT
0x028   ``PAYLOAD``            RW    bits 2:0 RATE, bits 15:4 LENGTH
0x02C   ``CFO``                RO    bits 23:0 phase step of the last packet
0x030   ``TIMING``             RO    bits 15:0 start of the first channel estimation symbol
0x034   ``PACKETS``            RO    bits 15:0 packets ended, bits 31:16 packets with error
0x038   ``AGC_STEP``           RW C  gain steps within a packet and the converter's response
0x040   ``PATTERN_A0-3``       RW C  128 signs of the first preamble pattern
0x060   ``PATTERN_B0-3``       RW C  128 signs of the second preamble pattern
0x080   ``CE_REF0-7``          RW C  channel estimation sequence, 2 bits per bin
0x0A0   ``PILOT_REF``          RW C  bits 23:0 pilot values, 2 bits per pilot
======  =====================  ====  ======================================================

3.2 Fields
----------

The fields are defined below, with their reset values.

======================  ==========  =======================================================================
Field                   Reset       Meaning
======================  ==========  =======================================================================
CONTROL.ENABLE          0           1: search for packets. 0: finish the packet in progress, then stop
                                    searching. Gain control between packets keeps running.
CONTROL.REDUCED         0           Rate request. 0: full rate, four branches on clk_1056. 1: reduced rate,
                                    branches 0 and 1 on clk_528.
STATUS[0] ACTIVE        0           A packet is in progress (from the first trigger to its end, 4.1).
STATUS[1] RATE          0           Rate in force: 0 full, 1 reduced.
STATUS[2] SWITCHING     0           A rate change is requested and not yet complete.
STATUS[3] LOCKED        0           From the lock (confirmations done, or frame sync on a confirmation) to
                                    the payload latch edge, or to an earlier end of the packet.
STATUS[4] CONFIG        0           A configuration write has not yet reached the core: during a packet
                                    until its end, otherwise for the few clk_apb cycles of the copy.
STATUS[5] TAKEN         0           The payload request of this packet has been taken by the core.
STATUS[10:8] ERROR      0           Error code of the last packet (table in section 4.3).
EVENTS[0] DONE          0           A packet ended.
EVENTS[1] ERROR         0           A packet ended with an error.
EVENTS[2] HEADER        0           The first header block has been sent to the decoder port.
OVERFLOW.RAW            0           Raw sample buffer overruns: a symbol window started too late (4.4).
OVERFLOW.DEINT          0           Deinterleaver overruns: a block arrived while both blocks were full.
TFC.BANDS               0           Band of each symbol position: bits 2j+1:2j give position j (0 to 5).
                                    TFC must hold one of the time-frequency codes 1 to 10 (any numbering
                                    of the three bands), each position 0, 1 or 2, with the DISTANCE of its
                                    class. Other values are not allowed.
TFC.DISTANCE            3           Same-band distance in symbols (1, 2 or 3) for the offset estimator and
                                    frame sync. 3 for codes 1 and 2, 1 for codes 3, 4 and single-band
                                    codes, 2 for two-band codes. 0 is taken as 3.
SYNC[5:0] RATIO         8           Trigger threshold in sixteenths.
SYNC[9:8] CONFIRM       2           Further symbols of the held band that must trigger at the peak's lag
                                    (1 to 3, 0 as 1). A confirmation that is found to be the first frame
                                    sync symbol locks the packet.
SYNC[15:12] BACKOFF     4           Samples by which the window starts ahead of the correlation peak.
SYNC[21:16] TIMEOUT     32          Symbols after the last confirmed symbol within which frame sync must
                                    be found.
AGC[5:0] INIT           32          Gain code at reset and from each packet's end sample.
AGC[15:8] LOW           16          Raise the gain below this mean magnitude.
AGC[23:16] HIGH         48          Lower the gain above this mean magnitude.
AGC_STEP[7:0] TARGET    28          Mean magnitude that a packet's steps aim at (BBRX Design Plan, section
                                    2.1.2). 0 is taken as 1.
AGC_STEP[15:8] CODES    96          The converter's gain codes per octave, in sixteenths of a code:
                                    ``round(16 * 6.0206 / G)`` for ``G`` dB a code. The chip must set it
                                    for its converter. 96 is one code per dB. 0 turns the steps within a
                                    packet off.
AGC_STEP[19:16] SETTLE  2           The converter's delay ``D`` in words from a code on ``afe_gain`` to
                                    the first word converted with it (1.2). The chip must set it for its
                                    converter. 0 is taken as 1.
HOP.LEAD                2           Converter words by which ``afe_band`` leads the antenna-side hop.
SCALE.MRC_SHIFT         12          Right shift of the combiner sums and of the tone gains.
SCALE.SOFT_SHIFT        4           Right shift ahead of soft value saturation.
                                    A DCM value is 1.12 times a QPSK value of the same gain and noise.
PAYLOAD.RATE            0           Data rate index 0 to 7: 53.3, 80, 106.7, 160, 200, 320, 400, 480 Mb/s.
PAYLOAD.LENGTH          0           Payload length in bytes, 0 to 4,095.
CFO                     0           Phase step per sample in units of 2^-24 turn, two's complement. 0 for
                                    a packet that ended before its step was estimated, and for a packet
                                    with no offset symbol (burst preamble with codes 3 and 4 whose first
                                    held packet sync symbol was missed).
TIMING                  0           Sample number (low 16 bits) of the first channel estimation sample.
                                    0 for a packet that ended before frame sync.
PACKETS                 0           Counters, wrapping at 16 bits.
PATTERN_x               0           Bit k (word k/32, bit k%32) is 1 where the pattern's sample k is < 0.
CE_REF                  0           Bin t at bits 2t+1:2t (word t/16): bit 0 set for a negative in-phase
                                    part, bit 1 for a negative quadrature part.
PILOT_REF               0           Pilot p (tone -55 + 10p) at bits 2p+1:2p, coded as CE_REF. Header and
                                    payload symbols take these values times the polarity p_l, with l = 0 at
                                    the first header symbol of every packet (BBRX Design Plan, section 1.2).
======================  ==========  =======================================================================

4. Behaviour
============

4.1 Packet sequence
-------------------

With ENABLE set, the core searches every lag for the preamble pattern, locks
the symbol timing, finds frame sync, estimates the carrier offset, averages
the six channel estimation symbols, and then demaps the two header blocks
(twelve symbols at the header's fixed rate). It then needs the payload rate
and length, which the MAC reads from the PHY header in the first header block
and writes to ``PAYLOAD``. The payload has ``6 * ceil((8 * LENGTH + 38) /
N_IBP6S)`` symbols, where ``N_IBP6S`` is the number of information bits per
six symbols of the rate, so a length of zero still gives six symbols.

The search resumes at the end of the window of the last payload symbol
(BBRX Design Plan, section 2.2), while the last symbols are still being
demapped. The packet ends, and ``EVENTS.DONE`` is set, when its last block
has been written to the deinterleaver, before the decoder port has sent it.
The next packet may be triggered before that, so ``STATUS.ACTIVE`` can stay
high from one packet into the next. A search whose confirmation fails ends
no packet: ``STATUS.ACTIVE`` falls and no event or counter changes.

Gain control does not follow ``STATUS.ACTIVE``. From a packet's trigger it
stops the steps between packets. Once the peak is known it measures each
active branch on the packet's preamble symbols in the held band and steps its
code toward ``AGC_STEP.TARGET``, up to the first frame sync symbol, and from
frame sync it holds the codes to the packet's end sample, where they return
to ``AGC.INIT`` (BBRX Design Plan, sections 2.1 and 2.2). The end sample can
be several hundred samples before ``EVENTS.DONE``. A search whose
confirmation fails returns the codes to those held at its trigger.

During the payload the core follows the drift of the converter's sample
clock against the transmitter's. Whenever the drift that the pilots show
passes half a sample, the symbol timing of the rest of the packet moves by
one sample, four symbols after the symbol that showed it (BBRX Design Plan,
section 2.10). The ``afe_band`` changes and the packet's end sample move with
it. A change after a symbol with the offset ``o_k`` comes up to
``ceil(|o_k| / 8)`` words earlier or later than the timing found at frame
sync gives. At 40 ppm the offset reaches 13 samples over a 4,095-byte packet
at 53.3 Mb/s, so a change can be two words off. ``TIMING`` keeps the start
found at frame sync, and no register reports the moves.

4.2 Configuration during a packet
---------------------------------

A write to a configuration register is taken by the APB register at once and
reads back at once. The core holds its own copy, which it takes from the APB
registers by a toggle handshake only while no packet is in progress. A write
during a packet sets ``STATUS.CONFIG`` and reaches the core after the packet
ends, before the next search starts. Several writes during one packet reach
the core together, each field with its last written value. While a
configuration write or a rate change waits for the end of a packet, the
search does not resume at the end of its last window but after the copy,
and for a rate change after the switch.

A rate change (``CONTROL.REDUCED``) is configuration too. The core switches
the clock mux only with no packet in progress, so a change requested during a
packet is made after it ends. While it is made, ``STATUS.SWITCHING`` is high,
the core clock stops for at most 16 cycles of ``clk_528``, and no search runs.
A request that is written back to the rate in force before the switch starts
causes no switch.

4.3 Payload request and its deadline
------------------------------------

A write to ``PAYLOAD`` during a packet is the payload request. The core takes
the request at the latch edge, which is the edge at which the core takes the
converter word holding the first sample of payload symbol 0, two core clock
periods after the ``clk_66`` edge that captured it (1.2). Payload symbol 0
starts at sample ``w_18`` (BBRX Design Plan, section 2.2). The request is on
time when the APB access phase of its write ends at a ``clk_apb`` rising edge
strictly earlier than two core clock cycles before the latch edge. On time, the packet continues with the
written rate and length and ``STATUS.TAKEN`` is set. Otherwise the packet
ends with error code LATE, and a request that arrives later is discarded. A
request is never carried into the next packet: one written with no packet in
progress, or after its packet's latch edge, is discarded. A second write
replaces the first if it is on time. A later write is discarded, and an
on-time first request stands.

The PHY header, which holds the rate and length, lies in the first 120 coded
bits of the first header block, so it leaves the decoder port in words 0 to
7 of the packet. With ``dec_ready`` high, word 7 is taken at least 500 ns
before the latch edge at either rate, which is the time the decoder and MAC
have to decode the PHY header and write ``PAYLOAD``. The remaining words of
the first header block can leave after the latch edge at reduced rate,
because its 1,200 reads take 1.14 us on ``clk_1056`` while the core runs at
528 MHz, so a MAC must not wait for ``EVENTS.HEADER`` before it writes.

A packet that ends early sends its final word as follows. The blocks that
were complete before the end are sent whole, and the block being written is
dropped. A word that is already offered stays offered until it is taken.
Then one more word, all zero, follows with ``dec_last`` and ``dec_error``
high. The error codes are
listed below.

====  ============  ======================================================
Code  Name          Cause
====  ============  ======================================================
0     NONE          The packet ended normally.
1     LATE          The payload request was not on time.
2     TIMEOUT       No frame sync within SYNC.TIMEOUT symbols of lock.
3     DEINT         Both deinterleaver blocks were full.
4     CORE_RESET    ``rst_core_n`` was asserted during the packet.
5     DEC_RESET     ``rst_dec_n`` was asserted during the packet.
6     AFE_RESET     ``rst_afe_n`` was asserted during the packet.
====  ============  ======================================================

A timeout before any header block has been sent produces no decoder words.
The final word of the other errors follows whenever at least one word of the
packet leaves the port, after the complete blocks. Otherwise the packet ends
silently with the status. ``dec_last`` with ``dec_error`` is produced by the read side, so it is
sent after a core reset too. During ``rst_dec_n`` nothing is sent.

4.4 Raw sample overruns
-----------------------

A symbol window must start reading the raw sample buffer before the gearbox
overwrites its first sample. The window of symbol ``k`` starts once the core
has taken the word that holds sample ``w_k + 159`` and the rotator is free.
If it has not started when the core takes the word that holds ``w_k + 368``,
the core counts one overrun in ``OVERFLOW.RAW`` and skips that symbol. That
limit leaves 128 samples for reading every active branch and 16 samples of
margin before ``w_k`` is overwritten. The last symbol of a packet is never
skipped, so that the packet still ends: it starts late and is counted. The
sustained full-rate run with four branches at 480 Mb/s must count none.

4.5 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

===============================================================================  ======================================================
Case                                                                             Outcome
===============================================================================  ======================================================
APB write to configuration during a packet                                       Held, applied after the packet (4.2).
Rate change requested during a packet                                            Made after the packet ends (4.2).
Rate change and new trigger in the same cycle                                    The rate change wins; the search restarts after it.
Rate change requested while the converter or read side is in reset               Made after that reset ends, since no search runs
                                                                                 and the core waits for converter words.
Configuration copy and new trigger in the same cycle                             The copy wins; the search restarts after it.
Configuration write while one packet ends and the next is acquired               Copied when the first ends; the second is dropped
                                                                                 and the search restarts after the copy.
Several errors in one cycle                                                      The highest code is reported (4.3).
``PAYLOAD`` written twice before the latch edge                                  The second write is taken if it is on time (4.3). A
                                                                                 later write is discarded, and an on-time first
                                                                                 request stands.
``PAYLOAD`` write in the latch cycle or later                                    Late: error code LATE (4.3).
``dec_ready`` low across a block swap                                            Both blocks are held; the next block is dropped and
                                                                                 counted only when a third block must be written.
Read of ``OVERFLOW`` in the cycle of an overrun                                  The overrun counts in the next value; none is lost.
``EVENTS`` write-one-to-clear in the cycle of an event                           The new event stays set.
Reset of one domain in mid-packet                                                Section 2.2; the other domains keep their settings.
``AGC`` or ``AGC_STEP`` written while a packet steps gain                        Held; the packet steps with the values it started
                                                                                 with (4.2).
Reset of one domain while a gain step is pending or settling                     Core: codes to ``AGC.INIT``. Converter or read side:
                                                                                 the packet ends, the step is dropped, codes to
                                                                                 ``AGC.INIT``. APB: no effect (2.2).
APB access in the first cycle after ``rst_apb_n``                                Completes normally with reset values.
Converter word in the first cycle after ``rst_afe_n``                            Taken normally (2.2).
``dec_ready`` in the first cycle after ``rst_dec_n``                             Accepted; ``dec_valid`` is low until the next packet.
===============================================================================  ======================================================
