# Utilisation by unit of the release 1.0 netlist

The release run of commit 9bbfecd (runs/release/09-release.md) synthesized
the whole design from a clean checkout with `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`, 227 s). The counts come from

```
python3 scripts/utilisation.py build/synth/dfc_top.json --units
```

with a CCU2C counted as two LUT4s of carry and a TRELLIS_DPR16X4 as two LUT4s
of RAM, as in runs/synth/02-utilisation-release.md. These figures are the
reference for the next release, which grows units on the same floorplan.

| Unit | Count | LUT4 total each | Requirements' LUTs | Flip-flops each | DP16KD each (req.) | MULT18X18D each (req.) |
|---|---|---|---|---|---|---|
| Receiver | 1 | 351 | 1,500 | 381 | 3 (4) | 0 (0) |
| NCO, derotator and receive window | 3 | 1,385 to 1,954 | 1,000 | 1,452 to 1,811 | 2 (2) | 5 (3) |
| FFT with bin buffer | 3 | 6,180 to 6,209 | 5,500 | 5,087 | 42 (30) | 15 (16) |
| Cleanup | 3 | 2,983 to 3,010 | 2,500 | 1,933 to 1,935 | 6 (4) | 12 (8) |
| DMRS estimator | 3 | 5,015 to 5,230 | 2,800 | 3,680 to 4,006 | 7 (7) | 8 (6) |
| Loop engine | 1 | 5,805 | 3,500 | 4,027 | 4 (4) | 6 (6) |
| Mapper and link | 1 | 959 | 2,500 | 750 | 0 (8) | 0 (0) |
| Registers and tables | 1 | 1,669 | 2,000 | 1,620 | 1 (4) | 0 (0) |
| Register copies and top level | | 246 | | 1,797 | 0 | 0 |
| Whole design | | 57,339 | 44,900 | 46,401 | 179 (149) | 126 (105) |

The whole design splits into 34,851 LUT4s of logic, 20,224 of carry (10,112
CCU2C) and 2,264 of LUT RAM (1,132 DPR16X4). The netlist of the release run
of commit d4f4a57 (runs/release/08-release.md), the same design before the
registered index decodes, `prefix_full` and `held_next`, counted 57,393 LUT4
and 46,385 flip-flops with the same command.

## Against the release of commit c198510

| | c198510 | 9bbfecd |
|---|---|---|
| LUT4 total | 56,308 | 57,339 |
| Flip-flops | 44,050 | 46,401 |
| DP16KD | 179 | 179 |
| MULT18X18D | 126 | 126 |

The flip-flops grew by 2,351: the per-unit register copies of the local
reset, the stream stage, the schedule port and the cleanup start (1,797 in
the copies row, runs/pnr/10-register-copies.md), and control registers that
synthesis had merged between the path groups while they shared one reset.
The loop engine's row counts every cell under `u_loop` (core, schedule
port, schedule buffer and the unit's own registers); how the c198510 table
grouped them is not recorded, so its loop figure is not compared. Unit 2 of
the NCO has one windowed path instead of two, which makes it the smaller
figure.

## Not done

The figures are synthesis counts; nextpnr's packed counts per unit were not
taken.
