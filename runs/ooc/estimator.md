# DMRS estimator, out-of-context timing

Each estimator unit was synthesized, placed and routed on its own with `local_clk` at 163 MHz and `loop_clk` at 82 MHz, about a third above the 122.88 and 61.44 MHz of the top level. The first version reached 105.7 MHz. After a rework of the reference builder and a series of pipelining changes, every run met the target: four seeds of unit 0 and of unit 2 and two of unit 1, between 163.4 and 174.3 MHz. The unit testbench passed after every change.

## Cause and fix

The first version generated one reference element every three clocks, drove its RAM addresses from combinational logic, and formed sigma and gamma with two serial dividers. Its worst path ran from the PRB count through the length table address into the block RAM. It also used nine DP16KD, because Yosys gave the reference RAM read-during-write bypass logic and spread it over four blocks. While this was being fixed, the specification replaced the two divisions by products with constants, so the builder was rewritten. It now takes four clocks per element, with every RAM port driven from a register, L formed over two clocks, one radix-4 Booth multiplier for G and a second one that scales S and G into sigma and gamma. The reference RAM is marked `no_rw_check`, because port B only reads the tables while port A writes the reference, and it now fits two DP16KD, seven in all.

The paths that remained were of two kinds. The first was control logic with a wide fan-out: the builder's state decode, the frame events, the start of a build and the idle checks of the finish pass. We registered the events, the start, both idle checks and the Booth digits, gave the builder a one-hot phase ring and separate one-clock flags for the states that far-off registers act on, and moved the path choice of the builder and of the finish pass into their own states. The second was the routing into and out of the multipliers, which took up to 1.8 ns on each side of the 3.07 ns MULT18X18D. The shared complex multiplier now registers its inputs twice and its products twice (five clocks), and the two operands that feed two multipliers each are kept in separate registers. Yosys had merged them, so one register had to reach two multipliers far apart. The sources of the shared multiplier are now ORed, each holding zero when it does not issue, instead of being selected.

| Version | Unit, seed | Fmax after routing | Worst path |
|---|---|---|---|
| first version, 9 DP16KD | 0, 1 | 105.72 MHz | PRB count to the length table address |
| builder rewritten for the constant sigma and gamma | 0, 1 | 139.92 MHz | L adder tree |
| L and k / 12 over two clocks | 0, 1 | 135.87 MHz | Booth digit and negation ahead of the sum |
| negated multiplicand registered | 0, 1 | 139.72 MHz | clear enable fan-out into the sequencer |
| reference RAM on 2 DP16KD, clear and drain check registered | 0, 1 | 138.16 MHz | builder state to the scaler grant |
| fourteen further steps on control and multiplier paths | 0, 1 | 142.41 to 170.21 MHz | control fan-out and multiplier routing by turns |
| operand registers kept apart, finish state flags | 0, 1 | 154.61 MHz | source select of the shared multiplier |
| sources ORed, rounding of the finish pass over two clocks | 0, 1 to 4 | 171.12 to 174.31 MHz | multiplier routing |

Only the last row can be repeated from the files as they are now. The earlier rows were made with the same commands on the RTL as it stood before each change.

## Commands

Tools were Yosys 0.69 and nextpnr-0.11.1. The runs were made with

```
make -C tb/unit/estimator ooc UNIT=0 OOC_SEED=1
make -C tb/unit/estimator ooc UNIT=0 OOC_SEED=2
make -C tb/unit/estimator ooc UNIT=1 OOC_SEED=1
make -C tb/unit/estimator ooc UNIT=2 OOC_SEED=1
make -C tb/unit/estimator ooc UNIT=2 OOC_SEED=2
OUT=build/estimator/ooc_b_unit0 UNIT=0 SEED=3 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_b_unit0 UNIT=0 SEED=4 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_b_unit1 UNIT=1 SEED=2 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_b_unit2 UNIT=2 SEED=3 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_b_unit2 UNIT=2 SEED=4 sh tb/unit/estimator/ooc.sh
```

from the repository root, two at a time. The second group writes to its own folder so that two runs never share a netlist file. The script runs these commands (unit 0, seed 1 shown):

```
yosys -q -l build/estimator/ooc_unit0/yosys.log -p "
    read_slang -G UNIT=0 --top dmrs_estimator \
        rtl/dmrs_estimator.sv rtl/dmrs_reference.sv rtl/dmrs_reference_ram.sv \
        rtl/dmrs_complex_multiply.sv rtl/dmrs_divider.sv rtl/dmrs_serial_multiply.sv
    synth_ecp5 -nowidelut -top dmrs_estimator -json build/estimator/ooc_unit0/dmrs_estimator.json
    tee -o build/estimator/ooc_unit0/utilisation.txt stat -width"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json build/estimator/ooc_unit0/dmrs_estimator.json --pre-pack tb/unit/estimator/ooc_clocks.py --seed 1 \
    --report build/estimator/ooc_unit0/report_seed1.json --log build/estimator/ooc_unit0/nextpnr_seed1.log -q
```

`tb/unit/estimator/ooc_clocks.py` sets the two clock targets.

## Timing

Slack is the 163 MHz period (6.13 ns) minus the routed worst path.

| Unit | Seed | Fmax after routing | Slack at 163 MHz | Worst path |
|---|---|---|---|---|
| 0 | 1 | 172.00 MHz | 0.32 ns | `multiplier.left[1]` to `multiplier.product` |
| 0 | 2 | 171.20 MHz | 0.29 ns | `multiplier.left[1]` to `multiplier.product` |
| 0 | 3 | 171.12 MHz | 0.29 ns | `scale_high` to `product_high` |
| 0 | 4 | 174.31 MHz | 0.40 ns | `scale_high` to `product_high` |
| 1 | 1 | 169.43 MHz | 0.23 ns | `multiplier.left[0]` to `multiplier.product` |
| 1 | 2 | 174.28 MHz | 0.40 ns | `builder.phase` to `builder.shift_residue` |
| 2 | 1 | 168.32 MHz | 0.19 ns | `multiplier.left[2]` to `multiplier.product` |
| 2 | 2 | 163.37 MHz | 0.01 ns | `scale_copy` to `product_high` |
| 2 | 3 | 170.01 MHz | 0.25 ns | `multiplier.left[1]` to `multiplier.product` |
| 2 | 4 | 172.15 MHz | 0.32 ns | `multiplier.left[3]` to `multiplier.product` |

Seeds 3 and 4 of units 0 and 2 and seed 2 of unit 1 are in the `ooc_b_unit` folders. `loop_clk` has no interior path in any run.

Nine of the ten worst paths pass through a MULT18X18D, and the tightest, unit 2 with seed 2, is one of them. From `build/estimator/ooc_unit2/nextpnr_seed2.log`:

```
Info:   clk-to-q  0.40  0.40 Source scale_copy_TRELLIS_FF_Q_9.Q
Info:    routing  1.05  1.44 Net scale_copy[9] (87,55) -> (87,58)
Info:      logic  3.07  4.51 Source scale_copy_MULT18X18D_B9.P33
Info:    routing  1.61  6.12 Net scale_copy_MULT18X18D_B9_P9[33] (87,58) -> (87,45)
Info:      setup  0.00  6.12 Source product_high_TRELLIS_FF_Q_34.M
Info: 3.46 ns logic, 2.66 ns routing
Info: Max frequency for clock 'local_clk': 163.37 MHz (PASS at 163.03 MHz)
```

The multiplier takes 3.07 ns of the 6.13 ns, and the rest is routing at both ends, which depends on where the placer puts the two registers. Yosys does not use the multiplier's own registers, so this delay stays. At the top level's 8.14 ns the same path has about 2 ns of slack.

## Utilisation

Figures are from the nextpnr logs of the seed 1 runs.

| Resource | Unit 0 | Unit 1 | Unit 2 | Requirements' estimate |
|---|---|---|---|---|
| LUT4, total | 4,403 | 4,413 | 4,193 | 2,800 |
| of which logic | 2,573 | 2,583 | 2,427 | |
| of which carry | 1,710 | 1,710 | 1,646 | |
| of which LUT RAM and its write ports | 120 | 120 | 120 | |
| Flip-flops | 4,755 | 4,755 | 4,614 | |
| DP16KD | 7 | 7 | 7 | 7 |
| MULT18X18D | 6 | 6 | 6 | 6 |

The unit uses the requirements' seven block RAMs and six multipliers: two DP16KD for the reference and its tables, two each for the Z and D sums of 200 PRB-antenna entries, and one for the loop-clock Ẑ RAM, with four multipliers in the shared complex multiplier and two for sigma and gamma times the PRB power. The LUT count is about 57 % over the requirements' estimate of 2,800. Carry chains take 1,710 of it. The finish pass needs one sum per clock to meet its 384 clocks, so the rounding, the c and m sums and the wide sigma and gamma accumulators are all parallel, the accumulator read-modify-write adds 124 bits a clock, and the builder keeps two serial multipliers, a divider and six PRB accumulators. The pipelining for 163 MHz added about 800 registers. We have not tried to bring the count down, and the overrun stands as a known issue.

