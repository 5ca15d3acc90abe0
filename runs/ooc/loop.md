# Loop engine, out-of-context timing

The loop engine (`loop_engine` with `loop_core`, `loop_multiply`, `loop_divider`, `loop_cordic`, `loop_schedule_port` and the CDC cells) was placed and routed alone on the LFE5U-85F-8 in CABGA381, with `loop_clk` at 82 MHz and `local_clk` at 163 MHz, a third above 61.44 and 122.88 MHz. Tools were Yosys 0.69+post and nextpnr-ecp5 0.11.1, on uncommitted changes on top of ad022b4. The final design meets both clocks on seeds 1 and 2. It took three attempts to get there. The first never reached placement, and the second failed `local_clk` on seed 2.

## Commands

```
make -C tb/unit/loop ooc OOC_SEED=1
```

runs these commands, with paths relative to the checkout.

```
yosys -q -l build/loop/ooc/yosys.log \
    -p 'read_slang --top loop_engine rtl/loop_engine.sv rtl/loop_core.sv rtl/loop_multiply.sv rtl/loop_divider.sv rtl/loop_cordic.sv rtl/loop_schedule_port.sv rtl/toggle_sync.sv rtl/cdc_toggle_send.sv rtl/sync_level.sv' \
    -p 'synth_ecp5 -nowidelut -top loop_engine' -p 'tee -o build/loop/ooc/utilisation.txt stat -width' \
    -p 'write_json build/loop/ooc/loop_engine.json'
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --pre-pack tb/unit/loop/ooc_clocks.py --seed 1 --json build/loop/ooc/loop_engine.json \
    --report build/loop/ooc/report_seed1.json --log build/loop/ooc/nextpnr_seed1.log -q
```

Seed 2 ran the same nextpnr command on the same netlist with `--seed 2` and its own report and log names. The target fails unless both clocks report PASS.

## First attempt

The clocks were first given in an LPF with `FREQUENCY PORT`. Out of context, nextpnr then asks for a location on every port and stopped with

```
ERROR: IO 'smp_valid' is unconstrained in LPF (override this error with --lpf-allow-unconstrained)
```

We moved the clocks into a pre-pack script (`ctx.addClock`) rather than allow unconstrained ports.

The same synthesis showed 5,287 LUT4, 1,138 CCU2C and 6 MULT18X18D. Counting a CCU2C as two LUT4, as nextpnr does, that is 7,563 LUT4, more than twice the requirements' estimate of 3,500. Two multipliers came from `36 * word` in the state RAM word select. Most of the rest came from saturations written as 64-bit compares, which became carry chains, from shifts by eight as well as by one in the CORDIC and the divider, and from two copies of the CORDIC's and the divider's inputs. We changed the following, and the testbench still matched the model on every entry after each step.

- The word select became a case statement, and the state loads straight into the user's registers with the resets applied as a mask.
- Saturation looks only at the bits above the target width.
- The CORDIC and the divider shift one bit per clock. The CORDIC counts its shift from the shifted values, with a sticky bit that tells -2^22 from a value just below it, so it needs no magnitude of the 44-bit inputs.
- The CORDIC's two parts share one barrel shifter, which costs 16 clocks per angle, and each part's add or subtract and its fold to the right half-plane use one adder.
- The multiplier takes its operands from the core's registers, folds constant shifts into the multiplier word and skips four zero bits in one clock.

## Second attempt

| Seed | `loop_clk` | `local_clk` |
|---|---|---|
| 1 | 98.82 MHz, PASS | 174.19 MHz, PASS |
| 2 | 97.09 MHz, PASS | 152.56 MHz, FAIL |

The failing path of seed 2, from its log of that run (since overwritten by the final run), went from the counter that holds off transfers after a loop reset request, through the write enable of the schedule port, into the clock enables of the lock table:

```
Info:   clk-to-q  0.40  0.40 Source schedule_port.discard_hold_TRELLIS_FF_Q_2.Q
Info:    routing  1.03  3.16 Net schedule_port.discard (43,42) -> (63,42)
Info:    routing  0.64  4.40 Net loop_sched_we (63,42) -> (61,42)
Info:      setup  0.00  6.55 Source schedule_port.lock_table[0]_TRELLIS_FF_Q_12.CE
Info: 1.65 ns logic, 4.90 ns routing
```

Only the reset and the request itself now stop the write port in the same clock. The end of the hold-off acts a clock later, and the lock table is written and cleared a clock after the entry. A lock bit written a clock later is still in place for the body sample 0 that first uses the entry, because the register block delays the entry by a clock too.

