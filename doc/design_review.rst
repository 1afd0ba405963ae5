.. ============================================================================
.. design_review.rst   BBRX plan review findings and their fixes
.. ============================================================================

=====================================
BBRX Design Review
=====================================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below gives the failing case, its severity, the fix (or the
reason for none) and the test or run that covers it. Rows R1 to R11 and C1 to
C2 come from the first review of the plan, rows S1 to S6 from a second review
of the plan against the requirements, rows S7 to S9 from writing the
reference model, row S10 from writing the synchronizer, row R6a from
the first placement of the full netlist, which revisited R6, rows S11
and S12 from the bench's case generation and the first routed layouts,
rows V1 to V3 from a review of the changed gain control sections, and rows
V4 to V7 and V17 from the review of the held-band acquisition of row S7, and
rows V8 to V11 from the review of the dual-carrier demapper of row S8, and
rows V12 to V15 from the review of the window moves of row S1,
rows V18 to V24 from the review of the gain control of release 1.1, and
rows V25 onward from the review of the power plan of release 2.0.
The status of each covering test is kept in the README.

1. Findings
===========

The findings are listed in the table below.

===  ===========================================================  =========  ==========================================================  ==================================
ID   Failing case                                                 Severity   Fix                                                         Covered by
===  ===========================================================  =========  ==========================================================  ==================================
R1   A 256x64 macro is 16.72 by 42.0 um. Two side by side         blocking   Combiner region 43 um wide, one pair of channel estimate    floorplan check in CI, placement
     need 33.4 um against a 30 um region, and four stacked                   buffers on the north edge and one on the south edge,        run
     need 168 um against a 160 um core height.                               pins facing outward.
R2   At reduced rate the FFT wrote each output buffer 64 of 165   blocking   Output buffers 0 and 1 hold even symbols, 2 and 3 odd       bench runs ``workload`` and
     cycles, leaving 37 cycles for 56 combiner reads, so the raw             ones, with branches b and b+2 in one buffer. Writes and     ``reduced``
     buffers overflowed after about eight symbols.                           reads never meet, and two complex multipliers keep pace.
R3   Configuration is static during a packet, yet the payload     blocking   Rate and length come from the first header block through    bench run ``deadline``
     rate is needed mid-packet, and the second header block                  their own register and handshake, due at the latch edge
     leaves 100 to 200 ns for the decoder, MAC and APB.                      about six symbols later, stated in cycles. A late write
                                                                             ends the packet with an error.
R4   At 40 ppm in the highest band the offset turns a suffix      serious    Three complex multipliers rotate all 160 samples, 2.5 a     bench run ``cfo_max``
     sample by about 16 degrees against the sample it is added               cycle, before the overlap-add, so a branch symbol still
     to, and two multipliers left 10 spare cycles of 330.                    takes 64 cycles.
R5   The first radix-8 stage needs samples 16 apart and the       moderate   The raw buffer is read in stride order as the first         FFT unit test, all bench runs
     second needs outputs of eight butterflies, but the stage                reorder, each sample's phase comes from its index, the
     buffers held only one of the two reorders.                              stage buffers hold the frame between the radix-8 stages
                                                                             and a 16-sample register buffer feeds the radix-2 stage.
R6   The correlator windows alone hold about 8,200 flops, and     serious    40 chains of at most 600 flops, the count confirmed at      chain check in CI, scan shift
     16,000 to 19,000 flops exceed 32 chains of 500.                         the first synthesis.                                        simulation
R6a  The netlist at two correlators holds 28,165 registers, of    blocking   52 chains of at most 600 flops (``scan_in[51:0]``           chain check in CI, scan shift
     which 28,109 are scanned: 26,382 in the core domain, 775 in             and ``scan_out[51:0]``). The core domain takes 48 chains    simulation
     the APB domain, 539 in the converter domain and 413 on the              of about 550 and the other domains one or two each, which
     read side. The core alone needs 44 chains of 600 and all                leaves room for about 2,400 more core registers.
     domains 48, against 40 scan ports.
R7   Scan adds 11 to 13% of area and routing 8 to 24%, so a       fails a    Utilization is measured on the routed design and the core   utilization script on the placed
     core sized before scan ends at 58 to 64%.                    target     is sized from placed area after scan plus measured growth.  and routed design
