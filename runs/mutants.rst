.. ============================================================================
.. mutants.rst   Survivors of the mutant check
.. ============================================================================

=====================================
BBRX Mutant Survivors
=====================================

1. Survivors
============

The mutant check of run full5 caught 28 of the 30 mutants drawn over all
modules and 20 of the 20 drawn in control logic. The two survivors are
listed in the table below, as the check's ``mutants.csv`` gives them.

======  =================================  ==============================================================
Number  Place                              Mutation
======  =================================  ==============================================================
13      ``rtl/bbrx_cordic.sv:168``         ``u_combiner.u_pilot_tracker.u_cordic_slope.rotate_y[14]``
                                           stuck at 1 in ``rotate_y + step_x`` (adder pin A, bit 14 of 18)
14      ``rtl/bbrx_demapper.sv:120``       ``u_demapper.input_slot_sum[8]`` stuck at 0 in
                                           ``input_slot_sum >= 9'd6`` (comparator pin A, bit 8 of 9)
======  =================================  ==============================================================

Both are equivalent to the design for every input that the ports can give,
so no bench case can kill them. Sections 2 and 3 give the reasoning step by
step, and section 4 the simulations of the mutated RTL.

2. Survivor 13
==============

The slope CORDIC takes ``B``, the sum of the pilot slope products, on every
header and payload symbol of every bench run. The cases that push its
inputs furthest are ``cfo_max`` (saturated combiner sums in packet 2,
sign-exact packets) and ``drift`` (slopes of up to half a sample). None of
them can show the mutant, for the reasons below.

1. The mutated pin is operand A of the adder in the ``else`` arm of the
   ``ROTATE`` update, so the mutant acts only at an edge where ``phase`` is
   ``ROTATE`` and ``rotate_y < 0``. In every other cycle the adder's sum is
   not stored.
2. In 18-bit two's complement every value from -16,384 to -1 has bits 17 to
   14 set, so forcing bit 14 to 1 leaves it unchanged. The mutant can change
   a stored value only if ``rotate_y < -16,384`` in ``ROTATE``.
3. The pilot tracker changes ``slope_i`` and ``slope_q`` only on
   ``product_valid``. The last product of a symbol arrives one cycle before
   ``start`` (``slope_done``). The next product comes only with the next
   symbol's pilots, a combiner symbol period later (112 cycles at reduced
   rate, 224 at full rate), so the ``SCALE`` phase shifts the same
   ``x`` and ``y`` that ``MAGNITUDE`` measured. The shift is the smallest
   with ``max(|x|, |y|) >> sh < 2^14``, so ``scaled_x`` and ``scaled_y``
   lie within -16,384 to 16,383 for any input value.
4. After ``FOLD``, ``x_0`` lies within 0 to 16,384 and ``y_0`` within
   -16,384 to 16,384.
5. Take ``X_0 = 16,384`` and ``X_(i+1) = X_i + 16,384 / 2^i``, which never
   exceeds 49,152. Assume ``0 <= x_i <= X_i`` and ``|y_i| <= 16,384``.
   Iteration ``i`` adds ``|y_i| >>> i`` or its rounded-up value to ``x``, at
   most ``16,384 / 2^i``, so ``0 <= x_(i+1) <= X_(i+1)``. With
   ``y_i < 0``, ``y_(i+1) = y_i + (x_i >>> i)`` lies within ``y_i`` and
   ``-1 + X_i / 2^i``. With ``y_i >= 0``, ``y_(i+1) = y_i - (x_i >>> i)``
   lies within ``-X_i / 2^i`` and ``y_i``. Because ``X_0 = 16,384``,
   ``X_1 / 2 = 16,384`` and ``X_i / 2^i <= 12,288`` from ``i = 2``, both
   cases keep ``|y_(i+1)| <= 16,384``. No value reaches the 18-bit limit
   of 131,071, so nothing wraps.
6. Hence ``rotate_y >= -16,384`` whenever the mutated adder's sum is
   stored, and the mutant equals the design in every cycle.

