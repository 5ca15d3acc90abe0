Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case, and the plan was changed as stated. A second reading of the
plan (rows R1 to R6) came later, and each of its changes went through the same
review. The last column names the test or run that covers the row, and says
plainly where that test does not exist yet.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - The fine measurement summed over a whole allocation. A 0.26 µs timing
       error with a user moved by 10 PRBs turns the channel phase by 2.94 rad
       and reads a false 936 Hz.
     - Serious
     - Per-PRB sums, paired only over PRBs held in both DMRS.
     - Model run ``doppler_moved``, loss at most 0.05 dB (run record *User
       moved between subframes*). Top-level case ``tb_user_moved`` in CI,
       with a 0.4 µs timing error and moves onto partly and wholly new PRBs,
       bit for bit with the loop engine closing the loop.
   * - O2
     - Discriminator bias from the DMRS self terms. 3 PRBs, group 0, shift 7,
       0.26 µs reads 1,463 Hz at a true 0 Hz.
     - Serious
     - Subtract the known self term per PRB before forming the ratio.
     - Model sweep over every group, shift and timing error (run record
       *Discriminator sweep*, commit c95545a): no wrong branch in 3,180,600
       readings up to ±0.5 µs, after the timing slope is taken out before
       the branch choice (rows T1 to T6). In the
       RTL, the estimator unit testbench (``make -C tb/unit/estimator``)
       matches the model's numerator and denominator bit for bit, and
       top-level case ``doppler_lock_3prb`` is the failing case itself and
       locks bit for bit in CI.
   * - O3
     - Tables switched at the input boundary while the mapper runs two
       symbols late, so symbols 12 and 13 get the next subframe's PRBs.
     - Serious
     - Every symbol carries a tag with its allocation slot.
     - Top-level case ``alloc_change`` passes bit for bit in CI. Link unit
       fault ``input_slot``, the slot in force at the input, is caught
       (``make -C tb/unit/link faults``).
   * - O4
     - Untracked neighbours assumed at 0 Hz cost 2.9 dB when they share the
       tracked user's Doppler.
     - Serious
     - Register-set offset for untracked traffic (UNTRACKED_OFFSET), and
       scenarios with same-Doppler, 0 Hz and opposite neighbours.
     - Model SNR table (run record *SNR loss after lock*, commit c95545a):
       met in all 60 rows with same-Doppler, 0 Hz and opposite neighbours,
       worst loss 0.07 dB, after the receive window of rows S1 to S6. Top-level
       case ``full_load`` in CI, with UNTRACKED_OFFSET at 1,800 Hz and
       same-Doppler, 0 Hz and opposite neighbours, bit for bit.
   * - O5
     - A phase-continuous half-subcarrier shift puts symbols about ±193° off
       the DMRS on the uncorrected path.
     - Serious
     - The half-shift ramp restarts with every body (specification, *NCO and
       derotator*).
     - Top-level case ``untracked_only`` passes in CI. Model study
       *Untracked users only*.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The FFT never realigns to symbol marks, so a radio loss after body
       sample 1,000 mixes two symbols in every later window.
     - Serious
     - NCO, FFT and estimator restart at every body sample 0. Cut-short
       symbols are flagged invalid.
     - FFT unit testbench case ``short``, with symbols cut short. Top-level
       case ``tb_stop_mid_symbol`` passes in CI, and ``full_radio_loss``
       stops the radio in a body at full load (``make -C tb/top full``).
   * - L2
     - Link hand-over at relock lands inside the free-running invalid symbol.
     - Serious
     - Flywheel timer, and at relock radio symbols are dropped until one fits
       at its fixed delay, with one specified irregular gap.
     - Link unit testbench case ``relock``, at 16 distances from the last
       flywheel event. Top-level cases ``tb_relock_accepted`` and
       ``tb_relock_dropped`` pass in CI.
   * - L3
     - A late commit deferred to the following boundary is torn by the next
       subframe's writes.
     - Serious
     - A late commit is refused whole, with status, interrupt and stale
       flags.
     - Register unit testbench (``make -C tb/unit/regs``), commit cutoff
       sweep with captures one clock before, at and after the cutoff, and
       its planted fault that accepts a commit at the cutoff is caught.
       Top-level cases ``tb_commit_cutoff`` (96 clocks either side, the
       closest that the pins allow) and ``late_commit`` pass in CI, with the
       refused subframes stale and bit for bit.
   * - L4
     - A locked user that skips one subframe reads its 1.5 ms DMRS spacing as
       0.5 ms and takes a 380 Hz error.
     - Serious
     - The real DMRS spacing is used, and a coast past the bound clears lock.
     - Model run ``doppler_coast`` met (run record *Coasting*). Loop unit
       testbench (``make -C tb/unit/loop``) coasts of 1, 2 and 4 subframes.
       The same model case ``doppler_coast`` passes bit for bit at the top
       level in ``make -C tb/top full``.
   * - L5
     - Toggle handshakes replay a stale transfer after a one-sided reset, and
       an SCK-clocked reset loses the first two bits.
     - Serious
     - Receivers load their last-seen state from the far toggle at reset
       release, and the SPI logic resets asynchronously.
     - Clocking unit testbench ``cdc_tb`` (``make -C tb/unit/clocking
       cdc``), with sender and receiver resets in mid-traffic at several
       phases and a transfer in the first clock after each, and its planted
       receiver that clears its last-seen state in reset is caught
       (``faults``). Loop unit testbench, with loop and local resets during
       a round and mailbox toggles from one loop clock before to two after
       the loop reset ends. Register unit testbench, with a local reset alone
       during a write and a read, and an external reset in mid-write followed
       by a read in the first SCK cycle. The top-level ``tb_reset_*`` cases
       pass in CI. The cleanup unit testbench has no reset in mid-traffic,
       as that unit has no handshake across clocks.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - ``CLKDIVF`` only divides, so a forwarded 122.88 MHz clock cannot make
       the 245.76 MHz edge clock.
     - Serious
     - The forwarded clock enters on the upper-left PLL input pair A4/A5,
       which doubles it.
     - ``make pins`` in CI, which checks that the forwarded clock is on the
       upper-left PLL's input pin, and ``make -C tb/unit/clocking pnr``
       outside CI, which places and routes the real clocking on the
       committed pins with ``radio_clk`` on the PLL's dedicated input and
       every clock met.
   * - B2
     - Cleanup sized to the link rate gives at most 7 taps and loses 1.44 dB.
     - Serious
     - Cleanup works only near edges, in place, in its own window.
     - Model SNR table for the opposite-offset scenario (run record *SNR
       loss after lock*, commit c95545a): every row met with the receive
       window of rows S1 to S6, worst 0.07 dB. The RTL's cleanup is checked bit for bit
       by its unit testbench (``make -C tb/unit/cleanup test``) and by
       top-level case ``full_load`` with opposite-offset neighbours.
   * - B3
     - Relock can put two symbols on the link at once.
     - Serious
     - As L2.
     - As L2.
   * - B4
     - The block RAM tally summed to 155, not 157, and the cleanup had no
       coefficient memory.
     - Minor
     - Cleanup 3 × 4 added, 167 of 208.
     - Synthesis of the whole design (``make synth``, commit 633c440)
       gives 173 DP16KD of 208, the figure of *Fifth full place and route*
       and *Utilisation by unit*. A budget, so no testbench.
   * - B5
     - The FIFO crossing moves the port latency by one local clock.
     - Minor
     - Latency fixed in local clocks from E(s), ±1 clock at the ports.
     - Top-level case ``tb_latency_drift`` checks both measures, range 1.80
       clocks at the pins.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The cleanup had no time in the latency budget. Spread over a symbol it
       would end at E(s) + 24,068, past the 17,536 limit.
     - Serious
     - A fixed cleanup window, E(s) + 8,960 to 10,879, ahead of the link
       start at 10,944 (specification, *Latency and link schedule*).
     - Cleanup unit testbench (``make -C tb/unit/cleanup test``), last write
       at window clock 1,695 of 1,918.
   * - R2
     - CS_N high cleared the held SPI word and its toggle before the local
       domain had taken them, so a write could arrive cleared or twice.
     - Serious
     - CS_N high clears only the bit counter and shift state.
     - Register unit testbench (``make -C tb/unit/regs``), 88 back-to-back
       writes with the shortest CS_N timing, ending in every eighth of the
       local clock period, each arriving exactly once. Its planted fault in
       which CS_N clears the held word is caught.
   * - R3
     - A refused late commit left users tracking DMRS with a wrong
       descriptor, and the next subframe was derotated wrongly but not
       flagged.
     - Serious
     - Every user coasts through a stale subframe, and its DMRS sums are
       never used as a reference.
     - Model test ``test_stale_subframe_coasts_and_keeps_its_reference``.
       Loop unit testbench (``make -C tb/unit/loop``), a stale subframe fed
       with sums that must not be used, every entry then and after it bit
       for bit with the model. Full-length case ``doppler_coast``
       (``make -C tb/top full``) runs a stale subframe after a late commit
       with the loop engine closing the loop, bit for bit at the pins.
   * - R4
     - The symbol at which a loop update took effect depended on clock phase
       and load, so the output could not match the model.
     - Serious
     - Every update is in force at exactly s + 3, from entries tagged by
       symbol number.
     - NCO unit testbench for the entry rule. Loop unit testbench deadline
       check, and top-level case ``doppler_lock_3prb`` bit for bit with the
       loop engine closing the loop. Full-length case ``full_five_users``
       (``make -C tb/top full``) checks at the NCO schedule port that every
       update of all five users is first in force at s + 3, with the REs bit
       for bit at the pins.
   * - R5
     - The shadow bank could be overwritten between an on-time commit and
       the copy at the boundary.
     - Serious
     - The commit copies the shadow into a pending bank at once, and names
       its target subframe.
     - Register unit testbench (``make -C tb/unit/regs``), a commit with
       the whole shadow rewritten at once after it, and the boundary taking
       the committed contents.
   * - R6
     - For slowly turning base sequences the discriminator reads about 0.8
       times the offset, so +2 kHz locks 2 kHz off.
     - Serious
     - Divide by the discriminator's gain from the known reference.
     - Model sweep with ±2 kHz offsets (run record *Discriminator sweep*).
       Estimator unit testbench bit for bit with the model, and full-length
       case ``full_five_users`` locks users at +2 kHz and -2 kHz
       (``make -C tb/top full``).

