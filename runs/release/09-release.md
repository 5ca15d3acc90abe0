# Release run of commit 9bbfecd (release 1.0)

`make release` ran once on a clean clone of commit 9bbfecd with an empty
build folder, from 21:12 to 22:11 on one machine of 15 cores, which also ran
the model studies noted in runs/model/ for part of that time:

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

Its summary:

```
synth                    pass      227 s
ci                       pass      380 s
full                     pass      326 s
pnr-seeds                pass     3301 s
cdc                      pass      444 s
copies                   pass        3 s
coverage                 pass      296 s
netlist                  pass     1167 s
fourstate                pass     1024 s
timing                   FAIL        6 s
bitstream                pass        2 s
floorplan                pass        5 s
seeds that meet timing: none
```

The summary's line "1 uncommitted paths" is runs/pnr/placement.png, which
the floorplan step redraws; that picture is the one now committed. The
pnr-seeds step passes when every seed has run, routed or not; the timing
step judges the reports.

## Steps

| Step | Result |
|---|---|
| synth | 57,339 LUT4, 46,401 flip-flops, 179 DP16KD, 126 MULT18X18D (`scripts/utilisation.py --units`) |
| ci | 18 of 18 checks pass: 292 model tests, every unit testbench with its planted errors caught, 27 of 27 short top-level cases, every planted fault caught |
| full | `full_five_users` passes every check: 168 symbols, radio clock 122.867712 to 122.892288 MHz (1.965883 to 1.966277 Gb/s), 29,568 FIFO writes in every subframe and no overflow, baseband link 1,075.1992 Mb/s, 24 of 24 DMRS rounds equal to the model's with 825 entries in force at s + 3 to s + 9, all five users locked after 2.43 to 2.93 subframes, latency at the pins 10,953.628 to 10,955.443 local clocks, last RE by 141,304 ns of the 142,692 ns bound. `full_radio_loss` passes every check, its DMRS trace check included (one round marked by the model as one that a loop reset may cut; the RTL made 28 of its 35 writes, each a prefix of the model's). `doppler_coast` passes. Every planted fault of the full-length checks is caught |
| pnr-seeds | seeds 1, 3 and 4 routed; seed 2 was stopped by the 3,300 s limit with 162 overused wires |
| cdc | all 1,798 crossing bits of the netlist match a rule of the crossing list |
| copies | 56 listed register copies, each a cell of its own reaching only its units |
| coverage | 95.5 % of 3,808 RTL lines over 27 cases, threshold 90 % |
| netlist | the smoke case passes on the synthesized netlist (28 of 28 symbols bit-exact), and the cell check compares 199,998 cycles with no difference |
| fourstate | the smoke case passes in Icarus four-state (28 of 28 symbols bit-exact; one baseband group has unknown levels at 4.677 µs, before the check window that opens a set time after reset_n rises, and none inside it), and the planted unknown RE is caught |
| timing | no seed meets local_clk |
| bitstream | seed 1 packs to a 1,772,851-byte bitstream (not committed) |
| floorplan | runs/pnr/placement.png drawn from seed 1 |

## Timing

| Seed | local_clk (MHz) | loop_clk (MHz) | radio (MHz) | spi (MHz) | Worst local path |
|---|---|---|---|---|---|
| 1 | 118.57 | 90.15 | 139.86 | 133.44 | estimator reset copy of path group 1 into the builder's start and state logic (3.72 ns first hop) |
| 2 | not routed | | | | stopped at 3,300 s |
| 3 | 120.19 | 97.45 | 151.13 | 145.14 | estimator finish state machine of path group 0, into its own enable |
| 4 | 119.57 | 101.61 | 159.62 | 148.99 | estimator of path group 2, builder operand through the shared multiplier's operand select into the MULT18X18D |

Required: 122.94 MHz for local and radio, 61.44 MHz for loop, 25 MHz for
spi. The hold bound is positive in every domain on every routed seed
(worst 0.513 ns), every crossing net is within 8.13 ns (worst 3.75 ns),
every reset assertion within 16.27 ns (worst 11.30 ns) and the Gray
pointer skew at most 0.683 ns of 1.2 ns.

```
clock        required MHz  achieved MHz  result
local              122.94        120.19  FAILED
loop                61.44         97.45  met
radio              122.94        151.13  met
spi                 25.00        145.14  met
```

(seed 3). nextpnr packs the design into 66,196 of 83,640 logic cells (79 %),
46,401 flip-flops (55 %), 179 of 208 block RAMs (86 %) and 126 of 156
multipliers (80 %) (seed 1). The causes of the worst paths and what a
further attempt would change are in runs/pnr/12-release-seeds.md.

## Against the earlier release runs

| | c198510 (07) | d4f4a57 (08) | 9bbfecd (09) |
|---|---|---|---|
| local_clk, seeds 1 to 4 (MHz) | 103.36, 104.92, not routed, 104.31 | 121.89, 113.16, 117.74, 117.11 | 118.57, not routed, 120.19, 119.57 |
| seeds routed | 3 of 4 | 4 of 4 | 3 of 4 |
| full-length cases | `full_radio_loss` failed its trace check | all pass | all pass |
| short top-level cases | 19 | 27 | 27 |
| LUT4 / flip-flops | 56,308 / 44,050 | 57,393 / 46,385 | 57,339 / 46,401 |

The best single seed of any release run is seed 1 of d4f4a57 at 121.89 MHz;
the worst routed seed of 9bbfecd is 5.4 MHz above the worst of d4f4a57.