An enumeration of the 14 iterations over all 2^30 pairs of scaled inputs,
written in C for this record and not kept in the repository, agreed: the
lowest ``rotate_y`` at the mutated adder was -16,384, the highest
``rotate_y`` 16,383 and the highest ``rotate_x`` 38,158, and no angle
differed between the design and the mutant.

The argument needs only step 3 from the instance's surroundings. Branch
``pilot`` changes the pilot reference ahead of the tracker, and branch
``drift`` also sends the slope angle to the control unit, but neither
changes the tracker's slope sums, their timing or the CORDIC, so the
argument holds on both.

3. Survivor 14
==============

The mutant would show in a case with a run of 250 or more skipped windows
within one packet. No case has one, and none can be written, for the
reasons below.

1. ``new_block`` is read only in a cycle with ``input_first`` set: by
   ``open_pulse``, by the block's rate and flags, and by
   ``soft_block_end``.
2. The mutated comparator differs from the design only for an
   ``input_slot_sum`` of 256 to 261. ``new_block`` then differs only if
   ``input_packet_first`` is clear and ``block_open`` is set.
3. In the cycle of ``input_first``, ``input_slot_sum`` holds ``s + ((n -
   n_prev) mod 256)``, with ``s`` (0 to 5) the slot of the previous symbol,
   ``n`` the symbol's number and ``n_prev`` the number of the previous
   first tone since the last reset or ``packet_abort`` (0 after them). A sum
   of 256 or more needs ``(n - n_prev) mod 256`` of at least 251, which is
   a step back of 1 to 5 symbols or a step forward of 251 or more.
4. The number is ``window_symbol[7:0]`` of the control unit, which starts
   at 0 at frame sync and steps by one for every window, started or
   skipped. The rotator, the FFT and the combiner keep the symbol order,
   and only header and payload symbols reach the demapper. Within a
   packet, two symbols in a row therefore differ by one plus the number of
   windows skipped between them.
5. The first symbol of a packet is header symbol 6, which sets
   ``input_packet_first``. Even if it were skipped, ``block_open`` would be
   clear: the previous packet closed its block with the write of its last
   symbol (``input_last``) or cleared it with ``packet_abort``, and a reset
   clears it too.
6. A difference therefore needs 250 or more windows in a row skipped within
   one packet. A window is skipped only when the rotator is still busy as
   the word holding ``w_k + 368`` is taken, and each skip counts in
   ``OVERFLOW.RAW``. The rotator needs 256 of the 330 cycles of a symbol at
   full rate and 128 of 165 at reduced rate, and nothing at the ports can
   slow the datapath during a packet: a held ``dec_ready`` overruns the
   deinterleaver and ends the packet with DEINT instead. Every bench run
   reads ``OVERFLOW.RAW`` as zero after every packet.

Steps 4 and 6 rest on reading the control unit, the rotator and the
combiner, not on a proof. They assume functional clocking, with the core
clock at 16 or 8 periods per converter word. The demapper of branch
``pilot`` keeps the slot logic unchanged (at line 123), and the window
moves of branch ``drift`` shift a window by a sample without skipping or
repeating a symbol number, so the argument holds on both.

4. Simulations of the Mutated RTL
=================================

Each mutant was simulated as a patched copy of the RTL in the build folder,
never in ``rtl/``. Survivor 13 was applied to the slope instance alone,
through a renamed copy of ``bbrx_cordic``, and survivor 14 to the demapper.
The old bench is the twelve runs with the single 60-symbol drift packet.
The new bench has the drift case of long packets with window moves, four
at full rate at commit ``6d94402``, five at ``502d56d`` and four with the
last at reduced rate at ``1d05609``, which needs RTL that moves the window.

The results are given in the table below, with the clean RTL for reference.