R8   Clock gate, OR and test mux add about 100 ps, and a tree     moderate   The mux sits at the core centre with ``clk_scan`` as its    insertion and skew script after
     from a north-edge root reaches 256 um to the far corners,               third gated input, with 80 ps for the mux and 270 ps for    clock tree synthesis
     so insertion exceeds 350 ps.                                            the tree.
R9   A converter reset alone mid-packet makes the core take a     serious    Every crossing carries its peer's reset state through a     bench run ``resets``
     word of zeros, an APB reset loads defaults into a running               synchronizer. A reset of one domain ends the packet with
     packet, and a read-side reset replays deinterleaver words.              an error, empties both blocks and leaves other domains'
                                                                             configuration alone.
R10  In shift mode a 130 ps APB tree launching into a 300 ps      moderate   All four trees are built to one insertion delay.            hold in ``shift`` at SS and FF in
     core tree misses hold by about 113 ps on every                                                                                      the sign-off run
     configuration path.
R11  A clean ``clk_1056`` phase is 473.5 ps, so any rise-fall     moderate   The 200-change simulation looks for glitches on the RTL     mode-change simulation,
     asymmetry in a timed simulation shortens every phase below              and on the netlist without delays at 1 fs, and static       pulse-width items of sign-off
     473 ps, glitch or not.                                                  timing holds the duty cycle.
C1   The east outputs seem unable to meet 615 ps behind a         none       No change. Port budgets count from the mean clock arrival   port items of the sign-off run
     350 ps tree.                                                            at the port registers, so the insertion delay cancels.
                                                                             The integration notes ask for the decoder's clock with
                                                                             the block's insertion delay.
C2   The band can change only every 8 samples, so 3 of every 8    none       No change in the plan's scheme. The band switches at the    bench runs checking ``afe_band``
     hops start 1 to 3 samples outside the guard interval.                   last word edge before the guard, and suffix samples after
                                                                             the switch are left out of the overlap-add.
S1   At 40 ppm the sample clock drifts 1.5 samples over a         serious    The pilot tracker estimates the phase slope across the      bench run ``drift``, the drift
     4,095-byte packet at 480 Mb/s, turning tone 56 by 236                   pilots as well as the common phase and corrects each tone.  cases at +40 and -40 ppm, model
     degrees, while the combiner removed only the common phase.              A filtered slope moves the window and the hop schedule by   unit test of the moves
                                                                             one sample when the drift passes half a sample, four
                                                                             symbols later (BBRX Design Plan, section 2.10).
S2   The block never learned the packet length, so it could not   blocking   The MAC writes rate and length in one request with one      bench runs ``deadline`` and
     place ``dec_last`` or end the packet.                                   deadline. The payload symbol count, ``dec_last`` and the    ``workload``
                                                                             packet end follow, and a length of zero gives six symbols.
S3   The estimator always correlated samples 495 apart, which     serious    The distance is programmed by code class (1, 2 or 3         bench run ``tfc_classes``
     compares different bands for codes 3 and 4 and the                      symbols), for the estimator and the frame sync test, with
     two-band codes.                                                         the phase step scaled to match.
S4   With the band change scheduled in captured samples, the      serious    The hop instant is defined at the antenna, and              ``afe_band`` checks in every bench
     converter's delay turns 0 to 7 samples of earliness into 1              ``afe_band`` leads it by a programmed number of words.      run; runs ``tfc_classes`` and
     to 8 samples of lateness.                                                                                                           ``reduced`` apply the delay
S5   An asynchronous reset assertion can change a crossing flag   serious    Reset assertion is synchronized too, with plain flops, and  bench run ``resets``
     within the setup window of a running peer, which has no                 a crossing's own registers clear only after the peer has
     synchronizer on single-cycle paths.                                     seen the reset state.
S6   A packet that ended early left the decoder stream without    serious    An offered word is held until taken, then one word with     bench runs ``deadline`` and
     an end, and a core reset could withdraw an offered word.                ``dec_last`` and ``dec_error`` follows. This logic is in    ``resets``
                                                                             the read domain and survives a core reset.
S7   With a real converter that follows ``afe_band``, symbols of  serious    ``afe_band`` holds ``BANDS[3]``, the band of the first      bench runs ``tfc_classes`` and
     hopping codes sent in other bands never arrive before                   frame sync symbol, until frame sync. Confirmation, frame    ``reduced`` with a converter model
     frame sync, while the confirmation tests every symbol.                  sync and the offset estimator use only the held band's      that follows ``afe_band``
     Two correlators at reduced rate then never lock codes of                symbols, by a table per code class. Four correlators
     pairs or two bands when the peak lag is odd.                            lock every class before frame sync (plan 2.2.1).
