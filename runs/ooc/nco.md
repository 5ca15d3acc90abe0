# NCO unit, out-of-context timing

Each NCO unit was synthesized, placed and routed on its own at 163 MHz, which leaves about a third in hand over the 122.88 MHz local clock for the top level. Every run met the target on the first attempt, so no fix was needed and there is no before-and-after comparison.

The worst path is the same kind in every run. It goes from a register into a MULT18X18D, through the multiplier, and into a register. The multiplier alone takes 3.07 ns of the 6.13 ns period and the rest is routing at both ends, so placement moves the result between about 173 and 180 MHz. Yosys does not use the multiplier's own input and output registers, and the unit infers its multipliers rather than instantiating them, so this delay is fixed. The phase accumulators, split into 24-bit halves, and the block RAM sine table were never the worst path.

## Commands

Tools were Yosys 0.69 and nextpnr-0.11.1. The runs were made with

```
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=2
make -C tb/unit/nco ooc UNIT=1 OOC_SEED=1
make -C tb/unit/nco ooc UNIT=2 OOC_SEED=1
```

and the target runs these commands (unit 0, seed 1 shown, paths relative to the checkout):

```
yosys -q -l build/nco/ooc_unit0/yosys.log \
    -p 'read_slang --top nco_unit -G UNIT=0 rtl/nco_unit.sv rtl/nco_derotator.sv' \
    -p 'synth_ecp5 -nowidelut -top nco_unit' -p 'stat -width' -p 'write_json build/nco/ooc_unit0/nco_unit.json'
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 163 --seed 1 --json build/nco/ooc_unit0/nco_unit.json \
    --report build/nco/ooc_unit0/report_seed1.json --log build/nco/ooc_unit0/nextpnr_seed1.log -q
```

The sine table is `rtl/gen/nco_sine.hex`, written from `dfcmodel.fixed.tables` by `model/gen_tables.py`.

## Timing

Slack is the 163 MHz period minus the routed worst path.

| Unit | Seed | Fmax after routing | Slack at 163 MHz | Worst path |
|---|---|---|---|---|
| 0 | 1 | 179.40 MHz | 0.56 ns | `table_difference_4` to `common_5` |
| 0 | 2 | 180.02 MHz | 0.58 ns | `cosine_4` to `imag_part_5` |
| 1 | 1 | 172.80 MHz | 0.35 ns | `sine_4` to `real_part_5` |
| 2 | 1 | 179.86 MHz | 0.58 ns | `sine_4` to `real_part_5` |

The worst of the four, unit 1, from `build/nco/ooc_unit1/nextpnr_seed1.log`:

```
Info:   clk-to-q  0.40  0.40 Source derotator.sine_4_TRELLIS_FF_Q_14.Q
Info:    routing  1.12  1.52 Net derotator.sine_4[14] (53,37) -> (53,34)
Info:      logic  3.07  4.58 Source derotator.sine_4_MULT18X18D_A9.P26
Info:    routing  1.20  5.79 Net derotator.sine_4_MULT18X18D_A9_P9[26] (53,34) -> (52,31)
Info:      setup  0.00  5.79 Source derotator.real_part_5_TRELLIS_FF_Q_6.M
Info: 3.46 ns logic, 2.33 ns routing
Info: Max frequency for clock 'local_clk': 172.80 MHz (PASS at 163.00 MHz)
```

At the top level's 8.14 ns this path has about 2.3 ns of slack.

## Utilisation

Figures are from the nextpnr logs of the seed 1 runs above.

| Resource | Unit 0 | Unit 1 | Unit 2 | Requirements' estimate |
|---|---|---|---|---|
| LUT4, total | 1,041 | 1,050 | 733 | 1,000 |
| of which logic | 359 | 368 | 295 | |
| of which carry | 418 | 418 | 306 | |
| of which LUT RAM | 176 | 176 | 88 | |
| of which RAM write ports | 88 | 88 | 44 | |
| Flip-flops | 1,234 | 1,234 | 1,020 | |
| DP16KD | 1 | 1 | 1 | 2 |
| MULT18X18D | 3 | 3 | 3 | 3 |

