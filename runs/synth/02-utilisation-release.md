# Utilisation by unit of the release netlist

The release run of commit c198510 (runs/release/07-release.md) synthesized
the whole design from a clean checkout with `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`, 239 s). The counts come from

```
python3 scripts/utilisation.py build/synth/dfc_top.json --depth 2
```

with a CCU2C counted as two LUT4s of carry and a TRELLIS_DPR16X4 as two LUT4s
of RAM, as in runs/synth/01-utilisation-by-unit.md. These figures are the
reference for later changes.

| Unit | Count | LUT4 total each | Requirements' LUTs | Flip-flops each | DP16KD each (req.) | MULT18X18D each (req.) |
|---|---|---|---|---|---|---|
| Receiver | 1 | 344 | 1,500 | 379 | 3 (4) | 0 (0) |
| NCO, derotator and receive window | 3 | 1,191 to 1,866 | 1,000 | 1,183 to 1,353 | 2 (2) | 5 (3) |
| FFT with bin buffer | 3 | 6,204 to 6,215 | 5,500 | 5,065 to 5,085 | 42 (30) | 15 (16) |
| Cleanup | 3 | 3,002 to 3,017 | 2,500 | 1,933 to 1,936 | 6 (4) | 12 (8) |
| DMRS estimator | 3 | 4,985 to 5,049 | 2,800 | 3,960 to 4,286 | 7 (7) | 8 (6) |
| Loop engine | 1 | 5,245 | 3,500 | 3,807 | 4 (4) | 6 (6) |
| Mapper and link | 1 | 935 | 2,500 | 718 | 0 (8) | 0 (0) |
| Registers and tables | 1 | 2,127 | 2,000 | 1,551 | 1 (4) | 0 (0) |
| Whole design | | 56,308 | 44,900 | 44,050 | 179 (149) | 126 (105) |

Unit 2 of the NCO has one windowed path instead of two, which makes it the
smaller figure. The FFT's bin buffer (22 block RAMs) holds the grid that the
requirements count partly under the mapper.

| Whole design | Before the area work (a9df343) | Release (c198510) |
|---|---|---|
| LUT4 logic | 31,630 | 34,136 |
| LUT4 carry | 20,074 | 19,908 |
| LUT4 RAM | 2,166 | 2,264 |
| LUT4 total | 53,870 | 56,308 |
| Flip-flops | 67,338 | 44,050 |
| DP16KD | 173 | 179 |
| MULT18X18D | 100 | 126 |

The area work took out 25,200 flip-flops and 7,400 LUT4 (46,465 LUT4 and
42,161 flip-flops at commit 633c440). The receive window then added about 4,100 LUT4, one block
RAM and two multipliers per NCO and four multipliers and a block RAM per
cleanup, and the timing-slope discriminator about 1,400 LUT4 and two
multipliers per estimator and 1,100 LUT4 in the loop engine. The whole
design is 25 % above the requirements' LUT estimate, 20 % above their block
RAM figure and 20 % above their multiplier figure. The estimator, loop
engine, cleanup and NCO carry most of the excess.