====================================  ============  =================  =================  ===================
RTL                                   Bench         Survivor 13        Survivor 14        Clean RTL
====================================  ============  =================  =================  ===================
``main`` at ``8c2d56c``               old           12 of 12 pass      12 of 12 pass      12 of 12 pass
``pilot`` at ``90e32d8``              old           12 of 12 pass      12 of 12 pass      12 of 12 pass
``drift`` at ``0f7adb5``              ``6d94402``   12 of 12 pass      12 of 12 pass      12 of 12 pass
``drift`` at ``18faeee``              ``502d56d``   12 of 12 pass      12 of 12 pass      12 of 12 pass
``drift`` at ``18faeee``              ``1d05609``   12 of 12 pass      12 of 12 pass      12 of 12 pass
``main`` at ``8c2d56c``               ``1d05609``   not run            not run            11 of 12 pass
====================================  ============  =================  =================  ===================

The bench of ``pilot`` ran with that branch's own cases. On ``main`` the new
``drift`` run fails as it must, because that RTL never moves the window::

    drift        FAIL    1.45 s  [35220.2 ns] BENCH FAIL afe_band 2 after the edge capturing
    word 2249, expected 0 (packet 0)

Both survivors pass every run, old and new, which agrees with sections 2
and 3. The mutant check itself was not rerun, so the survivors will stay in
its report until its prover closes them or the draw changes.

5. Survivors of the Check at Commit d9f51d6
===========================================

The mutant check at commit ``d9f51d6`` left survivors 13 and 14 again, and
two more in control logic, which the table below lists.

======  ==================================  ==============================================================
Number  Place                               Mutation
======  ==================================  ==============================================================
94      ``rtl/bbrx_deinterleaver.sv:515``   ``issue_on_take && !head.fetch.block && dec_ready`` stuck at 0
                                            in the read enable of block 0
104     ``rtl/bbrx_packet_sync.sv:965``     ``u_control.search_enable`` stuck at 1 in ``!search_enable``,
                                            in the logic of ``u_packet_sync.confirm_found``
======  ==================================  ==============================================================

Commit ``0a2b0ae`` split the read enable into the kept terms ``read_now``
and ``read_on_take`` (lines 521 to 525) without changing its function, so
mutant 94 is applied there as ``read_on_take[0] && dec_ready`` held at 0.

5.1 Survivor 94
---------------

The term is the read that is issued in the cycle of a transfer. It is
made when the head of the read queue completes a word, two finished words
are unsent (``outstanding`` at 2), and the word on offer is taken. The
queue pointer, ``fetch_valid`` and ``outstanding`` all move on
``go_taken``, which still includes ``issue_on_take`` in the mutant. The
mutant therefore does not delay the read. It pops the entry without
enabling block 0, and the fetch takes the data that the block's read port
still holds from its previous read, at another address. One soft value of
the word is taken from the wrong stored word, so the decoder words differ,
and the stream timing does not.

The case that should see it is a ``dec_ready`` pattern that fills the read
queue and the output register many times in a block and then takes a word.
The bench made this only once per block. The random pattern of the
``stalls`` run (packet 0) held ``dec_ready`` low in single cycles, which
never fills two words at 16 reads a word, and the long stalls of packet 1
come once per block. A count of the reads made on a transfer, taken with a
probe bound into the deinterleaver in the build folder (not kept), gave one
read of block 0 and one of block 1 in the ``stalls`` run. The soft value taken from the wrong word
happened to equal the right one, so the run passed.

The random pattern now adds bursts of 24 to 56 low cycles, started with a
probability of 1 in 64 in each cycle outside a burst, and holds
``dec_ready`` low in 1 of 8 cycles outside the bursts instead of 2 of 8.
``dec_ready`` thus stays high in more than half of the cycles, as the notes
of the ``stalls`` case require. The probe gave the counts in the table
below for packet 0 of the ``stalls`` run.

====  ====================  ====================  ==================
Seed  Reads on a transfer,  Reads on a transfer,  ``dec_ready`` high
      block 0               block 1
====  ====================  ====================  ==================
1     10                    7                     52.1%
2     7                     8                     52.7%
3     13                    9                     53.4%
4     4                     9                     56.5%
====  ====================  ====================  ==================

A check of the stream timing would not see this mutant, because it changes
no cycle of the stream, so none was added.

The runs are given in the table below. The old random pattern is the
bench at commit ``0a2b0ae``, and the bursts are the bench of this change.
The mutated copy of the RTL was built in the build folder, never in
``rtl/``.