S8   The dual-carrier demapper's fixed weights (2 and 1) leave    moderate   Fixed. Tones were first weighted by the other tone's gain,  model tests of rows V8 to V10
     an error floor when the two tones' channel gains differ by              which rows V8 to V10 found faulty, and the demapper is now
     more than six times.                                                    max-log per part (row V8).
S9   ``PILOT_REF`` is fixed for the packet, while ECMA-368 turns  moderate   The pilot reference is multiplied by ``p_l``, counted from  model tests ``pilot_polarity_*``;
     the pilot polarity per symbol with a pseudo-random                      the first header symbol of each packet, from a scrambler    bench runs of every case, whose
     sequence.                                                               in the combiner.                                            transmitter applies ``p_l``
S10  With two correlators at reduced rate a lag of both branches  blocking   At reduced rate the search and the peak window evaluate     bench runs of every case, which
     takes two cycles, yet the plan evaluated lags where n mod 2             the even lags, and every lag P + 165j is evaluated, an odd  are generated for two correlators
     equals floor(n / 330) mod 2, which puts two adjacent lags               one in the slots of the even lags beside it. At full rate
     (659 and 660) at every second boundary. At full rate it                 every lag of the peak window has its own pass, and the
     kept the pass of n0 through the peak window, but the next               pass of P holds from then on. The model follows the same
     lags are started before the trigger is decided.                         rules.
S11  A trigger at lag 52,989, two samples before gain block 206   moderate   Fixed. The gearbox decides a block six cycles after its     ``afe_gain`` checks of every bench
     ends, left that block's gain step in place, while the plan              sum, with the trigger of the block's last lag, and a        run. The triggers one and two
     says a block that ends within a packet changes no code.                 packet end from the block's second-last sample on also      samples before a block end in
                                                                             holds it. A failed confirmation holds the code up to the    ``enable`` and ``resets`` meet
                                                                             failed lag. ``afe_gain`` takes three ``clk_66`` edges at    block means within LOW and HIGH,
                                                                             reduced rate.                                               so no committed case shows the
                                                                                                                                         old fault
S12  The shift mode had no hold repair, so the first register of  serious    An ECO stage on the routed design pads hold in the full     sign-off slack items of
     every scan chain missed hold by up to 62 ps and the rate                and shift modes at both corners and sets the read-enable    ``shift``; run L11
     state of the clock mux missed a one-period bound by 84 ps.              delays from extracted slack.
V1   Idle noise sets the gain that a packet gets. Noise with a    serious    Fixed in release 1.1 by a functional ECO: from the peak to  bench run rate_change of the ECO
     mean magnitude of 16 to 48 leaves the code in place, and                frame sync the gain control measures each branch on the     bench: five packets 20 dB over
     the code is held from the trigger, which comes less than                held band's windows and steps its code toward               idle noise at 53.3, 480 and 400
     128 samples into the first held packet sync symbol. A                   AGC_STEP.TARGET by a step computed from the mean, with the  Mb/s at both rates, failing on
     packet 20 dB above that noise is 100 to 300 rms per part                converter's gain per code and delay as register fields      release 1.0 (make eco-v1-on-1.0)
     against the converter's limit of 127, so channel estimation             (plan 2.1.1 to 2.1.3). Rows V18 to V24 come from the        and passing on 1.1
     and payload are clipped.                                                review of that change. A burst packet of codes 3 and 4      (runs/gain_v1.rst)
                                                                             whose first held pair is missed can stay clipped (V19).
V2   The plan returned the code to INIT when a packet ends,       moderate   Fixed in the plan and interface. For gain control a packet  model test of back-to-back
     which the interface places at its last block write, about               is in progress from its trigger lag to its end sample, and  packets. No bench case has a
     350 samples after the end sample at full rate. A packet B               the code returns to INIT at the end sample, so the blocks   trigger before the previous last
     that triggers 200 samples after the end sample of A then                between two packets adapt. The gearbox already followed     block write
     either keeps A's code or returns to INIT after its own                  this rule.
     trigger.
