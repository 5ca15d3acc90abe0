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
Verilator into `build/tb/verilator_design/DIGEST` when a source or the command
has changed, runs it from the repository root and exits with 1 on any
mismatch. DIGEST is taken over the sources and the command, so a run keeps its
own binary while another run builds changed sources, and the last line of
every run names it. The log goes to `build/tb/runs/verilator/smoke.log`. The
design's files come from `flow/rtl_files.f` (`--rtl-list` names another
list). A run also fails on any simulator warning at run time, because a ROM
image that cannot be read is only a warning to both simulators, and on any
message of a design check, because Icarus carries on after `$error`.
`make -C tb/top short` runs the short cases of the table below, side by side
with `-j`.

## Checks

| Check | Rule |
|---|---|
| headers and REs | every word of every listed symbol equal to `expect.txt`, in order |
| symbol count | every listed symbol seen, the list must reach the last symbol (13, or 11 in extended CP) of the case's last subframe, or the last body before a `stop: end`, later symbols ignored |
| frame lane | `1111` in the 8 header clocks, `0000` in the other 6,400, all lanes `0000` between symbols |
| header spacing | 6,408 to 15,244 local clocks from one header to the next (16,652 when the later header is extended), unless a reset came between |
| change of mode | between the last radio symbol of one prefix mode and the first of the other, the period of the new symbol 0 from header to header, 10,240 local clocks to extended CP and 8,832 to normal CP, within ±3 |
| latency at the ports | from the last bit of body sample 2,047 on the radio pins to the first bit of the header on the baseband pins, equal for every radio symbol of one prefix mode within ±1 local clock (a range of at most 2 clocks) |
| latency bound | end of the last RE group at most 17,534 local clocks (142.692 µs, two symbol periods with the radio 100 ppm fast) after that last bit, 20,477 (166.64 µs) for a symbol of an extended-CP subframe |
| latency inside | `link_start` exactly 10,944 local clocks after a `symbol_event` in both prefix modes, for every radio symbol |
| output cells | first header group on the pins at most 8 local clocks after `link_start` |
| SPI reads | read data equal to the value in `spi.txt`, MISO low in the turnaround |
| reads in a local reset | zero from every read whose load edge (the SCK fall after rising edge 24) comes while `regs_rst` is high, from one local clock after it rises (*Resets*, section *Local reset*) |
| CONTROL and STATUS | CONTROL equal to what the host last wrote after a loop reset and after a forced write, STATUS 0x00400404 after a local reset in an extended-CP cell (see *Extended CP*) |
| STATUS with the radio stopped | the case's `stop_status` at every read of `stop_reads_ns`, and 0x00000400 after `reset_n` with the radio still stopped (see *Radio stopped for good*) |
| status counters | COMMITS_ACCEPTED, COMMITS_REFUSED, FRAMING_ERRORS, RADIO_LOSSES and LATE_SCHEDULES equal to `summary.json`, read from 640 sample times before the radio stream ends, after the two interrupt reads |
| bank use | no port A write to a bin buffer bank while port B holds its symbol, and the margins of *Bank use* below |
| loss to header | the first header after each fall of `radio_ok` at the link invalid and starting at most one symbol period and 5 clocks after it, see *Radio loss to header* |
| unknown levels | as in *Unknown levels* below |
| `irq_n` | equal to the model's level at the start of every stretch in which the model knows it and at every change of the pin inside one (see *Interrupt*) |
| interrupt at the end | IRQ_STATUS and IRQ_ENABLE, read first at the start of the reads at the end, equal to the model |
| interrupt host | `irq_n` falls inside the model's window before each answer, and the answer's IRQ_STATUS read equals the model |
| placed IRQ_STATUS writes | `irq_n` on the cutoff clock and the seven clocks after it equal to the model |

The internal measure uses three signals inside `dfc_top`, set in
`scripts/run_case.py`: `u_dfc.local_clk`, `u_dfc.symbol_event` (one clock at
E(s)) and `u_dfc.link_start` (one clock when header group 0 is at the data
inputs of the output cells). Both pulses are sampled on the rising edge of
`local_clk`, so the delay between them is exact in local clocks. A build fails
if the design lacks them.

### Bank use

Each FFT unit writes symbol s into the bank of its ping-pong bin buffer that
the parity of s selects, and port B reads it back, first in the cleanup
window and then for the link. The testbench follows both banks of all three
units on every rising edge of `local_clk` from the design's own signals:

| Use | Signals |
|---|---|
| port A write | `write_enable` and `write_address` of `u_fft.bin_buffer`, with the tag `bin_tag` of the FFT unit |
| window start | `start` and `bank` of `u_cleanup.window` |
| cleanup write-back | `port_b_we` and `port_b_addr` |
| link read | `bufb_en` and `bufb_addr` of the mapper |

They are set in `BANK_PROBES` of `scripts/run_case.py`, so a design that
lacks one fails to build. The symbol of a bank is the one whose tag its last
port A write carried, and E(s) is that symbol's `symbol_event`.

Port B holds the bank of s from the clock on which a window starts on it to
E(s) + 17,338 in both modes, the link's last read in *Latency and link
schedule*. A port A write to that bank in this span is an
error, logged with its time, unit, bank, the symbol written and the symbol
held. A link read or cleanup write-back outside the span of its bank's
symbol is an error as well, so a link that read later than the modelled end
would fail instead of hiding a late write. A local reset clears what the
check holds, because the bank state of the design restarts with it.

Two margins are measured on every unit, and each must reach the figure of
the specification (*Latency and link schedule*):

| Margin | From | To | Normal CP | Extended CP |
|---|---|---|---|---|
| bank | the link's last read of s from its bank | the next port A write to that bank, by s + 2 | 194 | 3,138 |
| port B hand-over | the link's last read on the unit | the next window start on the unit, of s + 1 | 389 | 1,861 |

At a change of mode the last symbol of the old mode has no window, so the
bank margin runs from the symbol before it to the first symbol of the new
mode. *Symbols around a change* has the link's last read of normal symbol 12
at E(s) + 8,570 and the first write of extended symbol 0 at E(s) + 10,240
plus the pipeline, and the last read of extended symbol 10 at E(s) + 7,100
and the first write of normal symbol 0 at E(s) + 8,830 plus the pipeline, so
the bank margin must be at least 1,670 clocks from normal to extended and
1,730 from extended to normal. The pipeline from E to the first port A write,
84 clocks at 0 ppm (runs/tb/04-bank-use.md), covers the event jitter of up
to 4 clocks over the two periods. The hand-over at a change is logged
without a limit, because the specification gives none. With the radio
100 ppm fast across the change the smallest margins were 1,753 and 408
clocks, two less than at 0 ppm, and the hand-overs 12,038 and 9,284
(runs/tb/04-bank-use.md, *Changes of mode with the radio clock wandering*).

The log gives the span, the smallest of each margin and the symbol after
which it came, here from `tb_ext_mode_change`:

```
bank use: 195 windows, 979038 port A writes, 31200 cleanup write-backs and 156000 link reads checked
bank use: normal CP, windows open at E(s) + 8961 to 8961, last link read at E(s) + 17338, bank held to E(s) + 17338
bank use: extended CP, windows open at E(s) + 8961 to 8961, last link read at E(s) + 17338, bank held to E(s) + 17338
bank use: smallest margin normal 283 clocks over 120, at least 194, unit 2 after subframe 0 symbol 0
bank use: smallest margin normal to extended 1755 clocks over 3, at least 1670, unit 2 after subframe 1 symbol 12
bank use: smallest margin extended to normal 1819 clocks over 3, at least 1730, unit 2 after subframe 3 symbol 10 extended
bank use: smallest margin extended 3227 clocks over 66, at least 3138, unit 2 after subframe 2 symbol 0 extended
bank use: smallest port B hand-over normal 391 clocks over 120, at least 389
bank use: smallest port B hand-over normal to extended 10631 clocks over 3
bank use: smallest port B hand-over extended to normal 10695 clocks over 3
bank use: smallest port B hand-over extended 1863 clocks over 66, at least 1861
```

A run with no window at all fails, since it would have checked nothing. The
results over the short and full-length cases are in
runs/tb/04-bank-use.md.

### Radio loss to header

The requirements have symbols flagged invalid within one symbol when the
radio clock or framing is lost. *Baseband link scheduler*, section *Radio
loss and flywheel*, turns that into a rule on the link, which the testbench
applies to every fall of `radio_ok` at the link scheduler's input
(`link_stage_radio_ok`). Its first clock low is t_f. The probe sits in the
same broadcast stage as `symbol_event`, so t_f - E(s) is exact in local
clocks. The receiver's own `radio_ok` falls two clocks earlier, and the log
gives that too. Both probes are in `LOSS_PROBES` of `scripts/run_case.py`,
so a design that lacks them fails to build.