==========================================  =========================  ===================================
Run                                         Mutant 94                  Clean RTL
==========================================  =========================  ===================================
``make bench``, old random pattern          12 of 12 pass              12 of 12 pass
``make bench``, with bursts                 11 of 12 pass              12 of 12 pass
``stalls``, seeds 1, 3 and 4, with bursts   fails at every seed        passes at every seed
==========================================  =========================  ===================================

The mutant fails ``stalls`` on the first word with a wrong value::

    stalls       FAIL    0.55 s  [13561.6 ns] BENCH FAIL packet 0 word 48: expected
    2dddd2d3d3d2ee23 last 0 error 0, got edddd2d3d3d2ee23 last 0 error 0

The same mutation of block 1 was not simulated. The bursts make about as
many reads on a transfer in block 1, so the run should see it too.

The clean ``make bench`` took 49 s with bursts, against 38 s with the old
pattern, but the machine was loaded during the second run and every run
took longer. The ``stalls`` run itself went from 1.11 s to 1.39 s, a smaller
rise than that of ``workload`` (2.92 s to 4.02 s), whose ``dec_ready``
pattern did not change. A timing on an idle machine was not made.

5.2 Survivor 104
----------------

The term clears ``confirm_found`` in a cycle after the search has stopped.
The mutant is equivalent to the design at every port, so no bench case can
kill it, for the reasons below. Cycle ``t`` is a cycle with
``search_enable`` low, ``reset`` low and ``packet_abort`` low, the only
kind of cycle after which the mutant can differ.

1. ``state`` is set to ``IDLE`` at the end of every cycle with
   ``search_enable`` low, so it can be ``CONFIRM`` in such a cycle only if
   ``search_enable`` was high in the cycle before. The mutant can therefore
   set ``confirm_found`` only at the end of the first cycle ``t`` of a low
   ``search_enable``, with ``state``, ``check_done`` and ``check_found``
   still showing a confirmation check that found frame sync. At the next
   edge ``confirm_found`` returns to 0, because ``state`` is then ``IDLE``.
2. The only reader of ``confirm_found`` is the block at lines 972 to 1003.
   If ``search_enable`` is still low in cycle ``t + 1``, that block is
   cleared and the pulse has no effect.
3. Otherwise ``search_enable`` is low for exactly cycle ``t``. The control
   unit's ``state`` is then outside ``SEARCH``, ``ACQUIRE``, ``LOCK`` and
   ``BODY`` in cycle ``t`` and inside them in cycle ``t + 1``, and the only
   such step is to ``SEARCH`` (from ``IDLE`` or ``RESTART``). The control
   unit cannot be in ``LOCK`` in cycle ``t + 2``.
4. In the mutant the block then sets ``symbol_check``, ``frame_sync``,
   ``frame_sync_found``, ``symbol_negate``, ``symbol_accumulate`` and
   ``tau0`` for cycle ``t + 2``. ``sync_timeout`` stays 0, as in the
   design, because ``state`` is ``IDLE`` in cycle ``t + 1``.
5. The control unit reads ``frame_sync`` and ``tau0`` only together with
   ``state == LOCK`` (``draining_next``, the step to ``BODY``, ``ce_start``,
   ``tau0_held`` and the latch word), so by step 3 it ignores the pulse.
   A later use of ``tau0`` comes with a later ``frame_sync``, which is
   written at the same edge as a fresh ``tau0``.
6. ``tracking`` is cleared at the end of cycle ``t``, so the offset
   estimator clears ``active`` at the end of cycle ``t + 1``. In cycle
   ``t + 2`` its ``finish_request`` (``frame_sync && active``) is low, and
   its ``awaiting`` logic takes the clearing branch, so ``symbol_check``,
   ``symbol_accumulate`` and ``symbol_negate`` are ignored.
7. ``frame_sync_found`` has no reader at the top level, and nothing inside
   the synchronizer reads the outputs of that block.

Steps 1 to 7 rest on reading ``bbrx_packet_sync``, ``bbrx_control``,
``bbrx_cfo_estimator`` and ``bbrx`` at commit ``1e7dcfe``, not on a formal
proof. Whether a low ``search_enable`` of exactly one cycle can meet a
finished confirmation check at all was not settled.