## Not checked

- The logs contain no hold analysis, so hold is left to the top-level runs.
- Out of context no path from or to a port is timed. `loop_clk` has no interior paths, because its only logic is the read port of the Ẑ RAM, whose address and data are ports. The crossing from the held mailbox words and the toggle into the loop engine is timed only at the top level.
- Unit 0 and unit 2 were run on four seeds, unit 1 on two.

## Area rework

Each estimator synthesized to 4,331 LUT4 and 4,755 flip-flops at commit 3a71de3, against the requirements' 2,800 LUTs. We took out implementation overhead without changing the unit's ports, memories or its mailbox deadline. Every mailbox stays bit-exact, and all three units pass their testbench.

| Version | Unit | LUT4 logic | LUT4 carry | LUT4 RAM | LUT4 total | Flip-flops | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|---|---|
| commit 3a71de3 | 0 | 2,581 | 1,710 | 40 | 4,331 | 4,755 | 7 | 6 | 172.00 MHz | 171.20 MHz |
| reworked | 0 | 2,289 | 1,282 | 126 | 3,697 | 3,038 | 7 | 6 | 166.28 MHz | 165.26 MHz |
| commit 3a71de3 | 1 | 2,582 | 1,710 | 40 | 4,332 | 4,755 | 7 | 6 | 169.43 MHz | 174.28 MHz |
| reworked | 1 | 2,282 | 1,282 | 126 | 3,690 | 3,038 | 7 | 6 | 167.17 MHz | 168.46 MHz |
| commit 3a71de3 | 2 | 2,414 | 1,646 | 40 | 4,100 | 4,614 | 7 | 6 | 168.32 MHz | 163.37 MHz |
| reworked | 2 | 2,136 | 1,248 | 126 | 3,510 | 2,975 | 7 | 6 | 166.61 MHz | 164.58 MHz |

The counts are the flat count of `scripts/utilisation.py` on the unit's own netlist. The Fmax figures of commit 3a71de3 are those of the timing table above. By part of unit 0:

| Part | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| reference builder with its multipliers and divider | 2,454 | 2,077 | 1,912 | 1,146 |
| bin path, accumulators, finish pass and mailbox | 1,599 | 1,286 | 2,185 | 1,364 |
| shared complex multiplier | 278 | 334 | 658 | 528 |

### Cause and fix

Most of the flip-flops were delay lines and second copies. The finish pass carried the PRB's sigma and gamma through seven stages of 28 bits, the bin values passed four registers before the queue and two after it, the PRB entry went down a seven-stage chain next to the multiplier's own tag, and the builder kept every per-PRB sum twice. We now read sigma and gamma from the reference RAM as the PRB's products come out, write each bin value into a 16-place LUT RAM ring straight from the bus and read it back when its ownership is known, keep the queued values in a LUT RAM of their own, and take the read entry of the Z and D sums from the multiplier's middle tag. The multiplier's tags wait in a LUT RAM ring too. Its input stage went, because every source is already a register, so it takes four clocks instead of five.

The builder had two serial multipliers for one PRB's five products. The element rate is now six clocks instead of four, which gives one multiplier 72 clocks per PRB. The three products of G accumulate inside the multiplier, the middle one negated, so the 48-bit G register went. Gamma and sigma start from half their last weight and come out rounded. The sums S, Q and Lambda sit in an eight-word LUT RAM in two banks, so the sums of the closed PRB need no copy. The phase codes are copied into a LUT RAM four bits a clock after the lookup, and a done lookup waits for those twelve clocks so the slot does not move. The Z and D sums now start at 2^11, which makes their rounding a plain shift, and the offset wraps with the sum exactly as the rounding did.

A few registers were plain logic that the schedule made unnecessary: the zero override of an unused path's mailbox words (its sums are already cleared), the lookup copy of the flags and ranges (the done lookup is part of the finish pass), and the rounding and saturation stages of gamma and Z. Ownership of a bin is decided on its PRB with 7-bit compares instead of four 11-bit compares per path.

A build of 100 PRBs now takes 7,383 clocks instead of 4,958, 6 (12 n + 5) clocks for n PRBs plus about 150 for the setup. First bins of successive symbols come 8,767 clocks apart with the radio 100 ppm fast, and a finish pass can hold a build's start back by at most 384 clocks, which leaves 8,375 clocks. The testbench now fails when a build takes longer than that, and when a DMRS symbol's first bin arrives while its reference is still being built. A third new check fails when the builder's serial multiplier is started while it runs, in place of the check on the two multipliers' hand-over. All three were seen to fail on a bad copy of the builder, the first two on one slowed by 2,000 clocks per path:

```
FAIL at cycle 245724: reference of tag 803 still building at its first bin
FAIL at cycle 248433: build of 11471 clocks, allowance 8375
FAIL at cycle 17934: serial multiplier started while busy
```

Five intermediate versions failed timing, each on one path that the rework had made longer. Without the second product register after the MULT18X18D, the shared multiplier reached 153.49 MHz. The sigma and gamma multipliers fed from a coefficient mux reached 161.58 MHz, so a coefficient register now takes sigma and then gamma from the RAM. The phase code select ahead of the phase adder reached 147.34 MHz and is registered. Loading the first product's operands from the combinational PRB close reached 148.21 MHz, so the close is registered first. The table rotation ahead of the X write reached 160.05 MHz, so the pair is read in the idle phases and the rotation is registered at phase 1. The critical path is again the multiplier itself, from `build/estimator/ooc_unit0/nextpnr_seed1.log`:

```
Info:   clk-to-q  0.40  0.40 Source multiplier.right[2]_TRELLIS_FF_Q_5.Q
Info:    routing  1.46  1.86 Net multiplier.right[2][5] (60,37) -> (63,34)
Info:      logic  3.07  4.93 Source multiplier.left[2]_MULT18X18D_A9.P34
Info:    routing  1.09  6.01 Net multiplier.left[2]_MULT18X18D_A9_P9[34] (63,34) -> (63,31)
Info: Max frequency for clock 'local_clk': 166.28 MHz (PASS at 163.03 MHz)
```

### Commands

The figures come from the working tree on top of commit 3a71de3, with the same tools, made by

```
make -C tb/unit/estimator test
make -C tb/unit/estimator selftest
make -C tb/unit/estimator lint
make -C tb/unit/estimator ooc UNIT=0 OOC_SEED=1
OUT=build/estimator/ooc_b_unit0 UNIT=0 SEED=2 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_unit1 UNIT=1 SEED=1 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_b_unit1 UNIT=1 SEED=2 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_unit2 UNIT=2 SEED=1 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_b_unit2 UNIT=2 SEED=2 sh tb/unit/estimator/ooc.sh
python3 scripts/utilisation.py build/estimator/ooc_unit0/dmrs_estimator.json --top dmrs_estimator --depth 2
```

Units 1 and 2 and commit 3a71de3 were counted with the Yosys command of `tb/unit/estimator/ooc.sh` and the same script.

| Check | Result |
|---|---|
| `make -C tb/unit/estimator test` | all three units PASS, 25 mailboxes each |
| longest build, least margin to the DMRS symbol's first bin | 7,383 clocks (allowance 8,375), 1,379 clocks |
| latest mailbox after the last bin | 238 clocks (limit 384), bin queue peak 2 |
| `make -C tb/unit/estimator selftest` | all five planted errors caught |
| `verilator --lint-only -Wall` | no new warning kind against commit 3a71de3 |

### Not met and not checked

- The requirements' 2,800 LUTs is not met, with 3,697 LUT4 on unit 0, and the flip-flops are 3,038 against about 2,500.
- Timing slack at 163 MHz is between 0.06 and 0.20 ns over the six runs, against 0.01 to 0.40 ns before.
- The section Estimator mailbox of the Doppler specification still gives the old build time, 4 (12 n + 5) clocks and 4,958 clocks for 100 PRBs, and a toggle at most 244 clocks after the last bin.
- No unit testbench case puts a DMRS symbol's `bin_done` within the twelve clocks of a phase code copy, so the delayed done lookup runs but is not aimed at.
- The bin values now go from the bus straight into LUT RAM, without the input register. That path is timed only at the top level, which was not rerun, nor was the four-state run.
- Hold was not analysed, and seeds 3 and 4 were not run.

## Timing slope

The discriminator now takes the timing slope out of its numerator (specification, *Doppler estimation*, *Discriminator sums*), so each estimator also delivers 𝓣 and the slope sum *P* of every path in two new held words, `mb_timing` (58 bits) and `mb_slope` (2 × 44 bits). The build forms W_j, τ_j and, for a single PRB, K, κ and the reduced γ_0. The collection keeps Z^U of a single PRB, and the finish pass forms τ_j m and the pairs Ẑ_j Ẑ*_{j-1} (or Ẑ^U Ẑ^L* for one PRB). All three units are bit-exact against the model, including 𝓣 and *P*, and the build and the finish pass stay inside their allowances. Seed 2 misses 163 MHz by 0.06 MHz.

