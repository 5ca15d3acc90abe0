# catawba-dfc

Uplink Doppler compensator for a trackside LTE small cell on high-speed
rail. The design sits between the radio unit and the baseband of a
two-antenna LTE 20 MHz cell on an ECP5 LFE5U-85F-8 (CABGA381). Five tracked
users each get a Doppler-corrected path (NCO phase ramp before a 2048-point
FFT, inter-carrier cleanup after it), a sixth path is uncorrected, a mapper
forwards one resource grid to the baseband, and a loop engine tracks each
user's offset and rate from its DMRS symbols. A bit-exact Python model is the
reference for every RTL result and every error figure.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the design, link frames, arithmetic, latency, allocation |
| doc/spec/ | receiver, link scheduler, resets, Doppler method, performance, cleanup |
| doc/interface.rst | ports, SPI frame, registers, outcomes of colliding requests |
| doc/pins_and_clocks.rst | pin and bank plan, PLLs, clocks, resets, crossings, I/O budgets |
| doc/model.rst | the model, case files and vector formats |
| doc/design_review.rst | review findings, fixes and the test that covers each |
| doc/floorplan.rst | regions, placement picture and utilisation |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the design, top level `dfc_top` |
| rtl/gen/ | ROM images written by `model/gen_tables.py` and `dfcmodel.fixed.cleanup` |
| model/ | the bit-exact model (`dfcmodel`) and its tests |
| tb/ | unit testbenches, the top-level testbench, primitive models |
| constraints/ | pin constraints |
| flow/ | synthesis script, floorplan, timing and crossing rules |
| scripts/ | checks (pins, timing, crossings, planted faults), case runner |
| tests/cases/ | scenarios, planted-fault table |
| runs/ | records of the runs that decided something |

## Test command

    bash .ci/run

installs what the checks use and runs `make ci`, which runs the model tests,
the table and pin checks (with the self-tests of the routed-path check), every
unit testbench and the planted-fault check, side by side, and prints one line
per check and a closing count. Full-size runs are outside CI: `make full`
runs the full-length cases at the pins, `make pnr-seeds` places and routes the
whole design on four seeds and checks each report with
`scripts/check_timing.py` and each routed SDF with `scripts/check_paths.py`,
`make cdc` checks every clock crossing of the synthesized netlist, and
`make release` runs every sign-off step from synthesis to the bitstream.

## Status

This section says what is met and what is open, each figure with the commit
and run that made it. Release 2.1 is commit 2079304. It adds the FFT's flush
after extended-CP symbols, so that both prefix modes share one schedule and a
radio loss at a change of mode is flagged within one symbol, and it clears
STATUS.IN_FRAME while the radio clock is stopped, places the MISO flop beside
its pad and bounds every clock-crossing path of the routed design. Its release
run is `make release PNR_TIMEOUT=5400` on a clean checkout of that commit with
an empty build folder (runs/release/18-release.md), and the figures below come
from that run unless another source is named. The two release runs before it
failed on steps that the next commit fixed: six placed loss cases and the
four-state build on commit 433e5b1 (runs/release/16-release-test-miss.md), and
the coverage script on commit c448cd7 (runs/release/17-release-coverage-miss.md). Release 2.0 is commit b278170
(runs/release/15-release.md), release 1.1 commit 1642a71
(runs/release/10-release.md) and release 1.0 commit 9bbfecd
(runs/release/09-release.md), which misses local_clk.

### Release 2.1

