# Regions for the path groups

The floorplan script can now give each path group its own column slab of the
die, with the receiver, the link, the loop engine and the register block in
regions of their own (doc/floorplan.rst, *Column slabs*). This record covers
why the earlier band regions never legalised, the first runs of the slabs,
and the router stall of the release run's seed 3. The default stays `edges`,
because no slab layout has routed yet.

All runs used the netlist of `make synth` at commit 81c83ee, which is byte
for byte the netlist of the release run of commit c198510 (56,308 LUT4,
44,050 flip-flops, 179 DP16KD, 126 MULT18X18D). The floorplan script and
regions are those of this change.

## Why the bands never legalised

The old script held logic cells by name prefix only. The packer inserts
cells of its own at the ends of carry chains (`$nextpnr_CCU2C_*`, 3,980 of
them in this netlist), and those matched no prefix. Counted in `--pre-place`
with the band rule of the sixth place and route, 993 carry chains (29,736
cells) had part of their cells held to a band and the rest free, 55 LUT-RAM
groups of the allocation tables were split because their read registers are
named after the estimators that they feed, and 8 FF and LUT pairs were split.
A chain that is partly held has no legal place, which is what the static
placer's legaliser never finished and the heap placer reported:

```
ERROR: Unable to find legal placement for cell 'g_path[0].u_cleanup.sample_zero_LUT4_Z'
```

The script now joins the packer's clusters and sends every cluster to one
region. It also holds the block RAMs and multipliers and checks capacity
from the chip database. Under that check the bands would have failed before
placement, because a band of one block RAM row has 52 DP16KD and a group
needs 57 (63 with growth):

```
RuntimeError: floorplan: path0: DP16KD 57, 63 with growth, > 52; receiver + path0: DP16KD 60, 66 with growth, > 52; ...
```

With clusters whole, the `slabs` layout legalised on all four seeds with the
static placer (`Strict legalising 58054 cells...` and on to annealing). A
region with no cells stops the script as well (`region spare got no cells`,
tried on a copy with an extra region).

## Runs

```
make synth
make pnr PNR_DIR=build/pnr/slabs_s1 SEED=1 FLOORPLAN=slabs      # seeds 1 to 4 side by side
make pnr PNR_DIR=build/pnr/free_s1 SEED=1 FLOORPLAN=slabs_free
make pnr PNR_DIR=build/pnr/slabs_r2_s3 SEED=3 FLOORPLAN=slabs PNR_TIMEOUT=3900 \
    PNR_OPTIONS="--router router2 --router2-heatmap build/pnr/slabs_r2_s3/heat/iter"
nextpnr-ecp5 ... --pre-place flow/floorplan.py --seed 1 --no-route --report ... --write ...   # FLOORPLAN=slabs
make pnr PNR_DIR=build/pnr/wide_s1 SEED=1 FLOORPLAN=slabs_wide PNR_TIMEOUT=3600   # seeds 1, 2 and 4
make pnr PNR_DIR=build/pnr/wide_r2_s3 SEED=3 FLOORPLAN=slabs_wide PNR_TIMEOUT=3000 \
    PNR_OPTIONS="--router router2 --router2-heatmap build/pnr/wide_r2_s3/heat/iter"
FLOORPLAN=edges nextpnr-ecp5 ... --pre-place <floorplan.py of c198510> --seed 3 \
    --router router2 --router2-heatmap build/pnr/r2_edges_s3/heat/iter   # seed 3 stall
```

Four seeds ran side by side, one core each, on a machine shared with other
jobs. Seeds 2 and 4 of `slabs` and seed 1 of `slabs_free` were stopped by hand
to free cores once seeds 1 and 3 showed the trend, and router2 on seed 3 was
stopped after four iterations. No slabs run reached a routed report, so
`scripts/check_timing.py` and `scripts/long_nets.py` had nothing to judge,
and the figures below are the tools' own log lines.