| Version | Unit | LUT4 logic | LUT4 carry | LUT4 RAM | LUT4 total | Flip-flops | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|---|---|
| commit 078b8c0 (area rework) | 0 | 2,289 | 1,282 | 126 | 3,697 | 3,038 | 7 | 6 | 166.28 MHz | 165.26 MHz |
| timing slope | 0 | 3,139 | 1,890 | 128 | 5,157 | 4,574 | 7 | 8 | 167.56 MHz | 162.97 MHz (fails) |

By part of unit 0, from `scripts/utilisation.py --depth 1`:

| Part | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| reference builder with its multipliers and divider | 2,077 | 2,687 | 1,146 | 1,466 |
| bin path, accumulators, finish pass and mailbox | 1,286 | 2,157 | 1,364 | 2,579 |
| shared complex multiplier | 334 | 313 | 528 | 529 |

| Check | Before | After |
|---|---|---|
| longest build, 100 PRBs (allowance 8,375) | 7,383 clocks | 7,383 clocks |
| latest mailbox after the last bin (limit 384) | 238 clocks | 341 clocks (units 0 and 1), 339 (unit 2) |
| planted errors caught by `selftest` | 5 of 5 | 7 of 7 |

### Cause and fix

The proposal put τ_j on the builder's serial multiplier and estimated a 6,200-clock build, but that multiplier already spends about 67 of the 72 clocks of a PRB on G, γ and σ, and one more clock per element would have made a 100-PRB build 8,585 clocks, past the 8,375. We keep W_j as two running sums instead, A of Im(X ΔX*) and R of A ahead of each element, so W_j = 11 A - 2 R needs no weights, and a second serial multiplier (30 × 26 bits) forms τ_j in the PRB that follows. For a single PRB the same multiplier goes on with κ and κ τ_0, which are done some ten clocks before γ_0. The build time is unchanged. τ_j is written to the unused upper half of the Z sum RAM, and Z^U to the upper half of the D sum RAM, from the Y X* product in the clock that the D product leaves free, so no block RAM was added.

The finish pass was the harder part. Per PRB it now needs 22 multiplier passes (c and m of two antennas, two pairs, and σ m, γ m and τ m at two passes each), which six multipliers cannot do in the 384 clocks. It takes three clocks per PRB: antenna 0's pair uses the shared complex multiplier in the third clock, antenna 1's pair two multipliers of its own, and the three coefficient products share the two scaling multipliers. A 100-PRB user's mailbox now toggles 341 clocks after the last bin. The unit has eight MULT18X18D instead of six.

Eleven earlier versions were placed and routed on the way, and all but one missed 163 MHz on a seed, each on a path that the change had lengthened or on the routing around a multiplier. The one that met it still carried *P* in 43 bits, before the loop engine took 44. Each row was run on the RTL as it stood, with the commands below.

| Version | Seed 1 | Seed 2 | Worst paths |
|---|---|---|---|
| first version | 155.18 MHz | not kept | reference RAM output through the three-way coefficient mux |
| τ enters at the scaling stage | 144.34 MHz | 160.28 MHz | κ negated ahead of the builder's operand mux, scaling multiplier input routing |
| κ sign through the multiplier's negate | 160.28 MHz | 149.45 MHz | multiplier middle tag through the half-sum address decode |
| Z^U at the PRB's own upper entry, Z^L as Z - Z^U | 161.55 MHz | 167.28 MHz | group + 1 ahead of the builder's operand mux |
| group + 1 registered | 165.10 MHz | 162.42 MHz | product index through the operand mux with κ and K |
| κ and κ τ_0 moved to the τ multiplier | 155.79 MHz | 155.09 MHz | shared multiplier input routing, W into the τ operand |
| W registered | 153.82 MHz | 148.37 MHz | routing into and out of the MULT18X18D |
| pair operands registered, scaling operands registered once more | 167.34 MHz | 168.27 MHz | shared multiplier input routing |
| *P* parts widened to 44 bits, as the loop engine takes them | 165.54 MHz | 162.60 MHz | scaling multiplier output routing |
| scaling products registered once more | 160.00 MHz | 159.49 MHz | shared multiplier input routing |
| Ẑ and D̂ registered ahead of the shared multiplier | 167.90 MHz | 162.89 MHz | shared multiplier input routing |
| Ẑ, D̂ and antenna 0's pair in one register set | 167.56 MHz | 162.97 MHz | Booth digit of the builder's multiplier |

The last row is the RTL as it stands. Its worst path on seed 2, from `build/estimator/ooc_disc_unit0_s2/nextpnr_seed2.log`, is the Booth step of the builder's serial multiplier, which the change did not touch and which lost 0.2 ns to placement:

```
Info:   clk-to-q  0.40  0.40 Source builder.multiplier.two_TRELLIS_FF_Q.Q
Info:    routing  1.02  1.41 Net builder.multiply_gamma_LUT4_D_Z_LUT4_D_Z_CCU2C_S0_B0_LUT4_Z_D[1] (56,53) -> (55,54)
Info: Max frequency for clock 'local_clk': 162.97 MHz (FAIL at 163.03 MHz)
```

### Commands

The figures come from the working tree on top of commit 633c440, with Yosys 0.69 and nextpnr-0.11.1:

```
make -C tb/unit/estimator test
make -C tb/unit/estimator selftest
make -C tb/unit/estimator lint
verilator --lint-only -Wall --top-module dmrs_estimator -GUNIT=0 rtl/dmrs_*.sv
verilator --lint-only -Wall --top-module dmrs_estimator -GUNIT=2 rtl/dmrs_*.sv
OUT=build/estimator/ooc_disc_unit0_s1 UNIT=0 SEED=1 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_disc_unit0_s2 UNIT=0 SEED=2 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_disc_unit0_s3 UNIT=0 SEED=3 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_disc_unit0_s4 UNIT=0 SEED=4 sh tb/unit/estimator/ooc.sh
python3 scripts/utilisation.py build/estimator/ooc_disc_unit0_s1/dmrs_estimator.json --top dmrs_estimator --depth 1
```

The plain `-Wall` lint gives the same eleven UNUSEDSIGNAL warnings per unit as commit 633c440 and no other.

### Not met and not checked