V3   A TIMEOUT packet ended at the lag of its last test, while    minor      Fixed. The end sample of a TIMEOUT packet is 12 samples     model test of the end sample. The
     the test is decided 22 cycles later. The gearbox holds                  after the lag of its last test at full rate and 23 at       bench's TIMEOUT packet in errors
     every block whose last sample lies up to 12 samples after               reduced rate, which is where the gearbox sees the end. The  ends clear of a block end
     that lag at full rate and 23 at reduced rate, and the model             search still restarts at the lag after the last test. The
     held none of them.                                                      model follows.
V4   With four correlators at reduced rate the plan still gave    moderate   Plan 3.4 states the arrangement at every correlator count   bench run ``cfo_max`` (triggers
     the window arrangement of two correlators (windows 2 and 3              and why the decision of a lag issues in the cycle after     next to a gain block end, full
     hold branch 1 one sample late) and the 8-cycle trigger                  its newest sample at both rates. A probe of ``trigger`` in  rate), which still fails on
     latency measured at two. Were the latency 9 cycles, a gain              a copy of the bench gave 8 cycles for all 19 triggers of    ``afe_gain`` (row S11). n0 = L and
     block ending at the trigger lag n0 = L would be decided                 runs ``workload``, ``tfc_classes`` and ``reduced``, so the  L+1 at reduced rate are not
     before the trigger and change the code.                                 9-cycle case does not arise. Any hold that waits for a      covered, and the probe is not kept
                                                                             trigger decision takes these 8 cycles (row S11).            in the repository.
V5   ``SYNC.CONFIRM`` 3 with a burst preamble: for three-band     moderate   A tested confirmation symbol takes the frame sync test      model test
     codes the confirmation at j = 9 is the first frame sync                 once it has triggered, and F_j < 0 there locks the packet   ``test_burst_confirm_three``. The
     symbol, which triggers because M(n) ignores the sign, and               at frame sync (plan 2.2 and 3.4). The synchronizer raises   committed cases run at CONFIRM 2
     the next tested symbol is channel estimation symbol 0.                  ``locked`` one cycle ahead of ``frame_sync`` in that case.  only. Cases ``tfc_classes`` and
     Pairs (confirmations at p = 3, 8 and 9) end the same way.                                                                           ``reduced`` generated at CONFIRM 3
     The packet ends with TIMEOUT or a false frame sync.                                                                                 outside the repository passed the
                                                                                                                                         bench on commit ``a209f6b``.
V6   With a burst preamble only three packet sync symbols of a    moderate   The fix of V5 locks both at p = 9 (pairs from the peak at   model tests
     three-band code or a code of pairs reach the converter.                 p = 8 with the test at j = 1). Plan 2.2.1 gives both        ``test_burst_three_missed`` and
     Three bands with p = 0 missed locked at p = 9 and lost the              cases.                                                      ``test_burst_pairs_missed``. No
     packet at p = 12, and pairs with p = 2 missed never locked,                                                                         bench case misses a first symbol.
     at any ``SYNC.CONFIRM``.
V7   A burst preamble with codes 3 and 4 gave no offset symbol    moderate   The frame sync symbol is the inverted packet sync symbol,   bench runs ``tfc_classes`` (packet
     (A = {0, 1, 6, 7} and j_fs = 7), so at 40 ppm the rotator               so its lag products are subtracted from Z. This adds one    3, code 4, ``CFO`` -3,166 from 0)
     removed nothing and left inter-carrier interference of                  symbol in every class and gives codes 3 and 4 one from a    and ``reduced`` (packet 2, code 3,
     about -21.5 dB on every tone.                                           burst preamble. Symbol 1 stays out, and plan 2.3 now gives  2,293 from 0), model test
                                                                             the exact reason.                                           ``test_burst_pairs_offset``
V8   With the two gains of a DCM pair more than 32 times apart    serious    Fixed in the plan (2.7), model and RTL. The demapper is     model tests
     the weaker tone's 6-bit weight could truncate to 0 (gains               max-log over the four hypotheses of ``(a, b)`` per part,    ``test_dcm_gain_ratio_8`` and
     4,095 and 40 give weights 63 and 0). The cross term then no             which reduces to the linear values clamped by an offset     ``test_dcm_gain_ratio_40``
     longer cancels, and half the ``a`` bits of such pairs came              ``((g_m - g_k) K) >>> 7``, with ``K`` set by the channel    (truncated weights miss 98 and
     out wrong with confidence.                                              estimation symbols per band. One 16 by 7 multiplier         1,341 of 8,000 bits, max-log 21
                                                                             replaces four 16 by 6 ones.                                 and 76),
                                                                                                                                         ``test_dcm_matches_max_log``.
                                                                                                                                         Bench run ``tfc_classes`` (packet
                                                                                                                                         6, pair gain ratios 7.4 to 48)
                                                                                                                                         compares the RTL with the model