| Run | Annealer wirelength | Placer estimate, local_clk | Routing | Routed local_clk |
|---|---|---|---|---|
| release, `edges`, seed 1 | 576,283 | 67.26 MHz | 1,611 s | 103.36 MHz |
| release, `edges`, seed 2 | 527,360 | 68.90 MHz | 1,696 s | 104.92 MHz |
| release, `edges`, seed 3 | 607,072 | 74.37 MHz | 318 arcs left at the 3,300 s limit | not routed |
| release, `edges`, seed 4 | 576,297 | 72.45 MHz | 1,495 s | 104.31 MHz |
| `slabs`, seed 1 | 627,601 | 53.11 MHz | 225,202 arcs left after 2,076 s, at the limit | not routed |
| `slabs`, seed 2 | 571,579 | 52.59 MHz | 236,601 arcs left after 757 s, stopped | not routed |
| `slabs`, seed 3 | 603,322 | 53.44 MHz | 182,828 arcs left after 2,142 s, at the limit | not routed |
| `slabs`, seed 4 | 637,541 | 49.22 MHz | 258,371 arcs left after 777 s, stopped | not routed |
| `slabs_free`, seed 1 | 645,255 | 53.64 MHz | 262,132 arcs left after 369 s, stopped | not routed |
| `slabs_wide`, seed 1 | 572,720 | 56.06 MHz | 126,815 arcs left after 1,856 s, stopped | not routed |
| `slabs_wide`, seed 2 | 539,059 | 53.46 MHz | 67,454 arcs left after 1,879 s, stopped | not routed |
| `slabs_wide`, seed 3 | 570,845 | 54.55 MHz | router2, stopped at iteration 16 | not routed |
| `slabs_wide`, seed 4 | 614,754 | 53.29 MHz | 175,448 arcs left after 1,741 s, stopped | not routed |

Every run routes about 280,000 arcs. The release seeds had 0 to 1,874 arcs
left after 2,000 s of routing. Note that router1's early progress says little
about its end, since the release run's seed 2 still had 257,671 arcs left at
750 s and finished at 1,696 s. The other clocks of the release run met on
every routed seed (loop_clk 88.91 to 104.44 MHz, radio 141.04 to 144.03 MHz,
spi 124.29 to 138.08 MHz).

The slabs legalise, but the placement is harder to route and looks slower to
the placer. The annealer's wirelength is 8 to 11 % above the release seeds on
seeds 1, 2 and 4, and the placer's estimate of local_clk falls from 67 to
74 MHz to 49 to 54 MHz. The placer writes no path report, so we measured the
placed netlist of seed 1 instead (`--no-route --write`): 2,555 connections
span 50 tiles or more, led by the bin buffer address `port_b_addr` (98, up
to 82 tiles), the NCO enable that synthesis shares between groups
(`g_path[2].u_nco.valid_3_LUT4_C_Z` into `g_path[0].u_nco`, 96), the free
broadcast stage (`bcast_sample_valid` and `stage_data`, up to 86 tiles), the
link's read data (`bufb_rdata`, up to 112 tiles) and, inside one slab, the
FFT's write address and twiddle exponent (up to 75 tiles), because a group's
57 DP16KD fill three or four block RAM rows of its slab. Leaving the cells
shared between groups to the placer (`slabs_free`, 439 cells) did not change
the estimate, so those cells are not the main cause.

Router2 on seed 3 shows where the slabs congest:

```
slabs, seed 3:   iter=4 wires=1282882 overused=32960 overuse=34464
edges, seed 3:   iter=4 wires=1277253 overused=24110 overuse=24887
```

With the slabs, 77 % of the overuse of iteration 4 lies in the centre slab
and 63 % inside the loop region (x 41 to 86, y 30 to 70). The loop engine
leads by net (22,474 of 72,050: `u_loop.entry_address`, `core.product`,
`held_slope`, `held_num`, `held_den`, `held_timing`), ahead of the centre
group's estimator (11,740) and FFT (9,711). The loop engine receives the
slope, timing and denominator words of all three estimators (603, 601 and
325 nets from groups 0, 1 and 2 in the synthesized netlist), and the region
put it in the middle of a full path group. The `slabs_wide` variant spreads the loop region over the
middle rows of all three slabs (x 21 to 106, y 40 to 70).

With the wide loop region (`FLOORPLAN=slabs_wide`, seeds 1, 2 and 4 with
router1 and seed 3 with router2) the annealer's wirelength came down to
572,720, 539,059 and 614,754 on seeds 1, 2 and 4 (570,845 on seed 3), close
to the release seeds, and the placer estimate of local_clk was 53.3 to
56.1 MHz. Router2 on seed 3 cleared faster than on either earlier layout:

