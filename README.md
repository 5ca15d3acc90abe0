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
the table and pin checks, every unit testbench and the planted-fault check,
side by side, and prints one line per check and a closing count. Full-size
runs are outside CI: `make pnr-seeds` places and routes the whole design on
four seeds and checks each report with `scripts/check_timing.py`, and
`make cdc` checks every clock crossing of the synthesized netlist.

## Status

This section says what is met and what is open, each figure with the commit
and run that made it.

| Item | State | Source |
|---|---|---|
| CI | 18 of 18 checks pass from a fresh clone in about 10 minutes | runs/ci/01-fresh-clone.md, commits 496e1ea and d016772 |
| Pin and bank plan | frozen, checked against the device database | `make pins`, commit 524d7bd |
| Unit testbenches | receiver, NCO, FFT, estimator, loop engine, cleanup, link and registers each bit-exact against the model | `make ci` |
| Top-level testbench | 18 short cases bit-exact at the pins, including radio loss and relock, commit cutoff, each reset, drifting clock and a 3-PRB user locking with the loop engine closing the loop | `make -C tb/top short`, commit ed00bd7 |
| Latency | exactly 10,944 local clocks from E(s) to the first header group in every case; at the pins within a 1.80-clock range with a drifting radio clock; last RE at 141,290.6 ns of the 142,692.1 ns bound | top-level testbench |
| Clock crossings | all 1,343 crossing bits of the synthesized netlist match a rule of the crossing list | runs/release/05-crossings.md, commit 88933de |
| Line coverage of the top-level testbench | 95.8 % of 3,328 RTL lines | runs/release/01-line-coverage.md, commit ed00bd7 |
| Smoke case on the synthesized netlist | 28 of 28 symbols bit-exact | runs/release/02-netlist-smoke.md, commit 279158d |
| Four-state run (Icarus) | smoke case bit-exact, no unknown control output after reset | runs/release/04-four-state.md, commit 149cad5 |
| Timing, full device | not closed. Seed 2 of the second run met every clock (local 132.66 MHz) before the cleanup, estimators and loop engine joined; with the cleanup, local_clk reached 110 to 118 MHz against 122.94; the whole design (75 % of the logic cells, 80 % of the flip-flops) did not finish routing on any of four seeds after 80 minutes | runs/pnr/02 to 05 |
| Out of context at about 163 MHz | met by the NCO, FFT (seeds 1 and 2; seed 3 at 158.5), receiver, link, registers, estimator and cleanup; loop engine 99 to 102 MHz against 82 | runs/ooc/ |
| SNR after lock, lone user and same-Doppler cell | met in every row, worst loss 0.02 dB | runs/model/snr_loss.md |
| SNR, neighbours at 0 Hz | met in every row, worst 0.10 dB | runs/model/snr_loss.md |
| SNR, neighbours at the opposite offset | missed in 6 of 15 rows, worst 0.83 dB | runs/model/snr_loss.md |
| Lock within ten subframes, 3 PRBs and more | met, 2.4 to 2.9 subframes, except the worst discriminator reference | runs/model/lock_time.md |
| Discriminator branch | no wrong branch up to ±0.375 µs of timing error; 48 of 3.2 million readings wrong at ±0.5 µs | runs/model/discriminator_sweep.md |

## Known issues

1. The 3-PRB user between two neighbours at the opposite offset loses up to
   0.83 dB, above the 0.5 dB bar, in 6 of 15 rows of `perf_full_opposite`.
   Each cleanup edge is estimated from its own neighbour run, so the other
   side's leakage corrupts it, and runs beyond the adjacent one are not
   cleaned (runs/model/cleanup_design.md). Five one-PRB users next to each
   other lose 1.16 dB with an ideal loop. One design attempt was made, so the
   three-attempt rule has not been reached.
2. The discriminator picks a wrong 2 kHz branch for 8 references (6 PRBs,
   groups 2 and 27, v = 1) at timing errors of ±0.5 µs, because chirp-like
   sequences turn a timing error into a bias of about 1.25 kHz. Such a user
   locks 2 kHz off (runs/model/discriminator_sweep.md, lock_time.md).
3. Lock is promised from 3 PRBs. One- and two-PRB allocations use base
   sequences from the standard's tables, which the project does not hold, so
   they were run on random phase codes only.
4. Full-device timing is not closed; see the status table and runs/pnr/.
   The whole design uses 62,855 logic cells against the requirements'
   44,900 LUTs and fills 80 % of the flip-flops, and nextpnr had not
   finished routing any seed after 80 minutes; the placement picture
   (runs/pnr/placement.png) is of the fourth run, without the estimators and
   the loop engine, and no bitstream of the whole design has been packed. The next step is area:
   the FFT delay lines that sit in flip-flops, the cleanup's wide sums and
   the estimator's reference builder are the largest items.
5. nextpnr-ecp5 does no hold analysis. Hold is bounded from the routed net
   delays with assumed clock-to-out, skew and hold figures
   (flow/timing.yaml). Its `set_false_path` has no effect, so crossings are
   checked structurally on the netlist (`make cdc`) and by routed delay and
   Gray pointer skew from the report.
6. The I/O timing budgets of both LVDS links and SPI rest on assumed figures,
   marked as such in doc/pins_and_clocks.rst.
7. A reset of the local domain alone cannot be reached from the pins, since
   stopping the reference also restarts the radio edge clock.
8. Area above the requirements' estimates, from the out-of-context runs:
   FFT 6,371 LUT4 (5,500) and 42 block RAMs (38), estimator about 4,400
   (2,800), loop engine 5,104 (3,500), cleanup about 5,100 (2,500) and
   5 block RAMs (4), register block 2,626 (2,000).
9. The four-state Icarus run covers the smoke case only, and takes 20
   minutes.
10. Extended cyclic prefix is not in this release; CONTROL refuses it. The
    window and link-start constants hold for normal CP only.
11. Planted fault F01 is equivalent and stays listed
    (tests/cases/planted_faults.yaml).
12. A single bit error in a marker's subframe number takes the receiver out
    of frame for up to a subframe and resets the loops.
