# Line coverage of the top-level testbench

We built the top-level testbench in Verilator with `--coverage-line`, ran
every short case of `tb/top/Makefile` through `run_case.py` on that build,
merged the passing cases with `verilator_coverage` and counted, per RTL file
of `flow/rtl_files.f`, the lines that carry a coverage point. The testbench
and the primitive models are built too, but their lines are left out of the
count.

```
python3 scripts/coverage.py --jobs 3
python3 scripts/coverage.py --threshold 100 --jobs 3
```

Each run used a copy of the working tree, so that the RTL could not change
under it.

| Run | Tree | Lines | Hit | Percent | Result |
|---|---|---|---|---|---|
| 1 | RTL and model of commit 72c0275, with `dfc_top_tb.sv`, `run_case.py`, `tb/top/Makefile` and the top Makefile uncommitted | 1,640 | 1,600 | 97.6 | fails, `cdc_toggle_send.sv` never elaborated |
| 2 | commit 279158d, estimators and loop engine in the top level | 3,318 | 2,764 | 83.3 | fails, below 90 % |
| 3 | commit ed00bd7, with the loop-schedule case `doppler_lock_3prb` in the short list | 3,328 | 3,189 | 95.8 | passes |

All 17 short cases passed in both runs. In run 1 the lines met the
requirement's 90 %, but `rtl/cdc_toggle_send.sv` was listed while only the
loop engine, not yet in the top level, instantiated it. Verilator then drops
the module and it has no coverage point, and a listed module that the
testbench never reaches counts as a failure. Run 2 elaborates it.

## Run 2 by file

| File | Lines | Hit | Percent | Run 1 percent |
|---|---|---|---|---|
| rtl/reset_sync.sv | 5 | 5 | 100.0 | 100.0 |
| rtl/sync_level.sv | 3 | 3 | 100.0 | 100.0 |
| rtl/toggle_sync.sv | 3 | 3 | 100.0 | 100.0 |
| rtl/cdc_toggle_send.sv | 4 | 3 | 75.0 | not elaborated |
| rtl/dfc_clocking.sv | 30 | 30 | 100.0 | 100.0 |
| rtl/rx_deframer.sv | 111 | 105 | 94.6 | 94.6 |
| rtl/rx_fifo.sv | 50 | 48 | 96.0 | 96.0 |
| rtl/rx_monitor.sv | 38 | 38 | 100.0 | 100.0 |
| rtl/radio_rx.sv | 6 | 6 | 100.0 | 100.0 |
| rtl/spi_slave.sv | 35 | 35 | 100.0 | 100.0 |
| rtl/regs_counter.sv | 5 | 5 | 100.0 | 100.0 |
| rtl/alloc_table.sv | 103 | 103 | 100.0 | 100.0 |
| rtl/regs.sv | 186 | 171 | 91.9 | 91.9 |
| rtl/nco_derotator.sv | 45 | 45 | 100.0 | 100.0 |
| rtl/nco_unit.sv | 57 | 57 | 100.0 | 100.0 |
| rtl/fft_butterfly.sv | 54 | 51 | 94.4 | 94.4 |
| rtl/fft_twiddle.sv | 90 | 87 | 96.7 | 96.7 |
| rtl/fft_bin_buffer.sv | 17 | 17 | 100.0 | 100.0 |
| rtl/fft_unit.sv | 79 | 78 | 98.7 | 98.7 |
| rtl/cleanup_edges.sv | 99 | 96 | 97.0 | 97.0 |
| rtl/cleanup_moments.sv | 102 | 102 | 100.0 | 100.0 |
| rtl/cleanup_window.sv | 227 | 223 | 98.2 | 98.2 |
| rtl/cleanup_unit.sv | 25 | 25 | 100.0 | 100.0 |
| rtl/dmrs_complex_multiply.sv | 46 | 46 | 100.0 | not in the top |
| rtl/dmrs_serial_multiply.sv | 31 | 31 | 100.0 | not in the top |
| rtl/dmrs_divider.sv | 39 | 36 | 92.3 | not in the top |
| rtl/dmrs_reference_ram.sv | 47 | 9 | 19.1 | not in the top |
| rtl/dmrs_reference.sv | 405 | 401 | 99.0 | not in the top |
| rtl/dmrs_estimator.sv | 452 | 450 | 99.6 | not in the top |
| rtl/loop_multiply.sv | 21 | 6 | 28.6 | not in the top |
| rtl/loop_divider.sv | 49 | 8 | 16.3 | not in the top |
| rtl/loop_cordic.sv | 64 | 6 | 9.4 | not in the top |
| rtl/loop_core.sv | 378 | 65 | 17.2 | not in the top |
| rtl/loop_schedule_port.sv | 92 | 57 | 62.0 | not in the top |
| rtl/loop_engine.sv | 33 | 29 | 87.9 | not in the top |
| rtl/link_scheduler.sv | 141 | 140 | 99.3 | 99.3 |
| rtl/mapper_link.sv | 109 | 107 | 98.2 | 98.2 |
| rtl/dfc_top.sv | 37 | 37 | 100.0 | 100.0 |
| total | 3,318 | 2,764 | 83.3 | 97.6 |

```
total                              3318   2764    83.3%
cases: 17 of 17 passed and merged
coverage: FAIL: 83.3% of RTL lines hit, below 90.0%; lowest: rtl/loop_cordic.sv 9.4%, rtl/loop_divider.sv 16.3%, rtl/loop_core.sv 17.2%
```

## Cause

Every short case runs with `schedule: host`, so the loop engine never
measures, filters or writes a schedule, and its CORDIC, divider, multiplier
and most of its core stay unhit. The cases with `schedule: loop` (the doppler
and perf cases) are not in the short list. Adding a loop-schedule case to the
short list is the fix that the figures point to. It has not been tried here.

All 38 unhit lines of `dmrs_reference_ram.sv` sit in functions that only
build a localparam table at elaboration. Verilator still gives them coverage
points that no run can hit. They are counted as they are, and without them
the total would still be only 84.3 %.

In both runs the other unhit lines are error branches that no short case
reaches: the deframer's return to HUNT on an illegal group or a FIFO overflow,
the FIFO overflow itself, register reads of VERSION, STATUS, IRQ_STATUS and
IRQ_ENABLE, the IRQ_ENABLE write, and the saturation limits of the FFT, the
cleanup and the mapper. The list of each run is written to
`build/release/coverage/unhit.txt`.

## Check of the check

With `--threshold 100` the data of run 1 fails and names the three lowest
files:

```
coverage: FAIL: 97.6% of RTL lines hit, below 100.0%; lowest: rtl/regs.sv 91.9%, rtl/fft_butterfly.sv 94.4%, rtl/rx_deframer.sv 94.6%
```

## Notes

The requirement's "the testbench" is read as the top-level testbench, so the
unit testbenches are not counted. Their figures were not measured, because
each unit has its own build. Verilator counts a line only where it places a
coverage point, which means statements in procedural blocks and functions but
not continuous assignments, and a line is hit if any instance of its module
hit it. Run 2 took 34 s to build and 4 minutes for the 17 cases on three
cores.

## Run 3

Run 2 showed that the loop engine was never exercised, because every short
case used the host schedule. Commit ed00bd7 put `doppler_lock_3prb`, a 3-PRB
user acquiring and locking over 12 subframes with the loop schedule, into the
short list. With it, 18 of 18 cases passed and merged, and the total rose to
95.8 % (`python3 scripts/coverage.py --jobs 4`). The unhit lines are listed in
`build/release/coverage/unhit.txt` by the same run.
