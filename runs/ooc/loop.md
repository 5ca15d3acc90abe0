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