- 163 MHz on seed 2 is missed by 0.06 MHz (162.97 MHz). Seed 1 meets it at 167.56 MHz. Seeds 3 and 4 of the same netlist, run afterwards in their own folders, reached 164.15 MHz and 160.36 MHz (seed 4 on the input routing of antenna 1's pair multiplier), so two of the four seeds miss.
- The unit grew by 1,460 LUT4 and 1,536 flip-flops, and it uses eight multipliers against the requirements' six per estimator (111 in the design against the table's 105, of the device's 156). About 900 of the flip-flops are the new held words, the pair pipeline and the three new sums. We have not tried to cut the rest.
- Unit 2 was placed and routed once, on seed 1 with an earlier version (43-bit *P*), and reached 161.34 MHz on the input of antenna 1's pair multiplier. Units 1 and 2 were not placed and routed with the final RTL. Hold was not analysed.
- The crossing check was run by hand on a whole-design netlist synthesized before the last timing fixes and before *P* was widened: the new rule of `flow/crossings.yaml` takes the 720 bits of `mb_timing` and `mb_slope`, and without it the check fails on them. The routed delay of those words was not measured, because the top level was not placed and routed.

## Multiplier registers inside the MULT18X18D

The four multipliers of `dmrs_complex_multiply` now go through `rtl/dsp_multiply.sv`, which keeps their operand and product registers inside the MULT18X18D. Seed 3 of commit c95545a had one of them on its worst path (3.47 ns of logic, 2.63 ns of routing):

```
Info:   clk-to-q  0.40  0.40 Source multiplier.right[3]_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.09 Source multiplier.product[3]_TRELLIS_FF_Q_12.M
```

`right[2]` and `right[3]` loaded only with a valid operation, which kept synthesis from merging them with `right[0]` and `right[1]`. Every multiplier now loads its own copy of b, so that enable has no purpose and is gone. Outputs with `out_valid` set are unchanged, because the operands of a valid operation are loaded in the same clock as before. Outputs without `out_valid` can now differ, and the estimator reads none of them. The latency is unchanged and `product_held` stays.

| Sources | Flip-flops | LUT4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| before (commit c95545a) | 4,574 | 5,413 | 167.56 MHz | 162.97 MHz (fails) | 164.15 MHz | 160.36 MHz (fails) |
| after (working tree) | 4,286 | 5,433 | 168.38 MHz | 163.27 MHz | 166.17 MHz | 167.34 MHz |

All runs are unit 0, with eight MULT18X18D, and the counts are nextpnr's "Total DFFs" and "Total LUT4s". All four seeds now meet 163 MHz, seed 2 by 0.24 MHz. After the change no worst path touches the complex multiplier. Seeds 1 and 3 end on the scaling products of `dmrs_estimator` (`factor_copy` to `product_high`, `factor_low` to `product_low`, each 3.47 ns of logic through a fabric-registered MULT18X18D), and seeds 2 and 4 on the reference builder's serial multiplier (4.65 and 3.16 ns of routing). The same change would help the scaling and pair multipliers of `dmrs_estimator`, which were not changed here.

```
OUT=build/estimator/ooc_unit0_after_seed1 UNIT=0 SEED=1 sh tb/unit/estimator/ooc.sh   # also seeds 2 to 4
make -C tb/unit/estimator test selftest lint
```

The "before" row is `ooc.sh` run on an export of commit c95545a. `ooc.sh` now passes `-D SYNTHESIS` and reads the Yosys cell library with the design. The testbench passes on all three units, `selftest` catches all seven planted errors, and `lint` is clean for units 0 and 2.

The 19 short cases of the top-level testbench (`make -C tb/top short`) pass on these sources, and so does the smoke case on the synthesized netlist (`python3 scripts/netlist_sim.py tests/cases/smoke.yaml`), in which 108 of the 126 MULT18X18D are registered. Not checked: hold, units 1 and 2 out of context, and the routed whole design.

## Two-clock allocation lookup

The top level now registers the allocation lookup once more in each path group's region, so the estimator gets its fields two clocks after it presents the slot instead of one. The estimator waits one clock more for both lookups (`trigger_lookup_3` and `done_lookup_3`, which also hold off the builder start and the done lookup), and the unit testbench models the port with two registers. The runs were made on base commit 81c83ee plus the working tree:

```
make -C tb/unit/estimator ooc UNIT=0 OOC_SEED=1
OUT=build/estimator/ooc_b_unit0 UNIT=0 SEED=2 sh tb/unit/estimator/ooc.sh
```

| Unit, seed | Before (previous section) | After | Worst path after |
|---|---|---|---|
| 0, 1 | 168.38 MHz | 168.52 MHz | `builder.captured` through the builder's sum selects |
| 0, 2 | 163.27 MHz | 165.81 MHz | `builder.multiply_a` through the gamma carry chain |

```
Info: Max frequency for clock 'local_clk': 168.52 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock 'local_clk': 165.81 MHz (PASS at 163.03 MHz)
```

Both runs have 5,413 LUT4, 4,288 flip-flops (two more than before, the new lookup stages), 7 DP16KD and 8 MULT18X18D. Neither worst path touches the lookup stages, and out of context the lookup fields are ports, so the path that this change is for, from the table's LUT RAM into the builder's code words, is timed only at the top level. `make -C tb/unit/estimator` passes on all three units, with the latest mailbox still 341 clocks after the last bin. Units 1 and 2 were not placed and routed for this change.

## Pair and scaling multipliers inside the MULT18X18D

The two pair multipliers and the two scaling multipliers of `dmrs_estimator` now go through `rtl/dsp_multiply.sv` as well, so all eight multipliers of the unit keep their operand and product registers inside the MULT18X18D. In the whole design at commit f3b060b these four were the unit's only fabric-registered multipliers, and seed 1 of the routed top level had its worst path on one of them (`pair_left_x` to `pair_product_x`, 4.09 ns of routing into the block and 3.07 ns through it).

The operands now enter the multipliers' own registers from where the fabric registers took them, so the latency is unchanged and no mailbox moves. The pair operand select goes straight into the A input, and the scaling multipliers take `scale_low`, `scale_high`, `scale_coefficient` and `scale_copy`. The power halves are unsigned, so `dsp_multiply` got an `A_SIGNED` parameter that ties SIGNEDA low, which is how Yosys had mapped these two products before. The internal registers load every clock, while `pair_left_x`, `pair_right_x` and `factor_copy` had loaded only with their operation. Only the products of those clocks are summed, so every mailbox is unchanged. `product_held` stays in the fabric.

The runs were made on base commit f3b060b plus the working tree:

```
OUT=build/estimator/ooc_unit0_s1 UNIT=0 SEED=1 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_unit0_s2 UNIT=0 SEED=2 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_unit1_s1 UNIT=1 SEED=1 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_unit1_s2 UNIT=1 SEED=2 sh tb/unit/estimator/ooc.sh
OUT=build/estimator/ooc_unit2_s1 UNIT=2 SEED=1 sh tb/unit/estimator/ooc.sh
make -C tb/unit/estimator
make -C tb/unit/estimator selftest
```

| Unit 0 | LUT4 | Flip-flops | Registered MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| before (previous section) | 5,413 | 4,288 | 4 of 8 | 168.52 MHz | 165.81 MHz |
| after | 5,421 | 4,006 | 8 of 8 | 166.14 MHz | 171.79 MHz |

| Unit, seed | LUT4 | Flip-flops | Fmax | Worst path |
|---|---|---|---|---|
| 1, 1, before (commit f3b060b) | 5,441 | 4,288 | 167.70 MHz | `builder.multiply_a` to `builder.multiplier.high` |
| 1, 1, after | 5,409 | 4,006 | 162.76 MHz (fails) | `builder.multiplier.high` to `builder.gamma_value` |
| 1, 2, after | 5,409 | 4,006 | 163.08 MHz | `builder.tau_step` to `builder.tau_a` |
| 2, 1, after | 5,268 | 3,942 | 166.92 MHz | `builder.length_twice` to `builder.residue_quotient` |

The unit 1 "before" run is `ooc.sh` on an export of commit f3b060b, written to `build/estimator/ooc_base_unit1_s1`.

```
Info: Max frequency for clock 'local_clk': 166.14 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock 'local_clk': 171.79 MHz (PASS at 163.03 MHz)
```

The 282 flip-flops that went are the fabric operand and product registers of the four multipliers. On both seeds of unit 0 the worst path is now the reference builder's serial multiplier, from `builder.multiply_a` through the gamma carry chain to `builder.multiplier.high`, which this change did not touch. No worst path of the five runs after the change passes through a MULT18X18D. Unit 1 misses 163 MHz by 0.27 MHz on seed 1, where commit f3b060b reached 167.70 MHz, and meets it by 0.05 MHz on seed 2. Both of its worst paths lie in the reference builder (the gamma rounding with 3.91 ns of routing, and the tau step with 4.66 ns), which the change did not touch, so we take the loss for placement that moved with the netlist. It stands as a miss. The unit testbench passes on all three units, with the longest build at 7,383 clocks and the latest mailbox still 341 clocks after the last bin (339 on unit 2), against the limit of 384, and `selftest` catches all seven planted errors.

Not checked: seed 2 of unit 2, seeds 3 and 4, the top-level place and route, and hold. The unit testbench runs the behavioural branch of `dsp_multiply`, so the MULT18X18D instances themselves, with SIGNEDA tied low on the scaling pair, are exercised only by the netlist simulation of the top level, which was started on this netlist and stopped unfinished in its C++ build.

## Builder and finish resets

In the release run of 9bbfecd every failing local path lay inside an
estimator (runs/pnr/12-release-seeds.md): the estimator's reset copy driving
3.72 ns of routing into the builder's start logic, the finish state machine's
enable decoded from its 4-bit state through `pipeline_idle`, and the
power-mode select in front of the shared multiplier's second pair. We gave
the builder and the finish sequencer their own reset copies inside the unit,
made the finish state one-hot, and formed the second pair's left operands in
the finish pipeline's registers, so only the OR of the idle-zero sources sits
in front of the MULT18X18D. A first version failed on unit 1, at 152.16 and
160.67 MHz on seeds 1 and 2, in the builder: the gamma range checks ran
from the serial multiplier's product through a carry chain into
`gamma_value`. They are now registered from the product in the clock of
`multiply_done`, which an assertion shows to be the value that `gamma_ready`
uses.

| Unit | Seed | Fmax after routing | Slack at 163 MHz | Worst path |
|---|---|---|---|---|
| 0 | 1 | 166.58 MHz | 0.13 ns | `builder.multiply_a` to `builder.multiplier.high` |
| 0 | 2 | 170.42 MHz | 0.27 ns | `builder.multiplier.two` to `builder.multiplier.high` |
| 1 | 1 | 166.75 MHz | 0.14 ns | `finish_left` to `finish_issue` |
| 1 | 2 | 171.32 MHz | 0.30 ns | `builder.multiply_a` to `builder.multiplier.high` |
| 2 | 1 | 165.34 MHz | 0.09 ns | `builder.tau_multiplier.done` to `builder.tau_a` |
| 2 | 2 | 173.79 MHz | 0.38 ns | `builder.clear_left` to `builder.clear_entry` |

Before, unit 1 on seed 1 reached 162.76 MHz. Every run now meets 163 MHz,
and none of the three top-level paths leads. Unit 0 takes 5,430 LUT4 and
4,047 flip-flops on seed 1 (nextpnr's count), unit 2 5,271 and 3,983.

The runs were made on commit a55d44d with

```
OUT=build/estimator/ooc_r11b_u$UNIT's$SEED UNIT=$UNIT SEED=$SEED sh tb/unit/estimator/ooc.sh
```

for units 0 to 2 and seeds 1 and 2, six side by side. All three unit
testbenches pass bit for bit, with the same build, margin and mailbox figures
as before (longest build 7,383 clocks, latest mailbox 341 clocks after the
last bin on units 0 and 1 and 339 on unit 2).

Each new assertion was seen failing on a planted copy of the RTL in the unit
testbench (unit 0): the builder's or the finish sequencer's copy held 4,000
or 30,000 clocks after `rst` (`builder input in its reset copy's last
clock`, `finish input in its reset copy's last clock`), a collection operand
that keeps its value between products (`another source holds an operand in
power mode`), and `multiply_done` a clock early in the serial multiplier
(`product changed between multiply_done and gamma_ready`).

Hold, ports and `loop_clk` are unchecked out of context, as before.

## Extended cyclic prefix

The estimator now takes its trigger and DMRS symbols from the prefix mode in
each symbol's tag (2 and 9 with DMRS 3 and 10, or 1 and 7 with DMRS 2 and 8
in extended CP), carries the 12-bit tags through, and hands the mode of the
next subframe to the loop engine as `mb_next_extended`, sampled from
`next_extended` with `bin_done` and held with the tag. The bin path, the
builder, the finish pass and their registers are unchanged, and so are the
build time and the mailbox latency.

The first netlist (commit 7318abc) met 163 MHz on five of the six runs and
missed it on unit 1, seed 2, at 159.29 MHz. Its worst path was the one that
seeds 2 and 4 of unit 0 had shown after the multiplier change: from
`builder.multiply_a` through the select of the Booth multiple and the 49-bit
carry chain of the builder's serial multiplier into
`builder.multiplier.high`, with 3.52 ns of routing. The same unit and seed
on the base commit 25dc49a, run again, reached 171.32 MHz, so the change
moved the placement rather than lengthened a path. We now form each step's
addend a clock ahead from the held multiplicand and the next Booth digit, in
place of the registered digit, so a step runs from a register straight into
the carry chain. The product, the step count and the build time are
unchanged. This costs about 180 LUT4 and 74 flip-flops over the two serial
multipliers of the builder.

| Unit, seed | Base 25dc49a | Commit 7318abc | With the registered addend | Worst path with the registered addend |
|---|---|---|---|---|
| 0, 1 | 166.58 MHz | 166.58 MHz | 173.58 MHz | `reference.words` read port to `builder.pair_held` |
| 0, 2 | 170.42 MHz | 173.22 MHz | 164.72 MHz | `reference.words` read port to `coefficient` |
| 1, 1 | 166.75 MHz | 168.18 MHz | 171.41 MHz | `collect_half` to the write data of `builder.sums` |
| 1, 2 | 171.32 MHz | 159.29 MHz (fails) | 176.06 MHz | `reference.words` read port to `coefficient` |
| 2, 1 | 165.34 MHz | 172.12 MHz | 172.21 MHz | `collect_half` to the write data of `builder.sums` |
| 2, 2 | 173.79 MHz | 170.47 MHz | 174.09 MHz | `reference.words` read port to `coefficient` |

The base figures of units 0 and 2 are those of the section *Builder and
finish resets*, whose RTL is that of 25dc49a. Unit 1 on the base was placed
and routed again here and gave the recorded figures. With the registered
addend no worst path passes through a serial multiplier. The tightest run,
unit 0 on seed 2, ends on the reference RAM's read port, which has no output
register:

```
Info:   clk-to-q  4.44  4.44 Source reference.words.0.0.DOB2
Info: 4.44 ns logic, 1.63 ns routing
Info: Max frequency for clock 'local_clk': 164.72 MHz (PASS at 163.03 MHz)
```

| Unit | | LUT4 logic | LUT4 carry | LUT4 RAM | LUT4 total | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 0 | before (25dc49a) | 3,182 | 1,864 | 128 | 5,174 | 4,047 | 7 | 8 |
| 0 | after | 3,375 | 1,864 | 128 | 5,367 | 4,136 | 7 | 8 |
| 2 | before (25dc49a) | 3,057 | 1,830 | 128 | 5,015 | 3,983 | 7 | 8 |
| 2 | after | 3,242 | 1,830 | 128 | 5,200 | 4,072 | 7 | 8 |

The counts are the flat count of `scripts/utilisation.py --top
dmrs_estimator` on the unit's own netlist, the "before" rows from the
`ooc.sh` Yosys command on an export of 25dc49a. Unit 1 is unit 0's netlist
with 15 LUT4 fewer. Each unit grows by 3.7 % in LUT4 and 2.2 % in
flip-flops, of which the extended-CP change itself is 7 LUT4 and 15
flip-flops (commit 7318abc). nextpnr counts 5,623 LUT4 and 4,136 flip-flops
for unit 0.

The runs were made from the repository root on commit 7318abc and on the
commit that carries this record, with Yosys 0.69 and nextpnr 0.11.1, four at
a time:

```
OUT=build/estimator/ooc_x_u$UNIT's$SEED UNIT=$UNIT SEED=$SEED sh tb/unit/estimator/ooc.sh   # 7318abc
OUT=build/estimator/ooc_y_u$UNIT's$SEED UNIT=$UNIT SEED=$SEED sh tb/unit/estimator/ooc.sh   # registered addend
make -C tb/unit/estimator test selftest
```

for units 0 to 2 and seeds 1 and 2, and for unit 1, seed 3 of 7318abc
(167.36 MHz). `make -C tb/unit/estimator test` passes all three units on the
normal-CP case, the extended-CP case and the case with changes of mode, with
the longest build still 7,383 clocks and the latest mailbox 341 clocks after
the last bin. `selftest` catches all ten planted errors. `make -C
tb/unit/estimator lint` stops on the SYNCASYNCNET warning of `rst`, which
the base commit gives as well. Not checked: hold, ports and `loop_clk` out
of context, and the units in the top level, whose wiring of `next_extended`,
`mb_next_extended` and the 12-bit tags is not in this commit.

## Result flags beside the shared multiplier

On seed 1 of the whole-design run of 4124b14, `local_clk` reached only
113.84 MHz, and the worst path lay in estimator 2. It started at the shared
multiplier's output tag, decoded `finish_result` and `result_antenna` from
`cm_out_valid` and `cm_out_tag`, and ended on the finish sequencer's clock
enables and resets, where synthesis had merged the step of
`finish_coefficient`. Three nets of 2.19, 1.47 and 1.34 ns crossed the unit:

```
Info:   clk-to-q  0.40  0.40 Source g_path[2].u_estimator.multiplier.out_tag_TRELLIS_FF_Q_11.Q
Info:    routing  2.19  3.45 Net g_path[2].u_estimator.pipeline_idle_TRELLIS_FF_Q_DI_LUT4_Z_D[0] (63,88) -> (85,73)
Info:    routing  1.47  5.10 Net g_path[2].u_estimator.finish_result (85,73) -> (62,75)
Info:    routing  1.34  6.62 Net g_path[2].u_estimator.result_antenna_LUT4_C_1_Z[1] (62,75) -> (57,85)
Info:      setup  0.29  8.78 Source g_path[2].u_estimator.finish_single_TRELLIS_FF_Q.LSR
```

We now flag each product by its source (builder, collection, slope, first
or second antenna of a PRB) as it enters the multiplier, and carry the five
flags through four registers beside its pipeline. The sums, the builder's
`result_valid` and the sequencer take their enables straight from a flag
register. The sequencer's coefficient step is a `copy_register` of its own
(`coefficient_step_copy`, listed in `flow/copies.yaml`), because the RAM
address it moves is placed far from the sums. Two more decodes in the
sequencer were moved into registers. The done lookup's wait for the trigger
lookups and the builder's phase-code copy is counted from `trigger_event`
(`lookup_hold`), so `finish_take` no longer reads the builder's `copying`
flag. The last PRB of a path is flagged when `finish_left` is loaded or
counted down (`finish_last`), which takes the 7-bit compare out of
`finish_run_done`. The outputs, their clocks and the unit latency are
unchanged. Simulation checks compare each new register with the decode it
replaces.

A version with only the finish flags and `lookup_hold` failed seed 2 at
162.23 MHz, on the builder's result decode from `cm_out_valid` into the
reset of `builder.skew`. The builder and collection flags were added for
that reason.

| Version, unit 2 | Seed 1 | Seed 2 | Flip-flops | LUT4 |
|---|---|---|---|---|
| 4124b14 | 174.70 MHz | 173.88 MHz | 4,073 | 5,445 |
| finish flags (91a2a5c) | 167.48 MHz | 176.58 MHz | 4,086 | 5,468 |
| and `lookup_hold` (c577592) | 174.00 MHz | 162.23 MHz (fails) | 4,091 | 5,489 |
| all flags and `finish_last` | 179.08 MHz | 174.46 MHz | 4,094 | 5,457 |

The counts are those of nextpnr. Out of context the old path was not the
worst one before the change either, so the table shows that nothing got
worse rather than the gain. The gain is in the logic depth, counted in LUT
levels from the nearest register on the unit's own netlist:

| Register input | 4124b14 | After |
|---|---|---|
| `finish_coefficient` enable | 4, from `cm_out_tag` | 1, from `coefficient_step` |
| `coefficient` enable | 4, from `cm_out_tag` | 1 |
| `hold_power` enable | 3, from `cm_out_tag` | 0 |
| `slope_re_sum` enable | 3, from `cm_out_tag` | 1 |
| `finish_tag` enable (`finish_take`) | 4, from the trigger lookups | 2, from `lookup_hold` |
| `finish_issue` reset | 5, from `finish_left` | 4, from `finish_last` |
| `builder.skew` reset | 4, from `cm_out_valid` | 3, from `cm_out_tag` |

Both final runs end on the reference RAM's read port, which has no output
register, as before:

```
Info:   clk-to-q  4.26  4.26 Source reference.words.0.0.DOB1
Info: 4.44 ns logic, 1.14 ns routing
Info: Max frequency for clock 'local_clk': 179.08 MHz (PASS at 163.03 MHz)
```

In the whole-design netlist of `make synth`, every estimator stays well
within a tenth of release 1.1 (`scripts/check_growth.py`), and `make copies`
passes with the three new copies.

| Unit | Flip-flops, release 1.1 | Flip-flops, now | LUT4, release 1.1 | LUT4, now |
|---|---|---|---|---|
| estimator 0 | 4,047 | 4,158 (+2.7 %) | 5,217 | 5,422 (+3.9 %) |
| estimator 1 | 4,045 | 4,156 (+2.7 %) | 5,232 | 5,393 (+3.1 %) |
| estimator 2 | 3,721 | 3,832 (+3.0 %) | 5,047 | 5,198 (+3.0 %) |

These growths include the earlier changes since release 1.1. The whole
design was not synthesized on 4124b14 here, so the share of this change is
known only out of context (21 flip-flops and 12 LUT4 for unit 2).

The runs were made from the repository root with Yosys 0.69 and nextpnr
0.11.1, on 4124b14, on the two commits named above and on the commit that
carries this record, each version in a folder of its own:

```
OUT=build/estimator/ooc_u2_s$SEED UNIT=2 SEED=$SEED sh tb/unit/estimator/ooc.sh
make -C tb/unit/estimator test selftest
make synth
python3 scripts/check_growth.py build/synth/dfc_top.json --reference runs/synth/units-release-1.1.yaml --beside runs/synth/units-release-1.0.yaml
make copies
```

`test` passes all three units in both prefix modes and across mode changes,
with the same build, margin and mailbox figures as before. `selftest`
catches the ten planted errors of the vectors and four planted faults in
copies of the RTL, each stopped by its own check: the result flags a clock
early, the coefficient step copy fed from the wrong stage, the lookup hold a
clock short and the last PRB flag a PRB early. Only unit 2 on seeds 1 and 2
was placed and routed. Units 0 and 1, hold, ports and `loop_clk` are
unchecked out of context, and the whole design was not placed and routed
with this change. The builder still decodes `cm_out_tag` for its result
handling (three LUT levels into the reset of `builder.skew`), and the
collection decodes it into the accumulator RAM write enables.

## Trigger event, builder kinds and builder start

In the release run of b278170 (runs/release/15-release.md), seeds 3 and 4
were led by estimators 1 and 2 on the same path: `trigger_event` into the
clock enable of `finish_tag`, over nets of 3.32 and 3.14 ns (7.69 and
7.80 ns). `trigger_event` drives most of the unit, from the lookups and the
slot select to the builder start and the finish sequencer, so its register
cannot sit near all of them. Two further paths were near the period on the
units' own netlists. The builder decoded the multiplier's output tag into
the reset of `builder.skew` (three levels from `multiplier.out_tag`), and in
unit 2, whose second path is absent, synthesis turned the single PRB flag's
path select into a synchronous reset of `finish_single`, three levels from
the finish reset copy. Seed 5 of the closure round of 4124b14 had been led by
`builder_start_copy` into the builder, where the copy passed through two
levels (reset or start, then each block's condition) into 352 of the 446
register inputs that it reaches.

Every change below keeps the unit's outputs and their clocks. Each new
register equals, in every clock, the decode it replaces, so the mailbox
words, the held words and the build and finish schedules are those of
d99a25a. The one exception is `finish_single`, which a finish reset in the
clock of a path load now leaves at the path's value, and which nothing reads
before the next path load. No one-clock shift was needed. A simulation
check compares each new register with the old decode, and each check was
seen failing on a planted copy of the RTL.

- The lookup hold now also covers the clock of `trigger_event`, formed from
  the event's own D (`trigger_next`), and `trigger_window` covers the event
  and its three lookups for the builder start. `finish_take`, the done
  lookup and the builder start no longer read `trigger_event`.
- The builder flags each product one-hot by kind (self, leak, gain, close)
  as it issues, and the four flags travel with the result flags beside the
  shared multiplier. The builder's product enables are a flag and
  `stepping`, and `state == PATH` is a register of its own (`at_path`), so
  no builder enable decodes the tag.
- The builder's old per-PRB sum and its fresh flag are read a clock ahead,
  at the next product's kind. This was the worst path of unit 1 on seed 2
  before the change (0.17 ns of slack, tag into the LUT RAM address, through
  the adder into the write data) and again after the kind flags (163.08 MHz
  at 3f58ef6).
- `finish_single` is loaded at the path state without the finish reset. It
  is read only in the run state, which a path load always precedes.
- The builder start copy is inverted into a run enable that is low in the
  start clock and while the builder's reset copy is set. It clears with
  `rst` at once, as the reset copy does, so no enable in the builder ORs the
  reset with the start. The copy keeps its instance name, so the copy list
  is unchanged.
- The kind flags added four registers to the reset that zeroes the
  builder's operands and tag between products, which then led units 0 and 1
  on seed 1 (169.32 and 172.06 MHz at 4d1af40). The issue clocks are now
  flagged a clock ahead from the phase before (`issue_slot`).

| Check | Compares | Planted fault that it caught |
|---|---|---|
| lookup hold | `lookup_hold` with the event, the lookups and the copy | no `trigger_next` term (`trigger`) |
| trigger window | `trigger_window` with the event and the lookups | no `trigger_next` term (`window`) |
| builder run | run enable with the reset copy and the start | copy without the asynchronous clear (`run`) |
| result flags | the four kind flags with the multiplier tag | close product also flagged as gain (`kind`) |
| path flag | `at_path` with `state == PATH` | flag not set after the flush (`path`) |
| single PRB flag | `finish_single` in the run state with a copy that keeps the reset | load after the run (`single`) |
| sum read ahead | old sum and fresh flag with the read in the product's clock | read from the other bank (`sum`) |
| issue slot | `issue_slot` with the phase decode | third product missing (`issue`) |

### Timing

Out of context at 163 MHz, all six runs meet before and after. The paths
of the full-device runs had 1.05 ns of slack or more out of context before
the change (2.91 ns on the `finish_tag` enable), because they miss only on
the full device, where the nets are long.

| Unit, seed | d99a25a | 3f58ef6 | 68d25f0 | 4d1af40 | 5217833 | Worst path at 5217833 |
|---|---|---|---|---|---|---|
| 0, 1 | 172.56 MHz | 174.89 MHz | 177.59 MHz | 169.32 MHz | 176.37 MHz | `reference.words` read port to `coefficient` |
| 0, 2 | 170.68 MHz | 178.09 MHz | 178.32 MHz | 176.03 MHz | 178.79 MHz | `reference.words` read port to `coefficient` |
| 1, 1 | 181.49 MHz | 174.98 MHz | 174.98 MHz | 172.06 MHz | 174.09 MHz | `reference.words` read port to `coefficient` |
| 1, 2 | 167.59 MHz | 163.08 MHz | 168.49 MHz | 175.32 MHz | 168.18 MHz | `builder.tau_step` to `builder.tau_a` |
| 2, 1 | 179.08 MHz | not run | 176.18 MHz | 181.06 MHz | 182.28 MHz | `reference.words` read port to `coefficient` |
| 2, 2 | 174.46 MHz | not run | 179.18 MHz | 173.04 MHz | 176.83 MHz | `reference.words` read port to `coefficient` |

The commits are, in order, the base, the trigger window with the kind flags,
path flag and run enable, the single PRB flag, the sum read ahead and the
issue slot. The tightest run now is unit 1 on seed 2, on the tau
multiplier's step decode, which none of these changes touched (4.65 ns of
routing over five levels):

```
Info:   clk-to-q  0.40  0.40 Source builder.tau_step_TRELLIS_FF_Q_1.Q
Info:    routing  1.08  2.54 Net builder.tau_step_LUT4_B_C[3] (69,41) -> (69,31)
Info:      setup  0.00  5.95 Source builder.tau_a_TRELLIS_FF_Q_27.DI
Info: 1.29 ns logic, 4.65 ns routing
Info: Max frequency for clock 'local_clk': 168.18 MHz (PASS at 163.03 MHz)
```

The other five end on the reference RAM's port into `coefficient`, as at
d99a25a, with 4.10 or 4.26 ns of clock to output.

LUT levels in front of the changed register inputs, from
`scripts/logic_levels.py` on the seed 1 netlists of units 0 and 2:

| Register input | d99a25a | 5217833 |
|---|---|---|
| `finish_tag` enable | 2, from `trigger_event`, `lookup_hold`, `done_pending`, `finish_at` | 2, from `lookup_hold`, `done_pending`, `finish_at` |
| `builder.skew` reset | 3, from `multiplier.out_tag` | 2, from `build_kind` and `builder.stepping` |
| `finish_single` reset, unit 2 | 3, from the finish reset copy | 1, from `finish_clear` and `finish_path` |
| `finish_single` enable | 2 | 0 |
| builder block enables (`multiply_a`, `tau_a`) | 2, from the builder start copy | 0, from the copy |
| builder sum write data | 3, from `multiplier.out_tag` | 2, from `builder.sum_held` |
| `builder.cm_tag` reset | 3, from `builder.ring` | 2 (unit 0) or 1 (unit 2) |
| builder start copy D | 4 (unit 0) or 3 (unit 2) | 3 |
| `lookup_hold` D | 1 | 4 (unit 0) or 5 (unit 2), from `in_tag` and `last_tag` |

The hold now takes the tag compare of `trigger_event` in its own D, so the
cone in front of it is one level deeper than that of `trigger_event`. Its
register drives one LUT, `finish_take`, while `trigger_event` drives 23
cells across the unit.

Least slack of the same endpoints over the six runs, and the number of
register inputs within 1.0 ns and 0.5 ns of the period, from `long_nets.py
--endpoints 7` on the six reports of each version:

| | d99a25a | 5217833 |
|---|---|---|
| `finish_tag` enable | 2.91 to 3.43 ns | 2.78 to 3.19 ns |
| `builder.skew` reset | 1.05 to 2.10 ns | 1.48 to 2.29 ns |
| builder operand and tag reset | 0.65 to 1.68 ns | 2.10 to 2.92 ns |
| builder sum write data | 0.17 to 0.75 ns | 0.71 to 1.00 ns |
| `builder.multiply_a` enable | 1.57 to 2.15 ns | 3.11 to 4.16 ns |
| inputs within 1.0 ns, per run (unit 0, 1, 2 on seed 1, then seed 2) | 22, 27, 21, 27, 71, 34 | 9, 12, 21, 12, 21, 15 |
| inputs within 0.5 ns, per run | 1, 0, 0, 3, 13, 1 | 1, 1, 0, 0, 1, 1 |

An input here is one register (all its bits) and pin, or one LUT RAM
slice's write pin.

| Unit | LUT4, d99a25a | LUT4, 5217833 | Flip-flops, d99a25a | Flip-flops, 5217833 |
|---|---|---|---|---|
| 0 | 5,606 | 5,624 | 4,158 | 4,225 |
| 1 | 5,613 | 5,621 | 4,158 | 4,225 |
| 2 | 5,457 | 5,456 | 4,094 | 4,161 |

The counts are nextpnr's for seed 1. Most of the 67 new flip-flops are the
read-ahead sum (51 bits) and the kind flags beside the multiplier.

In the whole-design netlist of `make synth`, the same levels hold in all
three estimators: two into the `builder.skew` reset from `build_kind` and
`builder.stepping`, two into the `finish_tag` enable without
`trigger_event`, and one into the reset of `finish_single`, where d99a25a
had three from `multiplier.out_tag` and three from the finish reset copy in
estimator 2. The growth check against release 1.1 passes, and `make
copies` finds all 71 listed copies.

| Estimator | LUT4, d99a25a | LUT4, 5217833 | Flip-flops, d99a25a | Flip-flops, 5217833 | Flip-flops against release 1.1 |
|---|---|---|---|---|---|
| 0 | 5,407 | 5,405 | 4,158 | 4,225 | +4.4 % |
| 1 | 5,385 | 5,422 | 4,156 | 4,223 | +4.4 % |
| 2 | 5,225 | 5,218 | 3,832 | 3,899 | +4.8 % |

### Commands

Tools were Yosys 0.69 and nextpnr 0.11.1. `ooc.sh` now passes
`--detailed-timing-report` to nextpnr (747a906), which gave the same Fmax
as without it on all six runs of d99a25a. Each version was exported with
`git archive` into a folder of its own and run from there, three at a time,
for units 0 to 2 and seeds 1 and 2:

```
OUT=$BUILD/ooc_<version>_u$UNIT's$SEED UNIT=$UNIT SEED=$SEED nice -n 5 sh tb/unit/estimator/ooc.sh
python3 scripts/long_nets.py --endpoints 7 $BUILD/ooc_<version>_u{0,1,2}s1/report_seed1.json \
    $BUILD/ooc_<version>_u{0,1,2}s2/report_seed2.json
python3 scripts/logic_levels.py $BUILD/ooc_<version>_u$UNIT's1/dmrs_estimator.json '<register pattern>'
make -C tb/unit/estimator test selftest lint
make synth
python3 scripts/check_growth.py build/synth/dfc_top.json --reference runs/synth/units-release-1.1.yaml \
    --beside runs/synth/units-release-1.0.yaml
python3 scripts/check_copies.py build/synth/dfc_top.json --report build/synth/copies.txt
python3 scripts/logic_levels.py build/synth/dfc_top.json --top dfc_top '<register pattern>'
```

`BUILD` is the build folder of the working tree. The d99a25a figures of the
whole design come from the same commands on an export of that commit.

On 5217833, `make -C tb/unit/estimator test` passes all three units in
normal CP, extended CP and across mode changes, with the same frames,
mailboxes, Z words, longest build (7,383 clocks), least margin to the DMRS
symbol's first bin (1,378 clocks) and latest mailbox (341 clocks after the
last bin) as d99a25a run the same way. `selftest` catches all twelve
planted faults in copies of the RTL, each with its own check, and the ten
planted errors of the vectors. `lint` gives no warning on units 0 and 2.
`python3 -m pytest -q scripts/tests` passes 56 tests, five of them for
`scripts/logic_levels.py`. `make -C tb/top short` passes all 47 short
top-level cases, normal and extended CP, on the RTL of 5217833, all from
one build of the testbench.