Review of the changes
---------------------

The changes above, the FFT scaling and the link rounding were reviewed in the
same way, by a reader who had only the requirements and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Dividing by 1 - a², with a the magnitude of the mean self term, does
       not correct the gain for small allocations.
       4 PRBs, group 0, shift 0, +1.75 kHz reads 0.58 kHz and takes the
       branch 2 kHz off. The gain spans 0.33 to 1.61 over groups and shifts.
     - Serious
     - Per PRB, compute the discriminator's exact first-order response G_p
       to the known reference and use the sum of D_p over the sum of G_p,
       refusing a decision when the sum of G_p is small.
     - Model test ``test_branch_right_for_a_slowly_turning_four_prb_reference``
       and the sweep. The estimator unit testbench runs ``estimator_mix``,
       which holds this 4-PRB reference, bit for bit with the model.
   * - V2
     - A reset of the local domain alone left the SPI write toggle's edge
       detector cleared, so the last write was replayed, and reads during
       the reset returned stale data as valid.
     - Serious
     - The receiver's last-seen state follows the synchronized toggle in
       reset, writes during reset are dropped the same way every time, and
       reads during reset return a fixed value.
     - Register unit testbench (``make -C tb/unit/regs``), local and
       external reset alone in mid-transfer. A write reaching the local side
       during the local reset is dropped and one after it is applied once,
       swept across the release, and a read during the reset returns zero.
   * - V3
     - A radio loss in the body of s + 1 leaves most bins of s unwritten,
       and a relock can land inside a running slot.
     - Serious
     - Already handled by the link scheduler. A symbol is valid only with
       all three FFT units done by E(s) + 8,960, a flywheel keeps the
       cadence, and relock waits for a radio symbol that fits.
     - Link unit testbench cases ``loss`` and ``relock``.
   * - V4
     - A coasting engine that writes no entries leaves the next subframe
       derotated with entries 1 ms old, off by π at 1.5 kHz.
     - Serious
     - A coasting user's entries are still written on time, carried forward
       from its frequency and rate (specification, *Allocation*).
     - Model test ``test_stale_subframe_coasts_and_keeps_its_reference``.
       Loop unit testbench (``make -C tb/unit/loop``), whose stale subframe
       has all 35 entries of each round written bit for bit and before the
       deadline. Full-length case ``doppler_coast`` as in R3.
   * - V5
     - The window and link start hold for normal CP only. With extended CP
       the window would read bins that s has not written yet.
     - Serious for extended CP
     - Per-CP-mode constants, now in the specification (*Latency and link
       schedule*). In extended CP the last bin is written by E(s) + 10,368,
       the window signal comes at 10,369, the window runs from 10,370 to
       12,288 and the link starts at 12,353, each the normal figure plus
       1,409 clocks (10,243 - 8,834). The figures first given here (window
       10,368 to 12,287, link 12,352) were one clock early against that
       derivation, and the window would have opened on the clock of the
       last possible bin write. Release 1.x refuses extended CP in CONTROL.
     - Release 1.x: the register unit testbench writes CONTROL with the
       extended-CP bit set and reads it back as 0. Release 2.0: the link
       unit testbench takes L, the cleanup start and the valid window from
       the tag in cases ``extended_cadence`` to ``extended_return_after``,
       ``change`` and ``mixed`` (``make -C tb/unit/link``). The FFT unit
       testbench's extended cases check every symbol's last bin write
       against the deadline of the model's extended vectors (E(s) +
       10,369, ``make -C tb/unit/fft extended``; worst 10,328 in the release
       run of commit b278170), and its ``tight_deadline`` plant is caught in
       extended CP. The cleanup unit testbench runs the extended window
       (``make -C tb/unit/cleanup extended``). Every extended top-level
       case compares the symbols it sends with header group 0 at E(s) +
       12,353 (row X3; every ``tb_ext_`` case of that release run).
   * - V6
     - The last-bin bound of 8,960 did not allow for 100 ppm drift and shared
       a clock with the window start, and the latency budget left out the
       input side.
     - Minor
     - Last bin by E(s) + 8,959 with the pipeline bounded at 125 clocks, and
       the input side bounded by 26 clocks, leaving 149 clocks.
     - FFT unit testbench bound check (last write by E(s) + 8,920 with the
       17-clock NCO that registers the fold difference,
       ``make -C tb/unit/fft test``). Top-level latency check in every case.

