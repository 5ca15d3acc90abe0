# Full-length runs at the pins

The release needs full-length runs in Verilator that show the stated rates at
the pins. `make full` (one rule in the top Makefile, which calls
`make -C tb/top -j6 full`) runs three full-length cases through
`scripts/run_case.py` on the design of `flow/rtl_files.f`, bit for bit against
the model, and plants one wrong expectation in each new check. It is not part
of CI.

| Case | Subframes | Contents |
|---|---|---|
| `full_five_users` | 12 | every PRB in use, five tracked users allocated from subframe 0 at +2, -1, +1, -2 and 0 kHz with rates of -5, +5, +2.5, +5 and -5 kHz/s, untracked traffic at 1.8, 0 and -1.8 kHz, radio clock stepped between -100 and +100 ppm, loop engine schedule |
| `full_radio_loss` | 18 | the same cell, radio clock stopped in the body of symbol 5 of subframe 4 for 3,072 sample times (0.1 ms) and restarted, 4 subframes before and 13 after |
| `doppler_coast` | 24 | the model's coasting case, a locked user without allocation for 1, 2 and 4 subframes and a stale subframe, bit for bit and latency only |

For the first two cases, `run_case.py` asks the testbench for a trace
(`+trace=FILE`) of the sample stream, the symbol events, the body starts and
the NCO schedule writes in local clocks, the FIFO writes and overflows in the
design's radio clock, and every header at the pins. `scripts/trace_checks.py`
reads it back after the testbench has passed, together with two new outputs
of the model's vector writer, `schedule.txt` (every NCO schedule entry that
the loop engine writes, with its DMRS symbol) and the list of bodies that the
receiver takes in (`summary.json`). The fixed-point model is unchanged. The
checks and their rules are in `tb/top/README.md`, section *Full-length cases*.

## Run

Working tree: commit a9df343 with the uncommitted changes of this record
(testbench, `run_case.py`, `trace_checks.py`, model report output, three case
files). Command, on a machine shared with other runs:

```
make full
```

```
run_case: full_five_users on verilator build b2790ed843bcb2ad, exit 0, 206 s, ...
run_case: full_five_users passes
run_case: full_radio_loss on verilator build b2790ed843bcb2ad, exit 0, 267 s, ...
run_case: full_radio_loss passes
run_case: doppler_coast on verilator build b2790ed843bcb2ad, exit 0, 334 s, ...
run_case: doppler_coast passes
run_case: planted bodies fault caught
run_case: planted radio fault caught
run_case: planted baseband fault caught
run_case: planted bound fault caught
run_case: planted dmrs fault caught
run_case: planted lock fault caught
real	5m52.661s
```

The three cases match the model in every header word and RE, and every check
passes. `doppler_coast` compares 336 of 336 symbols with the latency exact at
10,944 clocks for each. The lines below are those of `full_five_users`, and
the table gives the figures of both full-length cases from the same run.

```
radio: radio clock over 12 subframes: 122.867712 to 122.892288 MHz, link 1.965883 to 1.966277 Gb/s
radio: FIFO writes per measured subframe: 28672 to 28672
radio: FIFO: 350207 writes, 0 overflows, largest level 1 of 512
bodies: bodies: 170 whole (348160 samples), 171 from the model, 0 cut short []
baseband: baseband link over 11 subframes: 1075.1992 Mb/s of REs (2400 REs per symbol)
dmrs: DMRS updates: 120 of 120 checked, 825 entries in force at s + 3 to s + 9, last write 4981 to 8550 clocks (40.5 to 69.6 us) before body sample 0 of s + 3
lock: lock from header 0 (subframe 0 symbol 0): user 0 after 2.93, user 1 after 2.43, user 2 after 2.93, user 3 after 2.93, user 4 after 2.43 subframes, held to header 167, deadline 10 subframes
full-length checks: all pass
port latency over 168 radio symbols: 89140.853 to 89155.620 ns (10953.628 to 10955.443 local clocks), last RE by 141304.057 ns of 142692.057
internal latency: 168 of 168 compared symbols with header group 0 at E(s) + 10944, 170 symbol events, 169 link starts
```