Units 0 and 1 are 41 and 50 LUT4s over the requirements' estimate, while they use one block RAM fewer. The schedule table (two paths of 16 × 88 bits) is held in LUT RAM, which takes 264 LUT4 sites per unit. A block RAM port writes at most 36 bits per clock, and the schedule write port delivers a whole 88-bit entry in one clock, so a block RAM schedule would have needed three DP16KD. Without the table a unit has 777 LUT4s. Unit 2 is smaller because path 5 has neither a table nor accumulators.

## Not checked

- The logs contain no hold analysis, so hold is left to the top-level runs.
- Out of context, no path from or to the unit's ports is timed. The sample fan-out from the receiver and the stream bus into the FFT are timed only at the top level.
- Unit 0 was run on two seeds, units 1 and 2 on one seed each.

The RTL measured here is the one committed in 07117c3, which also added this record.

## Receive window

The NCO unit now derotates the last 64 CP samples as well, keeps them in a block RAM per unit (256 × 36 bits, one DP16KD) and folds them onto body samples 1,984 to 2,047 with two more multipliers. A tracked path loads the stepped-back start D_-64 = P 2^16 - 64 F + 2,080 R and F - 64 R at prefix sample -64, which two clocks of 24-bit half adds compute from the entry. The unit's latency grows from 10 to 16 clocks.

The first run of the new unit failed at 111.10 MHz (unit 0, seed 1). The worst path ran from the prefix store's DP16KD output (4.10 ns clock to output) through the 20-bit subtraction and the saturation into `difference_re`:

```
Info:   clk-to-q  4.10  4.10 Source prefix_store.0.0.DOA1
Info: 5.99 ns logic, 3.02 ns routing
ERROR: Max frequency for clock 'local_clk': 111.10 MHz (FAIL at 163.00 MHz)
```

We now read the store a clock ahead of the sample, with the address from the derotator's side-band one stage before its output, and register the RAM word once before the subtraction, so the latency did not grow. That run met 163 MHz on seeds 1, 3 and 4 of unit 0 (174.98, 171.03 and 177.56 MHz) but missed it on seed 2 at 159.80 MHz, from `weight_f2` through a MULT18X18D into `product_im` (3.46 ns logic, 2.80 ns routing). The one weight register fed both fold multipliers. It is now two registers with a `keep` attribute, because Yosys merges plain duplicates again, and each can sit next to its own multiplier. The final figures are in the table.

Commands, on the working tree with the window ("after") and on an export of commit c9b3226 ("before"):

```
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1     # also OOC_SEED=2, 3 and UNIT=2
python3 scripts/utilisation.py build/nco/ooc_unit0/nco_unit.json --top nco_unit --depth 1
```

| RTL | Unit | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|---|
| before (c9b3226) | 0 | 368 | 418 | 88 | 1,234 | 1 | 3 | 172.65 / 180.18 / not run |
| after (receive window) | 0 | 1,050 | 830 | 88 | 2,077 | 2 | 5 | 171.12 / 168.75 / 174.19 |
| after (receive window) | 2 | 801 | 576 | 44 | 1,734 | 2 | 5 | 172.15 / 159.64 (fails) / 170.27 |

The LUT4 columns are the flat count of `scripts/utilisation.py` (a CCU2C and a DPR16X4 count as two LUT4 each). nextpnr's "Total LUT4s" is 2,144 for unit 0 and 1,509 for unit 2, against 1,050 and 733 before. Fmax is after routing. Unit 2 misses 163 MHz on seed 2 on the derotator's own path from `sample_sum_4` through a MULT18X18D into `real_part_5` (3.46 ns logic, 2.80 ns routing), which the window did not change. Every run has at least 1.8 ns of slack at the top level's 8.14 ns.

Of the roughly 1,090 added LUT4 of unit 0, about 310 per path are the stepped-back start values and the three-way load of the accumulators, and about 470 are the fold (two 20-bit subtractions and saturations, two 20-bit rounding adds and saturations, the 64-word ramp ROM and the prefix bookkeeping). The unit is now about twice the requirements' estimate of 1,000 LUT4.