```
slabs_wide, seed 3:   iter=4 wires=1266417 overused=21988 overuse=22588
slabs_wide, seed 3:   iter=10 wires=1300193 overused=11517 overuse=11705
slabs_wide, seed 3:   iter=16 wires=1327128 overused=15008 overuse=15321
```

but from iteration 10 the overuse rose again, as it did on the sixth place
and route without regions, and the run was stopped. The loop engine still
leads the overuse of iteration 11 (10,391 of 24,052), now at x 80 to 103,
y 56 to 71, with the right and centre groups' estimators after it (3,216 and
3,326). The loop engine's wide input words (`held_den`, `held_timing`,
`held_num`, the estimators' `unit_den` and `unit_num`), its multiplier
product and its `entry_address` are what must shrink or be registered per
group before any layout gives it room.

Router1 on the wide layout ran at about the release pace at first but did
not catch up, and its batches slowed to 19 to 79 s per 1,000 arcs. It still
had 126,815 arcs left after 1,856 s on seed 1, 67,454 after 1,879 s on
seed 2 and 175,448 after 1,741 s on seed 4, where the release seeds had
finished in 1,495 to 1,696 s, and the three runs were stopped there.

## Next steps

The regions legalise now, and the layout question has moved to the netlist.
Before a slab layout can route and pay off, the loop engine's inputs from
the three groups need registering on each group's side, the registers that
synthesis shares between the groups' NCOs need to stay apart, and the
stream from the receiver and the link's reads need a pipeline stage for the
die crossing (run record *Long-net map of the release run*).

## Seed 3 of the release run

Seed 3 stopped at the 3,300 s limit with 318 arcs left. Its router log shows
the last arcs getting dearer: batches of 1,000 arcs took 3 to 10 s until
about 540,000 iterations and then 16 to 109 s, with 149,393 rip-ups against
102,000 to 125,000 on the seeds that finished. Its placement also had the
longest wires (annealer wirelength 607,072 against 527,360 to 576,297).

The same placement (seed 3, the release floorplan script, identical
annealer figures) was routed again with router2 and its congestion heatmap,
and stopped after eight iterations:

```
iter=1 wires=1205708 overused=86615 overuse=107133
iter=4 wires=1277253 overused=24110 overuse=24887
iter=8 wires=1303650 overused=14105 overuse=14373
```

The overuse collects in one area. The window x 64 to 103, y 48 to 79 (11 %
of the die) held 16 % of the overuse at iteration 1 and 52 % at iteration 8,
and the 16 by 16 tile window x 72 to 87, y 56 to 71 stayed near 5,400 from
iteration 4 on while the rest of the die cleared. By net, the overuse of
iteration 8 is led by the three estimators (6,266, 5,707 and 3,111 of
29,290), the loop engine (2,881) and the three FFTs (1,681 to 2,004). The
leading nets are multiplier buses: the estimator's shared multiplier
(`multiplier.product`, `product_held`), the NCO derotator
(`derotator.real_part_5`, `sine_3`), the FFT twiddles (`re_part_3`,
`common_3`) and the loop engine. This is the area that the sixth place and
route also found, around the multiplier row at y 58 between the block RAM
rows at y 46 and 70. Without regions the placer gathers the multipliers of
all three groups and the loop engine in that stretch of the row.

The regions do not remove the cause on their own. They break up the
multiplier cluster, because each group's multipliers now sit in its own
third of the row, but the loop engine held inside the centre slab becomes a
new hot spot in the same rows (y 56 to 71), with more overuse than before.

## Not checked

- No slab layout routed, so there is no routed fmax, hold bound or
  crossing check for it, and the default stays `edges`. The router1 seeds
  of `slabs_wide` were stopped before their 3,600 s limit.
- Seeds 2 and 4 of `slabs` were stopped after about 770 s of routing and
  `slabs_free` ran on seed 1 only.
- The stall analysis of seed 3 used router2, while the release run used
  router1. The placement was the same (identical annealer figures).
- The runs used an earlier state of `flow/regions.py` and `flow/floorplan.py`
  without the `slabs_free` and `slabs_wide` entries, so `make pnr-current`
  would call their outputs stale. The `slabs` rule itself did not change.
- The placement pictures show cells, not wires, and the placed picture of the
  slabs is drawn before routing.
- The count of connections over 50 tiles in the placed netlist and the
  congestion shares of the heatmaps were taken with one-off scripts over the
  placed JSON and the heatmap files, which are not in the repository.