## Final runs

| Seed | `loop_clk` after routing | Slack at 82 MHz | `local_clk` after routing | Slack at 163 MHz |
|---|---|---|---|---|
| 1 | 101.52 MHz | 2.34 ns | 186.43 MHz | 0.77 ns |
| 2 | 99.08 MHz | 2.10 ns | 189.18 MHz | 0.85 ns |

The worst `loop_clk` path on both seeds is the branch clamp, from the registered branch bounds through two 14-bit compares into `branch`. At the top level's 16.3 ns it has about 6 ns of slack. From `build/loop/ooc/nextpnr_seed2.log`:

```
Info:   clk-to-q  0.40  0.40 Source core.nearest_TRELLIS_FF_Q.Q
Info:      setup  0.00 10.09 Source core.branch_TRELLIS_FF_Q.M
Info: 4.39 ns logic, 5.70 ns routing
Info: Max frequency for clock  'loop_clk': 99.08 MHz (PASS at 82.00 MHz)
```

The worst `local_clk` path on both seeds leaves the schedule buffer's read port, which has no output register, and takes 4.26 ns in the block RAM alone:

```
Info:   clk-to-q  4.26  4.26 Source schedule_buffer.0.0.DOB1
Info:      setup  0.00  5.36 Source schedule_port.frequency_low_TRELLIS_FF_Q_19.M
Info: Max frequency for clock 'local_clk': 186.43 MHz (PASS at 163.03 MHz)
```

## Utilisation

Figures for the whole engine are from `build/loop/ooc/nextpnr_seed1.log`. The split is from Yosys with each module synthesized on its own as top (`synth_ecp5 -nowidelut`), counting a CCU2C as two LUT4 as nextpnr does, so the parts include their own copies of shared cells.

| Resource | Engine | Requirements' estimate |
|---|---|---|
| LUT4, total | 5,104 | 3,500 |
| of which logic | 3,836 | |
| of which carry | 1,268 | |
| Flip-flops | 3,018 | |
| DP16KD | 4 | 4 |
| MULT18X18D | 4 | 6 |

| Part | LUT4 | Flip-flops |
|---|---|---|
| core datapath and state machine (without the three units below) | about 2,930 | 1,431 |
| serial multiplier | 324 | 156 |
| divider | 527 | 254 |
| CORDIC | 612 | 152 |
| local-side schedule port | 261 | 308 |
| mailbox copies and round start (`loop_engine`) | about 450 | 717 |

The engine is 1,604 LUT4 over the requirements' estimate. The core keeps every field of the user's state in its own register, and each field has its own adders and input multiplexers, because on this device an extra multiplexer input costs about as much as an adder and sharing one adder did not pay. The copies of the five paths' estimator words cost about 650 flip-flops and a five-way multiplexer in front of the divider. The block RAMs are the state RAM (ten words per user), two for the reference Ẑ (1,000 words of 36 bits) and the dual-clock schedule buffer. The four multipliers form the pair product, one complex product per clock.

## Not checked

- nextpnr reports no hold analysis here, so hold is left to the top-level runs.
- Out of context, no path from or to a port is timed. That includes the crossings: the mailbox toggles and held words from the estimators, `host_schedule`, `loop_reset_request`, the sample stream, and the schedule write port into the register block. The routed delays of the crossings inside the engine (the transfer toggle, its acknowledge and the schedule buffer) were not checked against a limit.
- Only seeds 1 and 2 were run.

The RTL measured here is the one committed with this record.

# Area reduction

The engine above synthesized alone to 5,104 LUT4 against the requirements' 3,500. We took out implementation overhead without touching a port, the latency or the memory kinds, and brought it to 4,141 LUT4. The target of 3,500 is still missed by 641 LUT4. The runs below were made on uncommitted changes on top of 3a71de3 with the same tools.

## Cause and fix

Most of the excess sat in selects rather than in arithmetic. Loading and storing the user state picked each 36-bit RAM word out of 346 bits with a ten-way select per bit, and applied the reset masks per field. The state now moves through the RAM port as a chain of ten words, shifted one word per clock, and the fields are ordered so that the record fields fill words 0 to 3 and the loop fields words 4 to 9. Each word then takes one reset mask whole, and the chain costs one select input per bit.

