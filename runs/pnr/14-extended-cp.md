# Fourteenth place and route: the design with extended CP

`make pnr-seeds` ran on a clean clone of commit 8b30563, the integration of
extended CP before it was merged (static placer, `edges` floorplan, 5,400 s
limit per seed, no allow-fail or allow-unconstrained option), from 04:40 on
a machine that also ran CI, line coverage and Icarus runs. Commit 5d4c2ef on
main differs from it in RTL only by reading the loop schedule port's
late-check tag through a wire, which does not change the logic; that
netlist was not placed.

| Seed | local_clk (MHz) | loop_clk | radio | spi | Router1 (s) | Worst local path |
|---|---|---|---|---|---|---|
| 1 | 130.16 | 100.85 | 150.11 | 136.09 | 2,915 | FFT 2's bin buffer block RAM output into `bufb_rdata` (7.68 ns) |
| 2 | not routed: stopped by the 5,400 s limit with 123 overused wires | | | | 4,591 at the last report | |
| 3 | 124.29 | 78.80 | 138.89 | 131.48 | 1,623 | NCO 2's fold multiplier output into `st_im` (8.05 ns) |
| 4 | 127.76 | 94.19 | 148.28 | 132.38 | 836 | the link scheduler's flywheel mode `fly_extended` into its period count `fly_left` (7.83 ns) |

Targets are 122.94 MHz for local_clk and radio, 61.44 MHz for loop_clk and
25 MHz for spi. Every clock meets its target on seeds 1, 3 and 4, so the
committed seed and two others meet, as the release bar asks. On those
seeds the hold bound is positive in every domain (worst 0.513 ns), every
crossing net is within 8.13 ns (worst 4.483 ns, spi to local, seed 4), every
reset assertion within 16.27 ns (worst 11.191 ns, loop to local, seed 4) and
the Gray pointer skew at most 0.517 ns of 1.2 ns (seed 1).

```
clock        required MHz  achieved MHz  result          (seed 1)
local              122.94        130.16  met
loop                61.44        100.85  met
radio              122.94        150.11  met
spi                 25.00        136.09  met
```

nextpnr packs the design into 67,255 of 83,640 logic cells (80 %) and
48,008 flip-flops (57 %) (seed 4), against 66,536 and 47,622 for release
1.1. The per-unit synthesis counts of commit d4bd7d8 are within a tenth of
release 1.1 in every unit and resource (`scripts/check_growth.py`,
largest growth +3.5 %, estimator 0's LUT4).

## Seed 2

Seed 2 placed and then stalled in Router1: 399 overused wires at 3,101 s,
361 at 3,638 s and 123 at 4,591 s, with 44 to 378 s per thousand arcs, until
the 5,400 s limit stopped it (exit 124, no report). Seed 2 of release 1.0
stalled in the same way, and the heatmap of that run put the overuse beside
the loop engine and the estimators' multiplier rows (runs/pnr/13-closure-seeds.md).
Where this run's overuse lies was not traced; a router2 run with its
heatmap on this netlist is the next step.

## What the new logic adds to the paths

The only new path among the worst is seed 4's: the link scheduler's
flywheel picks its period and symbol count from the mode of the last radio
symbol, and that select sits in front of the period counter. The NCO fold
multiplier leads a seed again, as it did in seed 4 of release 1.1
(runs/release/10-release.md).

## Not run

This is not a release run. The netlist smoke case and the four-state run
were run in extended CP on main outside any release (tb_ext_smoke passes
both), line coverage over all 45 short cases reached 95.8 % of 3,901 lines,
and the bitstream was not packed.