| Figure | full_five_users | full_radio_loss |
|---|---|---|
| symbols compared at the pins | 168 of 168, 0 errors | 252 of 252 (10 invalid, 9 of them flywheel), 0 errors |
| design's radio clock, per subframe | 122.867712 to 122.892288 MHz over 12 subframes | the same over 17 subframes, the one with the stop left out |
| radio link at that clock (16 bits per clock) | 1.965883 to 1.966277 Gb/s | 1.965883 to 1.966277 Gb/s |
| FIFO writes per measured subframe | 28,672 in every one (14 × 2,048) | 28,672 in every one |
| FIFO overflows, largest FIFO level | 0, 1 of 512 | 0, 1 of 512 |
| whole bodies on the local stream | 170, the model's in order | 245, the model's in order, and one cut at 999 samples by the stop |
| baseband link over whole subframes | 1,075.1992 Mb/s over 11 subframes | 1,075.1891 Mb/s over 4 subframes before the loss, 1,075.2051 Mb/s over 12 after |
| REs per symbol on the link | 2,400 | 2,400 |
| E(s) to header group 0 at the output cells | 10,944 clocks for 168 of 168 symbols | 10,944 clocks for 243 of 243 radio symbols |
| last bit of body sample 2,047 to first header bit, at the pins | 10,953.628 to 10,955.443 clocks | 10,953.636 to 10,955.425 clocks |
| latest last RE after its last input sample | 141.304 µs | 141.304 µs |
| DMRS updates (user and DMRS symbol) equal to the model | 120 of 120 | 175 of 175 |
| schedule entries in force at s + 3 to s + 9 | 825 | 1,175 |
| last write before body sample 0 of s + 3 | 4,981 to 8,550 clocks (40.5 to 69.6 µs) | 4,981 to 8,553 clocks |
| lock after allocation, users 0 to 4, first header with the flag | 2.93, 2.43, 2.93, 2.93, 2.43 subframes, held to the end | the same, held to the loss |
| lock after relock at subframe 5 symbol 0 | | 2.93, 2.43, 2.93, 2.93, 2.43 subframes, held to the end |

The latency bound is 142.71 µs (17,536 clocks) at the nominal rate and
17,534 clocks (142.692 µs) with the radio 100 ppm fast, which the testbench
uses, so 1.39 µs remain. The two baseband figures of the loss case are the
runs of evenly spaced headers either side of the relock gap. The radio clock
figures are the ends of the ±100 ppm steps of the cases. The baseband rate
moves with the radio clock, 7 ppm slow over the first case.

Run alone on the same tree, the simulation took 123 s for `full_five_users`,
183 s for `full_radio_loss` and 232 s for `doppler_coast`. In `make full`,
nine simulations share six jobs on a loaded machine, so each took longer
(206, 267 and 334 s) and the whole target 5 min 53 s, with the testbench
binary and the vectors already built. A first `make full` that also built the
testbench took 5 min 0 s for the two full-length cases and the plants. The
model writes the vectors of each case in about 6 s. No case needs splitting.

## Checks seen failing

Each new check was made to fail once on `full_five_users` with a planted
expectation (`make -C tb/top full-plants`). A plant passes only when the
testbench passes and that check alone fails.

| Plant | Expectation | Report |
|---|---|---|
| `--plant radio` | radio clock 0.1 % slow, 28,673 FIFO writes per subframe | `radio clock 122.887373 MHz ... more than 150 ppm from 122.7571 MHz`, `28672 FIFO writes ... not 28673` |
| `--plant bodies` | body 40 missing from the model's list | `whole bodies differ from the model at body 40` |
| `--plant baseband` | link rate 0.1 % slow | `baseband link 1075.1992 Mb/s over 154 symbols ... more than 150 ppm from 1074.1248 Mb/s` |
| `--plant dmrs` | first use at s + 2, and one model entry with bit 0 flipped | `is not in force at symbol 5`, `entry for symbol 7 ... is ...cc, the model's is ...cd` |
| `--plant lock` | lock within 2 subframes | `user 0 not locked by header 28 of the window from header 0` |
| `--plant bound` | latency bound of 17,300 clocks | `symbol 0: last RE group ends 141294.9 ns after its last input sample, over 140787.8 ns` |

The FIFO write count also failed once unplanted, on the first version of the
trace. It took the counts at the marker line, and the FIFO write of the last
body sample before a marker comes a few radio clocks after that line, so the
first subframe counted 28,671. The counts are now taken 80 lines after the
marker, in the CP of symbol 0.

## Review table

Row O1 of the design review now names `tb_user_moved`, a 7-subframe top-level
case in CI with a 0.4 µs timing error and a locked user moved partly and
then wholly onto new PRBs, which passes bit for bit in 69 s. Every other row
whose behaviour is in the RTL names a unit or top-level test that exists in
the repository, or says why not.

`make -C tb/top -k -j5 short` (19 cases, 4 min 18 s), `make -C tb/top -k -j5
selftest plants` and `make model-test` (251 passed) pass on this tree, run
before the last change to the plants of `trace_checks.py`.

## Not checked

- The overflow count was never seen non-zero. No full-length case runs the
  radio fast enough to fill the FIFO, and the receiver unit testbench's
  `overflow` run covers that.
- "In force" is judged at the NCO schedule port and the NCO's body start, not
  inside the NCO. The derotation itself is covered by the REs matching the
  model.
- The bodies check accepts a list that stops up to three bodies short of the
  model's, because the testbench ends once the last listed symbol is out and
  the model's tail bodies may not have arrived.
- The lock check sees the flags in valid headers only, and a window shorter
  than the deadline needs lock before it ends.
- The cases ran on the RTL of a9df343, so the target must be rerun on the RTL
  that is released.
- `make full` is not a step of `make release` (flow/release.mk) yet.