### Not checked

- The whole design was not placed and routed, so whether the three
  full-device paths are gone is not known. Out of context they were met
  before the change as well, and the runs show only that their logic is
  shallower or starts at registers with fewer loads.
- The run enable now drives 177 cells in the builder directly, 160 of them
  register enables, where the start copy drove seven cells and two levels
  of logic spread it. On the full device that one net is still as long as
  the builder is wide, and the two state bits four levels behind the copy
  are unchanged.
- The lookup hold and the trigger window take four or five levels from the
  bin bus's tag registers. Their loads are local, but on the full device the
  long net can move to their D side.
- No unit testbench case restarts a build while the builder is busy or
  resets the finish sequencer in the clock of a path load. The run enable
  equals reset or start in every clock, so the first case is unchanged by
  construction. In the second, `finish_single` now takes the path's value
  where it kept its old one, and only the argument that the run state
  reads it after the next load covers that clock.
- Hold, ports and `loop_clk` are unchecked out of context, as before.

## Phase code stage and bin register copies

Two of the worst paths in the record *Eight seeds of the edges and slabs
floorplans on the flush netlist* (section *Worst paths of the edges seeds*)
lay in estimator 0. On seed 1, `builder.code` at (44,19) fed the phase word
adder at (114,84) over one net of 6.01 ns. On seed 5, the bin index
register that estimator 0 and cleanup 0 shared, at (82,21), fed the
cleanup's `distance_upper` compare at (31,11) over 3.13 ns.

