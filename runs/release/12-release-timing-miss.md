# Release run of commit 610e97e: the committed seed misses local_clk

`make release` ran once on a clean clone of commit 610e97e (the design of
runs/release/11-release-timing-miss.md with the estimator's builder start
copy and the link's flywheel period back in front of its add) with an empty
build folder, from 10:01 to about 11:40 on a machine of 15 cores with
nothing else running, nextpnr at nice -15 and the simulation steps at nice
10.

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

```
synth                    pass      232 s
ci                       pass      808 s
full                     pass      692 s
pnr-seeds                pass     4329 s
cdc                      pass      379 s
copies                   pass        2 s
coverage                 pass      545 s
netlist                  pass     1264 s
fourstate                pass      650 s
growth                   pass        2 s
constraints              pass        0 s
timing                   FAIL        7 s
bitstream                pass        2 s
floorplan                pass        5 s
seeds that meet timing: 3 4
```

This is not a release. The committed seed 1 misses local_clk, so
`release-timing` fails, although seeds 3 and 4 meet every clock.

## Steps

| Step | Result |
|---|---|
| synth | 58,388 LUT4, 48,308 flip-flops, 179 DP16KD, 126 MULT18X18D (`scripts/utilisation.py --units` on the run's netlist) |
| ci | 18 of 18 checks pass (longest: unit-regs 692 s, top-short 703 s, unit-rx 684 s) |
| full | every normal and extended full-length case passes: `full_five_users`, `full_radio_loss`, `doppler_coast`, the four placed loop resets, `full_ext_five_users` and `full_ext_radio_loss` |
| latency | `link_start` at E(s) + 10,944 or 12,353 for every compared radio symbol; at the pins 10,953.6 to 10,955.5 local clocks in normal CP (last RE by 141,304 ns of 142,692 ns) and 12,362.6 to 12,364.5 in extended CP (last RE by 152,771 ns of 166,642 ns) |
| cdc | all 2,063 crossing bits listed |
| copies | 68 listed register copies, 0 failures |
| coverage | 95.8 % of 3,915 RTL lines over 47 cases, threshold 90 % |
| netlist | `smoke` and `tb_ext_smoke` pass on the synthesized netlist, the cell check compares 199,998 cycles with no difference |
| fourstate | `smoke` and `tb_ext_smoke` pass in Icarus four-state, the planted unknown group is caught |
| growth | no unit over a tenth against release 1.1; largest NCO 2 flip-flops +7.7 %, NCO 0 and 1 flip-flops +6.2 %, link LUT4 +5.9 %, receiver LUT4 +5.4 % |
| constraints | `git diff --exit-code --stat 1642a71 -- constraints/` empty |
| bitstream | seed 1 packs to 1,793,215 bytes (not committed) |

## Timing

| Seed | local_clk (MHz) | loop_clk | radio | spi | Router1 (s) | Worst local path |
|---|---|---|---|---|---|---|
| 1 | 113.87 | 76.48 | 142.59 | 131.82 | 3,647 | NCO 0's fold multiplier output into `st_im` (8.78 ns, 5.11 ns of it one net) |
| 2 | 120.70 | 86.20 | 147.41 | 131.27 | 1,727 | NCO 1's fold multiplier output into `st_im` (8.28 ns, 4.37 ns one net) |
| 3 | 127.91 | 92.40 | 154.49 | 141.24 | 2,223 | the link scheduler's `fly_extended` into `since_last` (7.82 ns) |
| 4 | 124.70 | 72.90 | 149.59 | 151.98 | 1,325 | FFT 2's first butterfly `out_valid` into the twiddle exponent (8.02 ns) |

On every seed the hold bound is positive in every domain (worst 0.513 ns),
every crossing net within 8.13 ns (worst 4.589 ns), every reset assertion
within 16.27 ns (worst 10.755 ns) and the Gray pointer skew at most
0.553 ns of 1.2 ns.

The estimator builder and the link flywheel enable, which led three seeds of
the previous run, lead none here. The misses of seeds 1 and 2 are the output
side of the NCO fold multiplier: the MULT18X18D's product register feeds the
rounding add and saturation in front of `st_re` and `st_im` in the fabric,
and on these placements the net from the multiplier to that logic alone
takes 4.4 to 5.1 ns. Registering the product in the fabric first would take
the add off that path, at the cost of one more NCO clock and about 100
flip-flops per NCO unit, which would take NCO 2 to about 1,666 flip-flops,
past the tenth over release 1.1's 1,452 that the growth limit allows. A
register of the product alone, with the body sample and tags carried one
stage further in LUT RAM, or placing each NCO's multipliers beside its logic
with a region, are the candidates. Neither was tried.

No further release run was made.
