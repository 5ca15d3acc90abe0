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
the table and pin checks, every unit testbench and the planted-fault check,
side by side, and prints one line per check and a closing count. Full-size
runs are outside CI: `make full` runs the full-length cases at the pins,
`make pnr-seeds` places and routes the whole design on four seeds and checks
each report with `scripts/check_timing.py`, `make cdc` checks every clock
crossing of the synthesized netlist, and `make release` runs every sign-off
step from synthesis to the bitstream.

## Status

This section says what is met and what is open, each figure with the commit
and run that made it. The release run is `make release` on a clean checkout
of commit c198510 with an empty build folder (runs/release/07-release.md).

| Item | State | Source |
|---|---|---|
| CI (`make ci`) | 18 of 18 checks pass, 285 s on 15 cores; from a fresh clone with an empty HOME in about 7 minutes | release run, commit c198510; runs/ci/02-fresh-clone.md, commit 7339c4f |
| Pin and bank plan | frozen, checked against the device database | `make pins`, release run |
| Unit testbenches | receiver, NCO, FFT, estimator, loop engine, cleanup, link and registers each bit-exact against the model | `make ci`, release run |
| Top-level testbench | 19 short cases bit-exact at the pins, including radio loss and relock, commit cutoff, each reset, drifting clock, a user moved between subframes and a 3-PRB user locking with the loop closed | `make -C tb/top short`, release run |
| Full-length runs at the pins | `full_five_users` (five users locking together over 12 subframes) and `doppler_coast` pass every check, with the radio link at 1.966 Gb/s, the baseband link at 1,075.2 Mb/s, every DMRS update in force at s + 3 and lock after 2.43 to 2.93 subframes; `full_radio_loss` is bit-exact but fails its DMRS trace check (known issue 3) | runs/release/07-release.md |
| Latency | exactly 10,944 local clocks from E(s) to the first header group for every symbol; at the pins 10,953.6 to 10,955.5 local clocks; last RE at 141,304 ns of the 142,692 ns bound | `make full`, release run |
| Clock crossings | every crossing bit of the synthesized netlist matches a rule of the crossing list | `make cdc`, release run |
| Line coverage of the top-level testbench | 95.5 % of 3,772 RTL lines, 19 cases | `scripts/coverage.py`, release run |
| Smoke case on the synthesized netlist | 28 of 28 symbols bit-exact | release run |
| Four-state run (Icarus) | smoke case bit-exact, no unknown control output after reset; its planted-unknown check failed on a counting rule of the case runner, restored in de5c081 | release run |
| Timing, full device | not met: local_clk 103.36, 104.92 and 104.31 MHz on seeds 1, 2 and 4 against 122.94, seed 3 not routed within 3,300 s; loop, radio and spi met on every routed seed; hold bound, crossing delays and Gray pointer skew within their bounds | runs/release/07-release.md, runs/pnr/06 and 07 |
| Bitstream | seed 1 packs, 1,754,649 bytes (not committed) | release run |
| Utilisation | 56,308 LUT4 (requirements 44,900 LUTs), 44,050 flip-flops, 179 DP16KD (149), 126 MULT18X18D (105) | runs/synth/02-utilisation-release.md, commit c198510 |
| SNR after lock, every scenario of the SNR table | met in all 60 rows, worst loss 0.07 dB (3-PRB user between opposite-offset runs) | runs/model/snr_loss.md, commit c95545a |
| SNR with an ideal loop, single cases | met, worst 0.39 dB (five adjacent one-PRB users) | runs/model/cleanup_snr.md, commit c95545a |
| Lock within ten subframes, 3 PRBs and more | met in all 720 runs, worst 2.9 subframes | runs/model/lock_time.md, commit c95545a |
| Lock within ten subframes, 1 and 2 PRBs | met in all 1,440 runs, worst 4.4 subframes at 10 dB | runs/model/lock_small.md, commit c95545a |
| Discriminator branch | no wrong branch in 3,180,600 readings up to ±0.5 µs of timing error | runs/model/discriminator_sweep.md, commit c95545a |

## Known issues

