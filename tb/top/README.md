# Top-level testbench

`dfc_top_tb` drives `dfc_top` at its pins and checks the baseband link bit for
bit against the model's vector files. It sends the radio link one bit at a
time on all five lanes with a forwarded clock that follows the `PPM` and
`STOP` lines of `radio.txt`, plays `spi.txt` as a mode 0 host at 25 MHz, and
decodes `bb_clk`, `bb_data` and `bb_frame` back into header and RE words,
which it compares with `expect.txt` in order. The reference clock is an exact
30.72 MHz, so the radio clock drifts against the local one exactly as the
case says.

Run one case with

    python3 scripts/run_case.py tests/cases/smoke.yaml

which writes the vectors into `build/vectors/smoke`, builds the testbench in
Verilator into `build/tb/verilator_design` when a source or the command has
changed, runs it from the repository root and exits with 1 on any mismatch.
The log goes to `build/tb/runs/verilator/smoke.log`. The design's files come
from `flow/rtl_files.f` (`--rtl-list` names another list). A run also fails on
any simulator warning at run time, because a ROM image that cannot be read is
only a warning to both simulators. `make -C tb/top short` runs the short cases
of the table below.

## Checks

| Check | Rule |
|---|---|
| headers and REs | every word of every listed symbol equal to `expect.txt`, in order |
| symbol count | every listed symbol seen, the list must reach symbol 13 of the case's last subframe, later symbols ignored |
| frame lane | `1111` in the 8 header clocks, `0000` in the other 6,400, all lanes `0000` between symbols |
| header spacing | 6,408 to 15,244 local clocks from one header to the next, unless a reset came between |
| latency at the ports | from the last bit of body sample 2,047 on the radio pins to the first bit of the header on the baseband pins, equal for every radio symbol within ±1 local clock (a range of at most 2 clocks) |
| latency bound | end of the last RE group at most 17,534 local clocks (142.692 µs, two symbol periods with the radio 100 ppm fast) after that last bit |
| latency inside | `link_start` exactly 10,944 local clocks after a `symbol_event`, for every radio symbol |
| output cells | first header group on the pins at most 8 local clocks after `link_start` |
| SPI reads | read data equal to the value in `spi.txt`, MISO low in the turnaround, high impedance while CS_N is high (Icarus only) |
| status counters | COMMITS_ACCEPTED, COMMITS_REFUSED, FRAMING_ERRORS and RADIO_LOSSES equal to `summary.json`, read 400 sample times before the radio stream ends |
| unknown levels | no X or Z on the baseband lanes in any group, and none on `bb_clk`, `irq_n`, or `spi_miso` while CS_N is low, from 20 µs after `reset_n` rises |

The internal measure uses three signals inside `dfc_top`, set in
`scripts/run_case.py`: `u_dfc.local_clk`, `u_dfc.symbol_event` (one clock at
E(s)) and `u_dfc.link_start` (one clock when header group 0 is at the data
inputs of the output cells). Both pulses are sampled on the rising edge of
`local_clk`, so the delay between them is exact in local clocks. A build fails
if the design lacks them.

## Stimulus

The radio line of sample time *t* starts at 1.7 ns + the sum of the clock
periods before it, with every `STOP n` adding n nominal sample times.
The clock rises with the first bit of every group and all lanes change at the
same instant, so there is no lane skew. Clock 3 of the frame lane carries the
subframe number at a marker. `radio.txt` gives only the marker type, so the
testbench counts the number from the case's `first_subframe` and the scenario
time, which is the sample line less the lead-in plus every stopped sample
time. A marker off the 30,720-sample grid or a subframe 0 marker of the wrong
type stops the run.

`reset_n` is released at 1 µs. SPI frames use the shortest timing of
*Interface*, section *SPI timing*: SCK at 40 ns, 20 ns from CS_N low to the
first rising edge, CS_N high together with the last falling edge, and 40 ns
high between frames. Every access starts at the beginning of its sample time.

