# Radio link receiver, out-of-context timing

The receiver (`radio_rx` with `rx_deframer`, `rx_fifo`, `rx_monitor` and the shared CDC cells) was synthesized, placed and routed on its own at 163 MHz on both `radio_sclk` and `local_clk`. It now meets 163 MHz on four seeds, with 182.75 MHz on the worst radio seed and 195.31 MHz on the worst local seed. It uses 3 of the 4 block RAMs that the requirements give the unit and about 340 of its 1,500 LUTs.

## Cause and fix

The first version met timing (seed 1: 189.93 MHz local, 182.28 MHz radio). It entered frame only at a subframe 0 marker and read the FIFO on a free-running four-clock cadence. The specification then put the subframe number into clock 3 of every marker and had the FIFO read as soon as a sample shows. After those changes two seeds failed. The radio path ran from the sample position counters through the expected frame group, the marker check and the framing error count into the clock enables of the position counters, and the local path ran from the clock gap counter through the PLL lock, the hold-off state and `radio_ok` into `radio_lost_pulse`.

We fixed the local side first. The monitor now registers its "radio clock clean" flag, and the hold counters start at 2^10 - N so that the end of a hold is their top bit rather than an 11-bit compare. This moves each detection bound by one clock (PLL lock 5 clocks, clock stop 22 clocks from the last edge). On the radio side the position flags (first sample of a subframe, last CP sample, last body sample) are registered, since the counts only move at clock 3 of a sample time and the flags are first needed at clock 2. The counters now advance whether or not the sample time ends the frame, because their values mean nothing out of frame. That left seed 3 at 157.26 MHz. The last change registers the expected frame lane group one clock ahead, replaces the adder and compare of the fourth error by a test of the count against 3, and clears the hunt counter in every state other than the hunt. The unit testbench passed after each change.

| Version | Seed | `local_clk` | `radio_sclk` |
|---|---|---|---|
| subframe 0 entry, read cadence | 1 | 189.93 MHz | 182.28 MHz |
| subframe number on the marker, read as soon as a sample shows | 1 | 153.23 MHz (fail) | 140.27 MHz (fail) |
| same | 2 | not recorded (pass) | 138.79 MHz (fail) |
| monitor flag and top-bit counters, position flags | 1, 2, 3, 4 | 194.74, 180.70, not recorded (pass), 194.74 MHz | 174.25, 171.26, 157.26 (fail), 169.66 MHz |
| expected group registered ahead | 1, 2, 3, 4 | see below | see below |

The earlier rows were made with the same commands on the RTL as it stood at the time. Only the last row can be repeated from the files as they are now.

## Commands

Tools were Yosys 0.69 and nextpnr-0.11.1. The runs were made with

```
make -C tb/unit/rx ooc OOC_SEED=1
make -C tb/unit/rx ooc OOC_SEED=2
make -C tb/unit/rx ooc OOC_SEED=3
make -C tb/unit/rx ooc OOC_SEED=4
```

and the target runs these commands (seed 1 shown, `$CELLS` is `ecp5/cells_bb.v` in the Yosys data directory, read in place, `$RTL` the seven receiver files):

```
yosys -q -l build/rx/ooc/yosys.log \
    -p 'read_slang --empty-blackboxes --top radio_rx $CELLS $RTL' \
    -p 'synth_ecp5 -nowidelut -top radio_rx' \
    -p 'expose -input w:lane_group' -p 'expose w:alignwd' \
    -p 'delete t:IDDRX2F t:DELAYG' -p 'opt_clean -purge' \
    -p 'stat -width' -p 'write_json build/rx/ooc/radio_rx.json'
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 163 --seed 1 --json build/rx/ooc/radio_rx.json \
    --report build/rx/ooc/report_seed1.json --log build/rx/ooc/nextpnr_seed1.log -q
```