### Cause and fix

`code` is the 2-bit phase code of the next element, selected from
`code_words`, the 16-word LUT RAM that the build fills from the allocation
lookup. The RAM's write side takes the 192 phase code bits of the path
group's two `estimator_lookup` copies through the slot and group select, so
the RAM, and `code` behind its read port, are drawn toward those registers.
The only load of `code` is one LUT per bit in front of the `next_phase`
carry chain, and the adder's result `phase_word` addresses the reference
RAM and drives the quarter-table rotation, so the adder sits with the
element datapath. Nothing holds the two ends together, and on seed 1 they
were 70 columns and 65 rows apart.

The code is now registered twice, `code_fetched` at the RAM and `code`
beside the adder, so the long net runs from register to register. Within a
step the index moves at the end of phase 0 and the code is used at phase 3,
which leaves the two clocks. Before PRIME the index used to be cleared in
the path state, one clock too late for a path of one or two PRBs (PATH,
PATH_TAKE, PRIME), so it is now held at zero whenever no element is
generated. The path bit moves into the path state, two clocks before PRIME.
A simulation check compares the index and path bit at every use with those
of two clocks earlier, and a new planted fault (`code`, the index cleared
in the path state again) stops the unit testbench with it. The element
schedule, the build time and every mailbox are unchanged.

