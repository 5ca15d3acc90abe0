# Utilisation by unit of the release 1.1 netlist

The release run of commit 1642a71 (runs/release/10-release.md) synthesized
the whole design from a clean checkout with `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`, 226 s). The tables come from

```
python3 scripts/utilisation.py build/synth/dfc_top.json --units \
    --write-yaml runs/synth/units-release-1.1.yaml
```

counted as in runs/synth/03-utilisation-release.md (a CCU2C as two LUT4s
of carry, a TRELLIS_DPR16X4 as two LUT4s of RAM). The generated files
runs/synth/units-release-1.1.yaml and runs/synth/units-release-1.0.yaml
(the same command on a clean `make synth` of commit 9bbfecd, which gives
the 57,339 LUT4 of the release 1.0 record) hold every unit's LUT4,
flip-flops, DP16KD and MULT18X18D. The release 1.1 table is the reference
for the next release's growth limit, checked by
`python3 scripts/check_growth.py build/synth/dfc_top.json --reference
runs/synth/units-release-1.1.yaml`.

| Unit | Count | LUT4, 1.0 | LUT4, 1.1 | Flip-flops, 1.0 | Flip-flops, 1.1 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| Receiver | 1 | 351 | 352 | 381 | 381 | 3 | 0 |
| NCO with receive window | 3 | 1,385 to 1,954 | 1,377 to 1,956 | 1,452 to 1,811 | 1,452 to 1,811 | 2 | 5 |
| FFT with bin buffer | 3 | 6,180 to 6,209 | 6,178 to 6,213 | 5,087 | 5,087 | 42 | 15 |
| Cleanup | 3 | 2,983 to 3,010 | 2,976 to 2,996 | 1,933 to 1,935 | 1,933 to 1,935 | 6 | 12 |
| DMRS estimator | 3 | 5,015 to 5,230 | 5,047 to 5,232 | 3,680 to 4,006 | 3,721 to 4,047 | 7 | 8 |
| Loop engine | 1 | 5,805 | 6,059 | 4,027 | 5,067 | 4 | 6 |
| Mapper and link | 1 | 959 | 967 | 750 | 750 | 0 | 0 |
| Registers and tables | 1 | 1,669 | 1,708 | 1,620 | 1,678 | 1 | 0 |
| Register copies and top level | | 246 | 266 | 1,797 | 1,797 | 0 | 0 |
| Whole design | | 57,339 | 57,689 | 46,401 | 47,622 | 179 | 126 |

The requirements' estimates stay as in the release 1.0 record: 44,900
LUTs, 149 block RAMs and 105 multipliers for the whole design.

## What grew

The loop engine gained 1,040 flip-flops and 254 LUT4. Each estimator's
timing, slope and mailbox words are now picked into registers on that
unit's side before the core's select (runs/pnr/13-closure-seeds.md), which
is what let seed 2 route. The estimators' builder and finish reset copies
and one-hot finish states add about 40 flip-flops each, and the register
block's registered commit decision and read selects 58. Every other unit is
within a few LUT4 of release 1.0, from synthesis choices.

`check_growth.py` run on the two tables (release 1.1 against release 1.0 as
reference) fails on the loop engine's flip-flops, 4,027 to 5,067, +25.8 %,
and passes every other unit and resource. That growth is from release 1.0
to 1.1, which the limit does not cover. It is the run that shows the check
failing on a real input.

## Not done

The figures are synthesis counts; nextpnr's packed counts per unit were not
taken.
