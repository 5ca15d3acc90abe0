# Release run of commit 2079304 (release 2.1)

`make release` ran once on a clean clone of commit 2079304 with an empty
build folder, from 02:11 to 03:45, with the limit of each seed's place and
route set to 5,400 s on the command line so that the run ended within the
working session:

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release PNR_TIMEOUT=5400
```

Commit 2079304 is commit c448cd7 (runs/release/17-release-coverage-miss.md)
with the coverage script fixed. Its netlist is byte-identical to those of the
two runs before it, so the seeds that routed there route the same here.

Its summary:

```
synth                    pass      252 s
ci                       pass     1348 s
full                     pass      935 s
pnr-seeds                pass     5309 s
cdc                      pass      603 s
copies                   pass        2 s
coverage                 pass     2181 s
netlist                  pass     1516 s
fourstate                pass     1882 s
growth                   pass        3 s
constraints              pass        0 s
checks: 10 passed, 0 failed
timing                   pass       76 s
bitstream                pass        4 s
floorplan                pass        7 s
checks: 3 passed, 0 failed
seeds that meet timing: 1 2 3 4
```

## Steps

| Step | Result |
|---|---|
| synth | pass, 252 s; 58,900 LUT4, 49,467 flip-flops, 179 DP16KD, 126 MULT18X18D (runs/synth/units-release-2.1.yaml) |
| ci | pass, 19 of 19 checks in 1,348 s beside the other steps: model tests, tables, pins and 119 script tests, docs, every unit testbench with its planted errors, planted faults, 71 short top-level cases, self-tests, lint, synthesis and pack |
| full | pass, 935 s, every full-length case and every planted fault of its checks caught |
| cdc | pass, 2,063 crossing bits, each matching a rule |
| copies | pass, 88 copies |
| coverage | pass, 96.0 % of 4,176 RTL lines over 71 of 71 short cases |
| netlist | pass, `smoke` and `tb_ext_smoke` bit-exact on the synthesized netlist; the cell check 199,998 cycles and the MULT18X18D and DP16KD models 200,000 each, with no difference |
| fourstate | pass, `smoke` in 1,880 s and `tb_ext_smoke` in 1,807 s with no unknown level inside the check window, the planted unknown RE caught |
| growth | pass, no unit or resource over a tenth of release 1.1; largest the cleanup's flip-flops (+9.7 %) |
| constraints | pass, `git diff 1642a71 -- constraints/` empty |
| pnr-seeds | all four seeds routed within the limit (Router1 2,470, 4,587, 3,847 and 1,567 s) |
| timing | all four seeds meet every clock and pass `check_timing.py` and `check_paths.py` |
| bitstream | seed 1 packs to a 1,800,430-byte bitstream (not committed) |
| floorplan | runs/pnr/placement.png drawn from seed 1 |

## Timing

| Seed | local_clk (MHz) | loop_clk (MHz) | radio (MHz) | spi (MHz) | Router1 (s) | MISO chain (ns) | Worst local path |
|---|---|---|---|---|---|---|---|
| 1 | 135.56 | 89.22 | 151.72 | 74.83 | 2,470 | 4.080 | FFT 1's bin bus through its write enable into cleanup 1's moment store, 7.38 ns with 5.90 ns of routing |
| 2 | 127.84 | 91.19 | 166.36 | 97.05 | 4,587 | 4.079 | from NCO 1's derotator multiplier output |
| 3 | 124.64 | 88.20 | 154.39 | 79.77 | 3,847 | 4.080 | the loop's schedule buffer DP16KD output (4.26 ns) into the schedule port, 8.02 ns |
| 4 | 133.07 | 72.06 | 158.13 | 76.79 | 1,567 | 4.508 | an FFT stage's mark enable, 7.51 ns with 6.76 ns of routing |

Required: 122.94 MHz for local and radio, 61.44 MHz for loop, 25 MHz for
spi. The committed seed 1 and all three others meet every clock, which is
the release bar (seed 1 and at least one other). On every seed
`scripts/check_timing.py` finds the hold bound positive in every domain
(worst 0.513 ns), every crossing net within 8.13 ns (worst 4.953 ns, spi to
local, seed 4), every reset assertion within 16.27 ns (worst 10.739 ns, loop
to local, seed 1) and the Gray pointer skew at most 0.848 ns of 1.2 ns.
`scripts/check_paths.py` finds all 1,848 crossing paths within their rules on
every seed. Against its bound the largest is the SPI write word and address
(3.876 to 4.953 ns of 15.97 ns), and the MISO chain is 4.079 to 4.508 ns
against 5.0 ns, with the pad-to-DCCA route 2.97 ns on seeds 1 to 3 and
3.40 ns on seed 4 and the flop-to-pad route 0.711 ns on every seed.
Seed 3 has the least margin, 0.11 ns at local_clk.

Before the timing changes of this release the committed seed missed
local_clk at 116.74 MHz on the flush netlist (runs/pnr/17-floorplan-seeds.md).
The four paths that led the seeds then were each changed: the FFT's flush
position compare and the NCO's take-up are registered a clock ahead
(runs/ooc/fft.md, runs/ooc/nco.md), the estimator's phase code is registered
again beside its adder and the estimators and cleanups have bin copies of
their own (runs/ooc/estimator.md). None of them is among the worst paths of
the routed seeds, which are now an FFT bin-bus write enable into cleanup 1's
moment store (seed 1, 7.38 ns with 5.90 ns of routing) and an FFT stage's
mark enable (seed 4, 7.51 ns with 6.76 ns of routing).

## Not done

- The bitstream was not loaded on a device; no hardware result exists.
- Hold is a bound from routed net delays with assumed clock-to-out, skew
  and hold figures; nextpnr does no hold analysis.
- The model's studies (SNR, lock time, discriminator, delay spread) were not
  run again.
