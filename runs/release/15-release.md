# Release run of commit b278170 (release 2.0)

`make release` ran once on a clean clone of commit b278170 with an empty
build folder, from 18:52 to 20:22, on one machine of 15 cores that ran
nothing else of weight in that time:

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

The four nextpnr processes ran at nice -15 from the end of synthesis.
nextpnr's result does not depend on its speed.

Commit b278170 is the design of the release run of 3e4d6ec
(runs/release/14-release-timing-miss.md) with one change: the cleanup
window's span table address, on which seeds 1 and 3 of that run missed, is
loaded from registers and selects only (runs/ooc/cleanup.md, section *Span
address from registers only*).

Its summary:

```
synth                    pass      225 s
ci                       pass     1003 s
full                     pass      839 s
pnr-seeds                pass     5198 s
cdc                      pass      438 s
copies                   pass        3 s
coverage                 pass      716 s
netlist                  pass     1539 s
fourstate                pass     1037 s
growth                   pass        4 s
constraints              pass        0 s
checks: 10 passed, 0 failed
timing                   pass        8 s
bitstream                pass        3 s
floorplan                pass        8 s
checks: 3 passed, 0 failed
seeds that meet timing: 1 2 3 4
```

The summary's "1 uncommitted paths" is runs/pnr/placement.png, which the
floorplan step redraws; that picture is the one now committed.

## Steps

| Step | Result |
|---|---|
| synth | 58,808 LUT4, 49,627 flip-flops, 179 DP16KD, 126 MULT18X18D (runs/synth/05-utilisation-release-2.0.md) |
| ci | 18 of 18 checks pass: 381 model tests, every unit testbench with its planted errors caught in both prefix modes (the cleanup's new span address plant among them), the receiver's flipped expectations caught, 47 of 47 short top-level cases, every planted fault caught |
| full | every normal and extended full-length case passes, and every planted fault of the full-length checks is caught. `full_five_users`: 168 symbols, radio clock 122.867712 to 122.892288 MHz (1.965883 to 1.966277 Gb/s), 24 of 24 DMRS rounds equal to the model's with 825 entries in force from s + 3, all five users locked after 2.43 to 2.93 subframes, latency at the pins 10,953.628 to 10,955.443 local clocks, last RE by 141,304 ns of the 142,692 ns bound. `full_ext_five_users`: 144 extended symbols over 12 subframes, 24 of 24 DMRS rounds equal to the model's with 710 entries in force from s + 3, all five users locked after 2.42 to 2.92 subframes, baseband link 921.6 Mb/s of REs, latency at the pins 12,362.643 to 12,364.349 local clocks, last RE by 152,770 ns of the 166,642 ns bound. `full_ext_radio_loss`: 216 extended symbols, 35 of 35 DMRS rounds equal to the model's, all five users locked after 2.42 to 2.92 subframes from the start and again from subframe 5 after the radio loss. Header group 0 at E(s) + 10,944 (normal) or 12,353 (extended) clocks for every compared symbol |
| pnr-seeds | all four seeds routed (Router1 1,165, 4,525, 2,121 and 2,520 s) |
| cdc | all 2,063 crossing bits of the netlist match a rule of the crossing list |
| copies | 71 listed register copies, 0 failures |
| coverage | 95.9 % of 4,038 RTL lines over 47 cases, threshold 90 % |
| netlist | `smoke` (28 of 28 symbols) and `tb_ext_smoke` (24 of 24) bit-exact on the synthesized netlist, and the cell check compares 199,998 cycles with no difference |
| fourstate | `smoke` and `tb_ext_smoke` pass in Icarus four-state with no unknown level inside the check window, and the planted unknown RE is caught |
| growth | no unit or resource over a tenth against release 1.1 (runs/synth/units-release-1.1.yaml); largest FFT flip-flops +6.5 %, cleanup flip-flops +6.1 % |
| constraints | `git diff --exit-code --stat 1642a71 -- constraints/` empty: the pins and clock constraints of release 1.1 |
| timing | all four seeds meet every clock |
| bitstream | seed 1 packs to a 1,785,757-byte bitstream (not committed) |
| floorplan | runs/pnr/placement.png drawn from seed 1 |

## Timing

| Seed | local_clk (MHz) | loop_clk (MHz) | radio (MHz) | spi (MHz) | Router1 (s) | Worst local path |
|---|---|---|---|---|---|---|
| 1 | 124.94 | 95.77 | 161.81 | 160.36 | 1,165 | path group 0's stage field copy into the reset of NCO 0's corrected schedule entry (8.00 ns, 6.24 ns of routing) |
| 2 | 126.61 | 79.30 | 128.02 | 140.77 | 4,525 | the same path, NCO 0's `take_entry` over a 2.25 ns net (7.90 ns) |
| 3 | 130.07 | 70.56 | 168.29 | 131.10 | 2,121 | estimator 1, `trigger_event` to the clock enable of `finish_tag` over a 3.32 ns net (7.69 ns) |
| 4 | 128.27 | 73.20 | 159.52 | 143.47 | 2,520 | the same path in estimator 2, a 3.14 ns net (7.80 ns) |

Required: 122.94 MHz for local and radio, 61.44 MHz for loop, 25 MHz for
spi. The committed seed 1 and all three others meet every clock, which is
the release bar (seed 1 and at least one other). The span address path of
the last run is in no seed's report. On every seed the hold bound is
positive in every domain (worst 0.513 ns), every crossing net is within
8.13 ns (worst 4.510 ns, spi to local, seed 4), every reset assertion
within 16.27 ns (worst 10.967 ns, loop to local, seed 2) and the Gray
pointer skew at most 0.499 ns of 1.2 ns.

Seed 1 has the least margin, 0.13 ns at local_clk, on a path of a register
copy into a reset (6.24 ns of its 8.00 ns is routing).

## Packing

nextpnr packs the netlist into 67,689 of the device's 83,640 logic cells
(80 %) and 49,627 of its flip-flops (59 %), with 179 of 208 block RAMs and
126 of 156 multipliers (seed 1).

## Against the earlier release runs

| | 1642a71 (10, release 1.1) | 3e4d6ec (14) | b278170 (15, release 2.0) |
|---|---|---|---|
| local_clk, seeds 1 to 4 (MHz) | 126.89, 129.89, 125.91, 116.41 | 119.90, 131.91, 109.85, 128.24 | 124.94, 126.61, 130.07, 128.27 |
| seeds meeting every clock | 1, 2 and 3 | 2 and 4 | 1, 2, 3 and 4 |
| short top-level cases | 30 | 47 | 47 |
| LUT4 / flip-flops | 57,689 / 47,622 | not recorded | 58,808 / 49,627 |

## Not done

- The bitstream was not loaded on a device; no hardware result exists.
- Hold is a bound from routed net delays with assumed clock-to-out, skew
  and hold figures (flow/timing.yaml); nextpnr does no hold analysis.
