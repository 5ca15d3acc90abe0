# Mapper and baseband link, out-of-context timing

The mapper and link (`mapper_link` with `link_scheduler`) were synthesized, placed and routed on their own at 163 MHz on `local_clk`. The first version missed the target at 126 MHz. Six changes brought it to between 183 and 190 MHz on four seeds, and the unit testbench passed after each change.

## Cause and fix

The first version took every scheduler decision in one clock. A flywheel event was found by comparing an up-counting timer with the symbol period, the lateness of a late event by subtracting the two, and the result enabled about 60 entry registers. That chain of two carry chains and a wide clock enable was the worst path at 126 MHz. We now register the radio event and `radio_ok` on the way in and count the flywheel down to its next event, so that both tests are comparisons of one register with constants. Ages and distances are counted one clock later to match, and the slots still fall on the same input clocks. The testbench caught one fault in this rework. A limit written as an unsigned constant turned a signed comparison unsigned, so every relock event passed the overlap test. The fix uses signed integer constants.

The other steps each removed the next worst path. The relock test became a registered flag, a free entry now loads the fields of a possible new symbol on every clock so that only its busy flag waits for the decision, and the header and its valid flag are prepared one clock before the load, with only `radio_ok` of the last two clocks added on the load clock. On the read side, reads are issued one clock ahead of the slot clock, which makes room for a register between the unit multiplexer and the rounding. The saturation limits of the rounding are decoded from the 18-bit input instead of from the sum, because 65535 and -65538 are the first inputs that round out of range. A sweep over all 2^18 inputs in Python gave no difference from sat16(floor((v + 1) / 2)).

| Version | Seed | Fmax after routing | Worst path |
|---|---|---|---|
| first version | 1 | 126.41 MHz | flywheel timer, lateness, entry clock enable |
| input register, flywheel down-counter | 1 | 133.12 MHz | read data multiplexer and rounding |
| selection register | 1 | 137.02 MHz | relock distance compare to entry bank |
| relock flag | 1 | 151.93 MHz | flywheel compare to entry clock enable |
| free entries load every clock | 1 | 162.76 MHz | rounding sum and limit compare |
| limits decoded from the input | 1, 2, 3 | 171.79, 159.69, 167.64 MHz | load compare to load valid and read issue (seed 2) |
| header prepared a clock ahead | 1 to 4 | 176.99, 184.20, 187.55, 185.36 MHz | owner lookup of the next PRB (seed 1) |
| entry arrays unpacked for Icarus | 1 to 4 | see below | |
| relock replacement window | 1, 2 | 187.58, 176.55 MHz | owner lookup of the next PRB (seed 2) |

The earlier rows were made with the same commands on the RTL as it stood before each change. Only the last row can be repeated from the files as they are now. The last change declares the per-entry fields as unpacked arrays, because Icarus cannot index a two-dimensional packed array with a variable and then select bits of the result. It changes no logic.

## Commands

Tools were Yosys 0.69 and nextpnr-0.11.1. The runs were made with

```
make -C tb/unit/link ooc OOC_SEED=1
make -C tb/unit/link ooc OOC_SEED=2
make -C tb/unit/link ooc OOC_SEED=3
make -C tb/unit/link ooc OOC_SEED=4
```

and the target runs these commands (seed 1 shown, `$CELLS` is `ecp5/cells_bb.v` in the Yosys data directory, read in place):

```
yosys -q -l build/link/ooc/yosys.log \
    -p 'read_slang -D SYNTHESIS --empty-blackboxes --top mapper_link $CELLS rtl/mapper_link.sv rtl/link_scheduler.sv' \
    -p 'synth_ecp5 -nowidelut -top mapper_link' -p 'stat -width' \
    -p 'delete t:ODDRX2F' -p 'write_json build/link/ooc/mapper_link.json'
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 163 --seed 1 --json build/link/ooc/mapper_link.json \
    --report build/link/ooc/report_seed1.json --log build/link/ooc/nextpnr_seed1.log -q
```

The five `ODDRX2F` cells are deleted after synthesis because nextpnr packs an `ODDRX2F` only next to a top-level pad, which an out-of-context run does not have. Packing stops with "ODDRX2F 'frame_cell' Q output must be connected only to a top level output" if they are kept.

## Timing

Slack is the 163 MHz period minus the routed worst path.

| Seed | Fmax after routing | Slack at 163 MHz | Worst path |
|---|---|---|---|
| 1 | 187.16 MHz | 0.79 ns | `scheduler.fly_left` to `scheduler.busy` |
| 2 | 189.50 MHz | 0.86 ns | `next_prb` to `next_path` |
| 3 | 184.88 MHz | 0.73 ns | `next_prb` to `next_path` |
| 4 | 183.18 MHz | 0.68 ns | `read_clock` to `next_prb` |

The worst of the four, seed 4, from `build/link/ooc/nextpnr_seed4.log`, runs from the read clock counter through the read issue decision into the clock enable of the PRB counter. Two of the others end in the owner lookup of the next PRB (five range compares and a priority choice), which changes only once per PRB and could be given a second clock if the top level needs it.