Review of the later changes
---------------------------

A second set of changes (the subframe number on the frame lane, the FIFO
read rule, the two broadcast stages and the relock replacement) was reviewed
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - A radio event on the same clock as a flywheel event had no stated
       outcome, and two slots could start together.
     - Serious
     - Already handled. The flywheel stops at the relock event, so a
       flywheel event on that clock or later is never sent (*Baseband link
       scheduler*, *Relock*).
     - Link unit testbench cases ``return_before``, ``return_at`` and
       ``return_after``, with the radio returning one clock before, on and
       after a flywheel event, all sending the same symbols
       (``make -C tb/unit/link``).
   * - W2
     - A dropped relock event followed by a flywheel event and the next
       radio event could overlap, or never relock.
     - Serious
     - Already handled. The flywheel stops at the first radio event after
       frame is regained, and in wait mode its events are counted but never
       sent.
     - Link unit testbench case ``relock`` at d = 64 and 6,407.
   * - W3
     - The port latency argument added a 2 to 3 clock synchronizer, a phase
       of up to one clock and the backlog, which gives 2.82 clocks, not 2.
       Skew between the Gray pointer bits adds to it.
     - Minor
     - The crossing delay varies continuously over one clock. The Gray
       pointer skew is bounded at 1.2 ns by the routed-delay check.
     - Top-level testbench, range of 1.80 clocks with a drifting radio
       clock. ``scripts/check_timing.py`` skew groups.
   * - W4
     - The 64-clock replacement window was justified by FIFO jitter, but
       drift of 12.3 clocks per millisecond dominates after long outages.
     - Minor
     - Drift arithmetic added. A slow radio after an outage of more than
       about 5 ms is dropped once, costing one invalid symbol.
     - None beyond the link unit testbench. An outage of 5 ms with a slow
       radio is longer than any top-level case.
   * - W5
     - A single bit error in the subframe number of a marker takes the
       receiver out of frame for up to a subframe and resets the loops.
     - Minor
     - A wrong number at a marker in its place is now a framing error. The
       receiver stays in frame on its own count and symbol 0 of that
       subframe is sent with valid = 0. A wrong number at two markers in a
       row is still a marker fault.
     - Receiver unit testbench, full run (two wrong numbers in a row) and
       numbers run (single, repeated and wrong-clock-2 numbers, misplaced
       and missing markers), the model's receiver and link scheduler tests,
       and top-level ``tb_wrong_number``, ``tb_wrong_number_apart``,
       ``tb_marker_misplaced``, ``tb_wrong_number_twice`` (two wrong numbers
       in a row, relock and lock again) and ``tb_marker_wrong_type``
       (``1001`` where ``0110`` belongs) in CI.
   * - W6
     - A radio loss at local clock 553,646 of ``full_radio_loss`` cut the
       loop round of subframe 4, symbol 3 after user 3, so user 4's entries
       were never written while users 0 to 3 had new ones in force. Which
       users were updated depended on the clock at which the reset met the
       round, and a host loop reset without radio loss would show it at the
       pins.
     - Moderate
     - Every loop reset returns the loop's entries in the NCO units to zero
       from the next take-up (``schedule_clear``), so a cut round leaves
       nothing in force. The model clears the same entries and marks the
       rounds a reset may cut.
     - ``full_radio_loss`` in ``make full`` (one cut round with 28 of 35
       writes), short case ``tb_radio_loss_round`` (cut after 14 of 35), the
       loop unit testbench's cut rounds and its planted ``keep_cut_entry``.
       The NCO unit testbench drives ``sched_clear`` one clock before, on and
       after a take-up, around writes and in a reset, with four planted
       wrong expectations of the clear (``make -C tb/unit/nco test
       selftest``).

Review of the area changes
--------------------------

The area work changed two things that reach beyond one unit's
implementation: the FFT's pipeline latency and memory use (P rows), and a
proposed read of the estimators' mailbox words straight across the clock
crossing (Q rows). Each proposal was reviewed before its RTL by a reader who
had no part in it and had only the requirements and the proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The early twiddle fetch assumed every second butterfly hands its
       twiddle the word three clocks ahead, but with one-clock LUT-RAM reads
       stages 8 and 10 are only two clocks ahead. With one word per clock,
       word n would be multiplied by the twiddle of word n - 1.
     - Moderate
     - A per-pair lead (three clocks behind the LUT-RAM stages, four
       elsewhere), and a simulation assertion that each twiddle's fetched
       position equals the position of the word it multiplies.
     - FFT unit testbench, every case with back-to-back words, the position
       assertion seen to fire on a planted wrong lead (runs/ooc/fft.md).
   * - P2
     - A side pipe kept in LUT RAM is not cleared by reset. After a
       one-clock reset in mid-traffic two stale words with the push flag set
       would leave the butterfly, and power-up contents are unknown in a
       four-state run.
     - Moderate
     - The side pipe stays in flip-flops; the change was not made.
     - FFT unit testbench case ``midreset`` (two one-clock resets with every
       pipeline register holding a word).
   * - P3
     - A 16-deep LUT-RAM side pipe costs about three times the LUTs the
       proposal stated (a DPR16X4 takes three slices).
     - Moderate
     - Not made, as P2.
     - None needed.
   * - P4
     - The flip-flop saving of the LUT-RAM side pipe was counted twice in
       stages 8 and 10.
     - Minor
     - Not made, as P2.
     - None needed.
   * - Q1
     - Reading the estimators' mailbox words straight from the local domain
       during a loop round. After a local reset between the three units'
       finish toggles, a round can start with tags (k, k, k + 1), and the
       other two units rewrite their words 250 and 1,500 loop clocks into it,
       so the round reads words while they change.
     - Serious
     - Not made. The loop engine keeps its own copies of the mailbox words,
       loaded on the synchronized toggle.
     - None needed. The loop unit testbench's reset cases still run on the
       copies.

