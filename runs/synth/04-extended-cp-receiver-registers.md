# Unit growth of the extended-CP receiver, register block and top level

Commits c41f942, a8d7e09 and 62dc8ee give the receiver and the register block their extended-CP logic and carry the prefix mode through the top level. The link, the estimators and the loop engine only gained their new port declarations, which they leave unused, so synthesis removes the mode bit of the link's stream copy and the three copies of `next_extended` beside the estimators. Their figures below therefore hold until those units use the ports.

Both netlists were made with `make synth` (Yosys 0.69) in the same build folder, on commit e5d3797 ("before") and on the working tree that became commit 62dc8ee ("after"), and counted with

```
python3 scripts/utilisation.py build/synth/dfc_top.json --units
python3 scripts/check_growth.py build/synth/dfc_top.json --reference <table of e5d3797>
```

where the reference table was written by `utilisation.py --units --write-yaml` from the "before" netlist.

| Unit | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| receiver | 352 | 366 (+4.0 %) | 381 | 389 (+2.1 %) | 3 | 0 |
| registers | 1,708 | 1,714 (+0.4 %) | 1,678 | 1,681 (+0.2 %) | 1 | 0 |
| mapper and link | 967 | 969 (+0.2 %) | 750 | 750 | 0 | 0 |
| copies and top level | 266 | 251 (-5.6 %) | 1,797 | 1,799 (+0.1 %) | 0 | 0 |
| whole design | 57,689 | 57,708 | 47,622 | 47,635 | 179 | 126 |

```
receiver               lut4                      352      366     +4.0 %  ok
registers              lut4                     1708     1714     +0.4 %  ok
check_growth: 0 units or resources over 10 %
```

Against the release 1.0 table of runs/synth/03-utilisation-release.md the receiver grows from 351 to 366 LUT4 (+4.3 %) and 381 to 389 flip-flops, and the register block from 1,669 to 1,714 LUT4 (+2.7 %) and 1,620 to 1,681 flip-flops (+3.8 %). Units whose RTL did not change move by up to 34 LUT4 between the two netlists (estimator 1, 5,232 to 5,198), because the count names a LUT after the net that it drives.

The same netlist passes `make cdc` with 2,055 crossing bits, the new level into `u_rx.mode_sync` and the `reset_n` clear of CONTROL.EXTENDED_CP each on a named rule, and `make copies` with 62 copies, `regs_stage_fields` now 5 bits wide. Not checked here: place and route of the whole design.