| Item | State | Source |
|---|---|---|
| CI (`make ci`) | 19 of 19 checks pass in 1,348 s beside the other steps: model tests, tables, pins with 119 script tests (59 on `check_paths.py`), docs, every unit testbench with its planted errors, planted faults, 71 short top-level cases, self-tests, lint, synthesis and pack | release run |
| Top-level testbench | 71 short cases bit-exact at the pins, among them `tb_stop_in_frame_reset` and `tb_ext_stop_in_frame_reset` (radio stopped for good in frame, STATUS with IN_FRAME 0 at 5 and 50 µs and 0x00000400 after `reset_n` with the radio still stopped), which failed on the earlier deframer with 0x00002102 and 0x00000402 | release run; tb/top/README.md |
| Full-length runs at the pins | every normal and extended full-length case passes every check, and every planted fault of the checks is caught | `make full`, release run |
| Loss to header at a change | 10,241, 9,538 and 8,838 clocks from t_f to the first header at the first, middle and last clock of the former window before extended CP (bound 10,245), 7,422, 6,721 and 6,021 before normal CP (bound 8,837) | placed loss cases, tb/top/README.md, *Radio loss to header* |
| Timing, full device | met on all four seeds: local_clk 135.56 (committed seed 1), 127.84, 124.64 and 133.07 MHz against 122.94 MHz, every other clock met; before the changes of this release the committed seed missed at 116.74 MHz on the flush netlist (runs/pnr/17-floorplan-seeds.md) | runs/release/18-release.md |
| Clock-crossing paths | every cross-domain path of the routed SDF within its rule on every routed seed (1,848 paths), held words through logic included; worst against its bound the SPI write word and address, 3.88 to 4.95 of 15.97 ns; hold bound worst 0.513 ns, crossing nets at most 4.95 of 8.13 ns, reset assertions at most 10.74 of 16.27 ns, Gray skew at most 0.85 of 1.2 ns | `scripts/check_paths.py` and `scripts/check_timing.py`, release run |
| MISO clock to pad | 4.08 ns on seeds 1 to 3 and 4.51 ns on seed 4 against 5.0 ns, flop bound beside T3 and 0.71 ns from its pad; SPI budget margin 3.49 ns at 50 % duty and 1.49 ns with a 45 % low phase, with assumed buffer and clock-network figures | doc/pins_and_clocks.rst, *SPI budget*; release run |
| Clock crossings of the netlist | all 2,063 crossing bits match a rule | `make cdc`, release run |
| Register copies | 88 copies, each a cell of its own reaching only its units | `make copies`, release run |
| Line coverage | 96.0 % of 4,176 RTL lines over all 71 short cases, threshold 90 % | `scripts/coverage.py`, release run |
| Synthesized netlist | `smoke` and `tb_ext_smoke` bit-exact on the netlist; the cell check compares 199,998 cycles, and the MULT18X18D and DP16KD models 200,000 each, with no difference | release run |
| Four-state run (Icarus) | `smoke` (1,880 s) and `tb_ext_smoke` (1,807 s) pass with no unknown level inside the check window, the planted unknown RE caught | release run |
| Bitstream | seed 1 packs, 1,800,430 bytes (not committed); not loaded on a device | release run |
| Growth against release 1.1 | no unit or resource over a tenth; largest the cleanup's flip-flops (+9.7 %) and NCO 2's flip-flops (+7.5 %) | growth step, release run |
| Utilisation | 58,900 LUT4 (requirements 44,900 LUTs), 49,467 flip-flops, 179 DP16KD (149), 126 MULT18X18D (105); packed into 67,803 of 83,640 logic cells | runs/synth/units-release-2.1.yaml, doc/floorplan.rst |
| Pins and constraints | the constraints of release 1.1 (`git diff 1642a71 -- constraints/` empty) | release run |

Missed targets, each with its best figure and cause (details in the known
issues):

- Area: 58,900 LUT4 against the requirements' 44,900 LUTs, 179 block RAMs
  against 149 and 126 multipliers against 105 (known issue 2).
- CI time: 1,348 s in the release run beside the other steps, 2,036 s on
  the landing CI before it, against an aim of twenty minutes (known issue
  24).

### Since release 2.1

The design's simulation checks hold on every clock after reset from a random
power-up state (commit f296132). Every short case passes at seeds 1 to 3 with
every register that has no initial value started at random, and `smoke` and
`tb_ext_smoke` at seeds 4 to 8 as well (223 runs). On the RTL of release 2.1
every such run stopped on a check at the first local clock
(runs/tb/09-random-init.md). The changes are in simulation-only code, and the
synthesized netlist is byte-identical to that of release 2.1, so its layout,
timing sign-off and bitstream stand.

| Item | State | Source |
|---|---|---|
| Random power-up state | 223 of 223 runs pass; CI runs `make -C tb/top random-init` (`smoke` and `tb_ext_smoke`, seeds 1 to 4) and `make -C tb/unit/nco random-init` (seeds 1 to 4) | runs/tb/09-random-init.md, tb/top/README.md, *Random initial values* |
| CI (`make ci`) | 20 of 20 checks pass in 801 s, with the new `top-random-init` step | runs/tb/09-random-init.md |
| Four-state run (Icarus) | `smoke` (1,559 s) and `tb_ext_smoke` (1,514 s) pass with no design-check message | runs/tb/09-random-init.md |
| Netlist | sha256 `57ca1962…`, the same as release 2.1; the P&R stamps of the release run's four seeds are up to date | `make synth`, `make pnr-current`, runs/tb/09-random-init.md |