1. Full-device timing is not closed. In the release run local_clk reaches
   103.36 to 104.92 MHz on three seeds against 122.94 MHz, and seed 3 did
   not finish routing in 3,300 s (runs/release/07-release.md). The worst
   paths are nets that one register drives across the die into several
   units: the local reset, the allocation table's LUT-RAM lookups and the
   second stream stage, whose link copy synthesis merged with the shared
   stage. The area work (runs/pnr/06) made the design routable, and keeping
   the multipliers' registers inside the MULT18X18D and decoding the FFT
   frame start and the subframe boundary early took the paths of the
   earlier runs away (runs/pnr/07). The next steps are per-unit copies of
   the stream stage and the local reset that synthesis cannot merge, and an
   output register on the allocation lookups. Region constraints for the
   path groups did not get through either placer's legaliser, so the path
   groups are unconstrained (doc/floorplan.rst).
2. Area is above the requirements' estimates: 56,308 LUT4 against 44,900
   LUTs, 179 block RAMs against 149 and 126 multipliers against 105
   (runs/synth/02-utilisation-release.md). The estimator (about 5,000 LUT4
   each against 2,800), the loop engine (5,245 against 3,500), the cleanup
   (3,000 against 2,500), the NCO with its receive window (up to 1,866
   against 1,000) and the FFT (6,210 against 5,500) are over. The receive
   window and the timing-slope discriminator, which the SNR and branch bars
   needed, added about 6,600 LUT4 after the area work had taken out 7,400.
3. In `make full`, the case `full_radio_loss` is bit-exact at the pins, but
   its DMRS trace check fails. The model lists user 4's schedule writes from
   the DMRS symbol (subframe 4, symbol 3) that comes just before the radio
   loss, and the RTL never makes them. Judging by the write times in the
   trace (not followed in a waveform), the loop engine's round, up to 2,345
   loop clocks since the timing-slope change, reaches user 4 only after the
   radio loss has reset the loops. Those entries are never used, so every RE and
   header still matches, but the model's list of writes is wrong for a round
   that a loop reset cuts short, and the check then counts the later writes
   one update off.
4. A 1-PRB user whose two halves differ strongly (a faded half) can still
   read a wrong timing slope, because the energy gate on the slope sum that
   review row T2 proposed is not made. A directed loop-engine round reads
   about -1.8 kHz for a user near 270 Hz.
5. The receive window folds the last 64 cyclic-prefix samples, which leaves
   80 samples (2.6 µs) of the prefix for delay spread and timing error. The
   model's channels are cyclic within each symbol and do not test this.
6. No top-level case stops the radio at prefix samples -64, -33 and -1, or
   holds the loop engine's last write back to its deadline (review rows S1
   and S2); the NCO unit testbench and `make full` cover those rules.
7. nextpnr-ecp5 does no hold analysis. Hold is bounded from the routed net
   delays with assumed clock-to-out, skew and hold figures
   (flow/timing.yaml). Its `set_false_path` has no effect, so crossings are
   checked structurally on the netlist (`make cdc`) and by routed delay and
   Gray pointer skew from the report.
8. The I/O timing budgets of both LVDS links and SPI rest on assumed figures,
   marked as such in doc/pins_and_clocks.rst.
9. A reset of the local domain alone cannot be reached from the pins, since
   stopping the reference also restarts the radio edge clock.
10. The four-state Icarus run covers the smoke case only.
11. Extended cyclic prefix is not in this release; CONTROL refuses it. The
    window and link-start constants hold for normal CP only.
12. Planted fault F01 is equivalent and stays listed
    (tests/cases/planted_faults.yaml).
13. A single bit error in a marker's subframe number takes the receiver out
    of frame for up to a subframe and resets the loops.
14. No test vector saturates the cleanup's leakage sum itself (the largest
    reaches about 128,000 of 131,071); the H and turn-back saturations are
    covered.
15. Each SNR figure comes from one seed per scenario, and the 1- and 2-PRB
    lock figures from random QPSK phase codes on a flat channel, since the
    project holds no copy of the standard's tables.
16. The schedule port still takes its late check and lock flags at body
    sample 0, while the NCO takes up its entry at prefix sample -64. An
    update that lands in the 256 clocks between them is applied a symbol
    later but not flagged late (*Doppler estimation and loop engine*).
