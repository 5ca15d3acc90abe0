# Release run of commit c198510

`make release` ran once on a clean clone of commit c198510 with an empty
build folder, from 23:19 to 00:17 on one machine of 15 cores:

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

The run synthesizes first, then runs the independent steps four at a time,
then the steps that read the routed seeds (flow/release.mk). Its summary:

```
synth                    pass      240 s
ci                       pass      285 s
full                     FAIL      278 s
pnr-seeds                pass     3301 s
cdc                      pass      322 s
coverage                 pass      172 s
netlist                  pass      931 s
fourstate                FAIL      689 s
timing                   FAIL        5 s
bitstream                pass        2 s
floorplan                pass        5 s
seeds that meet timing: none
```

The summary's line "1 uncommitted paths" is runs/pnr/placement.png, which the
floorplan step redraws; that picture is the one now committed.

## Steps

| Step | Result |
|---|---|
| synth | 56,308 LUT4, 44,050 flip-flops, 179 DP16KD, 126 MULT18X18D (runs/synth/02-utilisation-release.md) |
| ci | 18 of 18 checks pass, with 19 short top-level cases |
| full | `full_five_users` (12 subframes, five users locking together) passes every check: 168 of 168 symbols bit-exact, radio clock 122.867712 to 122.892288 MHz (1.965883 to 1.966277 Gb/s) with 29,568 FIFO writes in every subframe and no overflow, baseband link 1,075.1992 Mb/s, 10,944 clocks from E(s) to link start for every symbol, last RE at 141,304 ns of the 142,692 ns bound, 120 of 120 DMRS updates in force at s + 3, all five users locked after 2.43 to 2.93 subframes. `doppler_coast` passes. `full_radio_loss` is bit-exact (252 of 252 symbols) and passes the rate, latency and lock checks, but fails its DMRS trace check (README known issue 3). Every planted fault of the checks is caught |
| pnr-seeds | seeds 1, 2 and 4 routed; seed 3 was stopped by the 3,300 s limit with 318 arcs left |
| cdc | every crossing bit of the netlist matches a rule of the crossing list |
| coverage | 95.5 % of 3,772 RTL lines over 19 cases, threshold 90 % |
| netlist | the smoke case passes on the synthesized netlist (28 of 28 symbols bit-exact), and the cell check compares 199,998 cycles with no difference |
| fourstate | the smoke case passes in Icarus four-state (28 of 28 symbols bit-exact, no unknown control output in the windows, one baseband group unknown at 4.677 µs inside the local reset); the planted unknown RE of the loopback run was reported as not caught |
| timing | no seed meets local_clk |
| bitstream | seed 1 packs to a 1,754,649-byte bitstream (not committed) |
| floorplan | runs/pnr/placement.png drawn from seed 1 |

The four-state failure was the check, not the design. The full-length work
had changed the planted-fault rule so that only the RE plant expects one RE
error, and the unknown plant gives one by design. Commit de5c081 restores
the rule, and `make -C tb/top fourstate-plant` then reports the plant caught.

## Timing

| Seed | local_clk (MHz) | loop_clk (MHz) | radio (MHz) | spi (MHz) | Worst local path |
|---|---|---|---|---|---|
| 1 | 103.36 | 100.62 | 141.04 | 124.29 | the local reset, from its synchronizer across the die (6.19 ns) into the estimator's build start |
| 2 | 104.92 | 104.44 | 141.10 | 138.08 | allocation table lookup, registered address, LUT-RAM read and five levels (3.46 ns first hop) into the estimator's code words |
| 3 | not routed | | | | stopped at 3,300 s |
| 4 | 104.31 | 88.91 | 144.03 | 132.94 | the link's copy of the second stream stage into the NCO's body-zero decode and on into the cleanup's capture counters of two units |

Required: 122.94 MHz for local and radio, 61.44 MHz for loop, 25 MHz for
spi. Every other clock meets its target on every routed seed. The hold
bound is positive in every domain (worst local 0.513 ns), every crossing net
is within 8.13 ns (worst 4.02 ns, local to spi), every reset assertion within
16.27 ns (worst 10.91 ns), and the Gray pointer skew is at most 0.47 ns of
1.2 ns.

```
local              122.94        103.36  FAILED
loop                61.44        100.62  met
radio              122.94        141.04  met
spi                 25.00        124.29  met
FAIL clock local: 103.36 MHz < 122.94 MHz
```

All three worst paths are nets that one register drives across the die to
several units. Seed 4's path shows that synthesis merged the link's copy of
the second stage with the shared stage (no `bcast_index` flip-flop is left
in the netlist), and it also merged the shared first stage's subframe number
into the register block's copy, because the copies have identical inputs;
`(* keep *)` on the signals keeps their names but not the cells apart. The
next steps are copies that synthesis cannot merge, one per path group, for
the stream stage and the local reset, and an output register on the
allocation lookups.

The seed 3 folder was left with no report, and `release-timing` said so
("outputs missing", "no current report") instead of judging an older one. The
stage recorded exit code 0 for it in `nextpnr.exit`, because the recipe shell
expanded `$?` before the stage ran; the Makefile now escapes it.

## Not run

The four-state run covers the smoke case only. Hold is bounded from assumed
cell figures (flow/timing.yaml), because nextpnr-ecp5 does no hold
analysis.
