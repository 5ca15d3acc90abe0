# Release run of commit d4f4a57

`make release` ran once on a clean clone of commit d4f4a57 with an empty
build folder, from 19:21 to 20:12 on one machine of 15 cores:

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

The run synthesizes first, then runs the independent steps four at a time,
then the steps that read the routed seeds (flow/release.mk). Its summary:

```
synth                    pass      234 s
ci                       pass      399 s
full                     pass      345 s
pnr-seeds                pass     2819 s
cdc                      pass      450 s
copies                   pass        3 s
coverage                 pass      244 s
netlist                  pass     1043 s
fourstate                pass      885 s
timing                   FAIL        7 s
bitstream                pass        3 s
floorplan                FAIL        0 s
seeds that meet timing: none
```

The floorplan step failed because matplotlib was not installed on this
machine (`ModuleNotFoundError` in scripts/placement_png.py), which the
release target now installs with the other Python packages. After
installing it, `make floorplan` in the same clone drew
runs/pnr/placement.png from seed 1; that picture is the one committed.

## Steps

| Step | Result |
|---|---|
| synth | 57,393 LUT4, 46,385 flip-flops, 179 DP16KD, 126 MULT18X18D (runs/synth/03-utilisation-release.md) |
| ci | 18 of 18 checks pass: 292 model tests, every unit testbench, 27 of 27 short top-level cases, every planted fault caught |
| full | `full_five_users` passes every check: radio clock 122.867712 to 122.892288 MHz (1.965883 to 1.966277 Gb/s), baseband link 1,075.1992 Mb/s, 24 of 24 DMRS rounds equal to the model's with 825 entries in force at s + 3 to s + 9, all five users locked after 2.43 to 2.93 subframes, latency at the pins 10,953.628 to 10,955.443 local clocks, last RE by 141,304 ns of the 142,692 ns bound. `full_radio_loss` passes every check, its trace check included (34 of 35 rounds equal to the model's; the model marks one round as one that a loop reset may cut, and the RTL made 28 of its 35 writes, each a prefix of the model's), relocking after 2.43 to 2.93 subframes. `doppler_coast` passes. Every planted fault of the full-length checks is caught |
| pnr-seeds | all four seeds routed, in 2,819 s side by side |
| cdc | every crossing bit of the netlist matches a rule of the crossing list |
| copies | every register copy of flow/copies.yaml is a cell of its own and reaches only its units |
| coverage | 95.5 % of 3,796 RTL lines over 27 cases, threshold 90 % |
| netlist | the smoke case passes on the synthesized netlist (28 of 28 symbols bit-exact), and the cell check compares 199,998 cycles with no difference |
| fourstate | the smoke case passes in Icarus four-state (28 of 28 symbols bit-exact; one baseband group has unknown levels at 4.677 µs, before the check window that opens a set time after reset_n rises, and none inside it), and the planted unknown RE is caught |
| timing | no seed meets local_clk |
| bitstream | seed 1 packs to a 1,771,230-byte bitstream (not committed) |
| floorplan | failed for a missing Python package, see above |

## Timing

| Seed | local_clk (MHz) | loop_clk (MHz) | radio (MHz) | spi (MHz) | Worst local path |
|---|---|---|---|---|---|
| 1 | 121.89 | 91.26 | 137.32 | 118.12 | path group 2's stage index, decoded to index 0 in four LUT levels, through the allocation tag into the NCO's tag register (2.81 ns hop from the NCO's decode to a LUT beside the cleanup) |
| 2 | 113.16 | 94.07 | 170.10 | 136.69 | the allocation table's current subframe, incremented and compared with the commit subframe in seven LUT levels into the pending bank's enable |
| 3 | 117.74 | 85.14 | 143.33 | 126.77 | path group 0's window fold multiplier, 4.52 ns of routing from the MULT18X18D to the fold's adder |
| 4 | 117.11 | 85.27 | 147.82 | 125.72 | path group 2's stage index, decoded to index 0, through the entry take-up into the reset of the NCO's schedule entry |

Required: 122.94 MHz for local and radio (flow target for 122.88 MHz), 61.44
MHz for loop, 25 MHz for spi. Every other clock meets its target on every
seed. On every seed the hold bound is positive in every domain (worst 0.513
ns), every crossing net is within 8.13 ns (worst 4.23 ns, local to spi),
every reset assertion within 16.27 ns (worst 10.72 ns, loop to local), and
the Gray pointer skew is at most 0.449 ns of 1.2 ns.

```
clock        required MHz  achieved MHz  result
local              122.94        121.89  FAILED
loop                61.44         91.26  met
radio              122.94        137.32  met
spi                 25.00        118.12  met
```

nextpnr packs the design into 66,252 of 83,640 logic cells (79 %), 46,385
flip-flops (55 %), 179 of 208 block RAMs (86 %) and 126 of 156 multipliers
(80 %) (seed 1). The long-net map of these four routes and the causes of
their worst paths are in runs/pnr/11-release-seeds.md.

## Against the release of commit c198510

| | c198510 (runs/release/07-release.md) | d4f4a57 |
|---|---|---|
| local_clk, seeds 1 to 4 (MHz) | 103.36, 104.92, not routed, 104.31 | 121.89, 113.16, 117.74, 117.11 |
| seeds routed | 3 of 4 | 4 of 4 |
| full-length cases | `full_radio_loss` failed its trace check | all pass |
| short top-level cases | 19 | 27 |
| LUT4 / flip-flops | 56,308 / 44,050 | 57,393 / 46,385 |