Not checked: hold, the ports (out of context), unit 1, and seed 4 of the final RTL. The MULT18X18D input and output registers are still unused, because Yosys does not pack them. Instantiating the cells with their registers would take the multiplier paths off the critical list.

## Multiplier registers inside the MULT18X18D

Every worst path of the unit so far ran from a fabric register through a MULT18X18D into another fabric register, with the 3.07 ns of the multiplier between two stretches of routing. Unit 2 missed 163 MHz on seed 2 that way:

```
Info:   clk-to-q  0.40  0.40 Source derotator.sample_sum_4_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.26 Source derotator.real_part_5_TRELLIS_FF_Q_22.M
```

(3.47 ns of logic and 2.80 ns of routing). The three derotator products and the two fold products now go through `rtl/dsp_multiply.sv`, which keeps the operand and product registers inside the MULT18X18D. The pre-adders of the derotator (`table_difference`, `sample_sum`, `sample_difference`) and the fold's saturated difference feed the multiplier inputs directly, so the latency is unchanged. The two fold multipliers take `weight_f1` into their own B registers, which replaces the pair of `keep` weight registers. None of the removed operand registers was read anywhere else.

The first run of this change failed at 146.95 MHz (seed 1) and 151.63 MHz (seed 2) on the fold difference. The 20-bit subtraction, two comparators as carry chains and the saturation select now sat in front of the A register, 6.80 ns in all:

```
Info:   clk-to-q  0.40  0.40 Source stored_1_TRELLIS_FF_Q_24.Q
Info:      setup  0.04  6.80 Source fold_product_im.multiplier.A12
```

The saturation now tests only the three top bits of the difference, as the cleanup does, which gives the same result without the comparators. After that every run met the target, and in all four the worst path is the prefix store's DP16KD output into `stored_1` (4.26 ns clock to output), with no multiplier on it.

| Sources | Unit | Flip-flops | LUT4 | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| before (commit c95545a) | 0 | 2,077 | 2,144 | 5 | 171.12 MHz | 168.75 MHz |
| after (working tree) | 0 | 1,778 | 2,083 | 5 | 180.12 MHz | 184.54 MHz |
| before (commit c95545a) | 2 | 1,734 | 1,509 | 5 | 172.15 MHz | 159.64 MHz (fails) |
| after (working tree) | 2 | 1,435 | 1,441 | 5 | 183.05 MHz | 184.09 MHz |

Flip-flops and LUT4 are nextpnr's "Total DFFs" and "Total LUT4s". Every MULT18X18D in the JSON has `REG_INPUTA_CLK` and `REG_OUTPUT_CLK` set to `CLK0`. The "before" rows are the same target run on an export of commit c95545a. The `ooc` target now passes `-D SYNTHESIS` and reads the Yosys cell library, as `flow/synth.tcl` does, and `OOC=` on the command line gave each run its own folder.

```
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1 OOC=$PWD/build/nco/ooc_unit0_after_seed1   # also seed 2 and unit 2
make -C tb/unit/nco test selftest icarus lint
```

The unit testbench passes bit for bit (402,012 outputs, 0 errors) in Verilator and in Icarus, `selftest` catches all four planted errors, and `lint` is clean.

The 19 short cases of the top-level testbench (`make -C tb/top short`) pass on these sources, and so does the smoke case on the synthesized netlist (`python3 scripts/netlist_sim.py tests/cases/smoke.yaml`), in which 108 of the 126 MULT18X18D are registered. Not checked: hold, unit 1, seeds 3 and 4 out of context, and the routed whole design.

## Schedule clear, fold constant and take-up (commit 009ddd5)

The NCO unit gained the loop's schedule clear (one written bit per tracked
path and symbol, read as zero when clear) and takes its fold length from
`dfc_pkg`. Unit 0 was run again out of context on the sources of commit
009ddd5:

| Unit | Seed | LUT4 | Flip-flops | local_clk, routed |
|---|---|---|---|---|
| 0 | 1 | 2,133 | 1,810 | 183.62 MHz |
| 0 | 2 | 2,133 | 1,810 | 172.77 MHz |

```
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=2
```

Both seeds meet 163 MHz. Units 1 and 2 were not run again.

