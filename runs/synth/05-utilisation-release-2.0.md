# Utilisation by unit of the release 2.0 netlist

The release run of commit b278170 (runs/release/15-release.md) synthesized
the whole design from a clean checkout with `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`, 225 s). The tables come from

```
python3 scripts/utilisation.py build/synth/dfc_top.json --units \
    --write-yaml runs/synth/units-release-2.0.yaml \
    --source "release 2.0, commit b278170: ..."
```

run on that netlist, with a top-level logic cell counted in the unit of all
its neighbours (runs/synth/06-unit-attribution.md), as in the release 1.1
table it is compared with. The generated file runs/synth/units-release-2.0.yaml
holds every unit's LUT4, flip-flops, DP16KD and MULT18X18D.

| Unit | Count | LUT4, 1.1 | LUT4, 2.0 | Flip-flops, 1.1 | Flip-flops, 2.0 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| Receiver | 1 | 362 | 380 | 381 | 389 | 3 | 0 |
| NCO with receive window | 3 | 1,381 to 1,960 | 1,390 to 1,959 | 1,452 to 1,811 | 1,542 to 1,901 | 2 | 5 |
| FFT with bin buffer | 3 | 6,178 to 6,213 | 6,213 to 6,216 | 5,087 | 5,417 | 42 | 15 |
| Cleanup | 3 | 3,003 to 3,018 | 3,121 to 3,137 | 1,933 to 1,935 | 2,051 to 2,053 | 6 | 12 |
| DMRS estimator | 3 | 5,047 to 5,232 | 5,225 to 5,407 | 3,721 to 4,047 | 3,832 to 4,158 | 7 | 8 |
| Loop engine | 1 | 6,059 | 6,153 | 5,067 | 5,096 | 4 | 6 |
| Mapper and link | 1 | 1,007 | 1,092 | 750 | 757 | 0 | 0 |
| Registers and tables | 1 | 1,765 | 1,770 | 1,678 | 1,680 | 1 | 0 |
| Register copies and top level | | 71 | 59 | 1,797 | 1,809 | 0 | 0 |
| Whole design | | 57,689 | 58,808 | 47,622 | 49,627 | 179 | 126 |

The block RAM and multiplier counts of every unit equal those of release
1.1. The growth step of the release run (`scripts/check_growth.py` against
runs/synth/units-release-1.1.yaml) found no unit or resource over a tenth;
the largest rises are the FFT's flip-flops (+6.5 %), the NCO's flip-flops
(NCO 0 and 1 +5.0 %, NCO 2 +6.2 %), the cleanup's flip-flops (+6.1 %) and
the mapper and link's LUT4 (+8.4 %).

The requirements' estimates stay 44,900 LUTs, 149 block RAMs and 105
multipliers for the whole design, which release 2.0 exceeds as releases 1.0
and 1.1 did.

## Not done

The figures are synthesis counts; nextpnr's packed counts per unit were not
taken.
