# Release run of commit 3e4d6ec: seeds 2 and 4 meet, the committed seed misses

`make release` ran once on a clean clone of commit 3e4d6ec (the link's due
flag registered a clock ahead and the cell check's parameter fixed, on the
design of runs/release/13-release-timing-miss.md) with an empty build
folder, from 16:48 to 17:56, nextpnr at nice -15 and the simulation steps
at nice 10.

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

```
synth                    pass      274 s
ci                       pass      980 s
full                     pass      833 s
pnr-seeds                pass     3810 s
cdc                      pass      476 s
copies                   pass        3 s
coverage                 pass      621 s
netlist                  pass     1344 s
fourstate                pass      728 s
growth                   pass        3 s
constraints              pass        0 s
timing                   FAIL       12 s
bitstream                pass        5 s
floorplan                pass       10 s
seeds that meet timing: 2 4
```

This is not a release. Every step passes except timing, where two of the
four seeds meet every clock but the committed seed 1 does not.

| Seed | local_clk (MHz) | loop_clk | radio | spi | Router1 (s) | Worst local path |
|---|---|---|---|---|---|---|
| 1 | 119.90 | 85.19 | 144.07 | 143.97 | 2,965 | cleanup 1, window depth through the `upper_hit` compare into the span address register (8.34 ns, last net 2.51 ns) |
| 2 | 131.91 | 67.01 | 132.93 | 127.68 | 1,338 | met |
| 3 | 109.85 | 85.48 | 133.71 | 135.80 | 1,306 | cleanup 2, `lower_depth` through `depth_ahead` into the span address register (9.10 ns, last net 3.46 ns) |
| 4 | 128.24 | 80.08 | 132.87 | 144.89 | 1,300 | met |

The link scheduler's flywheel, which led seeds 1, 3 and 4 of the run of
6a42285, leads no seed. The two misses are the cleanup window's span
address, which since 27daa84 is formed a clock ahead from the window depth
and registered beside the span table: the compares of the depth and the
select of `depth_ahead` now sit in front of that register, and on these
placements the register is two to three nanoseconds of routing away from
them. On every seed the hold bound is positive in every domain (worst
0.513 ns), the reset assertions are within 16.27 ns (worst 10.241 ns) and
the Gray pointer skew at most 0.506 ns of 1.2 ns, and the timing check
reports no failure other than local_clk on seeds 1 and 3.

## Steps

| Step | Result |
|---|---|
| ci | 18 of 18 checks pass |
| full | every normal and extended full-length case passes (8 of 8 full-length check sets), and the six planted faults of `full_five_users` are caught; `link_start` at E(s) + 10,944 or 12,353, at the pins 10,953.8 local clocks in normal CP, last RE by 141,291 ns of 142,692 ns |
| cdc | all 2,063 crossing bits listed |
| copies | 71 listed register copies, 0 failures |
| coverage | 95.9 % of 4,011 RTL lines, threshold 90 % |
| netlist | `smoke` and `tb_ext_smoke` pass on the synthesized netlist, and the cell check passes |
| fourstate | `smoke` and `tb_ext_smoke` pass in Icarus four-state |
| growth | no unit over a tenth against release 1.1, largest FFT flip-flops +6.5 % |
| constraints | `git diff --exit-code --stat 1642a71 -- constraints/` empty |
| bitstream | seed 1 packs to 1,796,360 bytes (not committed, and not a release bitstream since seed 1 misses) |