Review of the receive window
----------------------------

The receive window and the turned cleanup taps (*Inter-carrier cleanup*,
sections *Receive window* and *Turned taps*) were reviewed before their RTL
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Nothing marked prefix sample -64, so the NCO had to count from the
       previous body. A radio loss at body sample 1,000, a loss after 30 of
       64 prefix samples, or a local reset released in the prefix would fold
       stale or shifted samples into a symbol that can go out valid.
     - Serious
     - The receiver flags prefix sample -64 and the tag travels with it. The
       NCO loads its entry there and folds only when it saw all 64 prefix
       samples of the same symbol with no reset between, otherwise it passes
       the body unfolded. The model needs no change, because it never lists a
       symbol whose prefix was not taken in whole.
     - NCO unit testbench cases for an incomplete prefix, a loss in the
       prefix then relock, a missing sample, a symbol mismatch and a reset
       in the prefix, and its planted fault ``fold_without_prefix``
       (``make -C tb/unit/nco test selftest``). Receiver testbench check that
       every resume starts at prefix sample -64. Top-level
       ``tb_stop_mid_symbol``, ``tb_reset_*`` and ``full_radio_loss``, and
       ``tb_stop_in_prefix``, which stops the radio at prefix samples -64,
       -33 and -1 and relocks bit for bit after each.
   * - S2
     - The schedule mailbox was still taken up at body sample 0, so an entry
       written 300 clocks before body 0 of s + 3 would miss that symbol's
       load at prefix sample -64.
     - Moderate
     - The take-up moves to the prefix-start flag. The deadline is 17,856
       local clocks after E(s), 248 clocks inside the old margin.
     - ``make full``: its trace check reads the entries at the take-up point
       and its planted s + 2 fault is caught. The late check and the lock
       flags were later moved to the same clock as the take-up. The loop
       unit testbench places updates -1, 0 and +1 clocks from the deadline,
       and top-level cases ``tb_deadline_on_time`` and ``tb_deadline_late``
       hold the last write to the deadline and one clock after it, with the
       late flag from the model.
   * - S3
     - In NCO unit 2, path 5 skipping the fold's pipeline clocks would put
       two streams on one FFT clock.
     - Minor
     - Path 5 goes through the same stages with the fold off.
     - NCO unit testbench, unit 2 streams 2 and 3 at fixed latency with plain
       derotation; top-level ``untracked_only`` and ``full_load``.
   * - S4
     - ``sat18(p - y)`` clips when the derotated parts exceed ±65,535.
     - Minor
     - The bound is stated in the specification: radio samples of complex
       magnitude up to 32,767 keep the parts within ±65,534, so the
       saturation never acts. Beyond that the RTL saturates exactly as the
       model does.
     - NCO unit testbench, bit-exact against the model's saturation.
   * - S5
     - The difference of adjacent core-table levels could need 19 bits.
     - Minor
     - The RTL interpolates as T_(i+1) f - T_i f, so the difference is never
       an operand. The image generator stops on any word or adjacent-level
       difference beyond ±131,071 (largest today 42,773).
     - Model test ``test_width_check_stops_a_wide_level_step``.
   * - S6
     - The step 65 was explained as a window centred 32.5 samples earlier.
     - Minor
     - The explanation now says 32 samples (65 = 2 × 32 + 1).
     - None needed.

Review of the timing-slope discriminator
----------------------------------------

The removal of the timing slope before the 2 kHz branch choice
(*Doppler estimation and loop engine*) was reviewed before its RTL in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The slope sum P was 43 bits a part. At 100 PRBs on both antennas its
       198 terms reach 6.8 × 10^12, above 2^42, so P would wrap and its angle
       jump by about π.
     - Moderate
     - 44-bit parts in the finish pass, the mailbox word and the loop
       engine, with the bound stated in the specification.
     - Estimator and loop unit testbenches compare P exactly in every
       mailbox and reading. No directed case drives P to its bound.
   * - T2
     - The slope angle was taken from any nonzero P. A faded half of a 1-PRB
       user, or a notch between PRBs, gives a slope of many microseconds
       and moves the reading by up to 20 kHz.
     - Serious
     - From 2 PRBs the correction angle is limited to ±3,706 (0.6 µs) in
       the model, the RTL and the specification. A limit on 1-PRB users
       raised their worst error from 755 Hz to 4,279 Hz, so they have none.
       For one PRB the reading is dropped when 32 ``|P|~`` < 7 E, with E the
       power of the PRB's own Ẑ.
     - Model test ``test_timing_slope_and_correction_arithmetic``; loop unit
       testbench directed round with a 143° slope on 8 PRBs, and the
       directed 1-PRB round that read about -1.8 kHz, which now gives no
       reading. Model sweep *Discriminator on a single PRB with a faded half*: wrong branches
       fall from 165,101 to 14,921 of 810,000 readings, and halves 3 to 9 dB
       apart still misread, which is listed in the known issues.
   * - T3
     - A local reset could tear the 720 held bits of the new mailbox words
       while the loop engine copies them.
     - Minor
     - The held words are never reset and are written only before the
       toggle. They have their own rule in the crossing list.
     - Estimator unit testbench resets 0 to 4 loop clocks after each of the
       first five toggles and requires the held words unchanged; the check
       fails on a copy that clears them on reset. ``make cdc``.
   * - T4
     - P could pair the last PRB of one user with the first PRB of the
       next.
     - Minor
     - P pairs a PRB only with the previous PRB of the same path and
       antenna, and a path's first PRB adds no term.
     - Estimator unit testbench, adjacent users of ``estimator_mix``.
   * - T5
     - K was declared 24 bits, and K = 2^23 - 1 would wrap κ.
     - Minor
     - No phase code reaches that value: K stays within ±4,300,560 and κ within ±80,899,
       stated in the specification and asserted by the model.
     - Model tests ``test_skew_and_kappa_fit_their_widths_for_any_phase_code``
       and ``test_skew_check_fails_on_a_tight_limit``.
   * - T6
     - A stale partial Z^U after a cut DMRS symbol would corrupt the next
       1-PRB slope.
     - Minor
     - Z^U is cleared with Z every time the reference is built.
     - Estimator unit testbench cut symbol on a 1-PRB user, which is
       followed by a 100-PRB reading, not a 1-PRB one.