V9   A tone at zero gain erased all four bits of its pair,        moderate   Fixed by the demapper of V8, which decides such a pair      model test
     although the other tone carries them.                                   from the other tone alone.                                  ``test_dcm_zero_gain_tone`` (4,037
                                                                                                                                         of 8,000 bits missed before, 100
                                                                                                                                         after). No bench case has a
                                                                                                                                         zero-gain tone
V10  The soft value scale halved between equal gains 63 and 64,   minor      Fixed by the demapper of V8. Values rise with the gains,    model tests
     and DCM values ran 2.2 to 4.4 times hotter than QPSK values             and a final halving puts a DCM value at 1.12 times a QPSK   ``test_dcm_equal_gains`` and
     under one ``SCALE.SOFT_SHIFT``.                                         value of the same gain and noise.                           ``test_dcm_scale_against_qpsk``
V11  Plan 3.2 gave the demapper's last write 6 cycles after the   minor      Plan 3.2 and 3.8 state one rule. Every rate has a pipeline  no test checks the cycle. Both
     last tone and 7 at DCM rates, while 3.8 said that every                 depth of 5 cycles, and at DCM rates the quadrature word of  figures follow from the stage
     rate has the same latency.                                              the last pair is written one cycle after the in-phase       count
                                                                             word, at 6.
V12  Plan 2.10 gave no width for the symbol numbers k and e, and  moderate   Plan 2.10 states that every order test is made on (e - k)   model tests
     only 8 bits of a number reach the control unit. At 53.3                 mod 256, with k < e for 1 to 128. This is exact because a   ``test_drift_order_across_256``
     Mb/s a 4,095-byte packet has up to 1,985 body symbols. A                pending e is at most four symbols ahead. The control unit   and
     move decided at k = 253 has e = 257, which is 1 in 8 bits,              already compared this way, and assertions now check the     ``test_drift_packet_across_256``.
     so a plain 8-bit k < e would skip the correction of symbols             four-symbol bound. The model orders symbols the same way.   No committed case passes 256 with
     254 to 256 and let a second move be decided while one is                                                                            a move pending. A drift case at
     pending.                                                                                                                            +37.7 and -37.2 ppm made outside
                                                                                                                                         the repository (e = 257 in three
                                                                                                                                         packets, one at reduced rate)
                                                                                                                                         passed the bench on commit
                                                                                                                                         ``8b78db9`` and failed with a
                                                                                                                                         plain 8-bit compare
V13  Plan 2.10 said that a move shifts w_k, c_k, h_k and the      minor      Plan 2.10 states that tau_k and w_k move by one sample and  ``afe_band`` checks of bench run
     ``afe_band`` change each by one sample, while 2.8 keeps h_k             that h_k, the ``afe_band`` change and c_k follow from 2.8.  ``drift``, the cut checks of the
     on a word edge. With BACKOFF 4, m = +1 and tau_e + 160 = 7              The RTL and the model already did so.                       model's drift packet tests
     mod 8, h_e moves by 8 samples and c_e goes from 157 to 164.
V14  Interface 4.1 said that an ``afe_band`` change can come one  minor      Interface 4.1 gives the bound as ``ceil(|o_k| / 8)``        model test
     word earlier or later than the timing of frame sync gives.              words, two words at 40 ppm.                                 ``test_drift_full_length`` (13
     At 53.3 Mb/s, 4,095 bytes and 40 ppm the offset reaches 13                                                                          moves, offset 13, two words)
     samples, which moves a change by up to two words.