The first header whose `link_start` comes after t_f must have valid = 0 and
start at most one symbol period and 5 clocks of event jitter after t_f. The
period is that of the last radio event before t_f, 8,832 clocks or 10,240
when that event was extended. If no header has started since the last rise
of `radio_ok` or the last local reset, the header may belong to the first
symbol after a relock, and the bound is then the slot delay of its own mode
and 5 clocks. A fall within four clocks of a local reset and a fall after
the radio stream has ended are logged and not measured. A fall that no
header follows fails the run.

The header is also taken at the pins, and the log gives its time from t_f
and from the last bit of the last radio sample sent before the stop. In the
radio PLL model LOCK drops four input periods after the last clock edge, and
t_f came 76.3 to 83.3 ns (9.4 to 10.2 local clocks) after that last bit in
the cases below. From `tb_ext_loss_to_extended_first`:

```
loss 0: t_f at local clock 284106, E(s) + 704 of subframe 2 symbol 0 extended, E(s) + 10944 of subframe 1 symbol 13, receiver radio_ok 2 clocks before, last radio sample 81.958 ns before
loss 0: first header after t_f is subframe 2 symbol 0 (extended bit 1) with valid 0, link_start t_f + 11649 clocks, at the pins t_f + 11649.250 clocks and 94883.798 ns (11659.321 clocks) after the last radio sample, bound 10245 (one extended period)
```

Before the FFT's flush (release 2.0) the header of extended symbol 0
started 22,593 clocks after E(13), with none between it and the header of
symbol 13, so the design missed the bound for every t_f from E(13) + 10,944
to E(13) + 12,347 (review row X1). A case can carry `known_miss: <check>`,
and it then passes only when its run fails on that check and on nothing
else, so that the mark must go with the fix. The four cases in that window
carried `known_miss: loss_bound` until the flush, and no case carries a
mark now.

A case can also say where its loss falls, with `loss_placed: {subframe,
symbol, offset}`, and `run_case.py` then fails the run unless t_f of its first
loss lies exactly `offset` clocks after E(s) of that symbol. The stop's
sample time moves t_f in steps of four clocks, and the radio's rate between
the last event of the old mode and the stop moves it by up to 1.2 clocks at
100 ppm. The radio phase did not move it in four runs a quarter clock apart.
The six cases below were placed by running them, so a change to the loss
detection or to the PLL model moves t_f, and the check then fails rather
than measure another clock.

The cases place t_f at the first, a middle and the last clock of that
window before a change to extended CP, and at E(11) + 12,353, 13,055 and
13,756 before a change to normal CP, the same distances from the header of
extended symbol 11 in release 2.0. Since the deframer's `in_frame` is
cleared asynchronously by `radio_rst`, the receiver drops `radio_ok` one
local clock sooner after a stop, and the six placed cases were placed again
through the rate of their last segment (and the stop of
`tb_ext_loss_to_normal_first` one sample later). Their rows give single runs
of `run_case.py` on the sources of release 2.1; the rows of
`tb_ext_loss_in_change` and `tb_ext_loss_before_extended_zero` are still
those of the `make ci` run on the merge of the flush (commit a2c6a0d and
the merges after it). The last columns give the figures of commit d218c46
before the flush. Times at the pins are from t_f and from the last radio
sample, at 122.88 MHz.

| Case | t_f | First header after t_f | At the link (clocks) | At the pins from t_f | From the last radio sample | Before the flush | Bound | Result |
|---|---|---|---|---|---|---|---|---|
| tb_ext_loss_to_extended_first | E(13) + 10,944 | extended symbol 0, valid 0 | 10,241 | 83.34 µs | 83.41 µs | 11,649 | 10,245 | passes |
| tb_ext_loss_to_extended_middle | E(13) + 11,646 | extended symbol 0, valid 0 | 9,538 | 77.62 µs | 77.69 µs | 10,946 | 10,245 | passes |
| tb_ext_loss_to_extended_last | E(13) + 12,347 | extended symbol 0, valid 0 | 8,838 | 71.93 µs | 71.99 µs | 10,246 | 10,245 | passes |
| tb_ext_loss_in_change | E(13) + 11,596 | extended symbol 0, valid 0 | 9,588 | 78.03 µs | 78.11 µs | 10,997 | 10,245 | passes |
| tb_ext_loss_before_extended_zero | E(13) + 10,136 | normal symbol 13, valid 0 | 808 | 6.58 µs | 6.66 µs | (new) | 8,837 | passes |
| tb_ext_loss_to_normal_first | E(11) + 12,353 | normal symbol 0, valid 0 | 7,422 | 60.40 µs | 60.47 µs | 7,424 | 8,837 | passes |
| tb_ext_loss_to_normal_middle | E(11) + 13,055 | normal symbol 0, valid 0 | 6,721 | 54.70 µs | 54.77 µs | 6,720 | 8,837 | passes |
| tb_ext_loss_to_normal_last | E(11) + 13,756 | normal symbol 0, valid 0 | 6,021 | 49.00 µs | 49.07 µs | 6,020 | 8,837 | passes |

The other 19 losses measured in the short cases, outside these windows,
give their first header 335 to 7,969 clocks after t_f with valid = 0,
within their bounds. No measured loss had a first header since a relock or
reset, so the bound of the slot delay has not been exercised. The 13 falls
with a local or external reset in the reset cases are not measured.

## Stimulus

The radio line of sample time *t* starts at 1.7 ns + the sum of the clock
periods before it, with every `STOP n` adding n nominal sample times.
The clock rises with the first bit of every group and all lanes change at the
same instant, so there is no lane skew. At a marker line, clock 2 of the frame
lane carries `1001` or `0110` by the line's M field and clock 3 carries the
subframe number of its sixth field, 0 to 15, so a case can send a wrong
number. A marker line without that field, or a number on a line that is no
marker, stops the run.

`reset_n` is high at time zero, falls at 10 ns and rises at 1 µs. The fall
gives the asynchronous resets of the design an edge, which a four-state
simulator needs (see *Unknown levels*). SPI frames use the shortest timing of
*Interface*, section *SPI timing*: SCK at 40 ns, 20 ns from CS_N low to the
first rising edge, CS_N high together with the last falling edge, and 40 ns
high between frames. Every access starts at the beginning of its sample time.

A `RESET` line of `spi.txt` is followed at once by an access, as below. After
an external or local reset the testbench reads ID until it answers, which
takes the bus for up to 40 µs, so the host program must leave room for it.

| Domain | Applied as | First access |
|---|---|---|
| `external` | `reset_n` low for 500 ns | ID read t_CSS after `reset_n` rises, then ID until it answers |
| `local` | `ref_clk` stopped for 2 µs, so the local PLL drops lock | ID read as the clock restarts, then ID until it answers, with a STATUS read placed before it by `reset_reads_ns` |
| `local` with `lock_loss_ns` | LOCK of the local PLL model held low for `lock_loss_ns` with `ref_clk` running | one ID read `first_access_ns` after LOCK falls, which must return ID |
| `loop` | write of CONTROL with LOOP_RESET added to HOST_SCHEDULE and EXTENDED_CP | read of CONTROL, LOOP_RESET reads 0 |
| `spi` | write of UNTRACKED_OFFSET ended by CS_N after 24 cycles | read of UNTRACKED_OFFSET 40 ns later, unchanged |

The radio reset comes alone on a radio loss, so it is made by a `STOP` event
and not by a `RESET` line.

The testbench keeps HOST_SCHEDULE and EXTENDED_CP as the host last wrote
them, for the loop reset's write and the reads of CONTROL. `reset_n` clears
both, and a local reset clears HOST_SCHEDULE and keeps EXTENDED_CP
(*Prefix mode change*, section *Resets and the mode*).

A case can give a `testbench` section, whose settings `run_case.py` passes
as plusargs of the same name. It accepts `lock_loss_ns`, `first_access_ns`,
`radio_phase_ns` (the start of radio line 0, 1.7 ns unless given),
`reset_reads_ns` (see *Reads in a local reset*), `first_write_control`
(see *Extended CP*), and `stop_reads_ns`, `stop_status` and `stop_reset`
(see *Radio stopped for good*), and the model ignores the section.

### Local PLL lock loss

The EHXPLLL model has a task `drop_lock(length_ns)`, which holds LOCK low for
that time while its outputs run on. The testbench calls it through
`u_dfc.u_clocking.local_pll` when a `RESET local` line comes and
`lock_loss_ns` is set. The two timings of `tb_reset_local_pll` were set by
running it, so that the ID read's request and the marker of subframe 2 both
land in the first local clock after `local_rst` falls. A change of the
start-up sequence or of the synchronizers moves them, and the checks below
then fail rather than pass on another clock. The probes are `local_rst`,
`radio_rst`, `loop_rst` and `read_seen` and `read_toggle` of `u_regs`, set
in `RESET_PROBES` of `scripts/run_case.py`.