Review of the register copies
-----------------------------

Full-device timing was limited by registers that drove several units across
the die. The change gives each unit its own registered copy of the local
reset, each region its own copy of the second stream stage and of the
allocation tag, and each reader of an allocation lookup a registered copy of
its fields, with every copy instantiated so that synthesis cannot merge it
(doc/pins_and_clocks.rst, *Register copies*). The reset tree, the stage
copies and the lookup latency were reviewed before their RTL (rows C1 to
C3). The schedule port copies, the shadow write registers and the tag formed
beside each copy came from the first routed run of the change and were
reviewed after their RTL (rows C4 onwards).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The reset copies sampled the asynchronous assertion of the root reset
       through D. A cause 0.2 ns before an edge could be caught by one copy
       on that edge and by another a clock later, so the path groups' stream
       copies would be cleared while the link's copy still loaded a sample.
     - Moderate
     - A synchronous assertion was tried and failed the clocking testbench,
       because every cause of the local reset also stops the local clock
       within a clock. Every copy is set asynchronously by the root and
       takes the root as D, so entry needs no clock and no copy can go
       metastable, and release comes on the same edge for every copy.
     - ``make copies`` (``scripts/check_copies.py``) requires every reset
       copy to share one D net and one set net, and its test
       ``test_copies_of_different_sources_fail`` shows it failing otherwise.
       ``make -C tb/unit/clocking``.
   * - C2
     - The DMRS margin quoted for the extra lookup clock (about 75 µs) could
       not be reproduced. From the last sample of *s* to the take-up of
       *s* + 3 there are 17,280 clocks, of which the FFT output pass takes
       8,192, so at most 9,088 clocks (74.0 µs) remain before the cleanup,
       estimator, loop engine and crossings.
     - Minor
     - Restated with its derivation. The extra clock moves the estimator's
       mailbox by one local clock, far inside the budget of *Doppler
       estimation and loop engine*, section *Deadline*.
     - Estimator unit testbench (latest mailbox 341 clocks after the last
       bin), loop unit testbench budget check, ``make full``.
   * - C3
     - Dropping datapath resets rested on the unit testbenches only.
     - Minor
     - No reset was dropped: the local-domain registers that keep a reset
       are valid flags, state, pointers, counters, slot registers and the
       values the specification gives after a reset, and the datapath
       registers had none.
     - Top-level reset cases ``tb_reset_*`` in CI, each reset alone in
       mid-traffic with an access in the first cycle after it, and the
       four-state run of the release.
   * - C4
     - The allocation tag was to be formed beside each second-stage copy
       from the register block's table state. With the state taken straight
       from the register block, the route would end in the tag logic and
       the reader's lookup, so the path would grow instead of shrink.
     - Moderate
     - As built, each region registers its own copy of the 8-bit table
       state (``tag_copy``, ``link_tag_copy``), so the route ends at a
       register and the tag logic and lookup stay inside the region. The
       copy is taken on the clock on which the register block forms the
       tag, so the value and clock are unchanged.
     - ``make copies`` requires every tag-state copy. Top-level
       ``alloc_change`` and ``tb_commit_cutoff`` bit for bit in CI, and the
       register block's unit testbench for the commit one clock before, at
       and after the cutoff.
   * - C5
     - The path group's register delays the loop's schedule clear as well as
       the entries. If the schedule port still counted the clear and the
       entries as arriving one clock after it issues them, a clear two clocks
       before a take-up would zero the lock flags of a symbol still
       derotated with its old entry.
     - Moderate
     - The schedule port works with ``PORT_DELAY`` = 2 for entries, lock
       bits and the late check, the clear passes the same register as the
       entries, and the last on-time ``loop_sched_we`` is on clock *c* - 3.
       The model refuses a loop reset within 64 clocks of a take-up, so no
       case depends on the clock of the clear inside that window.
     - Loop unit testbench with both register stages modelled: updates
       placed -1, 0 and +1 clocks from the deadline, cut rounds and the
       planted ``keep_cut_entry``. Top-level ``tb_deadline_on_time`` and
       ``tb_deadline_late`` with the trace taken at the path group's
       register, and ``tb_radio_loss_round``.
   * - C6
     - Registering the shadow table's write enable and data lands a host
       write one clock later. Were the target slot picked before the
       register, a write at a subframe boundary could land in the slot
       that had just come into force.
     - Minor
     - Not a fault of this design: host writes go only to the shadow, never
       to a slot in force, and a commit copies the shadow into a slot at
       least 240 clocks after the last write.
     - Register block unit testbench, top-level ``alloc_change`` and
       ``tb_commit_cutoff``.
   * - C7
     - A copy built as a TRELLIS_FF with default parameters would ignore a
       clock enable or take another reset value than the register it
       stands for.
     - Minor
     - ``copy_register`` sets every parameter (CEMUX, SRMODE, REGSET, GSR)
       and has no clock enable, so it is only used for registers that load
       on every clock. Its reset sets INIT, which is also its power-up
       value.
     - Unit testbenches of every unit with copies, and the top-level short
       cases, bit for bit. ``make copies`` checks that each copy exists and
       reaches only its own units.

Review of extended cyclic prefix
--------------------------------