nextpnr packs a DELAYG only next to a top-level pad, and stops with "DELAYG 'capture[4].delay' must be connected directly to top level input or output" if the cells are kept. So after synthesis the IDDRX2F outputs (`lane_group`, 20 bits) become inputs of the block, `alignwd` becomes an output, and the five DELAYG and five IDDRX2F cells are deleted. Their timing belongs to the radio link's I/O budget in *Pins, banks and clocks* and to the top-level run.

## Timing

| Seed | `local_clk` | `radio_sclk` | local to radio | radio to local |
|---|---|---|---|---|
| 1 | 195.31 MHz | 200.16 MHz | 1.15 ns | 1.12 ns |
| 2 | 196.97 MHz | 182.75 MHz | 1.16 ns | 1.12 ns |
| 3 | 195.69 MHz | 197.24 MHz | 1.16 ns | 1.39 ns |
| 4 | 196.23 MHz | 192.68 MHz | 1.17 ns | 1.20 ns |

The last two columns are nextpnr's "Max delay" between the clocks, which are the one-hop crossings into the synchronizers (Gray pointers, `in_frame`, the error toggle, the clock toggle and the FIFO hold).

The local worst path is the same on every seed, the DP16KD read data (about 4.1 ns of clock to output) into `read_word`, for example `fifo.memory.0.1.DOB13` to `fifo.read_word` on seed 4. The RAM's own output register would take it off the critical path if the top level needs more room. The radio worst path on seed 2 runs from `frame_group` through the group checks into the clock enable of `deframer.state` (1.48 ns logic, 4.00 ns routing).

## Utilisation

From `build/rx/ooc/yosys.log` and `nextpnr_seed1.log`:

| Resource | Count |
|---|---|
| LUT4 after synthesis | 229 logic, 37 CCU2C (74 carry LUTs) |
| TRELLIS_COMB after packing | 337 |
| TRELLIS_FF | 378 |
| DP16KD | 3 |
| MULT18X18D | 0 |

## Not checked

The capture cells, the radio PLL and the edge clock network are not in this run. The crossings were not checked against a routed-delay script here, only read from nextpnr's "Max delay" lines. These runs say nothing about placement next to the left-side I/O in the full design.

The RTL measured here is the one committed in ff3f67b, which also added this record.

## Receive window: CP tail in the FIFO

The receiver now writes the last 64 CP samples of every symbol into the FIFO ahead of the body, with a prefix bit and *n* = 1,984 to 2,047, and the FIFO starts after a reset at prefix sample -64. The FIFO word grows from 83 to 84 bits, which still fits the three DP16KD. The deframer gains a registered CP-tail flag and the 11-bit add that turns the CP position into *n*. Both seeds meet 163 MHz on both clocks with about the same margin as before, and the worst local path is still the DP16KD read data into `read_word`.

The runs used the same `ooc` target as above, on the working tree with the window ("after") and on an export of commit c9b3226 ("before"):

```
make -C tb/unit/rx ooc OOC_SEED=1
make -C tb/unit/rx ooc OOC_SEED=2
python3 scripts/utilisation.py build/rx/ooc/radio_rx.json --top radio_rx --depth 1
```