V15  Plan 2.10 said that the residual stays within half a         minor      Both figures corrected in plan 2.10 and 3.7, with 1.5       model test
     sample, and 3.7 that a move is decided more than two                    symbols at LEAD 7. Neither breaks function, because         ``test_drift_full_length`` (0.571
     symbols before the word it changes. The residual reaches                BACKOFF 4 absorbs 0.57 sample and the move still reaches    sample at +40 and -40 ppm),
     0.57 sample (lag 0.046, four symbols of drift 0.026). At                both schedulers in time.                                    assertion ``move_before_window``
     reduced rate thetaS is known 2.1 symbols after the window                                                                           in bench run ``drift`` (packet 3
     starts and first used about 3.9 symbols after it, a margin                                                                          at reduced rate)
     of 1.8 symbols.
V17  Interface 1.2 said that ``afe_band`` holds BANDS[3] while    minor      Interface 1.2 states the plan's rule, with the hop lead.    ``afe_band`` checks in every bench
     no packet is in progress, but plan 2.8 holds it until the                                                                           run with the converter model that
     hop after the last frame sync symbol, so a testbench could                                                                          follows ``afe_band``
     not predict ``afe_band`` between a trigger and frame sync.
V18  The step of the first frame sync symbol was to be made at    serious    Plan 2.1.1 states the rule in lags: the lags up to and      model test
     word W + 3 while no step was to be made from the cycle in               including j_fs step, each at its word W + 3, and no later   test_gain_no_step_after_frame_sync;
     which frame sync is found, which comes 25 to 40 cycles                  lag steps. The RTL decides the step at the lag and makes    afe_gain checked word by word in
     after the lag at full rate and 25 to 33 at reduced rate,                it at W + 3 whatever frame sync does meanwhile.             every ECO bench run
     before W + 3 at full rate and on either side of it at
     reduced rate. The code of channel estimation was undefined.
V19  Codes 3 and 4 with the burst preamble measured one window    serious    A window whose first samples precede the settle word, or    model test
     when the window of j = 1 did not qualify (P less than 106               the 144-sample bound, is measured over its last 64 samples  test_gain_windows_whole_and_tail;
     lags after n0) and D was 2 or more, since the window of j =             when those qualify. With D up to 8 the window after every   run tfc_classes with both
     7 always held the step of j = 6. A packet of 300 rms per                step then counts, and j = 1 counts from P at least 42 lags  preambles. No run has a burst
     part read 220, stepped 16 codes and kept 0.67% of its                   after n0. A packet whose first held pair is missed can      packet of codes 3 and 4 whose
     payload parts clipped.                                                  still have one clipped window, which stays open as the      first held pair is missed
                                                                             remaining case of V1 (plan 2.1.2). A step from the peak
                                                                             symbol's own energy would close it, at the cost of a
                                                                             correlator change.
V20  The logarithm truncated its mantissa to three bits, up to    moderate   L takes four mantissa bits through a 16-entry table of      model tests test_gain_log_table
     0.20 octave low rather than the 0.09 stated, so one step                rounded logarithms (error -0.053 to +0.113 octave), TARGET  and
     could leave a branch 1.7 dB above TARGET 32, and a payload              resets to 28, and plan 2.1.2 derives the level from the     test_gain_step_over_every_mean;
     part was clipped with a probability of 3.7e-6 rather than               exact arithmetic (-0.92 to +0.62 dB) with the converter's   clip counts of run rate_change
     6e-7.                                                                   0.5 dB and the preamble's ratio of mean magnitude to rms.
V21  A window of parts all at -128 gives a mean of 256, which an  minor      The mean is 9 bits (0 to 256) and L runs from 0 to 64.      model test
     8-bit mean wraps to 0, turning a step of -17 into +30.                                                                              test_gain_step_of_a_clipped_window
V22  The figures of 208 samples to the last settle word, 49 dB    minor      Corrected in plan 2.1.1 and 2.1.2.                          none needed
     of quantization margin and 131 samples to the end of the
     peak window were wrong: 152, 38.8 dB, and 131 at full rate
     but 135 at reduced rate.
V23  Keeping the codes after a failed confirmation was argued     minor      A return from confirmation or lock to search or idle        model test
     from the designed failure of codes 3 and 4, where no step               without a packet end restores the codes held at the         test_gain_failed_confirmation_returns;
     has been made yet. After a noise or interferer confirmation             trigger, at the take of word W + 3 of the last lag          runs errors and stalls
     that stepped, the codes stayed low and came back one code               followed.
     per 256 samples.
