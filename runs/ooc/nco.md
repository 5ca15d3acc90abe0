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
