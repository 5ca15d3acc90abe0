# Utilisation by unit of the whole design, before the area work

The whole design of commit a9df343 (RTL unchanged at 3a71de3) was synthesized
with `make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`, 324 s) and counted by
instance path with

```
python3 scripts/utilisation.py build/synth/dfc_top.json --depth 2
python3 scripts/utilisation.py build/synth/dfc_top.json --depth 4 --under "g_path[0].u_fft"
python3 scripts/utilisation.py build/synth/dfc_top.json --depth 3 --under "g_path[0].u_cleanup"
```

A CCU2C counts as two LUT4s of carry and a TRELLIS_DPR16X4 as two LUT4s of
RAM. nextpnr adds the RAM write-port LUTs and packs the total into 62,855
logic cells (runs/pnr/05-whole-design.md).

## By unit

Figures are per instance (path 0 where there are three; path 2 has one
untracked stream and comes out a little smaller).

| Unit | Count | LUT4 logic | carry | RAM | LUT4 total | Requirements' LUTs | Flip-flops | DP16KD (req.) | MULT18X18D (req.) |
|---|---|---|---|---|---|---|---|---|---|
| Receiver | 1 | 260 | 74 | 0 | 334 | 1,500 | 376 | 3 (4) | 0 (0) |
| NCO and derotator | 3 | 352 | 418 | 88 | 858 | 1,000 | 1,057 | 1 (2) | 3 (3) |
| FFT with bin buffer | 3 | 3,602 | 2,490 | 90 | 6,182 | 5,500 | 11,102 | 42 (30) | 15 (16) |
| Cleanup | 3 | 2,333 | 1,496 | 382 | 4,211 | 2,500 | 3,624 | 5 (4) | 8 (8) |
| DMRS estimator | 3 | 2,609 | 1,710 | 40 | 4,359 | 2,800 | 4,753 | 7 (7) | 6 (6) |
| Loop engine | 1 | 3,811 | 1,268 | 0 | 5,079 | 3,500 | 3,018 | 4 (4) | 4 (6) |
| Mapper and link | 1 | 626 | 402 | 0 | 1,028 | 2,500 | 718 | 0 (8) | 0 (0) |
| Registers and tables | 1 | 772 | 498 | 410 | 1,680 | 2,000 | 2,584 | 1 (4) | 0 (0) |
| Whole design | | 31,630 | 20,074 | 2,166 | 53,870 | 44,900 | 67,338 | 173 (149) | 100 (105) |

The FFT's bin buffer (22 block RAMs) holds the grid that the requirements
count partly under the mapper, so the block RAM columns of those two rows
belong together.

## Inside the largest units

| Submodule (path 0) | LUT4 total | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|
| FFT twiddle multiplier, each of 5 | 377 to 579 | 1,231 to 1,404 | 0 or 1 | 3 |
| FFT butterfly, each of 11 | 283 to 453 | 324 to 467 | 0 to 8 | 0 |
| FFT bin buffer | 54 | 37 | 22 | 0 |
| Cleanup window | 1,629 | 1,403 | 4 | 4 |
| Cleanup edges | 1,393 | 994 | 0 | 0 |
| Cleanup moments | 1,164 | 837 | 1 | 4 |
| Estimator reference builder | 2,488 | 1,912 | 0 | 0 |
| Estimator own logic | 1,500 | 2,183 | 0 | 2 |
| Estimator multiplier | 278 | 658 | 0 | 4 |
| Loop core, own logic | 2,374 | 1,268 | 0 | 4 |
| Loop divider | 864 | 254 | 0 | 0 |
| Loop CORDIC | 602 | 152 | 0 | 0 |
| Loop state RAM glue | 519 | 81 | 1 | 0 |
| Register allocation tables | 776 | 1,552 | 0 | 0 |

## Reading

Flip-flops are the largest excess. The three FFTs hold 33,273 of the 67,338,
and most of an FFT's are pipeline registers, not delay lines: each twiddle
multiplier carries the 12-bit symbol mark and the 13-bit position through an
11-clock pipeline beside 38 data bits, and each butterfly carries them
through its side pipe. Every delay line is already in a memory: block RAM
from 64 words up, LUT RAM for 32 words and fewer. The estimator's reference builder and the cleanup's
three units of edge, moment and window logic are each well above the
requirements' figures in LUTs, and the register block keeps its allocation
banks in flip-flops. Only 25,100 flip-flops share a slice with their LUT,
so the placer has to spread the rest, which is what filled the routing.