V24  Several afe_gain events were not given in words: the return  moderate   Plan 2.1.1 gives the INIT edge by the position of the       model test
     to INIT at the end sample, afe_gain leaving 0 after the                 sample before the end (at most 5 at full rate, 3 at         test_gain_end_return_word;
     converter reset, the codes of a packet dropped by a                     reduced rate, found by the bench), the settle word after a  afe_gain word checks in every run,
     configuration copy, and whether a newly copied INIT moves               converter reset, a dropped packet as a failed               paused from a reset to the
     the codes.                                                              confirmation, and a new INIT from the next packet end.      packet's end word plus 5
                                                                             Plan 2.2 gives the end sample of a TIMEOUT whose last
                                                                             symbol takes no test. The INIT edge after a domain reset
                                                                             is not fixed in words.
V25  Plan 10.6 proves the macro gates equal to release 1.1 by     moderate   Plan 10.6 names the proof that covers the gates: each       ``make gate-equivalence``: one
     equivalence with gates read as enables, but the                         single-port wrapper of release 2.0 against release 1.1's,   proof for each wrapper and one
     equivalence checker compares the macros as boxes at their               and the deinterleaver with both register files, since the   for the deinterleaver, which
     pins, where no register can take the enable. The 64x28                  read gate's enable is formed there. Each job takes the      passes only when every proof
     wrapper with the gate of plan 10.7 step 1, checked against              macros' simulation models in place of the boxes and reads   succeeds
     release 1.1's wrapper, ended not equivalent at                          gates as enables. Synthesis builds a memory of more than
     ``u_macro.clk`` with the gates read as enables and as                   4,096 bits from registers only with its limit raised
     cells alike, so a check of the whole block would differ at              (16,384 bits for the 256x64). The block-level check keeps
     all 20 macro clock pins. With the macro's simulation model              the boxes for the netlist against release 2.0's RTL.
     in place of the box the same pair was proved in seconds,
     and so was the register file with both gates and its read
     enables formed as in the deinterleaver (8,256 registers,
     12 s).
V26  Plan 10.4.1 sets a macro gate's clock pin 24 ps, one gate    minor      Correct the budget and the 13 ps of plan 10.3. No enable    setup at the gate enable pins in
     delay, ahead of the registers around it. The gate drives                fails. The sign-off of release 1.1 gives the worst macro    the sign-off's slack items, full
     the copy of the leaf buffer, so it leads the macro pin,                 enable +269.8 ps of setup at SS (``wen_in`` of block 0,     and reduced modes at SS
     which is balanced to those registers, by its own delay and              from the core reset) and the window gate enables at least
     the copy's: about 17 ps for an ICGx2 SLVT into a BUFx12f                +416.5 ps, which is the slack that 10.4.1 leaves to be
     at SS, and 33 to 37 ps for the copies of release 1.1's                  measured, so the added AND gate fits.
     routed layout, 50 to 54 ps in all (46 to 47 ps at the read
     gates). The budget for logic and wire is then about 608
     ps, not 634.6 ps, and a gate costs an enable about 40 ps,
     not 13.4 ps. The window gates of that layout are ICGx8DC
     SLVT cells, not RVT.
V27  Plan 10.4.2 says the balance step leaves a macro pin 0 to    minor      State the band as 7.5 ps late to 11 ps early at SS, and     ``make clock-trees`` in every
     7.5 ps early at SS, and 10.4.4 adds 7.5 ps to the core                  the core skew of release 2.0 as at most about 50 ps (38.7   mode at both corners, with the
     skew. Adding delay cells until the pin is less than three               ps plus 11 ps), still within 80 ps. A late pin loses up     macro pins as sinks
     quarters of a cell short leaves it up to three quarters of              to about 5 ps of input hold at FF, which the hold repair
     a cell early and a quarter late. A BUFx4f SLVT in front of              after the balance step takes up, so the macro inputs keep
     a gate adds about 15 ps at SS, so the pin lands up to 11                release 1.1's margins only after that repair.
     ps early, and the flow's pad procedure, whose first
     threshold is 7.5 ps, can leave it up to 7.5 ps late. The
     read pin of block 0, about 10 ps short with the gate alone
     (26.9 ps of driver and wire against about 17 ps), would
     end about 5 ps late.