| Check | Rule |
|---|---|
| assertion | `local_rst` within 1 ns of LOCK falling and `loop_rst` within 1 ns of it, `radio_rst` and the last `bb_clk` edge within one loop clock |
| release | `local_rst` falls 781 to 806 ns after LOCK rises (*Resets*, section *Time in reset*), `radio_rst` within one local clock of it, `loop_rst` later |
| link clock | `bb_clk` runs again after LOCK rises and before `local_rst` falls |
| first access | the ID read's `read_seen` comes in cycle 1, the first local clock with `local_rst` low, and the read returns 0xCA7ADFC0 |
| first marker | clock 2 of the first marker after LOCK falls reaches the pins within the first local clock after `local_rst` falls |

### Reads in a local reset

Every read of every case is checked against `regs_rst` (probe in
`RESET_PROBES`), and one whose load edge comes while the register block is
in reset must return zero. A load edge less than one local clock after the
rise may give each bit its value or zero, so it is not compared. The
loopback has no `regs_rst`, and there the check is off.

`reset_reads_ns` places a STATUS read in each local reset made by a
`ref_clk` stop, one offset per `RESET local` line in order, up to eight.
The read starts that many ns after the stop, and the testbench does not
wait for the local domain first. A negative offset starts the read before
the stop and delays the stop by as much. The testbench then goes on as after
any local reset. It prints every placed read with its request edge (SCK
rising edge 16) and load edge against the rise of `regs_rst`. The PLL model
drops LOCK once four reference periods have passed without an edge, and in
`tb_ext_reset_local_reads` the rise came 107 to 136 ns after the stop.

`tb_ext_reset_local_reads` stops `ref_clk` at body sample 1,800 of symbol 4
of subframes 1 to 7 of an extended-CP cell, where the link is between slots.
The offsets were chosen by running it, and the table gives what each read
returned on the register block of commit 0860dca and with `read_hold`
cleared without a clock. Offset 4,280 ns is where the STATUS read of an
extended-CP case once came, right after an ID read that had answered inside
the reset.

| Read | Offset (ns) | Request from the rise (ns) | Load edge from the rise (local clocks) | 0860dca | Cleared without a clock |
|---|---|---|---|---|---|
| 0 | -853 | -362.4 | -2.75 | 0x00601207, before the reset | 0x00601207, before the reset |
| 1 | -835 | -329.9 | 1.25 | 0x00602107, answered before the reset | 0 |
| 2 | -800 | -297.3 | 5.25 | 0x00603107, answered before the reset | 0 |
| 3 | -560 | -69.4 | 33.25 | 0x00604107, answered before the reset | 0 |
| 4 | -525 | -36.9 | 37.25 | 0x00400404, left by the read before | 0 |
| 5 | -485 | 28.2 | 45.25 | 0x00400404, left by the read before | 0 |
| 6 | 4,280 | 4,764.0 | 627.18 | 0x00400404, left by the read before | 0 |

On 0860dca the case fails on reads 1 to 6 and on the first two ID reads
after each of the first six stops, which return the word left in
`read_hold` (runs/tb/05-reads-in-local-reset.md).

### Radio stopped for good

A radio clock that stops while the receiver is in frame is a radio loss.
LOCK of the radio PLL falls when its input stops and asserts `radio_rst` at once,
and the deframer goes back to the hunt and drops frame (*Pins, banks and
clocks*, section *Resets*, and *Radio link receiver*, section *Resets*). So
STATUS must show RADIO_OK and IN_FRAME at 0 although `radio_sclk` never
ticks again, and after `reset_n` it must read its reset value, 0x00000400
(*Interface*, section *Register map*). RADIO_PLL_LOCK stays 0 because the
radio PLL cannot lock without its clock. The value is the same in an
extended-CP cell, because `reset_n` clears EXTENDED_CP.

A case ends the radio with the event `stop: end`. The stream then stops
before that sample, with the forwarded clock and all five lanes held low, and
the model lists the symbols up to the last body before the stop (see
*Bit-exact model*, section *Case files*). The model does not follow STATUS,
so the case gives the value that its reads expect in `stop_status`, derived
from the register map. The testbench reads STATUS at each offset of
`stop_reads_ns` after the last sample time. With `stop_reset` it then waits
for the end of the first symbol after the list, which is the first flywheel
symbol, holds `reset_n` low for 500 ns 1 µs later, reads ID until it answers
and reads STATUS at once and 20 µs later. Every value read is in the log.

In both cases the setup commits subframe 2, the receiver goes in frame at
its marker and the radio stops in the link's idle gap of that subframe. The
expected 0x00002100 is SUBFRAME 2 in SLOT 1 with its own commit, no commit
pending, the loops reset by the loss and every radio bit at 0. In the
extended-CP cell EXTENDED_CP and NEXT_EXTENDED are added (0x00602100), since
NEXT_EXTENDED follows CONTROL while RADIO_OK is 0. In extended CP the slot of
symbol s - 2 starts 704 clocks after E(s - 1), so the idle gap ends in the
prefix of symbol s, and that stop lies at prefix sample 112 (452 clocks after
E(4)). The table gives the runs of both cases
in `make -C tb/top -k -j3 short` at commit 58ff3bf, whose RTL keeps IN_FRAME
at 1 through the stop and through `reset_n`.

| Case | Stop | Reads 5 and 50 µs after the stop | After `reset_n`, at once and 20 µs later | Result |
|---|---|---|---|---|
| tb_stop_in_frame_reset | body sample 300 of symbol 5, radio 100 ppm slow | 0x00002102, expected 0x00002100 | 0x00000402, expected 0x00000400 | fails on IN_FRAME alone |
| tb_ext_stop_in_frame_reset | prefix sample 112 of symbol 5, radio 100 ppm fast | 0x00602102, expected 0x00602100 | 0x00000402, expected 0x00000400 | fails on IN_FRAME alone |

Every other check of both runs passed, and so did the other 69 cases of that
run, which took 18 minutes 56 seconds on three cores of a machine loaded by
other work (load near 19 on 15 cores), the build included. The first flywheel symbol (symbol 5,
valid 0) ended 198.3 µs after the stop in normal CP and 221.1 µs after it in
extended CP. The fall of `radio_ok` comes with the end of the radio stream,
so *Radio loss to header* logs it without measuring it.

The STATUS checks fail on that RTL as the table shows. Two guards were each
run once on a bad copy of `tb_stop_in_frame_reset` built outside
`tests/cases`. A stop at body sample -400 of symbol 5, which in normal CP lies
in the body of symbol 4, fails with "expect.txt ends at subframe 2 symbol 3,
not at symbol 4 of subframe 2, the last body before the radio stops for good",
and reads at 5,000 and 5,100 ns fail with "STATUS read 1 due 5100.0 ns after
the stop, but the bus was busy until 7280.0 ns". The wait for the flywheel
symbol, which fails when no symbol follows the list within 400 µs of the
stop, has not been seen failing. No run has yet shown the cases passing,
since that needs an RTL whose deframer drops frame on `radio_rst` while
`radio_sclk` is stopped.

## Short cases

Every case of the table runs through `scripts/run_case.py` on the design of
`flow/rtl_files.f` with `make -C tb/top -j5 short`, which took 4 minutes
18 seconds on a shared machine for the 19 cases, vector writing included and
the build already done. The time column is the simulation alone, and the last
two rows come from that run. `tb_reset_local_pll` came later. Its time is
from `make -C tb/top -k -j2 short` on two cores, which passed all 20 cases in
6 minutes 48 seconds, the build included, and the last four rows from a run
of all 23 cases on two cores (9 minutes 31 seconds). The
`tb_marker_misplaced` row is from `make -C tb/top -k short` under
`taskset -c 12,13`, which passed all 27 cases in 15 minutes on two cores
with the build already done and the model tests sharing the cores for the
first 3 minutes. The two rows before the interrupt cases are from single runs of
`scripts/run_case.py` on four cores shared with other runs, and the interrupt
rows from `make -C tb/top -k -j3 short` at commit d536a1f on three loaded
cores (see *Interrupt*). The model writes vectors for every case.

The two deadline cases hold user 4's transfer at the schedule port's
synchronizer output (`hold_transfer` in the case, plusargs `+hold_subframe`,
`+hold_dmrs` and `+hold_offset`) so that its last entry reaches the NCO
units the stated number of clocks after the deadline, and `run_case.py`
measures the placement in the trace. The model reads the same
`hold_transfer` from the case and decides the late flag of every header from
that placement by the rule of *Doppler estimation and loop engine*, section
*Lock flags and late schedule* (doc/model.rst, *Late flag*), so `expect.txt`
already carries it and `run_case.py` only passes the hold to the testbench.
The model also counts the late symbols for LATE_SCHEDULES, one per late
take-up, which every case reads with the other counters, whether the
symbol is later sent valid or not. It is 1 in `tb_deadline_late` and
`tb_ext_deadline_late`, 2 in `tb_deadline_late_twice`,
`tb_deadline_late_change` and `tb_ext_deadline_late_change`, and 0 in every
other short case. The testbench predicts the take-up of s + 3 as that of
s + 2 plus one symbol period (8,768 clocks, or 10,240 for the rounds of
DMRS 2 and 8 in extended CP), so the radio runs at its nominal rate from the
take-up of s + 2 to that of s + 4. The release of the hold allows for six or
seven entries by the transfer's own six-entry bit, and the trace measures
where the last entry of user 4 landed in either case, up to the offset past
the take-up of s + 3.

