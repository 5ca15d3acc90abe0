# Release target, timing rule and bitstream pack

`make release` (flow/release.mk) runs the sign-off steps one after another
through `scripts/run_checks.py`, carries on after a failing step, and fails
if any step failed. The summary goes to `build/release/summary.txt` and each
step's log to `build/release/logs/`.

| Step | Command | Passes when |
|---|---|---|
| ci | `make ci` | every CI check passes |
| pnr-seeds | `make pnr-seeds` | synthesis runs, the four seeds are placed and routed |
| timing | `make release-timing` | `check_timing.py` passes on seed 1 and on at least one of seeds 2 to 4, each report newer than the synthesized JSON |
| cdc | `make cdc` | the crossing check passes |
| coverage | `scripts/coverage.py` | 90 % of RTL lines hit, every listed module elaborated, every short case passes |
| netlist | `make release-netlist` | the cell model check and the smoke case on the netlist pass |
| fourstate | `make -C tb/top fourstate` | the Icarus run of the smoke case passes |
| bitstream | `make release-bitstream` | the seed 1 config is newer than the synthesized JSON, is for the LFE5U-85F, and packs into a non-empty bitstream |
| floorplan | `make floorplan` | the placement picture is drawn |

`make pnr-seeds` never fails on a seed, so the timing step runs
`check_timing.py` on every report itself. When nextpnr fails, the `pnr` target
still finds the report of an earlier run and stamps it, so a report that is
missing or older than the synthesized JSON counts as a failed seed.

## Runs

The whole target was not run, because it starts four nextpnr processes at
once. We checked its parts separately on a copy of the working tree with
`include flow/release.mk` added to that copy's Makefile.

The sequencing was run on stand-in commands with `cdc` made to fail. Every
step still ran, the summary was written and the target ended with an error.
With every stand-in passing it ended with exit 0.

`make release-timing` on the reports then in the shared build folder failed
as it should. Seed 1 came from a run of the top level with the cleanup, seed 2
from an older top level, and seeds 3 and 4 had no report.

```
seeds that meet timing: 2
release-timing: the committed seed 1 fails
```

Seed 1 reached 115.01 MHz on `local` against 122.94 MHz, and seed 2 reached
132.66 MHz. With the seed 2 report dated before the JSON, it was reported as
stale and no seed was left.

`make release-bitstream` with a seed 1 config older than the JSON stopped at
the date test. With a current config it packed a bitstream of 1,402,321
bytes. `ecppack` on a config cut short at 5,000,000 bytes aborted with exit
134 and wrote no file.

| Input | Result |
|---|---|
| config older than the JSON | fails at `test -nt` |
| current config | 1,402,321 bytes, exit 0 |
| truncated config (scratch, ecppack alone) | exit 134, no bitstream |

## Not run

`make ci`, `make pnr-seeds`, `make cdc`, `make floorplan` and the Icarus
four-state run were not run from this target. The bitstream in these runs
came from other place and route runs, whose commits were not recorded.
