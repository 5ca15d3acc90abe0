# Top-level logic cells counted in their unit

The growth check of the merge of the FFT, cleanup and estimator timing
fixes (commit 27daa84) failed on one row only:

```
copies and top level   lut4             246      266      310    +16.5 %  over
check_growth: 1 units or resources over 10 %
```

The 310 LUT4 were not top-level logic. Yosys names each cell after one of
its nets, and cells of a unit that hang off a net of the top level take
that net's name. In the netlist of 27daa84, 130 LUT4 cells were named
after `path_cleanup_ok` and `cln_ok`, the cleanup enable that a register
copy drives, and the ones read drive the cleanup window's count and step
logic. The
cleanup change of that merge added such logic, so the top-level row grew
from 291 LUT4 at commit 4124b14 to 310.

`scripts/utilisation.py --units` now moves a top-level logic cell (LUT4,
CCU2C or LUT RAM) into a unit when every neighbour on its nets of up to 16
loads that is not itself top level belongs to that unit, repeated until
nothing moves. Flip-flops are never moved, so the register copies stay in
the top level. `--no-attach` gives the old count. `scripts/tests/test_utilisation.py`
covers a chain that follows its unit, glue between two units, a copy
flip-flop and a wide net. With the rule loosened to any neighbour unit
(`len(around) >= 1`) the glue case fails, as it must.

The reference tables were made again from the same netlists. `make synth`
on worktrees of 1642a71 (release 1.1) and 9bbfecd (release 1.0) gave
netlists whose `--no-attach` tables equal the committed
`units-release-1.1.yaml` and `units-release-1.0.yaml` line for line, and
the tables were then written with the rule.

| Release 1.1 row | LUT4 by name | LUT4 with the rule |
|---|---|---|
| copies and top level | 266 | 71 |
| registers | 1,708 | 1,765 |
| mapper and link | 967 | 1,007 |
| cleanup 0, 1, 2 | 2,996, 2,976, 2,983 | 3,018, 3,003, 3,009 |
| receiver | 352 | 362 |
| NCO 0, 1, 2 | 1,953, 1,956, 1,377 | 1,958, 1,960, 1,381 |

The other rows and every flip-flop, DP16KD and MULT18X18D figure are
unchanged. On the netlist of 27daa84 the check now passes with the top
level at 75 LUT4 (+5.6 %) and the largest growth in FFT flip-flops
(+6.5 %).

```
python3 scripts/utilisation.py <release netlist> --units --no-attach --write-yaml old.yaml   # equal to the committed table
python3 scripts/utilisation.py <release netlist> --units --write-yaml runs/synth/units-release-1.1.yaml --source "..."
python3 scripts/check_growth.py build/synth/dfc_top.json --reference runs/synth/units-release-1.1.yaml --beside runs/synth/units-release-1.0.yaml
```
