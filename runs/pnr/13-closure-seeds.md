# Thirteenth place and route: local_clk met on all four seeds

`make pnr-seeds` on commit aa78f40 (static placer, `edges` floorplan, 3,300 s
limit per seed, no allow-fail or allow-unconstrained option) placed and
routed the netlist with the estimator, register block and loop engine changes
below. Commit ba5c3b1 adds testbench and model work only, so its netlist is
the same. Every clock meets its target on every seed, and seed 2 routes
again.

| Seed | local_clk, release 1.0 (MHz) | local_clk, aa78f40 (MHz) | loop_clk | radio | spi | Router1 (s) | Whole run (s) |
|---|---|---|---|---|---|---|---|
| 1 | 118.57 | 130.31 | 86.28 | 135.70 | 130.82 | 1,808 | about 2,590 |
| 2 | not routed in 3,300 s | 132.91 | 81.37 | 173.10 | 142.82 | 1,137 | about 1,970 |
| 3 | 120.19 | 127.91 | 91.79 | 146.54 | 139.86 | 1,364 | about 2,170 |
| 4 | 119.57 | 130.94 | 97.90 | 140.53 | 116.99 | 711 | about 1,620 |

Targets are 122.94 MHz for local_clk and radio, 61.44 MHz for loop_clk and
25 MHz for spi. The whole-run times are from the synthesized netlist's time
stamp to each report's.

```
clock        required MHz  achieved MHz  result          (seed 1)
local              122.94        130.31  met
loop                61.44         86.28  met
radio              122.94        135.70  met
spi                 25.00        130.82  met
skew rx write pointer: 0.286 ns over 10 bits, bound 1.2 ns
skew rx read pointer: 0.604 ns over 10 bits, bound 1.2 ns
```

On every seed the hold bound is positive in every domain (worst 0.513 ns,
local, an FFT bin buffer address), every crossing net is within 8.13 ns
(worst 4.457 ns, spi to local, seed 4), every reset assertion within
16.27 ns (worst 11.285 ns, loop to local, seed 3) and the Gray pointer skew
at most 0.717 ns of 1.2 ns (seed 4).

## The endpoint list of release 1.0

`python3 scripts/long_nets.py --endpoints 0.6` on the reports of seeds 1, 3
and 4 of the release 1.0 run listed every local endpoint with less than
0.6 ns of slack at 122.94 MHz. Seed 2 wrote no report. Those reports came
from the release run's build folder and are not kept, so the figures below
are as that run printed them.

| Unit | Endpoints, worst slack | Changed |
|---|---|---|
| DMRS estimator | builder `state` DI -0.30 and -0.15 ns, shared multiplier A inputs from -0.23 ns, `finish_state` CE -0.19 ns, builder root registers CE 0.38 to 0.55 ns, `mb_slope` CE 0.52 ns, `finish_referenced` CE, `armed`, `done` and `delay` LSR | yes, commit a55d44d |
| Register block and allocation table | `alloc.loaded` CE -0.18 ns, `commit_refused` DI -0.12 ns, `register_q` DI 0.05 ns, `commit_accepted` 0.23 ns, `word_write` 0.36 ns, pending `valid` and `subframe` CE | yes, commit 1e72365 |
| Link scheduler | `fly_subframe` CE 0.22 ns, `bank`, `since_last`, `done_ok` and `alloc_slot` CE 0.45 to 0.55 ns | no |
| NCO | `st_re` and `st_im` DI 0.25 to 0.31 ns | no |
| FFT | twiddle exponent 0.28 ns, `bufb_rdata` 0.36 to 0.54 ns | no |
| Cleanup | `cleanup_fields` copy DI 0.58 ns | no |

Every endpoint with negative slack was in the estimator or the register
block, and both were changed as a whole. The estimator's builder and finish
sequencer got their own reset copies acting on the LSR pin only, the finish
states became one-hot with the enable taken from one-clock flags, the
power-mode operands of the shared multiplier are chosen in the finish
registers a clock ahead, and the gamma range checks are registered. The
allocation table registers its range and previous-subframe compares ahead of
`accept` and `commit_refused`, sets `loaded` with the copy, and the register
block decodes its word and read selects a clock ahead. Each unit kept its
latency and stayed bit-exact in its unit testbench. Out of context at
163 MHz the three estimator units reach 165.34 to 173.79 MHz and the
register block 185.80 and 187.23 MHz on two seeds each (runs/ooc/estimator.md,
runs/ooc/regs.md).

The link, NCO, FFT and cleanup endpoints had positive slack and were left as
they were. On this run none of them is below 0.3 ns.

## Seed 2

Seed 2 of the release 1.0 netlist was run again with
`--router router2 --router2-heatmap`. Its overuse fell to 705 wires at
iteration 29 and then grew. The heatmap put the overused wires at columns
about 100 to 125 and rows 40 to 60, and by net the congestion was led by the
loop engine (549), estimators 0 and 1 (346 and 294) and the top level's
`unit_num`, `unit_den` and `unit_timing` (147). The busiest nets were
`held_num`, `held_den`, `unit_num` and `unit_den`, the estimators'
`product_held`, `gamma_sum` and `c_sum`.

The loop engine now picks each unit's mailbox words into registers on that
unit's side and then into the registered words that feed its core (commit
7ec1681), so the wide buses from the three estimators no longer meet at one
select in front of the core. The placer's estimates rose from about 80 MHz to
88.6 to 97.1 MHz and the wirelength of seed 1 fell from 587,000 to 560,000.
Seed 2 routed with router1 in 1,137 s.

## Worst paths

| Seed | Worst local path | Delay |
|---|---|---|
| 1 | receiver FIFO write pointer synchronizer into the FIFO level | 7.67 ns |
| 2 | NCO 1 fold multiplier output into `st_im` | 7.52 ns |
| 3 | FFT 0 bin buffer block RAM output through the read select into `bufb_rdata` | 7.82 ns |
| 4 | receiver FIFO write pointer synchronizer into the FIFO level | 7.64 ns |

The endpoints below 0.6 ns of slack on this run, from the same command on
the four reports, are the FFT 0 `bufb_rdata` (0.32 ns, seed 3), the receiver
FIFO's `level` (0.46 and 0.50 ns), estimator 2's multiplier B inputs (0.46
and 0.54 ns) and `finish_coefficient` (0.54 ns), estimator 1's
`phase_word` and `group_next` (0.52 and 0.56 ns), NCO 2's `st_im` (0.56 ns)
and the NCOs' schedule entry resets (0.56 to 0.59 ns).

## Placement

runs/pnr/placement.png is drawn by `make floorplan` from the routed seed 1.
The layout is the one of release 1.0: receiver and link regions, the path
groups and the loop engine placed freely. No region for the estimators or
the loop engine was tried in this round.

## Not checked here

The line coverage, the netlist smoke case, the four-state run, the crossing
list and the bitstream belong to the release run and were not run on this
netlist.