A hold of about one symbol period makes two take-ups late. The take-up of
s + 4 follows that of s + 3 by the body of s + 3 and the prefix of s + 4,
8,832 clocks after symbol 13 or extended symbol 11 before a normal symbol 0,
and 10,240 before an extended one. Its deadline is missed when the offset
exceeds that, and its own entry, which comes 15 clocks (12 in a round of six)
before the last, is still on time up to 15 (12) clocks later. The entry of
s + 3 then misses its take-up, and s + 3 runs on the entry of user 4 kept
from before, as the model has it. These cases leave out the `dmrs` check,
whose rule wants every entry in force from s + 3 on.

| Case | Hold | Late take-ups | Headers with the late flag | LATE_SCHEDULES |
|---|---|---|---|---|
| tb_deadline_late_twice | DMRS 10 of subframe 1, 8,836 clocks | symbol 13, symbol 0 of subframe 2 | both | 2 |
| tb_deadline_late_change | DMRS 10 of subframe 1, 10,244 clocks, subframe 2 extended | symbol 13, extended symbol 0 | extended symbol 0 only, symbol 13 goes out invalid before the change | 2 |
| tb_ext_deadline_late_change | DMRS 8 of subframe 1, 8,836 clocks, subframe 2 normal | extended symbol 11, normal symbol 0 | normal symbol 0 only, symbol 11 goes out invalid before the change | 2 |

No case makes a late symbol invalid by a radio loss. The model takes a held
round only when every symbol whose entry it writes, s + 3 to s + 9, is
received in one span, and a loss between E(s + 3) and its slot cuts that
span, so the model refuses such a case.

| Case | Covers | Result | Time (s) |
|---|---|---|---|
| smoke | two tracked users | passes | 21 |
| full_load | five tracked users and untracked traffic | passes | 29 |
| alloc_change | new allocation every subframe, symbols 12, 13 and 0 | passes | 41 |
| untracked_only | path 5 only | passes | 18 |
| drift_errors | drifting clock, framing errors below the loss threshold | passes | 27 |
| late_commit | a commit after its cutoff | passes | 23 |
| tb_latency_drift | both latency measures with the clock wandering over ±100 ppm | passes | 26 |
| tb_stop_mid_symbol | radio stopped in a body and restarted, relock at the next subframe | passes | 29 |
| tb_relock_accepted | relock events 6,800 and 7,232 clocks after the last flywheel event | passes | 35 |
| tb_relock_dropped | relock events 2,400 and 6,240 clocks after the last flywheel event | passes | 35 |
| tb_framing_stall | bursts of illegal groups, one on a marker, four in one subframe | passes | 29 |
| tb_commit_cutoff | commits just before, at and after the cutoff | passes | 38 |
| tb_reset_external | external reset in mid-traffic | passes | 30 |
| tb_reset_local | local reset in mid-traffic | passes | 27 |
| tb_reset_local_pll | local PLL unlocked for 132 ns with the reference running, first access and marker in the first clock after the reset | passes | 34 |
| tb_reset_loop | loop reset in mid-traffic | passes | 28 |
| tb_reset_spi | SPI frame cut by CS_N in mid-traffic | passes | 28 |
| tb_reset_radio | radio PLL unlocked for 40 sample times in mid-traffic | passes | 25 |
| doppler_lock_3prb | 3-PRB user locking at 2 kHz and 5 kHz/s with the loop engine closing the loop | passes | 111 |
| tb_user_moved | locked user with a 0.4 µs timing error moved onto partly and wholly new PRBs, loop engine schedule | passes | 69 |
| tb_stop_in_prefix | radio stopped at prefix samples -64, -33 and -1 of three symbols, relock after each | passes | 26 |
| tb_radio_loss_round | five tracked users of 20 PRBs, radio lost while the loop engine works through the round of DMRS 3, cut round checked in the trace | passes | 25 |
| tb_deadline_on_time | user 4's last schedule write held to the last on-time clock of its deadline (`hold_transfer`, offset 0) | passes | 24 |
| tb_deadline_late | the same write one clock later, symbol s + 3 flagged late | passes, LATE_SCHEDULES 1 | 21 |
| tb_wrong_number | marker of subframe 4 carries 7 with two locked users, one invalid symbol, FRAMING_ERRORS 1, loops kept | passes | 32 |
| tb_wrong_number_apart | wrong numbers at subframes 0 and 2, two invalid symbols, no loss | passes | 45 |
| tb_marker_misplaced | marker `0110` in the body of symbol 5 of subframe 3 with two locked users, loss at that sample time, flywheel symbols 5 to 13, lock flags cleared, relock at subframe 4 and both users locked again by subframe 6 | passes | 46 |
| tb_wrong_number_twice | markers of subframes 3 and 4 carry 7 and 8 with two locked users, symbol 0 of subframe 3 invalid, loss at the second marker, subframe 4 flywheel, relock at subframe 5 and both users locked again in subframe 8, FRAMING_ERRORS 2 | passes | 55 |
| tb_marker_wrong_type | `1001` with `0000` at the marker of subframe 9 where `0110` belongs, loss at that sample time, subframe 9 flywheel, relock at the `1001` marker of subframe 0 | passes | 42 |
| tb_loop_reset_mailbox_9 | loop reset placed nine clocks before the first mailbox arrival of DMRS 3 (`loop_resets`), the round runs from the reset state | passes | 23 |
| tb_deadline_late_twice | the write of `tb_deadline_late` held 8,836 clocks past the deadline, symbols 13 and 0 both late | passes, LATE_SCHEDULES 2 | 67 |
| tb_stop_late_in_body | radio stopped at body sample 1,087 of symbol 1 of subframe 2, relock at subframe 3 | passes since the moment store drops tap bins of a cut frame queued across a clear (runs/tb/07-cut-frame-moments.md); before, 44 REs of user `near` in the first symbol after the relock differed by one or two LSBs | 95 |
| tb_irq_host | host commits subframes 1 and 2 in answer to SUBFRAME_START (see *Interrupt*), with an IRQ_STATUS write placed on the clock of SUBFRAME_START at subframe 1 | passes | 63 |
| tb_irq_sources | seven interrupt sources, masking, write-1-to-clear and IRQ_STATUS writes placed 1, 2 and 0 clocks after three cutoffs | passes | 74 |
| tb_loss_after_dmrs | five tracked users of 20 PRBs, radio stopped about 300 clocks after E(3) of subframe 1, before the body of symbol 4 pushes DMRS 3 out of the FFT, relock at subframe 2; the voided round after the relock and the rounds through DMRS 3 of subframe 3 in the trace, none cut | passes, 7 of 7 rounds | 73 |
| tb_stop_in_frame_reset | radio stopped for good in the link's idle gap of the first subframe, STATUS read twice, then `reset_n` with the radio still stopped and STATUS read twice (see *Radio stopped for good*) | fails, IN_FRAME 1 in all four reads (0x00002102 and 0x00000402) | 6 |

The rows from `tb_deadline_late_twice` on first ran in `make -C tb/top -k
-j3 short` at commit d218c46 on three cores of a machine whose load stayed
near 25 on 15 cores, so their times are about three times those of the rows
above. `tb_stop_late_in_body` and `tb_ext_loss_to_normal_last` failed there
on the REs of the first symbol after the relock. The cause was the cleanup's
moment store, which took tap bins of the cut frame after the next symbol's
clear of the same bank, and both pass since the fix.

### Placed loop resets