### Earlier releases

Release 2.0 met local_clk on all four seeds (124.94 MHz on the committed
seed), with 47 short cases in CI, 95.9 % line coverage and a 1,785,757-byte
bitstream (runs/release/15-release.md). It missed the loss bound at a change
from normal to extended CP (94.8 µs against one extended symbol, review row
X1), which release 2.1 meets. The model's figures (SNR after lock, lock time,
discriminator branch, delay spread) were made on the release 1.0 and 2.0
models and were not run again on release 2.1. Its changes move when
extended-CP symbols leave and keep every unit bit-exact clock for clock
otherwise, so they do not touch the arithmetic that these studies measure:

| Item | State | Source |
|---|---|---|
| SNR after lock, every scenario of the SNR table | met in all 60 rows in normal CP (worst loss 0.07 dB, 3-PRB user between opposite-offset runs) and in extended CP (worst 0.09 dB) | runs/model/snr_loss.md, commits c95545a and 9bbfecd; runs/model/snr_loss_extended.md, commit 30648da |
| SNR with an ideal loop, single cases | met, worst 0.39 dB in normal CP and 0.45 dB in extended CP (five adjacent one-PRB users) | runs/model/cleanup_snr.md, commits c95545a and 9bbfecd; runs/model/cleanup_snr_extended.md, commit 30648da |
| Lock within ten subframes | normal CP: met in all 720 runs of 3 PRBs and more (worst 2.9 subframes) and all 1,440 runs of 1 and 2 PRBs (worst 4.4 subframes at 10 dB); extended CP: within 8.9 subframes on 1 and 2 PRBs and 2.9 on every width from 1 to 100 PRBs | runs/model/lock_time.md and lock_small.md, commits c95545a and 9bbfecd; runs/model/lock_time_extended.md, lock_small_extended.md and lock_widths_extended.md, commit 30648da |
| Discriminator branch | no wrong branch in 3,180,600 readings up to ±0.5 µs of timing error on flat PRBs, in normal CP and in the extended sweep of as many readings | runs/model/discriminator_sweep.md, commits c95545a and 9bbfecd; runs/model/discriminator_sweep_extended.md, commit 30648da |
| Delay spread | a last arrival of up to 96 samples (3.1 µs) in normal CP and 464 samples (15.1 µs) in extended CP, with an early timing error of up to 0.5 µs, meets the 0.5 dB bar where the loop holds the right branch | runs/model/delay_spread.md; runs/model/delay_spread_extended.md, commit 30648da; doc/spec/performance.rst |
| Extended CP in the model | every unit and the pipeline, the mode fixed per subframe at each cutoff from CONTROL.EXTENDED_CP, changes in both directions with traffic; normal-CP outputs of all 50 cases bit-identical | model/tests/test_extended.py, doc/model.rst, section *Prefix modes* |

## Known issues

1. Seed 4 of the release 1.1 run misses local_clk at 116.41 MHz, by
   0.45 ns on NCO 1's fold path, where the difference of the stored prefix
   sample and the body sample feeds the fold multiplier's input without a
   register and the multiplier was placed far from its logic (release 2.0
   registers that difference, runs/pnr/15-extended-closure.md). The committed
   seed and two others meet, which is the release bar
   (runs/release/10-release.md). Release 1.0 misses local_clk on every seed
   (runs/release/09-release.md). The link scheduler, NCO, FFT and cleanup
   endpoints that had 0.22 to 0.58 ns of slack in release 1.0 were left as
   they were.
2. Area is above the requirements' estimates: 58,900 LUT4 against 44,900 LUTs,
   179 block RAMs against 149 and 126 multipliers against 105 in release
   2.1 (58,808 LUT4 in release 2.0, 57,689 in release 1.1;
   runs/synth/units-release-2.1.yaml). The estimator (5,220 to 5,425 LUT4
   each against 2,800), the loop engine (6,146 against 3,500), the cleanup
   (3,163 to 3,187 against 2,500), the NCO with its receive window (up to
   1,965 against 1,000) and the FFT (6,186 to 6,252 against 5,500) are
   over.