The extended-cyclic-prefix change of release 2.0 (the extended frame, CP
removal, fold, FFT, latency and link constants per mode, and the prefix mode
change with its registers and resets) was reviewed before its RTL by a
reader who had no part in it and had only the requirements and the change.
The reader recomputed the frame, latency, deadline, estimator, link frame,
change, relock and deframer figures and found them right, so only the
faults are listed. Times are in local clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - Normal subframe 4, extended subframe 5, E(13) of subframe 4 at
       clock 0. The header of symbol 13 starts at 10,944 and that of
       extended symbol 0 at 10,240 + 12,353 = 22,593, with none between.
       A radio loss first seen at t_f = 10,945 gets its first header
       11,648 clocks (94.8 µs) later, and one at t_f = 10,944 gets it
       11,649 clocks later, against the stated bound of one symbol period,
       10,240 + 5 = 10,245 clocks. Every t_f from 10,944 to 12,347 breaks
       the bound, 1,404 clocks (11.4 µs) at every normal-to-extended
       change, which is ordinary operation.
     - Serious
     - Release 2.0 kept the design and stated the window as an exception.
       Release 2.1 removes it. The FFT flushes 1,536 zero words after
       every whole extended-CP symbol, so the last bin of an extended
       symbol is written by E(s) + 8,832, and both modes share one
       schedule with the header at E(s) + 10,944 (*FFT* and *Symbols
       around a change*). The header-to-header gap at a change is then
       the period of the new symbol 0, 10,240 or 8,832 clocks. The change
       had a review of its own, rows F1 to F6.
     - Link unit testbench case ``change_loss``, losses first seen at
       E(13) + 10,944, 11,646 and 12,347 before extended CP and at the
       same distances from the header of extended symbol 11 before normal
       CP, each next header checked against one period of the mode in
       force. It failed on exactly those three losses before the flush
       (11,649, 10,947 and 10,246 clocks) and passes after it. Top-level
       cases ``tb_ext_loss_to_extended_first``, ``_middle`` and ``_last``,
       ``tb_ext_loss_to_normal_first``, ``_middle`` and ``_last`` and
       ``tb_ext_loss_in_change`` time the first header after t_f at the
       pins from a probe of the link's ``radio_ok``. Before the flush the
       three before extended CP measured 11,649, 10,946 and 10,246 clocks
       (94.80, 89.08 and 83.38 µs) against 10,245; the figures after it
       are in the top-level testbench's notes.
   * - X2
     - A normal flywheel and an extended relock have d_A = 4,999, but the
       refused window stayed at 6,406 to 6,409. A model that refuses only
       those accepts a case with d = 4,998, while the RTL accepts it (first
       relocked slot at about V_last + 17,352) or drops it (next radio event
       at about V_last + 15,238, slot at V_last + 27,591) with the FIFO
       phase, so the top-level comparison fails at random. The text also
       said that the modes differ only after a write during the loss. With
       EXTENDED_CP written before the cutoff of subframe 4 and the radio
       lost after E(8) of subframe 4, the flywheel runs normal CP and the
       relock is extended, with no write.
     - Moderate
     - The refused window is d_A - 2 to d_A + 1 for every pair of modes,
       6,406 to 6,409 in one mode, 4,997 to 5,000 for a normal flywheel
       and an extended relock, and 7,815 to 7,818 for the reverse
       (*Baseband link scheduler*, section *Relock*, and the model's
       refusals in *Bit-exact model*). The modes differ whenever the
       flywheel's mode differs from the mode fixed for the relock
       subframe, including a loss after the cutoff that fixed a change.
     - Link unit testbench case ``mixed``, a normal flywheel and an
       extended relock at d = 4,996, 4,998, 4,999 and 5,001, the mirror at
       7,814, 7,816, 7,817 and 7,819, and replacements at d = 20 and 63
       each way. The unit runs the clock-exact rule, so d_A is accepted and
       d_A - 1 dropped, as in the model without its refusals. The model
       refuses the mixed windows with its extended-CP link. Top-level case
       ``tb_ext_loss_before_change``, the radio lost in symbol 9 of the
       subframe before a fixed change with no write during the loss.
   * - X3
     - The extended-CP release must be closed with the same proof as the first,
       but no model run, unit testbench case or top-level case ran
       extended CP or a change of mode. The 0.5 dB SNR bar and the
       ten-subframe lock bar in extended CP, the bit-exact comparison at
       the pins, the 448- and 464-sample delay-spread figures and every new
       branch of the RTL (12-symbol count, 448-sample drop, invalid
       marking at a change, L from the tag, trigger symbols 1 and 7, T_c,
       six-entry rounds, ``mb_next_extended``, mixed-mode d_A) had no case,
       which also works against the 90 % line coverage bar.
     - Serious
     - No change to the design. The specification names where each proof
       comes from (*Prefix mode change*, last table), and so do *Radio link
       receiver* and *Doppler performance*. The model runs extended CP and
       changes of mode, and the RTL of every unit that the mode touches
       follows it.
     - Model runs in extended CP: ``snr_loss`` (60 of 60 rows, worst
       0.09 dB), ``lock_time`` and the lock sweep over every width, the
       discriminator sweep, and ``delay_spread`` up to a last arrival of
       464 samples (run records ending in ``_extended``). Unit testbenches
       of every unit bit-exact in both modes with planted errors caught in
       extended CP. 15 short and 2 full-length extended top-level cases,
       with a change each way, the write one clock before, on and after the
       cutoff, a write in the first clock after each reset, and rows X1 and
       X2, all passing in ``make ci`` and ``make full``. Line coverage over
       the 45 short cases 95.8 %. The release run of commit b278170
       (release 2.0, run record *Release run of commit b278170*) passes
       every step with 17 short and 2 full-length extended cases, line
       coverage 95.9 % over 47 short cases, and every clock met on all four
       seeds.
   * - X4
     - *Radio link receiver* gave consecutive extended events as within
       3 clocks of 10,240, a shortest spacing of 10,237, while the latency,
       link frame and estimator budgets take 10,238 (20,608, 3,830 and
       9,846). 10,240 × (1 ± 10⁻⁴) ± 1 = 10,237.98 to 10,242.02, so
       10,238 to 10,242 in whole clocks. No budget fails by the clock.
     - Minor
     - The specification's *FFT* section states once that the spacing lies
       within 10,238 to 10,242 clocks and that the budgets take 10,238 and
       10,243, the latter the bound rounded up as 8,834 is for normal CP.
       The receiver now says within 2 clocks. No budget constant changed.
     - The receiver unit testbench checks E(s + 1) - E(s) against the
       period of *s* + 1 within ±2 clocks at ±100 ppm. Its extended and
       change runs measure 10,239 to 10,241 clocks between extended events
       (*Radio link receiver*, section *Verification*), and the normal-CP
       runs -1 to 1 clocks about the period.
   * - X5
     - The link frame table gave the idle clocks between slots as at
       least 2,358 and 3,830, but a change from extended to normal CP
       gives 8,832 + 10,944 - 12,353 = 7,423 clocks from header to header
       and 19,776 - 18,760 - 1 = 1,015 idle clocks. A baseband sized from
       the table sees a shorter gap at every such change.
     - Minor
     - The table's shortest period and idle figures are limited to symbols
       within one mode, and *Baseband link frame* gives the gaps at a
       change, 7,423 and 1,015 clocks from extended to normal and 11,649
       and 5,241 from normal to extended. These are nominal, and with
       2 clocks of jitter a baseband must accept 7,421 and 1,013.
     - The top-level testbench checks the header-to-header gap at every
       change, 11,649 and 7,423 clocks within ±3 (``tb_ext_mode_change`` and
       the ``tb_ext_cutoff`` cases), and they pass on the RTL.
   * - X6
     - *Sample FIFO* gives an 86-bit word in its table and called it 85-bit
       below. Three DP16KD hold 108 bits, so the conclusion stood.
     - Minor
     - 86-bit.
     - None beyond the receiver's lint and unit runs.
   * - X7
     - *Interface* gave STATUS after a local reset in an extended-CP cell as
       0x00400400. RADIO_PLL_LOCK shows the synchronized level of the radio
       PLL from the first clock after the reset, and that PLL stays locked
       through a local PLL loss, so STATUS reads
       0x00400400 + 0x4 = 0x00400404. *Doppler estimation and loop engine*
       still said that the local reset clears CONTROL, which no longer
       holds for EXTENDED_CP.
     - Minor
     - STATUS after a local reset with the radio PLL locked is 0x00400404
       in an extended-CP cell and 0x00000404 in a normal one. The loop
       engine's text says the local reset clears CONTROL.HOST_SCHEDULE.
     - The register unit testbench reads STATUS as 0x00400404 and
       0x00000404 after a local reset with EXTENDED_CP set and clear, and
       checks ``next_extended`` in the first clock after the reset
       (``make -C tb/unit/regs``). ``tb_ext_reset_local`` and
       ``tb_ext_reset_local_pll`` read STATUS at the pins once the register
       block's reset has fallen and expect 0x00400404.
   * - X8
     - VERSION still reset to 0x00010000, a release 1 value, in the release
       that makes CONTROL.EXTENDED_CP a working bit. A host could tell the
       images apart only by writing bit 2 and reading it back, which on a
       2.0 image schedules a change of mode.
     - Minor
     - VERSION resets to 0x00020000 in release 2.0, the first in which
       EXTENDED_CP works (*Interface*, *Register map*). Release 1.1 reads
       0x00010001 and release 1.0 0x00010000.
     - The register block resets VERSION to 0x00020000, and the register
       unit testbench's VERSION read checks that value
       (``make -C tb/unit/regs`` passes on commit fd7554c).
   * - X9
     - The latency section gave the first write of *s* + 1 in extended CP
       as about 12,288 clocks after E(s) (10,240 + 2,048), and *Symbols
       around a change* gave extended symbol 0 as first writing its bank
       at E(s) + 12,288. The four DC bins of *s* + 1 leave with its own
       last samples, at E(s + 1) plus the pipeline, about
       10,240 + 116 = 10,356. A bank-use assertion written from the text
       would fire about 1,930 clocks early. Nothing overlaps, since both
       times come after the reads they must follow.
     - Minor
     - Both places give the first write as the DC bins at E(s + 1) plus
       the pipeline, at most 125 clocks (*FFT*), and the bulk from
       E(s + 1) + 2,048 in extended CP (E(s + 1) + 576 in normal CP). The
       same holds for *s* + 2, whose DC bins reach the bank of *s* no
       earlier than E(s) + 17,532 or 20,476, at least 194 and 1,729 clocks
       after the link's last read of *s*.
     - The top-level testbench checks bank use in every case. Port B holds
       the bank of *s* from the start of its window to the link's last read
       at E(s) + 17,338 or 18,747, and a port A write to it in between
       fails, as does a link read or write-back outside that span. The
       first write of *s* + 2 must come at least 194 and 1,729 clocks after
       that read, and 1,670 and 325 at a change to extended and to normal
       CP, and the next window on the unit at least 389 and 1,861 clocks
       after it. Over the 45 short cases, ``full_five_users`` and
       ``full_ext_five_users`` every window opened at exactly E(s) + 8,961
       or 10,370 and the last read came at E(s) + 17,338 or 18,747. The
       smallest margins to *s* + 2 were 280 and 1,814 clocks, 1,754 from
       normal to extended and 409 from extended to normal
       (``tb_ext_mode_change``), and at 0 ppm the first write of *s* + 2
       came 84 clocks after E(s + 2). ``--plant bank`` (the span held
       2,000 clocks longer) and ``--plant bank_margin`` are caught in
       ``make -C tb/top plants`` (runs/tb/04-bank-use.md). A change of
       mode runs at 0 ppm only.