```
Info:   clk-to-q  0.40  0.40 Source read_clock_TRELLIS_FF_Q_8.Q
Info:    routing  0.83  1.23 Net read_clock[8] (70,60) -> (70,62)
Info:      logic  0.18  3.98 Source issue_LUT4_D.F
Info:    routing  0.57  5.46 Net next_prb_TRELLIS_FF_Q_6_CE (66,60) -> (64,61)
Info:      setup  0.00  5.46 Source next_prb_TRELLIS_FF_Q_6.CE
Info: 1.85 ns logic, 3.61 ns routing
Info: Max frequency for clock 'local_clk': 183.18 MHz (PASS at 163.00 MHz)
```

## Utilisation

Figures are from the seed 1 run. The unit holds no block RAM, because the bin buffers that it reads belong to the FFT units.

| Resource | Used | Requirements' estimate |
|---|---|---|
| LUT4 (nextpnr total, carry cells counted as two) | 1,055 | 2,500 |
| TRELLIS_FF | 718 | |
| DP16KD | 0 | 8 |
| MULT18X18D | 0 | 0 |
| ODDRX2F | 5 (in synthesis, deleted for place and route) | |

Yosys reports 675 LUT4, 190 CCU2C and 718 TRELLIS_FF.

## Relock replacement

The relock rule gained a replacement window. A radio event less than 64 clocks after the last flywheel event now takes over that flywheel symbol's entry in place. The scheduler keeps it as a registered flag, `replace_window`, next to `slot_clear`, and remembers which entry was loaded last. That adds three flip-flops and 45 LUT4 (nextpnr count). Both seeds still pass at 163 MHz. Neither worst path goes through the new logic. Seed 2 loses 13 MHz in the owner lookup of the mapper, which the change does not touch, so we put it down to placement. The version before the change was run again with the same tools to check that the earlier figures still hold, and it gave 187.16 and 189.50 MHz as in the table above.

| Seed | Before | After | Slack at 163 MHz after | Worst path after |
|---|---|---|---|---|
| 1 | 187.16 MHz | 187.58 MHz | 0.80 ns | `read_clock` to the `subcarrier` clock enable |
| 2 | 189.50 MHz | 176.55 MHz | 0.47 ns | `next_prb` to `next_path` |

| Resource (seed 1) | Before | After |
|---|---|---|
| LUT4, nextpnr total | 1,055 | 1,100 |
| TRELLIS_FF | 718 | 721 |
| Yosys LUT4 and CCU2C | 675 and 190 | 694 and 203 |

```
Info: Max frequency for clock 'local_clk': 187.58 MHz (PASS at 163.00 MHz)
Info: Max frequency for clock 'local_clk': 176.55 MHz (PASS at 163.00 MHz)
```

The runs used the same target with the build folder moved, one folder per seed so that the two could run together:

```
make -C tb/unit/link ooc BUILD=$PWD/build/link2/seed1 OOC_SEED=1
make -C tb/unit/link ooc BUILD=$PWD/build/link2/seed2 OOC_SEED=2
```

Seeds 3 and 4 were not run for this change. The utilisation and timing sections above still describe the version before it.

## Not checked

Hold time is not reported by nextpnr for these runs. The paths from the lane registers into the `ODDRX2F` cells and from the cells to the pins are not timed here, since the cells were removed, and nor are the paths from the input ports and to the combinational outputs (`cln_start`, `cln_tag`, `cln_bank`, `cln_ok`). All of these are timed only in the top-level run.

The first rows were measured on the RTL committed in 16fd26f, and the relock replacement rows on the RTL committed in 63ba60c.

## Per-unit read address and two-clock allocation lookup

The long-net map of the release run showed the port B read address, one register in the link driving the buffers of all three FFT units through the top level's port B select, with about 835 connections longer than 2 ns and the worst at 6.7 to 7.5 ns. Each FFT unit's buffer now has its own copy of `read_addr`, a `copy_register` that synthesis keeps apart, so the placer can pull each copy towards its buffer. The read timing is unchanged. The top level also registers the allocation lookup once more beside the link, so the mapper takes the fields three clocks after the fetch instead of two, and clears `next_prb` on that clock. `next_path` and `next_base` then settle by fetch + 4 and fetch + 5, and the walk still starts at fetch + 6.

The runs were made on base commit 81c83ee plus the working tree. The `ooc` target now reads `flow/trellis_ff.v` and `rtl/copy_register.sv`.

```
make -C tb/unit/link ooc OOC_SEED=1
make -C tb/unit/link ooc OOC_SEED=2
```

| Seed | Before (previous section) | After | Slack at 163 MHz after | Worst path after |
|---|---|---|---|---|
| 1 | 187.58 MHz | 168.46 MHz | 0.19 ns | `read_clock` through `issue` to the `subcarrier_in_prb` clock enable |
| 2 | 176.55 MHz | 185.74 MHz | 0.51 ns | `scheduler.fly_left` to the `last_entry` clock enable |