3. A 1-PRB user whose halves differ strongly can still read a wrong
   branch. The energy gate on the slope sum takes the wrong branches of the
   faded-half sweep from 165,101 to 14,921 of 810,000 readings, and the
   worst reading after the gate is 10 kHz off, with one half missing at 10
   dB SNR (runs/model/discriminator_faded.md).
4. Delay spread beyond the window's margin: two equally strong taps 80
   samples apart make the loop pick a wrong branch in all 15 rows, and at
   120 samples 9 of 15 rows meet the bar; the full cell with a 6 dB second
   tap at 120 samples meets 14 of 15 (doc/spec/performance.rst, *Delay
   spread and timing*). Extended CP misreads the equal echo at 96 samples
   in the same way, and its full cell with a 6 dB second tap at 512
   samples, past the prefix, meets 14 of 15 (runs/model/delay_spread_extended.md).
5. A marker fault at a subframe marker (`tb_wrong_number_twice`,
   `tb_marker_wrong_type`) ends the frame one sample time after body sample
   2,047 of symbol 13, where the clock phases decide whether the link takes
   that symbol's E(s) before `radio_ok` falls. Both outcomes send the same
   invalid symbol, so the model lists it as a flywheel symbol, and its
   latency at the pins and inside is not checked.
6. The model knows the clock of a CONTROL.LOOP_RESET written over SPI only
   to within the SPI and FIFO crossings, so it still refuses such a write
   within 64 local clocks of an E(s) or a take-up, and from 8,791 to 9,407
   clocks after E(s) of a DMRS symbol, where its first mailbox may arrive. A
   reset placed on an exact clock (`loop_resets`) is modelled at every clock
   against its own anchor, and the cases around each deciding clock pass at
   the pins. The first arrival is not computed by the model, so a reset
   placed at a mailbox is accepted only where the entries of the take-up of
   s + 2 are zero, a reset placed at another anchor in that mailbox range
   (such as the take-up of s + 2) is refused, and the earliest arrival (8,871
   clocks after E(s)) is a measured figure. Any
   loop reset, placed or written, from 64 clocks before E(s) of a held round
   (`hold_transfer`) to 64 clocks after its last entry is refused, because
   the reset clears the expected updates and drops the transfer in flight on
   clocks that the model does not time.
7. Six multipliers of the loop engine are not registered inside their
   MULT18X18D; the loop clock meets its target with margin on every seed.
8. nextpnr-ecp5 does no hold analysis. Hold is bounded from the routed net
   delays with assumed clock-to-out, skew and hold figures
   (flow/timing.yaml). Its `set_false_path` has no effect, so crossings are
   checked structurally on the netlist (`make cdc`), by routed net delay
   and Gray pointer skew from the report, and path by path from the routed
   SDF (`scripts/check_paths.py`).
9. The crossing check reads a DP16KD with a 36-bit port B as pseudo-dual
   port (outputs on the read clock, inputs on the write clock); a
   true-dual-port use of such a block would need its own rule.
10. The I/O timing budgets of both LVDS links and SPI rest on assumed
    figures, marked as such in doc/pins_and_clocks.rst.
11. The four-state Icarus run covers the smoke case of each prefix mode only.
12. Router1 of nextpnr-ecp5 takes 1,567 to 4,587 s on the four seeds of the
    release netlist, and its end phase can sit for many minutes on a few
    dozen arcs (seed 3 printed no progress from 54 arcs at 2,301 s until it
    finished at 3,847 s). The same kind of stall was seen on seed 1 of two
    netlists of this work before their merge and those runs were stopped
    (runs/pnr/19-miso-placement.md and the estimator's run record). A trial
    of router2 on seed 1 still had about 12,000 overused wires after 14
    iterations and was stopped. The release run set the seed limit to 5,400
    s so that it ended in its session, and every seed finished inside it.
13. Planted fault F01 is equivalent and stays listed
    (tests/cases/planted_faults.yaml).
14. No test vector saturates the cleanup's leakage sum itself (the largest
    reaches about 128,000 of 131,071); the H and turn-back saturations are
    covered.