V28  Plan 10.4.3 says the flow's timing passes no clock through   minor      Plan 10.4.3 says that the flow's timer passes the edge,     ``make clock-trees`` in shift at
     an ICG whose test enable is held high, so that the macro                so that the flow's hold repair and the ECO stage cover      both corners, with as many core
     pins in shift are timed by the sign-off run alone, while                the macro inputs in shift as well. The tree check rests     sinks as in full
     10.4.4 has ``make clock-trees`` hold those pins in every                on that timer. With OpenROAD's own, ``make clock-trees``
     mode. With an ICGx2 SLVT whose SE is held at 1 by case                  would find the 8,208 window registers and the 20 macro
     analysis, the layout flow's timer gave the register behind              pins without an arrival in shift and fail.
     it a rising arrival of 45.4 ps at SS and timed its setup
     path, and OpenROAD's own timer gave it no arrival. The
     flow, its ECO stage and ``make clock-trees`` therefore
     time shift through the gates, as release 1.1's shift rows
     already show for the window registers.
V29  Plan 10.1 takes the 2.6 mW of the macros' views beyond       minor      Correct 10.1, which then puts release 1.1 at about 105 mW   the leakage and macro figures of
     their clock pins as signal pin power and the 2.4 mW of                  at reduced rate and its 15% at about 15.8 mW, and 10.3,     the sign-off's power check on
     leakage as the cells', and 10.3 prices a move of cells to               whose reserve loses the threshold move.                     releases 1.1 and 2.0
     a slower threshold voltage at half of it, 1.2 mW. The
     views give each macro 128.9 uW of leakage, 2.32 mW for the
     18, and a power report of release 1.1's routed netlist at
     TT gives 2.42 mW of leakage, 2.32 mW of it in the macros
     and 0.10 mW in the cells. The signal pins take about 0.3
     mW, the reduced-rate estimate counts half of the macros'
     leakage twice (about 1.2 mW), and the threshold move can
     save about 0.05 mW.
V30  The reduced-rate savings of plan 10.2 and 10.3 take bench    minor      Measure both releases at reduced rate on one run that       none yet: a reduced-rate case
     run ``reduced``, six packets of six payload symbols whose               carries ``workload``'s traffic, and keep ``reduced`` for    with ``workload``'s traffic, run
     body fills 46.8% of the run, against 79.2% in                           the code classes. The 15% still holds on that basis, at     by the sign-off's reduced-mode
     ``workload``. With ``workload``'s shares at reduced rate                27.9 mW of about 106 mW (26%).                              power variant through its own
     (f_B 0.792, f_F 0.824, f_E 0.117) the macro gates save                                                                              plusargs, since the bench has its
     21.2 mW, not 24.9 mW (stage buffers 2.19 not 3.62, output                                                                           twelve runs
     buffers 3.35 not 4.36, channel estimates 0 and 1 1.29 not
     1.91, deinterleaver read 4.47 not 5.08), and the windows
     6.8 mW, not 4.2 mW. The 106 mW of release 1.1 is scaled
     from ``workload``, so the 27% takes its two parts from
     different runs.
===  ===========================================================  =========  ==========================================================  ==================================

2. Checked and Found Sound
==========================

The first review also worked through the gearbox rates at both rates, raw
sample buffer port use and occupancy, correlator coverage with two, four and
eight correlators, stage buffer bank use, channel estimate accesses,
deinterleaver capacity and read rate, the ``dec_ready`` budget, the
synchronous single-cycle crossings, macro area, pin counts per edge, the SLVT
share, and completion of a rate change within 16 cycles of ``clk_528``, and
found no fault in them. The fault of row S10 in the two-correlator rules was
found later.

The review of the power plan of release 2.0 also worked the following cases
through and found no fault in them. Every macro gate takes the macro's own
chip, write or read enable of the access cycle, so back-to-back packets, a
failed confirmation, a window move, ``dec_ready`` stalls, a rate change, and
a reset of each domain alone with an access in the first cycle after it
clock every access that release 1.1 clocked, and the read data holds between
accesses as before. The window stop keeps the rules of plan 2.2, because
every way out of FOUND or EXPIRED passes IDLE, which clears the fill count
and the running sums, and every eligible lag of the next search reads only
samples shifted in since. The gates follow their enables through a mode
change with the core clock stopped, the enables keep their hold at FF, and
shift reaches every window register and clocks every macro as before. The
duty figures of plan 10.2 were recomputed from the RTL and the cases at both
rates. The read enable window of plan 9.7 with the read gates in place was
estimated only, since no layout of release 2.0 exists.
