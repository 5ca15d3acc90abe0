# Sixth place and route: the whole design after the area work

After the area work (runs/synth/01-utilisation-by-unit.md gives the figures
before it) the whole design of commit 633c440 was synthesized with
`make synth` and placed and routed with five floorplan and placer settings
side by side, all on seed 1. The netlist had 46,465 LUT4 (27,863 logic,
16,368 carry, 2,234 RAM) and 42,161 flip-flops, down from 53,870 and 67,338,
with 173 DP16KD and 102 MULT18X18D.

```
make pnr PNR_DIR=build/pnr/static_edges SEED=1 FLOORPLAN=edges
make pnr PNR_DIR=build/pnr/static_bands SEED=1 FLOORPLAN=bands
make pnr PNR_DIR=build/pnr/static_overlap SEED=1 FLOORPLAN=overlap
make pnr PNR_DIR=build/pnr/heap_bands SEED=1 FLOORPLAN=bands PLACER=heap
make pnr PNR_DIR=build/pnr/r2_edges SEED=1 FLOORPLAN=edges \
    PNR_OPTIONS="--router router2 --router2-heatmap build/pnr/r2_edges/heat"
```

| Setting | Result |
|---|---|
| static placer, receiver and link regions only (`edges`) | placed in about 10 minutes, routed by the default router in 17 minutes; local_clk 101.20 MHz (fails), loop 75.57, radio 161.79, spi 137.97 |
| static placer, one band of logic per path (`bands`) | analytic placement settled at 9.7 % logic overlap; the strict legaliser had not finished 52,775 cells after 10 minutes and was stopped, as it had not finished after 23 minutes on the netlist before the area work |
| static placer, overlapping bands (`overlap`) | strict legaliser not finished after 22 minutes, stopped |
| heap placer, bands | `Unable to find legal placement for cell 'g_path[0].u_cleanup.sample_zero_LUT4_Z'`, as on the netlist before the area work (a carry cell) |
| static placer, `edges`, router2 with heatmaps | overused wires 69,736 at iteration 1, least 1,874 at iteration 17, then rising to 3,825 at iteration 31; stopped |

The area work was what the router needed. With 65 % of the logic cells and
50 % of the flip-flops, the default router finished in 17 minutes, where the
fifth run had not finished after 80 minutes at 75 % and 80 %. Region
constraints on the path groups did not get through placement with either
placer, so the floorplan keeps only the receiver and link regions
(`FLOORPLAN=edges`), and the path groups are left to the placer.

Router2's congestion map of iteration 26 puts the overused wires in one area,
x 72 to 104 and y 48 to 72, around the multiplier row at y 58 and the block
RAM rows at y 46 and 70. By net, the estimator's shared multiplier (794 of
5,480 overuse counts), the FFT butterflies (765), the estimator's reference
builder (560), the loop engine's multiplier (308) and the NCO derotators
(276) lead. Router1 resolved the same demand, so we did not move anything
for it.

The routed critical path of local_clk ran through the FFT's input frame
check:

```
clk-to-q 0.40 g_path[0].u_fft.in_index_TRELLIS_FF_Q_5
routing  0.79 ... start_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z   (index == 0, four levels)
routing  1.75 ... word_position_LUT4_Z_8                    (start to the position select)
routing  0.47 ... good_now_LUT4_Z
routing  0.12 ... pair[0].first_butterfly.in_push_TRELLIS_FF_Q
Max frequency for clock '$glbnet$local_clk': 101.20 MHz (FAIL at 122.94 MHz)
```

Ten levels of logic that met 163 MHz out of context took 9.9 ns once the
placement spread them. The frame start is now decoded ahead of the FFT's
input register, and the position after the last word and its push test are
kept in registers, which takes the adder and two wide compares off the
path. The FFT unit testbench stays bit-exact.

The crossing check failed on one net, `u_clocking.local_reset.arst` to the
local reset chain, at 9.69 ns against the 8.13 ns of a one-hop crossing.
That net is the chain's asynchronous set, driven from the start-up
sequencer in the loop domain, and the chain's release is synchronous. The
timing rules now list it as a reset assertion with a bound of one loop clock
(16.27 ns), because the sequencer stops the edge clock on the same loop
clock and restarts it no sooner than 27 loop clocks later.

## Stale reports

The pnr stage now clears its outputs before nextpnr starts and stamps them
with the digest of the netlist, constraints and command only when a report
was written. On the build folder of the fifth run, whose seed folders held
reports of the third and fourth runs, `make release-timing` refused every
seed:

```
stage: build/pnr/seed1/stamp: no stamp, so the outputs come from a failed or stopped run
seed 1: no current report
stage: build/pnr/seed4/stamp: outputs missing
seed 4: no current report
seeds that meet timing: none
release-timing: the committed seed 1 fails
```

`scripts/tests/test_stage.py` keeps the stale, unstamped, newer-dated and
failed cases as tests.

## Not checked

Only seed 1 was run for each setting. Hold and the crossings were checked on
the routed `edges` run only. The band floorplans were not tried with fewer
constrained cells or with the block RAMs and multipliers fixed to rows.