The mutant was also simulated as a patched copy in the build folder, with
the bench of this change and a probe bound into the synchronizer (not
kept) that counts the cycles of step 1 and the pulses of step 3. Every one
of the 12 runs printed ``BENCH PASS`` and no ``BENCH FAIL``. The probe's
closing line followed ``BENCH PASS``, so the make rule, which wants that
line last, reported each run as failed. The probe counted no cycle of
step 1 in any run, so the bench never brings ``confirm_found`` of the
mutant apart from the design. The mutant check itself was not rerun, so
survivors 13, 14 and 104 will stay in its report.

6. Survivors of the ECO Configuration
=====================================

The mutant check of the ECO configuration (``signoff/bbrx_eco.toml``, the
RTL and bench of release 1.1 in ``build/eco/tree``) was read in the CI run
on commit ``34452b0``: 28 of the 30 mutants over all modules and 18 of the
20 in control logic caught. Its survivors are 13 and 14 as above, 105, the
``search_enable`` mutant of section 5 (103 in release 1.0's draw, its line
moved by the change), and one that release 1.0's check catches:

======  ==================================  ==============================================================
Number  Place                               Mutation
======  ==================================  ==============================================================
90      ``rtl/bbrx_deinterleaver.sv:675``   the value after ``end else if (load_error) begin`` inverted,
                                            in the logic of ``u_deinterleaver.dec_header``
======  ==================================  ==============================================================

The change makes the error word of a packet a header word, so a late
packet's error word would set ``EVENTS.HEADER`` again after the bench has
cleared it. Under release 1.0's configuration, mutant 90 of that check
fails run ``deadline`` with ``EVENTS 00000007, expected 00000003`` (the
check's own bench binary with ``+signoff_mutant=90``). The deinterleaver's
RTL is the same in both trees. The following was run in the CI build of
``34452b0``:

- The check's bench binary of the ECO configuration, with and without
  ``+signoff_mutant=90``, on each of the 12 runs with the check's seed: the
  printed output is the same, line for line, in every run (the simulator's
  closing lines with the wall time left out). The same binary with
  ``+signoff_mutant=0`` fails ``deadline``, so the selection works.
- The change made by hand in a copy of the ECO tree's RTL (``dec_header <=
  1'b1`` in the ``load_error`` branch), built with the tree's
  ``tb/bench.mk``: run ``deadline`` fails with ``EVENTS 00000007, expected
  00000003``, as under release 1.0.

The bench of release 1.1 therefore catches the change that the mutant's
description gives, while the mutant as the check builds it for the ECO
configuration changes nothing that any run prints. Why the check's
version has no effect there was not found, and no other test was written
for it; it stays listed as a survivor. The ECO sign-off of release run r14
(commit ``7fbdd1f``) gave the same counts and the same four survivors.

7. Survivors of Release 2.0
===========================

The sign-off's mutant check on release 2.0's RTL (the bench group run on
the RTL of commit ``346cd6c``, and the whole runs q2a and q2b on layout Q2)
catches 27 of 30 mutants over all modules and 18 of 20 in control logic.
Survivors 13 and 14 (all) and 90 and 105 (control) are those of release
1.1, with the same places. Nothing new was tried on survivor 90 in release
2.0, and its cause stays open (section 6).

Survivor 21 is new. It inverts the clock at the clock pin of the write
gate of deinterleaver block 0 (``u_deinterleaver.u_block_ram0.u_write_gate``).
The gate then passes a pulse on the falling edge of the core clock in
place of the rising one, in a cycle whose write enable is high, so the
macro writes half a cycle earlier. The enable, address, data and mask
come from registers on the rising edge and are the same at both edges, so
the written word is the same. The block is read only once it is complete
and flagged, several cycles later, so no read can tell the two writes apart.
A simulation without cell delays, which the mutant check uses, has no
observable difference to catch, and no case from the generator can give
one. The change is one of timing, which the sign-off's timing checks hold
at the gate's clock pin. It stays listed as a survivor.