## Fold product registered in the fabric, index and tag held per sample

The fold multipliers now take the difference and weight registers of the
fabric straight into the multiplier, with only the product register inside
the MULT18X18D, and the product's upper 20 bits are registered once more in
the fabric ahead of the rounding add. The sample's index and tag are held
once per sample instead of riding the fold stages with every stream. The NCO
stays 17 clocks long. Run on the working tree of the commit that made the
change (its parent is f4cbba3):

| Unit | Seed | LUT4 | Flip-flops | local_clk, routed | Worst path |
|---|---|---|---|---|---|
| 0 | 1 | 2,140 | 1,901 | 180.05 MHz | prefix store DP16KD output into `stored_1` |
| 0 | 2 | 2,140 | 1,901 | 181.49 MHz | the same |
| 2 | 1 | 1,473 | 1,542 | 183.99 MHz | the same |
| 2 | 2 | 1,473 | 1,542 | 184.60 MHz | the same |

```
make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1 OOC=$PWD/build/nco/ooc_u0_s1   # and seed 2, and unit 2
```

Every fold MULT18X18D in the four netlists has `REG_INPUTA_CLK` `NONE` and
`REG_OUTPUT_CLK` `CLK0`. Against f4cbba3 (synthesis of the whole design,
`scripts/check_growth.py`) NCO 0 and 1 have 1,901 flip-flops where they had
1,923 and NCO 2 has 1,542 where it had 1,564. Unit 1 was not run.

## Take-up registered a clock ahead of the entry (commit 9f2888b)

On seed 1 of the whole design at local_clk (the record *Seventeenth place
and route: a stage copy for each NCO and cleanup*, section *Result*), the
worst path ran from path group 0's stage copy through the decision of
`take_entry`, a 2.15 ns net to the schedule entry registers and the
`written` lookup into the LSR of `path[0].corrected.entry`, 8.09 ns with
6.33 ns of routing. Both the load enable and the clear of the entry were
combinational functions of the sample that had just arrived.

We now read the schedule on every sample instead of only at a take-up. On
the sample's clock the LUT RAM word goes into `entry` (CE is `smp_valid`)
and the inverted `written` bit into `entry_blank`, and on the next clock
`entry_blank` clears a blank word through the LSR. So the read still happens
on clock *c* of the take-up and a write on that clock still lands after it.
The decision itself is registered as `take_up` (and as `load_a`, which keeps
its reset), and it now uses `prefix_ready`, a register that holds
`prefix_run && prefix_full`. The entry is held from one clock after the
sample until the next sample four clocks later, which covers the load of
the accumulators three clocks after the take-up. The first half of the
stepped-back start runs on the clock after the take-up, before a blank word
is cleared, so its registers are cleared by `entry_blank` as well.
`path_freq` now comes from `taken_frequency`, which loads one clock after the
take-up. It changes on clock *c* + 2 instead of *c* + 1, and the cleanup
captures it 16 clocks after body sample 0, so 14 clocks of that margin are
left.

Simulation checks the change on every clock of every unit testbench run. The
old combinational decision, registered, must equal `take_up`. A model of the
old entry, loaded on the take-up, must equal `entry` whenever the
accumulators load and must equal `path_freq` one clock later, and
`prefix_ready` must equal `prefix_run && prefix_full` outside reset.

| Run | Clocks compared per unit | Take-ups per unit | Errors |
|---|---|---|---|
| `test` (normal CP, seed 1) | 412,757 | 34 | 0 |
| `extended` (extended CP, seed 1) | 650,279 | 43 | 0 |

`selftest` now also plants four faults in copies of `nco_unit.sv`: a take-up
at every body sample 0, a frequency taken without the written bit, a blank
word left uncleared and a ready flag kept after a body sample. Each one is
reported by its own check, for example

```
nco_unit 2: take-up 1 where the combined decision gives 0
nco_unit 2 path 4: path_freq 9c3221e044 where the entry loaded at the take-up gives 0000000000
```

