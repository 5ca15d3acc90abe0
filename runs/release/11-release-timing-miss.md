# Release run of commit 01bf790: local_clk missed on every seed

`make release` ran once on a clean clone of commit 01bf790 (extended CP,
the NCO fold difference registered, the link's flywheel period held in
`fly_step`, `read_hold` and `irq_n` acting as the local reset asserts,
VERSION 0x00020000) with an empty build folder, from 08:59 to 09:59 on a
machine of 15 cores with nothing else running. The four nextpnr processes
ran at nice -15 from placement on, and the simulation steps at nice 10.

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

Every step but `timing` passed:

```
synth                    pass      237 s
ci                       pass      920 s
full                     pass      765 s
pnr-seeds                pass     3360 s
cdc                      pass      385 s
copies                   pass        3 s
coverage                 pass      641 s
netlist                  pass     1350 s
fourstate                pass      702 s
growth                   pass        2 s
constraints              pass        0 s
timing                   FAIL        7 s
bitstream                pass        2 s
floorplan                pass        5 s
seeds that meet timing: none
```

CI passed 18 of 18 checks, `make full` every normal and extended case,
line coverage reached 95.8 % of 3,919 lines over 47 cases, the smoke case
passed on the netlist and in the four-state run in both prefix modes,
all 2,063 crossing bits were listed, no unit grew by more than a tenth
against release 1.1 (largest NCO 2's flip-flops, +7.7 %), and the
constraints were unchanged since release 1.1.

## Timing

| Seed | local_clk (MHz) | loop_clk | radio | spi | Router1 (s) | Worst local path |
|---|---|---|---|---|---|---|
| 1 | 121.34 | 93.01 | 160.03 | 120.45 | 2,475 | FFT 2's bin buffer block RAM into `bufb_rdata` (8.24 ns, 4.26 ns clock to output and 3.68 ns of net) |
| 2 | 122.14 | 110.85 | 156.03 | 125.50 | 1,764 | estimator 2's `builder_start` into the builder's `elements` reset (8.19 ns, three nets of 2.0 to 2.6 ns) |
| 3 | 113.68 | 98.78 | 157.04 | 130.14 | 1,055 | estimator 2's `builder_start` into the builder's `root` enable (8.80 ns) |
| 4 | 112.60 | 85.98 | 160.51 | 143.84 | 2,696 | the link's `fly_left` through the flywheel decision into the enable of `fly_step` and `fly_subframe` (8.88 ns) |

The endpoints below zero slack (`scripts/long_nets.py --endpoints 0.0`)
are the estimators' builder state, enables and resets on seeds 1, 2 and 3,
the bin buffer read of FFTs 1 and 2 on seed 1, and on seed 4 the link's
`fly_subframe` and `fly_left`, the schedule port's `late_schedule`, one
NCO schedule entry reset and NCO 1's `st_im`.

## Cause and fix

Two of the four causes are structure that the next commit changes.

- The estimator's `builder_start` drove both the estimator's own build
  control and every register of the reference builder, which decodes it
  into resets and enables. Commit b4a9607 gives the builder a register copy
  of the start, set from the same decision, listed in flow/copies.yaml and
  compared with the original on every clock in simulation (the comparison
  fires when the copy's input is planted as zero). Estimator 2 alone then
  reaches 174.70 and 173.88 MHz out of context on seeds 1 and 2 against
  its 163 MHz target, and its unit testbench passes in both modes.
- `fly_step` (commit fd7554c) put 21 more registers on the enable of the
  flywheel advance, and Yosys built the enable of `fly_subframe` from that
  of `fly_step`, one 1.77 ns net further on. Commit 610e97e returns the
  scheduler to the choice of period in front of the add, as in release
  1.1, whose worst path there was 7.83 ns (runs/pnr/14-extended-cp.md). The
  link unit testbench passes every case.

The bin buffer read (seed 1) is a 2:1 select behind block RAMs without
their output register and is left as it is, as in runs/pnr/15-extended-closure.md.

The release was run again on commit 610e97e (runs/release/12-release-timing-miss.md).