A `RESET` line of `spi.txt` is followed at once by an access, as below. After
an external or local reset the testbench reads ID until it answers, which
takes the bus for up to 40 µs, so the host program must leave room for it.

| Domain | Applied as | First access |
|---|---|---|
| `external` | `reset_n` low for 500 ns | ID read t_CSS after `reset_n` rises, zero or 0xCA7ADFC0, then ID until it answers |
| `local` | `ref_clk` stopped for 2 µs, so the local PLL drops lock | ID read as the clock restarts, then ID until it answers |
| `loop` | write of CONTROL with LOOP_RESET added to the host-schedule bit | read of CONTROL, LOOP_RESET reads 0 |
| `spi` | write of UNTRACKED_OFFSET ended by CS_N after 24 cycles | read of UNTRACKED_OFFSET 40 ns later, unchanged |

The radio reset comes alone on a radio loss, so it is made by a `STOP` event
and not by a `RESET` line.

## Short cases

The model column says whether the model writes vectors for the case that
follow the specification.

| Case | Covers | Model |
|---|---|---|
| smoke | two tracked users | yes |
| full_load | five tracked users and untracked traffic | yes |
| alloc_change | new allocation every subframe, symbols 12, 13 and 0 | yes |
| untracked_only | path 5 only | yes |
| drift_errors | drifting clock, framing errors below the loss threshold | yes |
| late_commit | a commit after its cutoff | yes |
| tb_latency_drift | both latency measures with the clock wandering over ±100 ppm | yes |
| tb_stop_mid_symbol | radio stopped in a body and restarted, relock at the next subframe | model relocks only at subframe 0 |
| tb_relock_accepted | relock events 6,800 and 7,232 clocks after the last flywheel event | model has no `drop` for a stop and relocks only at subframe 0 |
| tb_relock_dropped | relock events 2,400 and 6,240 clocks after the last flywheel event | as above |
| tb_framing_stall | bursts of illegal groups, one on a marker, four in one subframe | model relocks only at subframe 0 |
| tb_commit_cutoff | commits just before, at and after the cutoff | model refuses a commit within 128 clocks of a cutoff |
| tb_reset_external, tb_reset_local, tb_reset_loop, tb_reset_spi | each reset alone in mid-traffic | model has no resets |
| tb_reset_radio | radio PLL unlocked for 40 sample times in mid-traffic | model relocks only at subframe 0 |

A case whose vectors the model refuses fails in `run_case.py`, and so does a
case whose expected list stops before the end of its last subframe.

The cut-off case places a commit to within a sample time (four local clocks)
and the SPI and FIFO crossings each add a clock of uncertainty, so from the
pins it cannot hit one exact clock. The cases one clock before, at and after
the cutoff need a testbench that sees both the capture clock and the cutoff
clock, which is the register block's unit testbench.

## Own checks and other simulators

`--dut loopback` replaces the design with `link_loopback.sv`, which records
the radio lanes and the SPI frames and plays back a baseband link made by the
model's link encoder, with its own symbol events and link starts. `loopback.py`
prepares the playback and compares the recording with the model's lane
encoder, with the frame lane of the specification and with `spi.txt`.
`make -C tb/top selftest` runs it and shows the testbench failing on a flipped
RE bit and on a symbol sent three clocks late (`--plant re`, `--plant
latency`). On the design, `--plant re` flips one bit of RE 1,000 of symbol 5
in a copy of `expect.txt`, and `--plant latency` expects 10,945 clocks
instead of 10,944. A planted run passes only if the testbench fails and every
error that it reports is one the fault explains (one RE error for `re`, only
latency errors for `latency`), so a design that fails for some other reason
never counts as a caught fault.

`--simulator icarus` builds the same sources with `iverilog -g2012` and the
define `DFC_FOUR_STATE`, which adds the MISO high-impedance check, and runs
them with `vvp`. `make -C tb/top fourstate` runs the smoke case that way.
