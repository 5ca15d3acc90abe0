# Release run of commit 433e5b1, stopped after two test failures

`make release` ran on a clean clone of commit 433e5b1 with an empty build
folder from 00:19. The commit carries the FFT's position compare registered
a clock ahead, the NCO take-up registered a clock ahead, the estimator's
phase code stage, the bin copies of the estimators and cleanups, the
deframer's asynchronous clear of `in_frame`, the MISO flop bound beside its
pad and `scripts/check_paths.py`. Two steps failed, so the run could not make
a release, and it was stopped at 01:21 while seeds 2 and 3 were still in
Router1 and the coverage step was running.

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

| Step | Result |
|---|---|
| synth | pass, 258 s; 58,900 LUT4, 49,467 flip-flops, 179 DP16KD, 126 MULT18X18D |
| cdc | pass, 2,063 crossing bits, each matching a rule |
| copies | pass, 88 copies |
| full | pass, every full-length case and every planted fault of its checks caught |
| ci | **fail**, 18 of 19 checks; `top-short` failed six cases |
| fourstate | **fail** in 3 s, the Icarus build |
| growth | pass, no unit over a tenth of release 1.1 |
| constraints | pass, `git diff 1642a71 -- constraints/` empty |
| netlist | pass, `smoke` and `tb_ext_smoke` bit-exact on the synthesized netlist |
| pnr-seeds | seeds 1 and 4 routed, seeds 2 and 3 stopped in Router1 |
| coverage, timing, bitstream, floorplan | not run to the end |

## Causes and fixes

The six failing cases are the placed loss cases
(`tb_ext_loss_to_extended_*`, `tb_ext_loss_to_normal_*`). Each passed every
check of the testbench, but `run_case.py` failed them because t_f came one
local clock before its placed clock:

```
placed loss: 10943 clocks from the symbol event, placed at 10944
ERROR placed loss: loss 0: t_f at local clock 284105, E(s) + 703 of subframe 2 symbol 0 extended, E(s) + 10943 of subframe 1 symbol 13, receiver radio_ok 2 clocks before, last radio sample 73.820 ns before
```

The deframer's `in_frame` is now cleared asynchronously by `radio_rst`, which
the PLL's loss of lock asserts at once. The local `in_frame` therefore
falls through its synchronizer before the synchronized lock has cleared
`clean`, and `radio_ok` falls one clock sooner. This is the behaviour the
change was made for, and the placement check exists to catch such a move.
The cases were placed again through the radio's rate after the last event of
the old mode (and the stop of `tb_ext_loss_to_normal_first` one sample
later), and each passes at its placed clock (commit c448cd7). The runs that
gave the new rates were made beside this release run, not in it.

The four-state build failed because the top-level testbench read `in_symbol`
in the new task for the stopped radio before its declaration, which
Verilator accepts and Icarus refuses:

```
tb/top/dfc_top_tb.sv:687: error: Unable to bind wire/reg/memory `in_symbol' in `dfc_top_tb.stopped_radio_reads'
```

The declaration now comes before the task (commit c448cd7). Neither case had
been run in Icarus before the release run.

## Timing of the two routed seeds

| Seed | local_clk (MHz) | loop_clk (MHz) | radio (MHz) | spi (MHz) | Router1 (s) | MISO chain (ns) |
|---|---|---|---|---|---|---|
| 1 | 135.56 | 89.22 | 151.72 | 74.83 | 2,572 | 2.974 + 0.395 + 0.711 = 4.080 |
| 4 | 133.07 | 72.06 | 158.13 | 76.79 | 1,482 | 3.402 + 0.395 + 0.711 = 4.508 |

`scripts/check_timing.py` and `scripts/check_paths.py` pass on both seeds.
On seed 1 the worst hold bound is 0.513 ns, the worst crossing net 3.876 ns
(spi to local), the worst reset assertion 10.739 ns of 16.27 and the Gray
skew 0.256 and 0.485 ns of 1.2. Every crossing path is within its rule,
the largest against its bound being the SPI write word and address (3.876
of 15.97 ns). Before this run the committed seed missed local_clk at
116.74 MHz on the netlist of the FFT flush (runs/pnr/17-floorplan-seeds.md).
The netlist of the next release run is the same, because only the
testbench and case files changed.

## Not done

Seeds 2 and 3, the coverage step, the timing step of the release, the
bitstream and the placement picture were not finished in this run.