The products ran through a shift-and-add multiplier of up to 27 clocks. It is now digit-serial on the two MULT18X18D the engine had spare (six in all, as the requirements estimated) and takes five clocks. The time it frees pays for a CORDIC that shifts both parts one bit per clock instead of through a barrel shifter, and for extra products that replace adders: R L (L - 1) / 2 is accumulated onto Θ + F L instead of being precomputed in two registers and added, Φ_next is formed by two accumulating products, and F and F_t are formed 2^12 up so that every write of F takes the product shifted down by 12. The steps that issue a product are numbered so that their operands are selected by four bits of the step.

The branch and watch arithmetic used four 62-bit adders of which only 14 bits were kept. The differences against the discriminator average and against the watch product now subtract only above bit 32, with the borrow of the low bits brought in through an extra bit. The two branch bounds become a 14-bit add each and a compare of the low 48 bits of the advance against a constant, which is plain logic. The rewritten branch, watch and rounding formulas were compared with the old ones on 200,000 to 300,000 random and edge values in Python before the testbench ran, with no mismatch. The other changes rest on the unit testbench.

The divider holds a negative numerator as its ones' complement u, which commutes with the floor shifts and is one below the magnitude. 15 |t| is then 16 u + 15 - u, one subtraction for both signs, and the 56-bit negation is gone. The lock table of the schedule port moved into LUT RAM, one row of five flags per symbol, with a valid bit per row so that a clear still takes one clock.

## Results

Flat count of `build/loop/ooc/loop_engine.json` with `scripts/utilisation.py --top loop_engine --depth 2`, and nextpnr on seeds 1 and 2. The "before" row is the same synthesis of 3a71de3 and the final runs recorded above.

| | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | LUT4 total | `loop_clk` seed 1 / 2 | `local_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|---|
| before | 3,836 | 1,268 | 0 | 3,018 | 4 | 4 | 5,104 | 101.52 / 99.08 MHz | 186.43 / 189.18 MHz |
| after | 3,225 | 908 | 8 | 3,012 | 4 | 6 | 4,141 | 110.79 / 110.66 MHz | 185.80 / 187.06 MHz |
| target | | | | | 4 | 6 | 3,500 | 82 MHz | 163 MHz |

| Group | LUT4 before | LUT4 after |
|---|---|---|
| core datapath and state machine | 1,780 | 1,660 |
| state load and store | 784 | 107 |
| divider (with the five-way mailbox select) | 1,177 | 779 |
| multiplier (with its operand selects) | 409 | 733 |
| CORDIC | 595 | 505 |
| schedule port with its lock table | 216 | 144 |
| mailbox copies and round start | 125 | 196 |

The groups follow the names Yosys gives the LUTs, which puts a select in the group of its load, so only the totals compare exactly. The unit testbench (`make -C tb/unit/loop test`, seeds 1 and 2) matches the model on every entry, and `selftest` catches all six planted errors. The worst round went from 2,092 to 2,200 of the 4,096 loop clocks, and the most clocks for one user from 432 to 454, against 512 plus two per PRB.

```
Info: Max frequency for clock 'local_clk': 185.80 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock  'loop_clk': 110.79 MHz (PASS at 82.00 MHz)
Info:     Total LUT4s:      4157/83640     4%
Info:      Total DFFs:      3012/83640     3%
Info: 	          MULT18X18D:       6/    156     3%
```

A synthesis of the whole design with these changes (`make cdc`, which also runs the structural crossing check) counts `u_loop` at 4,161 LUT4 and 3,012 flip-flops, against 5,079 and 3,018 for the same synthesis (`flow/synth.tcl`) of 3a71de3. The crossing check passes with 797 bits on the estimator mailbox crossing and 85 on the schedule buffer. The whole design went from 53,870 to 52,923 LUT4 and from 67,338 to 66,299 flip-flops, which includes the register block changes.

The branch clamp is no longer the worst `loop_clk` path. On both seeds it is now the reference RAM address, from `user` through the PRB address adder and the base add into the block RAM, 9.04 ns on seed 2 (2.90 ns logic, 6.14 ns routing).

## Commands

```
make -C tb/unit/loop test
make -C tb/unit/loop test SEED=2
make -C tb/unit/loop selftest
make -C tb/unit/loop lint
make -C tb/unit/loop ooc OOC_SEED=1
make cdc
python3 scripts/utilisation.py build/synth/dfc_top.json --top dfc_top --depth 1
python3 scripts/utilisation.py build/loop/ooc/loop_engine.json --top loop_engine --depth 2
cd tb/unit/loop && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --pre-pack ooc_clocks.py --seed 2 --json ../../../build/loop/ooc/loop_engine.json \
    --report ../../../build/loop/ooc/report_seed2.json --log ../../../build/loop/ooc/nextpnr_seed2.log -q