```
Info: Max frequency for clock 'local_clk': 168.46 MHz (PASS at 163.00 MHz)
Info: Max frequency for clock 'local_clk': 185.74 MHz (PASS at 163.00 MHz)
```

Both runs have 1,098 LUT4 and 749 flip-flops (721 before, 28 for the two further address copies). Seed 1's worst path is the one the earlier seed 1 run ended on, with 4.08 ns of its 5.94 ns in routing, and does not pass through the changed logic. `make -C tb/unit/link test` and `make -C tb/unit/link faults` pass. Seeds 3 and 4 were not run.

After these runs the loop reset request was made a register, set exactly when `loop_hold` is not zero, because the routed whole design had it on its worst path (runs/pnr/10-register-copies.md). `make -C tb/unit/link test` passes with it, and the unit was not placed and routed again.

## Extended cyclic prefix

The scheduler now takes each symbol's delay, cleanup start, valid window, flywheel period and numbering, relock distance d_A and header bit 7 from the prefix mode in its tag (`smp_extended`). A normal-CP entry starts its age 1,409 clocks higher than an extended one, so the age decode stays one set of compares. The flywheel keeps the mode of the last radio symbol, which is also the mode of the last slot handed out, so d_A needs only that bit and the mode of the sample on the relock clock.

The first version (5991d03) missed on seed 2 at 160.82 MHz, with 173.19 MHz on seed 1. Its worst path started at `fly_left` and ran through the carry chains of the flywheel tests, which had grown to two relock flags, each with its own 14-bit and 21-bit compare, and two late-take compares. It also grew the unit by 131 LUT4 (nextpnr count), above a tenth. We now keep one relock flag whose d_A is chosen on the input clock from `fly_extended` and `smp_extended`, make one late-take compare against a limit chosen by mode, and write the period step as constants with the one already taken off, because a subtraction after the choice cost a 21-bit chain. That brought the growth to 66 LUT4, and both seeds pass.

| Seed | Before (25dc49a) | After (dd4d444) | Slack at 163 MHz after | Worst path after |
|---|---|---|---|---|
| 1 | 173.79 MHz | 177.56 MHz | 0.50 ns | `scheduler.fly_extended` through the late-take compare and `take_flywheel` to `slot_clear` |
| 2 | 183.12 MHz | 187.37 MHz | 0.80 ns | `next_prb` to `next_path` (owner lookup, unchanged) |

```
Info: Max frequency for clock 'local_clk': 177.56 MHz (PASS at 163.00 MHz)
Info: 1.97 ns logic, 3.67 ns routing
Info: Max frequency for clock 'local_clk': 187.37 MHz (PASS at 163.00 MHz)
Info: 2.20 ns logic, 3.14 ns routing
```

The before figures were run again on the base commit with the same tools, since the last runs above predate the registered loop reset request. Seed 1's worst path before ran from `next_prb` to `next_path` and seed 2's from `scheduler.busy` to the `alloc_slot` clock enable.

| Resource (unit's own synthesis) | Before (25dc49a) | After (dd4d444) | Change |
|---|---|---|---|
| LUT4, nextpnr total (carries as two) | 1,107 | 1,173 | +66 (+6.0 %) |
| Yosys LUT4 and CCU2C | 701 and 203 | 725 and 224 | |
| TRELLIS_FF | 753 | 758 | +5 (+0.7 %) |
| DP16KD | 0 | 0 | |
| MULT18X18D | 0 | 0 | |

In the whole design before the change (`scripts/utilisation.py --units` on `make synth` of 25dc49a) the mapper and link hold 576 LUT4 of logic, 400 of carry (976 in all), 750 flip-flops and no DP16KD or MULT18X18D. That count is lower than the unit's own synthesis because the whole design is optimised across the unit's ports before cells are counted by instance name, so the growth is judged on the unit's own synthesis, before and after with the same command.

The runs used the `ooc` target with the build folder moved, one folder per seed:

```
make -C tb/unit/link ooc BUILD=$PWD/build/link_ooc/seed1 OOC_SEED=1
make -C tb/unit/link ooc BUILD=$PWD/build/link_ooc/seed2 OOC_SEED=2
```

and the before runs the same target in a checkout of 25dc49a. `make -C tb/unit/link` (the seven normal-CP cases, `change`, `change_loss` and `mixed`, the seven cases again in extended CP from `dfcmodel.unit_vectors link --extended`, and both return comparisons) and `make -C tb/unit/link faults` (22 plants) pass on dd4d444, and so does `make -C tb/unit/link icarus`. Seeds 3 and 4 were not run. The whole design was not placed and routed, because `dfc_top` does not drive `smp_extended` or the 12-bit tags yet. The new path from the `smp_extended` input through the choice of d_A into `slot_clear` starts at a port, so like the other input paths it is timed only in the top-level run.