A case's `loop_resets` list (at most four) places CONTROL.LOOP_RESET on an
exact local clock, which an SPI write cannot do because the SPI and FIFO
crossings each move it by a clock. Each entry names an anchor of one symbol
(`event` for E(s), `take_up`, or `mailbox` for the first clock on which one
of the loop engine's three mailbox synchronizers shows a new toggle) and an
offset. `run_case.py` passes them as `+loop_reset_N`, and the testbench
forces `host_loop_reset` high for four clocks from the anchor's clock plus
the offset. E(s) and the take-up are predicted from the symbol before plus a
symbol period, and the arrival from E(s) plus the gap seen at the DMRS symbol
before, so the cases run at 0 ppm. The trace gets an `R` line for every
request and an `A` line for every arrival, and `run_case.py` fails the run
unless every request lies exactly at its offset. The model applies the same
offsets (*Doppler estimation and loop engine*, section *Resets*), and refuses
every loop reset, placed or not, within 64 clocks of a round that the case
holds with `hold_transfer`. A case with `loop_resets` needs a `full_length`
section for its trace.

Each of these checks was run once on a bad input, built from
`tb_loop_reset_mailbox_9` outside `tests/cases`, and failed:

| Bad input | Result |
|---|---|
| four resets at E(s) - 200 with the radio at +100 ppm | every request at -199, `placed FAIL` |
| `--plusarg loop_reset_1=0,2,13,0` added | 2 requests in the trace for 1 placed, `placed FAIL` |
| `--plusarg loop_reset_1=0,7,5,0` (no subframe 7 in the case) | testbench error "its anchor never came" |
| `--plusarg loop_reset_1=0,2,5,-9000` | testbench error "clock 303076 had passed when it was predicted" |

| Case | Resets | Time (s) |
|---|---|---|
| tb_loop_reset_event | E(8) - 2, - 1 and 0 in subframes 2, 5 and 8, user locked each time | 56 |
| tb_loop_reset_take_up | take-up - 4, - 3 and - 2 of symbols 9, 2 and 9 in subframes 1, 3 and 4 | 38 |
| tb_loop_reset_mailbox_10 | first arrival of DMRS 3 of subframe 1, - 10 | 23 |
| tb_loop_reset_mailbox_9 | the same, - 9, in the short set | 23 |
| tb_loop_reset_mailbox_8 | the same, - 8 | 23 |

All five pass. Together they take about three minutes, so only
`tb_loop_reset_mailbox_9` is in the short set and the rest run in `make
full`. A first version of the model decided the round at *A* - 11, taken
from a reading of the synchronizers, and `tb_loop_reset_mailbox_10` failed
against it at subframe 2 symbols 6 to 12 (624 REs wrong per symbol), which
shows that the cases see the outcome of that clock. A sweep of - 9 to - 6
then gave the threshold of - 9.

A case whose vectors the model refuses fails in `run_case.py`, and so does a
case whose expected list stops before the end of its last subframe.

In the last two cases the receiver leaves frame in the sample time after body
sample 2,047 of symbol 13. Depending on the clock phases, that symbol's E(s)
comes while `radio_ok` is still 1 or is lost to its fall, so the link sends
it as an invalid radio symbol or as a flywheel symbol with the same header.
The model lists it as a flywheel symbol (*Bit-exact model*, section *Timing
that the model leaves open*), so its header and REs are compared but its
latency is not measured.

The cut-off case places a commit to within a sample time (four local clocks)
and the SPI and FIFO crossings each add a clock of uncertainty, so from the
pins it cannot hit one exact clock. The cases one clock before, at and after
the cutoff need a testbench that sees both the capture clock and the cutoff
clock, which is the register block's unit testbench.

## Full-length cases

`make -C tb/top -j6 full` (or `make full` from the top) runs the cases below
outside CI. For a case with a `full_length` section, `run_case.py` asks the
testbench for a trace of the run (`+trace=FILE`), which
`scripts/trace_checks.py` reads back after the testbench has passed, and each
check of the second table fails the run. The trace uses the signals of
`TRACE_PROBES` in `scripts/run_case.py`, so a design that lacks one of them
fails to build.

| Case | Contents | Time (s) |
|---|---|---|
| full_five_users | 12 subframes, every PRB in use, five tracked users allocated from subframe 0 at -2 to +2 kHz and up to ±5 kHz/s, untracked traffic at 1.8, 0 and -1.8 kHz, radio clock wandering over ±100 ppm, loop engine schedule | 123 |
| full_radio_loss | the same cell for 18 subframes, radio stopped in the body of symbol 5 of subframe 4 for 3,072 sample times | 183 |
| doppler_coast | 24 subframes, a locked user at 1.8 kHz and 5 kHz/s without allocation for 1, 2 and 4 subframes and with a stale subframe, bit for bit only | 232 |
| tb_loop_reset_event, tb_loop_reset_take_up, tb_loop_reset_mailbox_10, tb_loop_reset_mailbox_8 | placed loop resets, see *Placed loop resets* | 56, 38, 23, 23 |

The times are the simulation alone, each case running by itself.

| Check | Rule |
|---|---|
| radio | between two subframe markers with no stop between them, the design's radio clock within 150 ppm of 122.88 MHz and exactly 29,568 FIFO writes (14 CP tails of 64 and 14 bodies), 25,344 in an extended-CP subframe, no FIFO overflow in the whole run |
| bodies | the whole bodies on the local stream (`smp_index` 0 to 2,047 in order) are the model's, in order, a body is cut short only where the radio was lost, and the samples on the stream add up |
| baseband | over whole subframes of evenly spaced headers in one prefix mode, 2,400 REs of 32 bits per header at 1,075.2 Mb/s (921.6 Mb/s in extended CP) within 150 ppm |
| dmrs | the writes at the NCO schedule port (`sched_we`) between E(s) of one DMRS symbol (3 and 10, or 2 and 8 in extended CP) and the next equal the model's writes of that round in order (seven entries a user, six in extended CP, seven after the last DMRS of an extended subframe that a normal one follows), and each update is the entry that the take-up at prefix sample -64 of s + 3 and of every later symbol that the round writes reads (`schedule_take_up`). A round that `schedule.txt` marks as one a loop reset can cut may stop after any of its writes |
| lock | the lock flags of every user in `lock_paths` set in every valid header from at most `lock_subframes` subframes (of 14 headers, or 12 when the window starts in extended CP) after allocation or relock to the next invalid header |

The prefix mode of each marker and symbol event is taken, in time order,
from the headers of `expect.txt`, and the marker lines of the trace carry
their subframe number for it. `python3 -m pytest scripts/tests` runs these
checks on small made-up extended-CP traces, which pass, and on bad ones
(normal write counts and symbol period, a wrong entry of a six-entry round,
a round on the normal DMRS symbols, lock counted in 14-symbol subframes and
each planted expectation), which fail.

The latency checks of *Checks* apply to these cases as to every other.
`make -C tb/top full` also plants one wrong expectation in each check on
`full_five_users` and passes only if that check alone fails
(`--plant radio`, `bodies`, `baseband`, `dmrs`, `lock`), and a latency bound of
17,300 clocks, below the measured 17,363 (`--plant bound`). The plants
expect a radio clock 0.1 % slow, one body fewer, a link rate 0.1 % slow, an
update in force at s + 2, and lock within two subframes.

## Extended CP

The cases of this section run an extended-CP cell or change the prefix mode
between subframes. `make -C tb/top extended` runs the short ones and `make
-C tb/top full-extended` the full-length ones, and `short` and `full` run
them beside the normal cases.

### Forced CONTROL writes

An SPI write reaches the local domain only to within a clock or two, so two
kinds of CONTROL write are forced at the register block instead, as
`loop_resets` are. The testbench raises the block's CONTROL write strobe
(`write_control`) with the data (`write_data_q`) for exactly one clock, and
that clock's edge loads the value into CONTROL. The probes are in
`MODE_PROBES` of `scripts/run_case.py`, with the cutoff
(`regs_stage_boundary` and `regs_stage_subframe`), and a design that lacks
one of them fails to build.

A placed mode write, `{cutoff: j, offset: c, extended}` in `mode_changes`,
goes to the testbench as `+mode_write_N=SUBFRAME,OFFSET,VALUE`, with VALUE
the whole CONTROL word that the host would write. The cutoff of subframe j is
predicted from the one before plus 122,880 clocks, so these cases run at
0 ppm. The trace gets a `C` line for every cutoff and a `K` line for every
CONTROL write, and `run_case.py` fails the run unless exactly one write of
that value lies within 64 clocks of the cutoff and it lies exactly at the
offset. A placed write needs a `full_length` section for its trace.

With `first_write_control: true` in the `testbench` section, the register
block gets a forced CONTROL write in the first local clock after `regs_rst`,
`loop_rst` or `radio_rst` falls, with the value the host held before the
reset, which is what the host program writes back after it. After an
external or local reset the next access reads CONTROL back, after an SPI
frame reset the first frame writes CONTROL, and every such case reads
CONTROL once more at the end with the status counters. After a local reset
in an extended-CP cell the testbench reads STATUS right after ID answers and
expects 0x00400404 (*Interface*, section *Register map*).

### Cases

All cases of the table pass with `make -C tb/top -k -j4 extended` (1 minute
47 seconds for the 15 cases, the build included) and `make -C tb/top -k -j2
full-extended`, run on four cores of a shared machine at commit ac92bcb.
`tb_ext_deadline_late` and `tb_ext_reset_local_reads` came later. The first
one's time is from a single run of `scripts/run_case.py`, and it passed again
in `make -C tb/top -k -j3 short` at commit 0b130de, with all 46 short cases
(13 minutes 14 seconds on three cores, the build already done). The second
one's row is from `make -C tb/top -k -j3 short` at commit 81ba564, which
passed all 46 short cases of its branch in 10 minutes 41 seconds on three
cores, the build included. The model writes vectors for every one of them.
The time column is the simulation alone. The rows from
`tb_deadline_late_change` on come from the run of commit d218c46 in *Short
cases*, on a loaded machine.

Every case that changes the prefix mode also runs with the radio clock
wandering over ±100 ppm. The wander is 100 ppm fast across each change,
where the symbol periods and with them the bank margins of the change are
shortest (see *Bank use*), except where the testbench predicts a clock: the
cutoff cases leave no phase between the two cutoffs that place the write,
and the late cases keep the nominal rate over the held stretch. The cases of
review row X1 are the wandering runs of `tb_ext_loss_in_change`.

With one delay for both modes and the FFT's flush, all 49 short cases pass
with `make -C tb/top -k short` at commit a66e083, one case at a time beside
another simulation, and so do `full_ext_five_users`, `full_ext_radio_loss`
and `full_five_users` through `scripts/run_case.py`. The rows that name this
run (the two `loss_after_dmrs` cases and the full-length ones) take their
times from it, which the second job lengthened. The two `loss_after_dmrs`
cases also pass on a copy of the FFT whose void is held off, because the
loss has cleared the loop engine's phase record and a round on the pushed-out
DMRS measures nothing either way. They check the model's late round, and the
void itself is left to the FFT unit testbench.

| Case | Covers | Result | Time (s) |
|---|---|---|---|
| tb_ext_smoke | smoke in an extended-CP cell, 2 subframes | passes | 16 |
| tb_ext_five_users | five tracked users of 20 PRBs on the loop schedule, every round of DMRS 2 and 8 in force at s + 3 (`dmrs` check) | passes, 6 of 6 rounds equal to the model's and 170 entries in force from s + 3 on | 24 |
| tb_ext_radio_loss | radio stopped in symbol 4 of subframe 1 for 3,072 sample times at +100 ppm, extended flywheel, relock at subframe 2 | passes | 22 |
| tb_ext_mode_change | EXTENDED_CP written in subframes 0 and 2, subframes 2 and 3 extended, loop schedule with three users | passes, changes at 10,240.0 and 8,832.0 clocks, 10 of 10 rounds and 315 entries in force | 33 |
| tb_ext_cutoff_before | write placed one clock before the cutoff of subframe 1, subframe 2 extended | passes | 28 |
| tb_ext_cutoff_at | write placed on the cutoff clock, subframe 3 extended | passes | 28 |
| tb_ext_cutoff_after | write placed one clock after the cutoff, subframe 3 extended | passes | 28 |
| tb_ext_reset_external | external reset in the idle link time, CONTROL written in the first clock after `regs_rst`, relock in extended CP | passes | 21 |
| tb_ext_reset_local | local reset by a `ref_clk` stop, EXTENDED_CP kept, STATUS read | passes | 21 |
| tb_ext_reset_local_pll | local PLL lock loss, ID read and marker in cycle 1, STATUS read | passes | 25 |
| tb_ext_reset_spi | SPI frame cut, CONTROL written in the next frame | passes | 19 |
| tb_ext_reset_loop | loop reset whose write carries EXTENDED_CP, CONTROL written after `loop_rst` | passes | 20 |
| tb_ext_reset_radio | radio stopped for 40 sample times, CONTROL written after `radio_rst` | passes | 21 |
| tb_ext_loss_before_change | radio lost in symbol 9 of subframe 1 after the cutoff that fixed the change, normal flywheel, extended relock with d_A = 6,408 (review row X2) | passes | 28 |
| tb_ext_loss_in_change | radio stopped about 11,600 clocks after E(13) of subframe 1, between the headers of symbol 13 and extended symbol 0 (review row X1), extended symbol 0 invalid at E(0) + 10,944 | passes | 28 |
| tb_ext_deadline_late | user 4's last entry of DMRS 2 in subframe 1 held one clock past the deadline of symbol 5 (six entries), symbol 5 flagged late | passes, LATE_SCHEDULES 1 | 28 |
| tb_ext_reset_local_reads | seven `ref_clk` stops, a STATUS read placed around each (see *Reads in a local reset*) | passes, every read in the reset zero | 54 |
| tb_deadline_late_change | normal CP to extended CP at subframe 2, the transfer of DMRS 10 of subframe 1 held 10,244 clocks, radio wandering outside the held stretch | passes, LATE_SCHEDULES 2, symbol 13 invalid without the late flag and extended symbol 0 with it, change at 10,240.0 clocks | 58 |
| tb_ext_deadline_late_change | extended CP to normal CP at subframe 2, the transfer of DMRS 8 of subframe 1 held 8,836 clocks, radio wandering outside the held stretch | passes, LATE_SCHEDULES 2, symbol 11 invalid without the late flag and normal symbol 0 with it, change at 8,832.0 clocks | 53 |
| tb_ext_mode_change_wander | `tb_ext_mode_change` with the radio wandering, 100 ppm fast across both changes | passes, changes at 10,239.0 and 8,831.0 clocks, bank margins 1,753 and 1,817 | 87 |
| tb_ext_cutoff_before_wander | `tb_ext_cutoff_before` with the radio wandering, no phase left between the cutoffs of subframes 0 and 1 | passes, write placed at -1, change at 10,239.0 clocks | 72 |
| tb_ext_cutoff_at_wander | `tb_ext_cutoff_at` with the radio wandering in the same way | passes, write placed at 0, change at 10,239.0 clocks | 90 |
| tb_ext_cutoff_after_wander | `tb_ext_cutoff_after` with the radio wandering in the same way | passes, write placed at +1, change at 10,239.0 clocks | 77 |
| tb_ext_loss_before_change_wander | `tb_ext_loss_before_change` with the radio wandering instead of 100 ppm fast | passes, first header 6,369 clocks after t_f | 74 |
| tb_ext_loss_to_extended_first | loss with t_f at E(13) + 10,944 before a change to extended CP (see *Radio loss to header*) | passes, 10,241 clocks to the next header (11,649 before the flush) | 87 |
| tb_ext_loss_to_extended_middle | the same at E(13) + 11,646 | passes, 9,538 clocks (10,946 before the flush) | 82 |
| tb_ext_loss_to_extended_last | the same at E(13) + 12,347 | passes, 8,838 clocks (10,246 before the flush) | 86 |
| tb_ext_loss_to_normal_first | loss with t_f at E(11) + 12,353 before a change to normal CP | passes, 7,422 clocks | 85 |
| tb_ext_loss_to_normal_middle | the same at E(11) + 13,055 | passes, 6,721 clocks | 90 |
| tb_ext_loss_to_normal_last | the same at E(11) + 13,756 | passes, 6,021 clocks | 86 |
| tb_ext_irq_host | `tb_irq_host` in extended CP, without the placed write | passes | 64 |
| tb_ext_irq_sources | `tb_irq_sources` in extended CP | passes | 72 |
| full_ext_five_users | `ext_five_users` with the lock check, 12 extended subframes, five users from subframe 0 at up to ±2 kHz and ±5 kHz/s, radio over ±100 ppm | passes, 24 of 24 rounds, every user locked after 2.42 to 2.92 subframes | 204 |
| full_ext_radio_loss | `full_radio_loss` in extended CP, 18 subframes, radio stopped in symbol 5 of subframe 4 for 3,072 sample times, relock and lock again | passes, 35 of 35 rounds, every user locked after 2.42 to 2.92 subframes from the start and from the relock | 278 |
| tb_ext_loss_after_dmrs | `tb_loss_after_dmrs` in extended CP, radio stopped about 500 clocks after E(2) of subframe 1, inside the FFT's flush after DMRS 2 | passes, 7 of 7 rounds | 61 |
| tb_ext_stop_in_frame_reset | `tb_stop_in_frame_reset` in extended CP, stop at prefix sample 112 of symbol 5 | fails, IN_FRAME 1 in all four reads (0x00602102 and 0x00000402) | 5 |

The first runs, on the RTL of release 1.1, which ignored EXTENDED_CP, failed
every case from the first extended symbol (runs/tb/01-extended-cp.md). On
the integrated extended-CP RTL, `tb_ext_mode_change` stopped at the moment
store's check at the change to normal CP, and `tb_ext_five_users` failed its
`dmrs` check on a round of the tail, which the model listed. Both causes and
their fixes are in runs/tb/03-extended-cp-fixes.md.

### Checks seen failing

Each check that this section added was run once on a bad input and failed,
and the loopback (see *Own checks and other simulators*) passes
`tb_ext_smoke` and `tb_ext_mode_change` with every check on, the two changes
at 10,240.0 and 8,832.0 clocks.

| Check | Bad input | Result |
|---|---|---|
| latency inside, extended | loopback `tb_ext_mode_change --plant latency_extended`, the first extended radio symbol 3 clocks late | "header group 0 is not 10944 local clocks", change gap 10,243, port latency moving by 24.42 ns in extended CP; planted fault caught (`make selftest`) |
| change of mode | loopback `tb_ext_mode_change` with `--plusarg slot_delay_extended=10940` | "10240.0 local clocks from the header before at a change of prefix mode, not 10236" |
| latency bound, extended | loopback `tb_ext_smoke` with `--plusarg latency_bound_extended=18700` | "last RE group ends 152718.9 ns after its last input sample, over 152181.0 ns" |
| header spacing, extended | loopback `tb_ext_smoke` with `--plusarg gap_limit_extended=10000` | "10240.0 local clocks from the header before" |
| symbol count | `tb_ext_smoke` with its last symbol cut from `expect.txt` | "expect.txt ends at subframe 1 symbol 10, not at symbol 11 of the case's last subframe 1 (extended CP)" |
| placed mode write | `tb_mode_write_normal --plant placed_mode`, the write forced a clock late | "0 clocks from the cutoff, placed at -1", planted fault caught (`make plants`) |
| CONTROL and STATUS reads | the extended reset cases on the RTL before it ran extended CP | "read 0002 gave 00000000, expected 00000004", "read 0003 gave 00000404, expected 00400404" |
| STATUS right after ID, reads in a local reset | `tb_ext_reset_local` on the register block of commit 0860dca, whose `read_hold` kept the last word read while `local_clk` was stopped | "SPI read of 0003 loaded 5103.944 ns after regs_rst rose, read ca7adfc0, expected zero", "STATUS after the local reset: read 0003 gave ca7adfc0, expected 00400404" (runs/tb/05-reads-in-local-reset.md) |
| full-length checks per mode | `scripts/tests/test_trace_checks.py` | the good made-up trace passes and every bad one fails |
| loss to header, valid | `tb_stop_mid_symbol --plant loss_valid`, t_f taken 200,000 clocks late, after the relock | "the first header after t_f, subframe 1 symbol 13, has valid = 1", planted fault caught (`make plants`) |
| loss to header, bound | `tb_ext_loss_to_normal_first --plant loss_bound`, the jitter allowance at -1,500 clocks | "starts 7424 clocks after it, over the bound of 7332 (one normal period)", planted fault caught (`make plants`) |
| known miss, gone | a copy of `tb_ext_loss_to_normal_first` with `known_miss: loss_bound`, built outside `tests/cases` | "is marked with the known miss loss_bound, which this design no longer shows, so the mark must go", run fails |
| known miss, another error | `tb_ext_loss_to_extended_first` with `--plusarg latency_bound=17000` | 28 latency bound errors beside the miss, run fails |
| placed loss | a copy of `tb_ext_loss_to_extended_first` with its offset at 10,945 | "placed loss: 10944 clocks from the symbol event, placed at 10945", run fails |
| LATE_SCHEDULES of 2 | `tb_deadline_late_twice --plant late_count` | "LATE_SCHEDULES: read 0014 gave 00000002, expected 00000001", planted fault caught |
| hold placed past s + 4 | `hold_placement` of `run_case.py` on the trace of `tb_deadline_late_twice` with the offset at 8,835 | measures 8,836, so the run would fail its `hold` check |

The forced writes were also seen working on a design that passes: copies of
`tb_reset_external`, `tb_reset_local`, `tb_reset_loop` and `tb_reset_radio`
with `first_write_control`, built outside `tests/cases`, pass with CONTROL
read back as 0x1, and `tb_mode_write_normal` places its write exactly one
clock before the cutoff (`C 150927 1`, `K 150926 00000001` in the trace).
The time from the fall of `radio_ok` to the next header, which the trace
could not give, is now checked in every case (*Radio loss to header*).

## Interrupt

The model follows IRQ_STATUS, IRQ_ENABLE and `irq_n` over the local clock
and writes `irq.txt` beside the other vectors. It knows each change only to
a window (the front budget of a cutoff or take-up, the SPI crossing, loss
detection, the start of a reset), so it lists the stretches of the local
clock in which the level of `irq_n` is known, and it refuses a case in which
a read of IRQ_STATUS or IRQ_ENABLE could meet a change. The windows are in
*Bit-exact model*, section *Interrupt*. The testbench puts model clock c at
`radio_phase_ns` + c local clock periods, which holds because the reference
is exact and the radio lines are timed from the same origin. It compares
`irq_n` at the start of every stretch and at every change of the pin, so no
instant inside a stretch goes unchecked, also while `local_clk` is stopped in
a local reset, and it reports how close to a stretch the changes between
stretches came.

Every case also reads IRQ_STATUS and IRQ_ENABLE first of all the reads at
the end, on the line that the model gives, and a read of either register in
a case's host program expects the model's value. In a case without
`irq.enable` the pin stays high throughout, which is compared too.

### Answering the interrupt

In `tb_irq_host` and `tb_ext_irq_host` (`irq.commit_on_start`) the host
commits every subframe in answer to SUBFRAME_START, as a baseband would.
`spi.txt` gives each answer as `ON` lines. At `ON IRQ` the testbench waits
for `irq_n` to go low, woken by the pin itself, and fails when the fall
comes outside the model's window or not at all. It then reads IRQ_STATUS,
writes back the value it read, writes the shadow words that change and
COMMIT for the next subframe, each frame right after the one before. The
model gives every frame the window of the fall shifted by the frames before
it, so the commit's subframe, the read value and the stretches of `irq_n`
stay exact.

### Placed IRQ_STATUS writes

An SPI write reaches the local domain only to within a few clocks, so the
write that meets SUBFRAME_START on one clock is forced at the register
block, as the CONTROL writes of *Extended CP* are. For each entry of
`irq.clears`, the testbench waits for the cutoff of the named subframe on
`regs_stage_boundary` (`DFC_CUTOFF`), forces `write_irq_status` of the
register block (`IRQ_PROBES` of `scripts/run_case.py`) with the value on
`write_data_q` for the one clock `offset` clocks later, and compares `irq_n`
on the cutoff clock and the seven clocks after it with the model's pattern.
The placement is taken from the design's own cutoff, so it is exact at any
radio clock rate. Offset 1 is the clock of SUBFRAME_START, which stays set
(`11100000`), offset 2 clears it after one clock with `irq_n` low
(`11101111`), and offset 0 clears it before it is set.

### Cases

| Source | Normal CP | Extended CP |
|---|---|---|
| LATE_COMMIT, FRAMING_ERROR, ALLOC_ERROR, STALE_SUBFRAME | `tb_irq_sources` | `tb_ext_irq_sources` |
| RADIO_LOST | `tb_irq_sources`, `tb_reset_radio` | `tb_ext_irq_sources`, `tb_ext_reset_radio` |
| RADIO_READY | every case at its first lock (the read at the end), `tb_irq_sources` read after the first lock and the relock | the same, `tb_ext_irq_sources` |
| LATE_SCHEDULE | `tb_deadline_late` | `tb_ext_deadline_late` |
| SUBFRAME_START | `tb_irq_host` (answered), `tb_irq_sources` (placed writes) | `tb_ext_irq_host`, `tb_ext_irq_sources` |

`tb_irq_sources` and `tb_ext_irq_sources` enable SUBFRAME_START alone, then
every bit but SUBFRAME_START, then SUBFRAME_START alone again, so masked
sources are seen in IRQ_STATUS reads with `irq_n` high and then pull it low
when they are enabled. Each enabled bit is cleared with a write of 1 and
`irq_n` rises. The deadline cases enable LATE_SCHEDULE, read it after the
late take-up and clear it.

The reset cases keep their resets and enable the interrupt, so that the
level across each reset is compared:

| Reset | Cases | Enabled | `irq_n` |
|---|---|---|---|
| `reset_n` | `tb_reset_external`, `tb_ext_reset_external` | SUBFRAME_START | low from the first cutoff, high from the reset until SUBFRAME_START of the relock subframe, after the host enables it again |
| local | `tb_reset_local`, `tb_reset_local_pll`, `tb_ext_reset_local`, `tb_ext_reset_local_pll`, `tb_ext_reset_local_reads` | SUBFRAME_START | as for `reset_n`, high also while `local_clk` is stopped |
| radio | `tb_reset_radio`, `tb_ext_reset_radio` | RADIO_LOST | high until the loss, low after it |
| loop | `tb_reset_loop`, `tb_ext_reset_loop` | SUBFRAME_START | low from the first cutoff on |
| SPI frame | `tb_reset_spi`, `tb_ext_reset_spi` | SUBFRAME_START | low from the first cutoff on, while the frame reset also ends an IRQ_STATUS write of 0xFF after 47 SCK cycles (`irq.cut`) |

The four interrupt cases are in the tables of *Short cases* and *Extended
CP*. With them `make -C tb/top -k -j3 short` at commit d536a1f passed all 51
short cases in 25 minutes 29 seconds on three cores of a shared, loaded
machine, the build included. The four new cases took 63, 74, 64 and 72
seconds of simulation there (273 s in all, about 70 s of wall time at the
`-j4` of CI), and the five plants below add about five minutes to `make
plants`, which runs them one after another.

### Checks seen failing

Each interrupt check was run once on a wrong expectation in a copy of the
vectors of `tb_irq_host` (`--plant`, in `make -C tb/top plants`), and the run
counts as caught only if every error it reports is one the plant explains.

| Check | Plant | Result |
|---|---|---|
| `irq_n` | `irq_level`, the first stretch with `irq_n` low expected high | "irq_n 0 at the start of a stretch at local clock 42398.10 of the model, which has it 1 from 42398.10 to 42890.07" |
| interrupt at the end | `irq_final`, IRQ_STATUS at the end with bit 6 flipped | "interrupt at the end: read 0004 gave 000000c0, expected 00000080" |
| IRQ_STATUS read of the host | `irq_read`, the first such read with bit 6 flipped | "host read after the interrupt: read 0004 gave 00000044, expected 00000004" |
| interrupt host | `irq_wait`, the first window of the fall 40 clocks late | "irq_n fell at local clock 42382.29, outside 42414.00 to 42438.00 of the model" |
| placed IRQ_STATUS writes | `irq_placed`, the write at the cutoff of subframe 1 placed a clock late (offset 2) with the pattern of offset 1 kept | "irq_n 1 on clock 4 after the cutoff, expected 11100000 on clocks 0 to 7" on clocks 4 to 7, then the stretch after it and the host's read of 00000000 |

All five were caught at commit d536a1f
(`python3 scripts/run_case.py tests/cases/tb_irq_host.yaml --plant NAME`).
The cut IRQ_STATUS write was also run once in full: a copy of
`tb_reset_spi` built outside `tests/cases` and run with `--plusarg
irq_cut=48`, so that the write is not cut, fails with "irq_n 1 changes at local clock 188042.29 of the model, which has
it 0 from 28958.10" and "interrupt at the end: read 0004 gave 000000c0,
expected 000000c4".
A register block whose clear wins over an event on the same clock
(`rtl/regs.sv` changed in a copy outside the repository and given with
`--rtl-list`) fails `tb_irq_host` on the placed write ("irq_n 1 on clock 3 after the
cutoff, expected 11100000"), on the stretch after it, on the host's wait
("irq_n has not fallen by local clock 165343.79") and on its read (0 for
0x40). Both runs were made at commit d536a1f.

## Unknown levels

The requirement is that a short four-state run shows no unknown control output
after reset. We check every output of `dfc_top`, data lanes included, in the
windows below. A check is made 1 ps after every change of a checked output or
of CS_N, and the decoder checks every baseband group as well. An unknown level
is X or Z, and each stretch of them counts as one error.

| Output | Rule | Checked from |
|---|---|---|
| `bb_clk`, `bb_data[2:0]`, `bb_frame`, `irq_n` | never unknown | 10 µs after `reset_n` rises, and 10 µs after `ref_clk` restarts after a local reset |
| `spi_miso` while CS_N is low | 0 or 1 | t_CSS (20 ns) after `reset_n` rises |
| `spi_miso` while CS_N is high | high impedance, 1 ns after CS_N rises | the start of the run, Icarus only |

The baseband window is shut while `reset_n` is low or `ref_clk` is stopped.
In the models the local domain leaves reset 3.9 µs after `reset_n` rises
(*Pins, banks and clocks*, section *Resets*), and after `ref_clk` restarts the
local PLL model needs 4 µs to lock, so 10 µs leaves room for both. The SPI
slave is not behind the local reset, and *Resets* has it accept a frame t_CSS
after `reset_n` rises. A baseband group with an unknown level before its window
is not an error, and the run reports how many there were and when the last one
came. Verilator is a two-state simulator, so these checks only act in Icarus.

`make -C tb/top fourstate` runs smoke in Icarus, which takes about 24
minutes, and plants an unknown group in the loopback playback (see below),
which must be caught.

The SPI slave's frame flops (bit counter, shift registers, read flag) are
reset by `spi_cs_n | external_reset`, which is high from time zero because
CS_N idles high, so a simulator sees no edge on it before the first frame
ends. They carry a power-up value in the RTL, so the first ID read after
power-up is defined (runs/release/04-four-state.md).

One baseband group is unknown at 4.677 µs, before the window. The output
cells leave their reset and load the link's shift register on the same local
clock edge that first applies the synchronous local reset to it, so the first
group they send has no value. This is during the local reset, and the lanes
carry `0000` from the next clock.

## Random initial values

The design's own simulation checks (its `ifndef SYNTHESIS` blocks) must hold
on every clock after reset from any power-up state. `--random-init SEED`
starts every register that has no initial value at a value drawn from the
seed: the build takes `--x-initial unique` and the run
`+verilator+rand+reset+2 +verilator+seed+SEED`, with `+random_init` for the
testbench. A check that compares registers without reset waits until both
have been loaded since the last reset. The NCO's `path_freq` check, for
example, starts two clocks after the first take-up after reset. A check
without a reset guard of its own skips the clocks of `rst`, which is high
from time zero because the reset synchronizers and reset copies start at 1.

The probes of the testbench and the output cells also hold any value until
the first reset reaches them. So in such a run the trace, the probes'
symbol events, link starts and radio losses, and the decoder start with the
baseband window of *Unknown levels*, and the groups before it count as
unknown ones. Every other check runs as in a normal run, and the outputs
must match the model.

The device starts every flop at its configuration value, and where that value
decides what the design does rather than what a check sees, simulation starts
the register there too. The reference builder's `ram_we` is one, because the RAM
takes its power-up value on the first clock and a 1 there would write a word
into the estimator's constant tables.

`make -C tb/top random-init` runs `smoke` and `tb_ext_smoke` with seeds 1 to
4, and CI runs it.

## Own checks and other simulators

`--dut loopback` replaces the design with `link_loopback.sv`, which records
the radio lanes and the SPI frames and plays back a baseband link made by the
model's link encoder, with its own symbol events and link starts. `loopback.py`
prepares the playback and compares the recording with the model's lane
encoder, given the subframe number of every marker, with the frame lane of the
specification and with `spi.txt`. `make -C tb/top selftest` runs it and shows
the testbench failing on a flipped RE bit and on a symbol sent three clocks
late (`--plant re`, `--plant latency`). On the design, `--plant re` flips one
bit of RE 1,000 of symbol 5 in a copy of `expect.txt`, `--plant latency`
expects 10,945 clocks instead of 10,944, `--plant late_count` expects one
late schedule fewer than the model counts on `tb_deadline_late` (the run
reports "LATE_SCHEDULES: read 0014 gave 00000001, expected 00000000"), and
`--plant reset` expects the
first access and the marker of `tb_reset_local_pll` in the second clock after
the local reset (`make -C tb/top plants`). On `tb_ext_mode_change`, `--plant
bank` takes the link's last read 2,000 clocks late in both modes
(E(s) + 19,338 and 20,747), past the first writes of s + 2, and `--plant
bank_margin` asks for bank margins of 300 and 1,900 clocks and hand-overs of
400 and 1,900, above those measured. `--plant loss_valid` on
`tb_stop_mid_symbol` and `--plant loss_bound` on `tb_ext_loss_to_normal_first`
plant the faults of the loss check (*Extended CP*, *Checks seen failing*). The interrupt plants are in *Interrupt*. A planted
run passes only if the testbench fails and every error that it reports is one
the fault explains, so a design that fails for some other reason never counts
as a caught fault. `--plant unknown` sends the first group of RE 999 of
symbol 5 as X in the loopback under Icarus.

`--simulator icarus` builds the same sources with `iverilog -g2012` and the
define `DFC_FOUR_STATE`, which adds the MISO high-impedance check, and runs
them with `vvp`.

Two simulator limits shape the testbench. Verilator 5.046 holds back a write
made after a zero delay from the continuous assignments of the design until
the next scheduled event, so a lane bit set after a wait that rounded to 0 ps
reached the capture cells one edge clock late. Every wait of the testbench is
therefore at least 1 ps. Icarus 13 can give `$isunknown` of a concatenation
as 1 when every bit is known, so the unknown checks use a reduction XOR
compared with X. Icarus also reports that constant selects in `always_*`
processes are not fully supported, for `rtl/regs.sv` lines 454 and 455. It
then makes that `always_comb` sensitive to every bit of `read_address_q`,
which the `case` statement reads anyway, so the message changes no result.