```

## What failed or was not done

- The 3,500 LUT4 target is not met. What remains is mostly select logic that this architecture needs: the five-way select of the mailbox words into the divider (about 350 LUT4), the operand selects of the multiplier (about 450) and one chain input per state bit (about 360). Closing the gap would take a datapath built around a shared register file, which changes the design rather than its overhead.
- The bit-serial CORDIC on its own, with the old multiplier, broke the per-user limit of the testbench (user 0 took 542 loop clocks against 528), so it only went in once the digit-serial multiplier had freed the clocks.
- A one-hot AND-OR select of the mailbox words and a left-only normalisation in the CORDIC both synthesized to the same count and were not kept.
- Dropping the engine's copies of the mailbox words would save 650 flip-flops. It was rejected, because a unit that is stale when a round starts can finish its next DMRS during the round, and the round would then read a word while it changes.
- The flip-flop count is almost unchanged (3,018 to 3,012). The digit-serial multiplier and the shifting CORDIC add flip-flops that the removed registers give back.
- As before, nextpnr gave no hold analysis, ports and the crossings were not timed, and only seeds 1 and 2 were run.

# Timing slope in the discriminator

The engine now takes the timing slope out of the discriminator before the divide, as Step 2 of *Loop engine* in the Doppler specification describes. Two new held words per path come from the estimators, 𝓣 (58 bits) and *P* (two 44-bit parts), and are copied on the synchronized toggle like the others. The runs below were made on uncommitted changes on top of 633c440 with the same tools, on the working tree that also carries the estimator's side of the change.

## Design

*P* is loaded into the pair registers when a user starts, so the CORDIC and the existing zero test serve it without a second input select. The slope angle runs while the user's state is propagated and its PRBs are swept, and the divider normalises 𝒩, 𝓜 and 𝓣 together and then waits. ϑ and the product |ϑ| sat40(𝓣 >> s) go through the serial multiplier with the sign of ϑ folded into the rounding constant, and the divider adds or subtracts the rounded product before it takes the magnitude. The pair angle then runs on the CORDIC while the divider finishes, so the division is off the critical path of a user.

The first version kept the CORDIC as it was, at i + 2 clocks per rotation. The testbench then failed its per-user limit, 15 clocks over on the worst user:

```
check_trace: least margin of one user against its limit: -15 loop clocks
FAIL: user 0 took 529 loop clocks in subframe 1, more than 528
```

Each rotation now loads the next one's shift registers from its own sums shifted by one, which saves the load clock and one shift. An angle takes 122 clocks plus the normalisation instead of 152, and at most 146 in the arithmetic testbench. This cost 73 LUT4.

The design review of the change found that *P* needs 44-bit parts, not 43 (two 18 × 18 products per term), and that a weak or incoherent *P* could give the largest ϑ. The engine takes 44-bit parts. The review proposed to limit |ϑ| to 3,706 (0.6 µs of timing error). In the model that limit broke the single PRB, whose ϑ also carries the slope that the offset puts between its halves, and which its reduced γ₀ relies on. A discriminator sweep of 1 to 12 PRBs (`cd model && python3 -m dfcmodel.studies.discriminator_sweep --sizes 1-12 --no-record` on the working tree) gave:

| Limit on ϑ | 1 to 2 PRBs, max error at ±2 kHz | 3 to 5 PRBs | 6 to 12 PRBs | wrong branches |
|---|---|---|---|---|
| none (the Discriminator sweep record) | 755 Hz | 382 Hz | 385 Hz | 0 |
| ±3,706 on every user | 4,279 Hz | 382 Hz | 385 Hz | 0 |
| ±3,706 from two PRBs | 755 Hz | 382 Hz | 385 Hz | 0 |

The same sweep of 13 to 100 PRBs with the final rule (`--sizes 13-100`) gives the recorded figures in every column, 358, 170 and 158 Hz at ±2 kHz and no wrong branch. The limit therefore applies from two PRBs only, in the model and in the RTL. The single PRB with a faded half, and the gate on the energy of *P* that the review also asked for, are left open, because the gate needs a new estimator word and a threshold set from a noisy sweep.

## Results

Flat count with `scripts/utilisation.py --top loop_engine --depth 2`. The "before" row is the same synthesis of 633c440 (re-run, 4,141 LUT4 as in the section above) and that section's nextpnr figures.

| | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | LUT4 total | `loop_clk` seed 1 / 2 | `local_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|---|
| before | 3,225 | 908 | 8 | 3,012 | 4 | 6 | 4,141 | 110.79 / 110.66 MHz | 185.80 / 187.06 MHz |
| after | 4,177 | 1,054 | 8 | 3,807 | 4 | 6 | 5,239 | 110.13 / 108.35 MHz | 194.86 / 183.05 MHz |
| target | | | | | 4 | 6 | 3,500 | 82 MHz | 163 MHz |