15. Each SNR figure comes from one seed per scenario, and the 1- and 2-PRB
    lock figures from random QPSK phase codes on a flat channel, since the
    project holds no copy of the standard's tables.
16. Until the release run of d4f4a57 the long-net map read nextpnr's
    per-endpoint delay as routing delay; it is the arrival time at the sink
    (runs/pnr/08-long-net-map.md carries the correction).
17. LATE_SCHEDULES is compared with the model in every short case, and
    three cases count two late symbols at the pins (`tb_deadline_late_twice`,
    `tb_deadline_late_change`, `tb_ext_deadline_late_change`). In the two
    change cases the late symbol before the change goes out invalid without
    the late bit and the next symbol carries it. No case makes a late symbol
    invalid through a radio loss, because the model refuses a held round
    whose symbols a loss cuts. The three late cases leave out the DMRS trace
    check, since the held entry misses its take-up on purpose.
18. `irq_n` and IRQ_STATUS are compared with the model in every short case,
    including while `local_clk` is stopped in a local reset, but the model
    knows each interrupt event only to a window (about 24 clocks around a
    cutoff or take-up, 50 around a radio loss), so a latency error of a few
    clocks on any source but SUBFRAME_START, whose clear-and-set clock is
    placed exactly, would not be caught. The interface document did not say
    on which clock each source sets its bit; the clocks it now gives were
    taken from the RTL.
19. The bank margins at a change of prefix mode were measured with the
    radio clock wandering only in the short cases, smallest 1,753 clocks
    from normal to extended CP and 1,817 from extended to normal CP (floors
    1,670 and 1,730, `tb_ext_mode_change_wander`, CI run of the merge of the
    flush). The specification gives no port B hand-over margin at a change,
    and the floors are derived in the testbench notes.
20. Five registered shortcuts rest on a property of their inputs, each
    with a simulation check and a planted case that trips it:
    the NCO holds each sample's index and tag once per sample, which needs
    samples at least four clocks apart; the FFT's block-RAM stages write the
    delay line a clock late, which needs no word in the clock after a
    reset (stage 1, which addresses its blocks a clock ahead, needs none in
    the two clocks after a reset); and the link scheduler registers its send limit and due flags a
    clock ahead, which needs fly_left a period ahead after every load and
    advance; and the cleanup's moment store drops a queued tap bin whose
    bank was cleared since it was queued by a single generation bit per
    bank, which needs two clears of one bank at least a tap bin's lifetime
    (36 clocks) apart, where the FFT gives about 4,096 (this was seen firing
    only on planted vectors, runs/tb/07-cut-frame-moments.md). After a
    reset, an FFT stage's data outputs can differ from the
    earlier RTL on clocks without a valid word (189 clocks in a comparison
    of 2,000,000, all within four clocks of a reset, runs/ooc/fft.md); valid
    words and the unit's ports did not differ.
    The NCO's take-up is registered a clock ahead: every sample now loads its
    symbol's schedule entry, a blank entry is cleared a clock later, and
    `path_freq` changes on the second clock after the take-up instead of the
    first (the cleanup captures it 16 clocks after body sample 0).
    Simulation checks compare the registered take-up, the loaded entry and
    `path_freq` with the earlier decision on every clock of every NCO
    testbench run, with four planted faults (runs/ooc/nco.md).