`make -C tb/unit/nco check` passes on commit 9f2888b with 469,782 and
903,888 outputs compared and every planted error of both modes caught
(26 of 26). `make -C tb/unit/nco icarus` passes as well, with no message
from the new checks. The short cases of the top-level testbench
(`make -C tb/top -k -j3 short`) pass on the same sources, 69 of 69, so the
later `path_freq` does not change what the cleanup captures in them.

### Logic depth

Out of context the stage copy cannot be placed, so the depth is taken from
the netlist of the whole design (`make synth`, read with
`python3 scripts/logic_levels.py build/synth/dfc_top.json PATTERN --top dfc_top`)
on commit 097d5d1 ("before") and on 9f2888b ("after"), for path group 0.

| Register pin | Before, LUT levels | After, LUT levels | After, driven from |
|---|---|---|---|
| `entry` LSR | 5 | 0 | `entry_blank` |
| `entry` CE | 4 | 0 | `g_path[0].stage_control` |
| `taken_frequency` CE | | 0 | `take_up` |
| `taken_frequency` LSR | | 1 | `take_up`, `entry_blank` |
| `take_up` and `load_a` DI | 4 (`load_a`) | 5 | `g_path[0].stage_fields`, `prefix_ready`, `prefix_symbol` |
| `entry_blank` DI | | 4 | `g_path[0].stage_fields`, `written` |

Before, the five levels into the LSR started at `stage_fields`, `written`,
`prefix_run`, `prefix_full` and `prefix_symbol`. The decision still takes
four to five LUT levels after the change, but it ends in registers of the NCO
and no longer crosses to the entry. ABC maps it one level deeper than the
three it needs, because it shares `smp_valid && smp_prefix` with the prefix
counter. The out-of-context netlists give 4 and 3 levels for the old LSR and
CE, and 0 and 0 after.

The new CE of `entry` raises the load of `smp_valid` in the unit from 83
input pins to 261 (out-of-context netlist of unit 0), and `entry_blank`
drives 156 pins in each path.

### Timing out of context

Unit 0, `make -C tb/unit/nco ooc UNIT=0 OOC_SEED=1` and `OOC_SEED=2`, each
with its own `OOC=` folder, "before" on an export of commit 097d5d1:

| Sources | Seed | LUT4 | Flip-flops | local_clk, routed | Worst path |
|---|---|---|---|---|---|
| before (097d5d1) | 1 | 2,140 | 1,901 | 180.05 MHz | prefix store DP16KD output into `stored_1` |
| before (097d5d1) | 2 | 2,140 | 1,901 | 181.49 MHz | the same |
| after (9f2888b) | 1 | 2,142 | 1,985 | 182.25 MHz | the same |
| after (9f2888b) | 2 | 2,142 | 1,985 | 181.59 MHz | the same |

```
Info:   clk-to-q  4.26  4.26 Source prefix_store.0.0.DOB10
Info:      setup  0.00  5.49 Source stored_1_TRELLIS_FF_Q_27.DI
Info: 4.44 ns logic, 1.04 ns routing
Info: Max frequency for clock 'local_clk': 182.25 MHz (PASS at 163.00 MHz)
```

The entry path was not the worst path out of context before the change
either, so these runs show only that the unit still meets 163 MHz.

In the whole-design netlist NCO 0 and 1 have 1,937 flip-flops (1,901
before) and NCO 2 has 1,561 (1,542), 7.0 % and 7.5 % over release 1.1.
Synthesis keeps only the 16 bits of `taken_frequency` that the cleanup
reads. `scripts/check_growth.py` against release 1.1 fails this netlist on
the row of copies and top-level logic, with 84 LUT4 against 71 (60
before). The added cells are named after `cln_ok` (8 to 20) and
`g_path[0].cleanup_control` (10 to 23), the cleanup start logic, which this
change does not touch. Yosys maps the whole flat design in one ABC run, so
we read these cells as moved by the mapping, not as added NCO logic. The
design as a whole has 130 LUT4 fewer and 91 flip-flops more.

### Not checked

- The whole design was not placed and routed, so whether the 8.09 ns path
  has gone on the full die is not known.
- Units 1 and 2 were not run out of context, and hold was not analysed.
- Icarus prints a failed check with `$error` and goes on, so only the
  Verilator runs stop on one. The Icarus run printed none.