The estimator and `cleanup_moments` both registered `bin_k` and
`bin_stream` from the same nets, without enable or reset, so Yosys merged
the two units' registers. The stream stage behind them (`compare_antenna`
and `compare_path` in the estimator, `match_stream` in the cleanup) then
had equal inputs and was merged too. Both units now take `{bin_stream,
bin_k}` through a `copy_register` of their own (`bin_copy`), whose
TRELLIS_FF cells `opt_merge` does not compare, and the copy list names all
six, so `make copies` fails if one is merged or reaches the other unit.

### Separate registers in the whole design

Each register output was followed through LUTs and carry cells to the
clocked cells it reaches, with the search of `check_copies.py`, and a
register counts when it reaches both the estimator and the cleanup of one
path group. The FFT's own bin bus outputs (150 bits) reach both in either
netlist and are left out of the count.

| Check on the `make synth` netlist | 097d5d1 | 6439cb1 |
|---|---|---|
| registers of the estimator or cleanup that reach both units | 39, 13 per path group (`in_k`, `compare_antenna`, `compare_path`) | 0 |
| `bin_copy` flip-flops of path group 0 | none | 13 in `u_estimator`, 13 in `u_cleanup.moments`, 26 distinct cells |
| `make copies` with the six new entries | 6 failures, no flip-flop of any `bin_copy` | 88 listed, 0 failures |