| Group | LUT4 before | LUT4 after |
|---|---|---|
| core datapath, state machine and the select of the new words | 1,660 | 2,617 |
| multiplier with its operand selects | 733 | 862 |
| divider | 779 | 835 |
| CORDIC | 505 | 578 |
| everything else | 464 | 347 |

The groups follow the names Yosys gives the LUTs, so only the totals compare exactly. The flip-flops grow by 795, of which 730 are the copies of the new words and 61 the shifted 𝓣 in the divider. Most of the 1,098 new LUT4 are selects: the five-way select of 𝓣 and *P* (144 bits), and the two new multiplicand sources (sat40(𝓣 >> s) and |ψ_P|) in front of the multiplier. The adder of the correction is 57 bits.

| Testbench figure | before | after |
|---|---|---|
| longest round, last toggle to last entry | 2,200 | 2,345 of 4,096 loop clocks |
| longest user | 454 (user 2) | 476 (user 0, 8 PRBs) loop clocks |
| least margin of a user against 512 + 2 per PRB | | 39 loop clocks (user 4, 1 PRB, 475 clocks) |
| discriminator readings compared with the model | 0 | 290 |

The "before" testbench figures are the committed RTL on the model vectors before the two directed slopes below were added. It passed because the old check never looked at the readings and no branch choice changed. The check now compares every reading, and a flipped bit in one expected reading fails it. Two rounds now carry a replaced *P*, a slope of about 143° on 8 PRBs and a faded lower half on one PRB, so the limit on ϑ is exercised. With the limit raised to 65,535 in the RTL the test fails on the first of them:

```
FAIL: subframe 13 symbol 3: readings [[0, -2552], [1, -3048], [2, 1110], [3, 3753], [4, 5484]], expected [[0, -2679], [1, -3048], [2, 1110], [3, 3753], [4, 5484]]
```

```
Info: Max frequency for clock 'local_clk': 194.86 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock  'loop_clk': 110.13 MHz (PASS at 82.00 MHz)
Info:     Total LUT4s:      5255/83640     6%
Info:      Total DFFs:      3807/83640     4%
```

The worst `loop_clk` path is the rounding of the residual into `error_32` on seed 1 (9.08 ns) and the reference RAM address from `user` on seed 2 (9.23 ns, 2.74 ns logic and 6.49 ns routing), as before the change.

## Commands

```
make -C tb/unit/loop test
make -C tb/unit/loop test SEED=2
make -C tb/unit/loop selftest
make -C tb/unit/loop lint
make -C tb/unit/loop ooc OOC_SEED=1
cd tb/unit/loop && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --pre-pack ooc_clocks.py --seed 2 --json ../../../build/loop/ooc/loop_engine.json \
    --report ../../../build/loop/ooc/report_seed2.json --log ../../../build/loop/ooc/nextpnr_seed2.log -q
python3 scripts/utilisation.py build/loop/ooc/loop_engine.json --top loop_engine --depth 2
cd model && python3 -m pytest -q tests/test_loop.py -k timing_slope
```

The "before" synthesis ran the `ooc` target's Yosys command on the files of 633c440 (`git show HEAD:rtl/<file>`) in `build/loop/head`.

## What failed or was not done

- The engine is now 1,739 LUT4 over the requirements' 3,500, against 641 before. The selects of the new words were not reduced.
- The energy gate on *P* from the design review is not done, so a single PRB with a faded half still misreads badly. The directed round at subframe 16 reads -59,081 (about -1.8 kHz) for a user near 270 Hz. The lock-time studies and a noisy discriminator sweep were not run with the limit on ϑ.
- The estimator must carry *P* as 44-bit parts for `mb_slope` to line up in `dfc_top`, and the top-level testbench, `make cdc` and the whole-design synthesis were not run here.
- As before, nextpnr gave no hold analysis, ports and crossings were not timed, and only seeds 1 and 2 were run.

## Mailbox words picked per unit