Review of the FFT flush
-----------------------

The flush of release 2.1 (the FFT's flush words after extended-CP symbols,
one schedule for both modes, and the void of a symbol caught by a radio
loss) was reviewed before its RTL by a reader who had no part in it and had
only the requirements and the changed specification. The reader recomputed
the flush bound (8,832), the gap between the flush and the next body (at
least 509 clocks), the latency margin in extended CP (3,092 clocks), the
bank, port B and moment store margins, the header gaps and idle clocks at
a change, the loss bounds at the first, middle and last clock of the former
window of row X1, d_A and the relock gaps, the deadline margin and the
refused ranges, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Between two extended symbols the first word of *s* + 1 reaches
       stages 1 and 2 while they still hold 2,560 and 512 words of *s*.
       A stage that took the controls of an output word (such as the
       twiddle after stage 2, exponent 3 n3 for n3 = 384 to 511) from its
       restarted input count would turn 128 samples of each stream by the
       wrong factor, with ``bin_done_ok`` still 1.
     - Serious
     - *FFT* states that every stage counts its own input positions from
       the first flag and passes stored words on unchanged in the first
       half of a block, and that twiddle, stream, bin, bank and tag are
       counted from the first flag that leaves with output position 0,
       never from a restarted input count. The RTL already worked that
       way and needed no change there.
     - FFT unit testbench cases ``flush_fast``, ``flush_slow`` and
       ``flush_cut`` (the next body 638, 640 and 642 words into the
       flush), every bin bit for bit against the model. The planted fault
       ``twiddle_restart`` (the stage-2 twiddle counted from the restarted
       input count) fails ``flush_fast`` with 21,600 bin errors and passes
       every normal-CP case (``make -C tb/unit/fft plants``, in CI).
   * - F2
     - An extended DMRS arrives whole and the radio is lost 500 clocks
       after its E(s), inside its flush. After the relock the first body
       completes its push about 8,700 clocks after ``radio_ok`` rises, its
       ``bin_done_ok`` is 1, every estimator sends a measurement, and the
       loop engine, out of reset by then, runs a round on a DMRS from
       before the loss, which the model does not. The same holds for a
       loss in the gap after a normal DMRS.
     - Moderate
     - A fall of ``radio_ok`` voids the symbol whose push has not ended
       (*FFT*). Each FFT unit takes ``radio_ok`` from a register copy of
       its own, on the clock on which the link sees the loss, and the
       model voids the same symbol.
     - FFT unit case ``void`` (falls 700 and 1,800 clocks after an
       extended symbol and 400 after a normal one void it; a symbol whose
       push ended before the fall keeps ``bin_done_ok``), with the planted
       fault ``no_void`` caught. Top-level cases ``tb_loss_after_dmrs`` and
       ``tb_ext_loss_after_dmrs``, the radio stopped 300 clocks after E(3)
       of a normal subframe and 500 clocks after E(2) of an extended one,
       with the link output and the DMRS trace compared with the model
       through the third DMRS after the relock, 7 of 7 rounds each. Both
       also pass on an FFT with the void held off, because the loss has
       already cleared the loop's phase record, so only the FFT unit case
       tells the void apart.
   * - F3
     - The proof table still named the old extended schedule, nothing
       tested the flush, the estimator testbench drove extended bins with
       the CP gap between the DC bins and the bulk, and the loop result
       was measured with mailboxes at E(s) + 10,753.
     - Moderate
     - Proof table with the FFT rows and the loss rows, the estimator
       testbench in the FFT's flushed order, the loop testbench's extended
       mailboxes at E(s) + 9,344.
     - The FFT cases of F1 and F2 with six planted faults, the estimator
       and loop unit testbenches in both modes, and the top-level cases of
       row X1, all in ``make ci``.
   * - F4
     - VERSION still read 0x00020000, while the extended header moves
       1,409 clocks earlier at the pins. A host could not tell release 2.1
       from 2.0.
     - Minor
     - VERSION resets to 0x00020001 (*Interface*, *Register map*).
     - Register unit testbench, VERSION read (``make -C tb/unit/regs``).
   * - F5
     - At a change to extended CP with the radio lost before extended
       E(0), the flywheel runs normal CP with V_1 = E(13) + 8,832, so t_f
       can come up to about 1,410 clocks after V_1 plus the detection
       time, not the stated detection time plus 5 clocks.
     - Minor
     - *Radio loss and flywheel* gives the bound at a change. V_1 is still
       sent, and the header of symbol 13 at E(13) + 10,944 is the first
       after t_f.
     - Top-level case ``tb_ext_loss_before_extended_zero``: t_f at
       E(13) + 10,136, 104 clocks before extended E(0), and the first
       header after it, normal symbol 13 with valid = 0, 808 clocks later
       against one normal period.
   * - F6
     - The link scheduler's table gave the cleanup window as 8,960 to
       10,879, where the specification and the cleanup open it at 8,961.
     - Minor
     - 8,961 in the link table. 8,960 is the clock of ``cln_start``.
     - None needed.