```
g_path[0].u_estimator.bin_copy            13 bits  g_path[0].u_estimator. 167
g_path[0].u_cleanup.moments.bin_copy      13 bits  g_path[0].u_cleanup. 316
```

The copy check was also seen failing on the new netlist with the
estimator's copy listed for the cleanup (`reaches
g_path[0].u_estimator.compare_k_TRELLIS_FF_Q_1, outside
['g_path[0].u_cleanup.']`).

### Timing out of context

Both units at 163 MHz, unit 0, before and after:

| Unit, seed | 097d5d1 | 6439cb1 | Worst path at 6439cb1 |
|---|---|---|---|
| estimator 0, 1 | 176.37 MHz | 168.27 MHz | `reference.words` read port to `coefficient`, 4.44 ns logic, 1.50 ns routing |
| estimator 0, 2 | 178.79 MHz | 169.58 MHz | `reference.words` read port to `coefficient`, 4.44 ns logic, 1.45 ns routing |
| cleanup 0, 1 | 180.47 MHz | 182.42 MHz | `window.core_element[0]` to a window multiplier input |
| cleanup 0, 2 | 177.12 MHz | 183.82 MHz | `edges.neighbour` to the enable of `edges.probe` |

The estimator's worst path is the same on both sides, the reference RAM's
unregistered read port into `coefficient`, which neither change touches,
and it lost 0.27 and 0.14 ns of routing to placement. The slack at 163 MHz
went from 0.46 and 0.54 ns to 0.19 and 0.24 ns. The phase word itself got
easier: its latest input arrives at 3.74 and 3.96 ns, against 3.96 and
4.28 ns before, and the new `code_fetched` to `code` net arrives at 1.60
and 1.12 ns. Before the change, seed 2 of the cleanup ended on the same
compare as seed 5 of the full device, from `moments.upper` into
`moments.hit_upper`:

```
Info:   clk-to-q  0.40  0.40 Source moments.upper_TRELLIS_FF_Q_9.Q
Info: 1.94 ns logic, 3.70 ns routing
Info:      setup  0.00  5.65 Source moments.hit_upper_TRELLIS_FF_Q.DI
```

Out of context neither long net can appear, because each unit is placed
alone and `code_words` has no lookup registers to follow. What the runs
show is that both changes meet 163 MHz. The fixes act on the causes: the
net from the phase code RAM to the adder is now a register-to-register
hop with the full 8.14 ns period, and each unit's bin register has only its
own unit's loads, so the placer has no reason to put it between two units.

| Resource | Estimator 0, 097d5d1 | Estimator 0, 6439cb1 | Cleanup 0, 097d5d1 | Cleanup 0, 6439cb1 |
|---|---|---|---|---|
| LUT4, out of context | 5,624 | 5,619 | 3,801 | 3,796 |
| flip-flops, out of context | 4,225 | 4,231 | 2,123 | 2,123 |
| flip-flops, whole design | 4,225 | 4,231 | 2,108 | 2,123 |

The whole-design counts are those of `scripts/check_growth.py`. The
estimator gains `code_fetched` and a 4-bit copy of the index that synthesis
keeps at the LUT RAM's read address. The cleanup now counts the 15
registers that it shared under the estimator's names before, which takes
its flip-flops to 9.7 % over release 1.1 (8.9 % before), against the limit
of a tenth.

### Commands

Tools were Yosys 0.69 and nextpnr 0.11.1. The "before" figures come from
an export of 097d5d1 run the same way.

```
OUT=build/estimator/ooc_after_u0s$SEED UNIT=0 SEED=$SEED sh tb/unit/estimator/ooc.sh   # seeds 1 and 2
make -C tb/unit/cleanup ooc UNIT=0 OOC_SEED=$SEED                                        # seeds 1 and 2
make -C tb/unit/estimator test selftest lint
make -C tb/unit/cleanup test selftest extended extended-selftest lint
make synth copies lint
python3 scripts/check_growth.py build/synth/dfc_top.json --reference runs/synth/units-release-1.1.yaml \
    --beside runs/synth/units-release-1.0.yaml
```

The unit testbench passes all three estimators in normal CP, extended CP
and across mode changes, with the longest build at 7,383 clocks and the
latest mailbox 341 clocks after the last bin, as before. `selftest`
catches all thirteen planted faults in copies of the RTL and the ten
planted errors of the vectors. The cleanup testbench passes in both prefix
modes, and its five planted errors and two extended-CP errors are caught.
`lint` is clean on estimator units 0 and 2 and on the cleanup, and `make
lint` of the whole design ends without an error and with the same 87
warnings as 097d5d1. The check of the index and
path bit came in 2bf50ac, in place of a first version that compared the
code itself. It is simulation code, so the netlists of 6439cb1 stand for
2bf50ac. Of the top-level cases, `smoke` passes on 6439cb1, and
`tb_ext_smoke`, `tb_reset_local`, `tb_radio_loss_round`,
`doppler_lock_3prb` and `tb_ext_mode_change` pass on 2bf50ac. The other 63
short cases were not run.

### Whole design, seeds 1 and 5

The netlist of 6439cb1 was placed and routed with `make pnr SEED=1` and
`make pnr SEED=5` (edges floorplan, static placer), side by side with nice
5 on a machine loaded to 13 to 26 by other work. Seed 5 meets every clock,
with `local_clk` at 127.31 MHz against the 122.94 MHz constraint, after
2,806 s of Router1. Seed 1 was still in Router1 after 2,538 s, with 320
arcs left and no progress line for eight minutes, and was stopped, so it
has no report.

Seed 5's worst local path is NCO 0's entry reset (`take_entry`, 7.86 ns),
not a path of these units. The two paths of this change now read as
follows:

| Connection on seed 5 of 6439cb1 | Placement | Latest arrival |
|---|---|---|
| `code_fetched` to `code` | (55,19) to (57,84) | 4.34 ns |
| `code` to `phase_word` through the adder | (57,84) to (120,84) | 5.48 ns |
| `code_fetched` input, from the index through the LUT RAM | at (55,19) | 5.91 ns |
| estimator 0 `bin_copy` | (101,45), (120,44), (108,41) for bits 0, 10, 12 | |
| cleanup 0 `bin_copy` into `hit_upper` | (95,32), (97,35), (92,28) into (96,33) | 5.52 ns |

The phase code RAM and the phase adder are again 65 columns and 65 rows
apart, and the placer split the distance over the two hops, so the net of
seed 1 is now two register-bounded hops with 2.2 ns of slack or more. The
cleanup's bin register sits beside its compare. The netlist differs from
that of the floorplan seeds record by every change since a2c6a0d, so seed 5
is not a clean before and after of this change alone.

### Not checked

- Seed 1 of the whole design did not finish routing, so whether its path
  from `builder.code` is gone is known only from seed 5 and from the
  structure.
- Estimator units 1 and 2 and cleanup unit 2 were not run out of context.
  Hold, ports and `loop_clk` are unchecked out of context, as before.
- The check compares the index and path bit, not the code. A capture
  under a running build rewrites the code words, and the build is then
  restarted, so a code changed in that window is not checked. No unit case
  starts a capture under a running build.
- The table of register copies in *Pins, banks and clocks* (section
  *Register copies*) does not list the bin copies yet.