Seed 2 of the release run of 9bbfecd stalled in the router. A run of the
same netlist and placement with router2's congestion maps (runs/pnr/13-fixed-list.md)
put the overuse where the estimators' mailbox buses meet the loop engine,
led by `held_num`, `held_den`, `unit_num` and `unit_den`. The core read the
wide words of the current user through one 5:1 select of the five held sets,
so 1,300 wires met there. Each unit now picks its own path's words into a
register, and the unit's pick is registered again beside the core, which
halves the wires that meet and takes them off the core's paths. The core
first reads the words at BEGIN_USER, eleven loop clocks after the user or the
mailbox last changed, so the two clocks are not seen, and an assertion checks
the words past LOAD. It was seen failing on a planted copy that picks the
unit of twenty clocks before (`mailbox words of user 2 not yet through their
registers`).

| Seed | loop_clk | local_clk |
|---|---|---|
| 1 | 112.96 MHz | 181.75 MHz |
| 2 | 114.42 MHz | 195.66 MHz |

Commit 7ec1681 (6,049 LUT4 and 5,067 flip-flops in nextpnr's count),
`make -C tb/unit/loop ooc OOC_SEED=1` and the seed 2
command above. `make -C tb/unit/loop test selftest` passes bit for bit with
every planted error caught. Hold and ports are unchecked, as before.

## Extended cyclic prefix

The engine now follows the prefix mode of each round (*Doppler estimation and
loop engine*, sections *Loop engine*, *NCO schedule* and *Lock flags and late
schedule*). The core keeps the mode of its last round and, at the first DMRS
of a new mode, propagates over 14,256 or 16,464 samples and drops every
stored reference. It writes six entries when the entries run into an
extended subframe and seven otherwise, with the first offset, the body
lengths and the entry of the next DMRS taken from the two modes. The ramp
T (T - 1) / 2 of the change to normal CP is 135,523,416, which does not fit
the multiplier's 27-bit word, so all three ramps are halved and the rate goes
in doubled. The transfer to the local side carries one more bit, whether the
round writes six entries. The local side decodes the DMRS symbols at E(s) and
the owner of each symbol at a take-up from `smp_extended`, and numbers the
entries of a subframe's last round as its last symbol and then 0 onwards,
which holds for every pair of modes.

The runs were made on commit bb99833 with Yosys 0.69 and nextpnr 0.11.1,
seed 2 on the netlist of seed 1. The "before" row is the same synthesis of
25dc49a (the `ooc` target's Yosys command on an export of that commit).

| | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | LUT4 total | `loop_clk` seed 1 / 2 | `local_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|---|
| before (25dc49a) | 4,655 | 1,370 | 8 | 5,067 | 4 | 6 | 6,033 | 112.96 / 114.42 MHz | 181.75 / 195.66 MHz |
| after (bb99833) | 4,776 | 1,364 | 8 | 5,096 | 4 | 6 | 6,148 | 111.82 / 115.33 MHz | 187.83 / 182.02 MHz |

The counts are the flat count of `scripts/utilisation.py --top loop_engine`.
The engine grows by 115 LUT4 (1.9 %) and 29 flip-flops. The Fmax figures
before are those of the previous section. Both clocks pass on both seeds, and
the worst paths are the ones of the earlier runs: the reference RAM address
from `core.user` (seed 1) and the residual's rounding into `core.error_32`
(seed 2) on `loop_clk`, and the schedule buffer's read port on `local_clk`.

```
Info: Max frequency for clock 'local_clk': 187.83 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock  'loop_clk': 111.82 MHz (PASS at 82.00 MHz)
Info: Max frequency for clock 'local_clk': 182.02 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock  'loop_clk': 115.33 MHz (PASS at 82.00 MHz)
```

```
make -C tb/unit/loop ooc OOC_SEED=1
cd tb/unit/loop && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --pre-pack ooc_clocks.py --seed 2 --json ../../../build/loop/ooc/loop_engine.json \
    --report ../../../build/loop/ooc/report_seed2.json --log ../../../build/loop/ooc/nextpnr_seed2.log -q
python3 scripts/utilisation.py build/loop/ooc/loop_engine.json --top loop_engine --depth 0
make -C tb/unit/loop test selftest
```

`make -C tb/unit/loop test` passes the normal-CP plan with the same figures
as before, the model's extended-CP plan and the plan with changes of mode,
and `selftest` catches all 23 planted errors. Not checked: hold, ports and
crossings out of context, as before, and the engine in the top level, whose
wiring of `mb_next_extended`, `smp_extended` and the 12-bit tags is not in
this commit.