| RTL | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | `local_clk` seed 1 / 2 | `radio_sclk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| before (c9b3226) | 229 | 74 | 0 | 378 | 3 | 0 | 195.31 / 196.97 MHz | 200.16 / 182.75 MHz |
| after (receive window) | 243 | 88 | 0 | 382 | 3 | 0 | 195.20 / 194.97 MHz | 212.09 / 198.85 MHz |

The LUT4 columns are the flat count of `scripts/utilisation.py`, which counts a CCU2C as two LUT4. Fmax is nextpnr's figure after routing. Seeds 3 and 4 were not run for either version.

## Wrong subframe number at one marker

A wrong subframe number at a marker in its place no longer takes the receiver out of frame. The deframer keeps one flag for a wrong number at the last marker, and a second wrong number in a row is a marker fault. The FIFO word grows from 84 to 85 bits with an invalid bit, set on every word of symbol 0 after a wrong number, which still fits the three DP16KD. Both seeds still meet 163 MHz on both clocks. The radio clock lost about 16 MHz of margin on seed 2. Its worst path there is not in the deframer but runs from the synchronized read pointer through the full check and `accept` into the write address of a DP16KD (`fifo.read_gray_sync[6]` to `fifo.memory.0.2.ADA1`, 1.50 ns logic, 3.98 ns routing), so the loss looks like placement variation from the wider RAM word rather than the new flag.

The runs used the same `ooc` target on the working tree with the change ("after") and on an export of commit 81c83ee ("before"), both with Yosys 0.69 and nextpnr-0.11.1:

```
make -C tb/unit/rx ooc OOC_SEED=1
make -C tb/unit/rx ooc OOC_SEED=2
python3 scripts/utilisation.py build/rx/ooc/radio_rx.json --top radio_rx --depth 1
```

| RTL | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | `local_clk` seed 1 / 2 | `radio_sclk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| before (81c83ee) | 243 | 88 | 0 | 382 | 3 | 0 | 195.20 / 194.97 MHz | 212.09 / 198.85 MHz |
| after (number rule) | 249 | 88 | 0 | 385 | 3 | 0 | 197.01 / 190.15 MHz | 202.92 / 182.52 MHz |

The "before" row repeats the receive window's figures exactly. Seeds 3 and 4 were not run.

## Extended cyclic prefix

The deframer now counts each subframe in the prefix mode that the register block fixed for it: 12 symbols of 512 + 2,048 samples in extended CP, with CP samples 0 to 447 dropped and 448 to 511 written as the prefix tail. The mode comes in on `next_extended` through a two-flop `sync_level` on `radio_sclk`. The deframer adds a mode flag, the next subframe's mode and a change flag, taken at the first CP sample of the last symbol, and a registered last-symbol flag that replaces the compare with 13. The CP length, the tail start and the *n* offset each gain a third value. The FIFO word grows from 85 to 86 bits with the mode, and the three DP16KD hold it. Both seeds meet 163 MHz on both clocks, and the worst paths are those of the earlier sections: the DP16KD read data into `read_word` on `local_clk` and the synchronized read pointer through the full check on `radio_sclk`.

The runs used the `ooc` target on the RTL of commit c41f942 ("after") and on an export of commit e5d3797 ("before"), both with Yosys 0.69 and nextpnr-0.11.1:

```
make -C tb/unit/rx ooc OOC_SEED=1
make -C tb/unit/rx ooc OOC_SEED=2
python3 scripts/utilisation.py build/rx/ooc/radio_rx.json --top radio_rx --depth 1
```

| RTL | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | MULT18X18D | `local_clk` seed 1 / 2 | `radio_sclk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| before (e5d3797) | 249 | 88 | 0 | 385 | 3 | 0 | 197.01 / 190.15 MHz | 202.92 / 182.52 MHz |
| after (extended CP, c41f942) | 259 | 88 | 0 | 394 | 3 | 0 | 190.88 / 191.90 MHz | 210.39 / 202.18 MHz |

```
Info: Max frequency for clock  'local_clk': 190.88 MHz (PASS at 163.00 MHz)
Info: Max frequency for clock 'radio_sclk': 210.39 MHz (PASS at 163.00 MHz)
Info: Max frequency for clock  'local_clk': 191.90 MHz (PASS at 163.00 MHz)
Info: Max frequency for clock 'radio_sclk': 202.18 MHz (PASS at 163.00 MHz)
```

The "before" row repeats the figures of the subframe number rule above exactly. The deframer grows from 147 to 160 LUT4s of logic and from 145 to 152 flip-flops, and `mode_sync` adds one flip-flop (Yosys names the second one after the deframer's input). In the synthesis of the whole design (`make synth`, `python3 scripts/utilisation.py build/synth/dfc_top.json --units`) the receiver grows from 352 to 366 LUT4 (+4.0 %) and from 381 to 389 flip-flops (+2.1 %) against e5d3797, with 3 DP16KD and no MULT18X18D in both. Seeds 3 and 4 were not run, and the crossing into `mode_sync` was not bounded by a routed-delay script here.