Review of the radio stop, MISO and crossing bounds
--------------------------------------------------

Three changes were reviewed together by a reader who had no part in them
and had only the requirements and a description of the change: the
deframer's ``in_frame`` cleared asynchronously by ``radio_rst``, so that
STATUS.IN_FRAME falls while the radio clock is stopped; the MISO flop bound
to the slice beside its pad; and ``scripts/check_paths.py``, which bounds
every crossing path of the routed design, held words through logic
included, and the MISO chain from the routed SDF. The reader found that
the asynchronous clear keeps the crossing a single net into its
synchronizer, that the toggles stay free of replays, that two local clocks
less setup holds for the SPI words, and that the bound slice routes to the
pad in 0.71 to 0.80 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - An audit that clears every radio-domain register by itself would
       clear the FIFO's Gray write pointer too. With the read side at 6
       and the pointer falling from 6 (Gray 00101) to 0, a local clock
       between the two falling bits samples 7 or 1, and even the settled
       value gives a fill of 26, so stale entries would be read.
     - Moderate
     - The write pointer and the FIFO write port are not cleared without a
       clock. They hold while the radio is stopped, the read side ignores
       them while ``fifo_hold`` is 1, and the hold ends only after 1,024
       clean local clocks, when the write side's synchronous reset has
       cleared them (*Radio link receiver*, *Resets*).
     - Receiver unit testbench, stopped run and edge-clock stop with
       relock; top-level ``radio_loss``, ``tb_stop_mid_symbol`` and
       ``tb_stop_late_in_body``, bit-exact after the relock.
   * - K2
     - If the radio PLL kept LOCK high with its input clock gone,
       ``radio_rst`` would only assert through LOCK, IN_FRAME would stay 1
       and symbols would not be flagged within one symbol.
     - Moderate
     - None needed. The loss monitor counts the divided radio clock's
       toggle and asserts the radio reset request after 16 local clocks
       without one, whatever LOCK does (*Radio link receiver*).
     - Receiver unit testbench, the edge clock stopped with the PLL still
       locked, where every run now checks that the local ``in_frame`` is 0
       from the third local clock of each radio reset.
   * - K3
     - RADIO_OK and IN_FRAME cross through separate synchronizers and can
       fall up to three local clocks apart, so a STATUS read at a loss can
       show IN_FRAME 1 with RADIO_OK 0.
     - Minor
     - *Interface*, *STATUS*, gives the order as free within three local
       clocks and says which bit falls first for each kind of loss.
     - The receiver bound of row K2. A top-level sweep of the stop phase
       against the local clock was not run.
   * - K4
     - The routed MISO chain leaves out the input buffer, the DCCA and the
       primary clock network, which nextpnr gives no delay, so a chain of
       4.09 ns passes 4.4 ns while the real delay is larger.
     - Moderate
     - *SPI budget* carries 2.0 ns for the input buffer and clock network
       as an assumed row, and the routed items are bounded by their own
       allotments (3.6, 0.4 and 1.0 ns) on every release seed.
     - ``check_paths.py`` self-tests with a MISO route over its allotment
       and a MISO flop on the local clock; the release seeds.
   * - K5
     - Two held-word crossings had no rule: the SPI read word into the
       shift register at the falling edge after bit 24, and the loop's
       schedule transfer words taken up two local clocks after their
       toggle. A check that fails on an unmatched path would fail every
       run, and a live register on the read path would have no bound.
     - Moderate
     - The read word is held in ``read_hold``, loaded after ``read_seen``,
       and both crossings have rules with their bounds derived in *Clock
       crossings* (272 ns and 15.97 ns).
     - ``check_paths.py`` on the whole design, where every rule matches
       paths and each is within its bound; the self-test of a rule that
       matches nothing.
   * - K6
     - The SDF gives an asynchronous clear a setup check against the
       flop's clock, so the radio reset request into the radio reset
       synchronizer looks like a crossing with no rule, and a path from a
       port into a flop's reset has no class.
     - Moderate
     - Reset synchronizer chains are found by the LUT that drives their
       set and bounded under the reset-assertion rule (16.27 ns). Ports
       start paths only where a rule names them, and any other path into
       a reset pin fails as unmatched.
     - ``check_paths.py`` self-test of a reset pin reached from a port
       through a driver that no rule names.
   * - K7
     - The defect record gave IN_FRAME 1 after power-up in about half of
       the power-up states, which is a simulation effect. The device loads
       every flop's initial value at configuration.
     - Minor
     - ``in_frame`` has a power-up value of 0 and the asynchronous clear,
       and the record is read as a simulation result.
     - Receiver unit testbench ``powerup`` run in Icarus with no radio
       clock, which failed on the old deframer with ``in_frame`` unknown.