21. The FFT's flush stops at any valid word where the specification says a
    symbol start; a simulation check flags a word other than a start inside
    a flush, which the receiver never sends. The exact clock of the void
    (two clocks after the link's `radio_ok` falls, taken from the RTL) is
    not tested at its boundary: the FFT unit cases keep a fall at least 250
    clocks before and 350 after the word that ends a push, and the model
    refuses a loss within 64 clocks of it. The top-level cases
    `tb_loss_after_dmrs` and `tb_ext_loss_after_dmrs` pass with the void
    held off as well, so only the FFT unit case `void` tells it apart. The
    model assumes the flush runs on through a loss, and no case changes the
    prefix mode while a voided DMRS waits for its late round.
22. The estimator's builder run enable now drives 177 builder cells from one
    net, and `lookup_hold` and `trigger_window` carry the tag compare four to
    five levels from the bin-bus tag registers. Out of context both meet
    163 MHz (runs/ooc/estimator.md). `finish_single` can differ from the
    earlier RTL after a finish reset in the clock of a path load; nothing
    reads it before the next load, and no test places that clock.
    The builder's phase code is now registered twice between its LUT RAM and
    the phase adder, and a simulation check compares the index and path bit
    of each use with those of the fetch two clocks earlier, not the code
    value itself. A capture that rewrites the code words while a build is
    about to restart is not exercised by any unit test
    (runs/ooc/estimator.md). Out of context the estimator's slack at 163 MHz
    fell to 0.19 and 0.24 ns on a path the change does not touch.
23. The DP16KD simulation model (tb/models/DP16KD.v) covers only the
    widths, register modes and write modes that the design uses, written
    from the primitive's published description and not compared with a
    vendor model. The Icarus run of the FFT unit's short case takes 53.9 s
    with it against 24.6 s with inferred RAMs.
24. CI is over its twenty-minute aim: `make ci` took 1,348 s beside the
    other steps of the release run (1,545 s in the run of c448cd7), and the
    landing CI of the main before this release 2,036 s. The longest checks
    are the 71 short top-level cases (1,070 s) and the model tests (665 s).
    An unloaded run was not measured.
25. The bin buffer's `bufb_rdata` now leaves the FFT unit from the 2:1
    select behind the DP16KD output registers, not from a flip-flop, and
    its path to the mapper and the cleanup's read queue is not timed out of
    context. The FFT twiddle tables and the cleanup's tap, span and core
    tables still read without the output register.
26. The SPI budget rests on an assumed 2.0 ns for the `spi_sck` input buffer
    and primary clock network, which nextpnr gives no delay. `spi_sck` sits
    on U1, which is not a clock input, so it reaches its DCCA over general
    routing (2.97 to 3.40 ns by seed). The MISO flop is bound to the slice
    beside T3 and routes to the pad in 0.71 ns; the release check bounds the
    routed chain at 5.0 ns (doc/pins_and_clocks.rst, *SPI budget*).
27. `scripts/check_paths.py` does not time the MISO output enable (from
    `spi_cs_n` through a LUT), the sequencer's STOP and RST pins of the
    edge-clock cells, the PLL LOCK outputs into their synchronizers or the
    crossings inside the DP16KD memories, which give no arc in the SDF.
    `scripts/check_timing.py` still bounds nextpnr's arrival at the last net
    of each crossing at 8.13 ns, which for the held words is stricter than
    their derived bounds (15.97, 32.25 and 272 ns). Rules match on the cell
    names that synthesis picks, so a rename shows up as an unmatched path or
    an empty rule, and a held-word rule does not check that the capture
    enable is the toggle's pulse.
28. In `tb_stop_in_frame_reset` and `tb_ext_stop_in_frame_reset` the radio
    never returns, so nothing checks a relock after the `reset_n`, and the
    model knows nothing after the stream ends, so the STATUS values after
    the stop come from the documents. No case sweeps the stop against the
    local clock to time the fall of RADIO_OK against IN_FRAME (review row
    K3). The deframer's error toggle now only flips outside `radio_rst`, and
    no test fails without that change. Verilator's random start states make
    the receiver testbench produce no output, so the power-up state of
    `in_frame` is covered only by the Icarus run.
29. The cleanup's flip-flops are 9.7 % over release 1.1, close to the limit of
    a tenth, because its `bin_copy` holds 13 registers that synthesis had
    shared with the estimator under the estimator's names.
30. From a random power-up state the design's outputs are compared only on
    the short cases, at seeds 1 to 8 at most. The full-length cases and the
    netlist were not run from a random state, and Icarus starts every
    register at X instead.
31. Simulation starts the reference builder's `ram_we` at 0, the value the
    device gives it at configuration, because its power-up value reaches the
    estimator's table RAM on the first clock before the reset clears it. Any
    other register whose power-up value would reach a memory or an output in
    the same way is found only where a random-init run happens to draw it.
32. The NCO's `written` flags have no reset and clear only on a schedule
    clear, which the loop's schedule gives in reset and the host's does not.
    In host mode an entry never written since power-up reads the LUT RAM's
    power-up word, which is 0 on the device and random in a random-init run.
    No short case differed from the model on it in the random-init runs.
33. Three simulation checks compare a register with logic that is the same
    by construction, so they cannot fire: the held subframe of the
    allocation table, and the estimator's single-PRB flag and coefficient
    step copy.
