# FFT unit out of context

The FFT unit (`fft_unit` with its butterflies, twiddle multipliers and bin
buffer) was synthesized alone and placed and routed on the LFE5U-85F-8 in
CABGA381 with a 163 MHz target on `local_clk`, a third above the 122.88 MHz
datapath clock. The final sources meet the target on seed 1 at 170.74 MHz.
Yosys 0.69 and nextpnr-ecp5 0.11.1 were used.

```
make -C tb/unit/fft ooc OOC_SEED=1
make -C tb/unit/fft ooc OOC_SEED=2
make -C tb/unit/fft ooc OOC_SEED=3
```

Each runs `tb/unit/fft/ooc.sh`, which is these two commands (seed 1 shown,
paths relative to the checkout):

```
yosys -q -l build/fft/ooc/seed1/yosys.log -p "
    read_slang -G TWIDDLE_DIR=\"rtl/gen\" --top fft_unit \
        rtl/fft_unit.sv rtl/fft_butterfly.sv rtl/fft_twiddle.sv rtl/fft_bin_buffer.sv
    synth_ecp5 -nowidelut -top fft_unit -json build/fft/ooc/seed1/fft_unit.json
    tee -o build/fft/ooc/seed1/utilisation.txt stat -width"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json build/fft/ooc/seed1/fft_unit.json --pre-pack tb/unit/fft/ooc_clock.py --seed 1 \
    --report build/fft/ooc/seed1/report.json --log build/fft/ooc/seed1/nextpnr.log
```

The twiddle tables are `rtl/gen/fft_twiddle_1.hex` to `fft_twiddle_5.hex`,
written from `dfcmodel.fixed.tables` by `model/gen_tables.py`.

## Result

| Resource | Used | Estimate |
|---|---|---|
| LUT4 (3,611 logic, 2,490 carry, 270 RAM) | 6,371 | 5,500 (requirements) |
| Flip-flops | 11,112 | |
| DP16KD | 42 | 30 (requirements), 38 (architecture) |
| MULT18X18D | 15 | 16 |

The block RAMs are 18 for the delay lines (8 for stage 1, 4 for stage 2, 2 for
stage 3 and one each for stages 4 to 7), 2 for the twiddle tables of pairs 1
and 2, and 22 for the bin buffer. Stages 8 to 11 and the tables of pairs 3 to 5
are in LUT RAM and LUTs.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 170.74 | bin buffer port B, DP16KD data out to `bufb_rdata`, 5.86 ns |
| 2 | 168.35 | bin buffer port B, 5.94 ns |
| 3 | 158.48 (fails) | pair 3 twiddle position to the stage 7 mark enable, 6.31 ns |

The worst path on seed 1, from `build/fft/ooc/seed1/nextpnr.log`:

```
Info:   clk-to-q  4.26  4.26 Source bin_buffer.slice[4].bits.0.0.DOB0
Info:    routing  1.30  5.56 Net bin_buffer.low_word[8] (26,22) -> (42,21)
Info:      logic  0.18  5.74 Source bin_buffer.slice[2].read_bits_LUT4_B_Z_LUT4_Z_8.F
Info:    routing  0.12  5.86 Net bin_buffer.slice[2].read_bits_LUT4_B_Z[8] (42,21) -> (42,21)
Info: Max frequency for clock 'local_clk': 170.74 MHz (PASS at 163.03 MHz)
```

## Runs that decided the design

The first synthesis put the bin buffer into 368,640 flip-flops, because its
read register was an element of an array across the generate rows and Yosys
found no read port register to merge. The run was stopped in synthesis. Each
row got its own read register, and the buffer went into block RAM.

Every run below is seed 1 and was made with `sh tb/unit/fft/ooc.sh` on the
sources of that step, with tables identical to those in `rtl/gen` and its own
`OUT` folder.

| Run | Change | Fmax (MHz) | Limiting path |
|---|---|---|---|
| 1 | first netlist | 142.17 | bin buffer, DP16KD out then a 5:1 row select, 7.03 ns |
| 2 | bin buffer as 18 slices of 8192 x 2 and one 2048 x 36 block | 150.67 | stage 6, restoring +131072 in front of the adders, 6.64 ns |
| 3 | restore registered in the twist stages | 154.54 | stage 5, restore still in front of the adders, 6.47 ns |
| 4 | adders take the stored word in the other stages | 160.00 | bin buffer 2:1 select, 6.25 ns |
| 5 | rounding constant in a table of multiples of w_r | 154.15 | multiplier operand register shared with that table, 1.5 ns routing on each side of the MULT18X18D |
| 6 | own registers on multiplier operands and products | 156.72 | LUT table of pair 3 behind an unregistered exponent |
| 7 | exponent registered again | 168.01 | stage 2 adder to the delay line write, 5.95 ns |
| 8 | saturation decided from the top bits | 164.91 | bin buffer 2:1 select, 6.06 ns |
| 9 | final sources | 170.74 | bin buffer 2:1 select, 5.86 ns |

Run 7 failed on seed 2 at 159.95 MHz because the saturation of the full
stages was built as a comparator on a second carry chain behind the adder.
Run 8 fixed that, and its seeds 2 and 3 gave 166.81 and 166.11 MHz. Run 9 only
turned three combinational blocks into continuous assignments for Icarus, and
the placement moved.

The bin buffer read is the lasting limit. A DP16KD without its output register
gives data 4.26 ns after the clock, and Yosys does not infer the output
register, so port B's two-clock latency leaves one LUT and two routes for the
row select. The 9,600 words therefore sit in 22 block RAMs with a 2:1 select
rather than 20 with a 5:1 select. A third read clock on port B would remove
this path, but port B's latency belongs to the interface and was not changed.

The timing fixes added five clocks to the twist stages and ten to the twiddle
multipliers, so a bin_done now comes 98 clocks after the word that pushed the
last bin out, against 83 in run 1.

## Not checked

Seed 3 misses the target by 0.18 ns (6.31 ns against 6.13 ns) on a control
path that is five LUTs and 5.0 ns of routing, from the pair 3 twiddle's
position output to the enable of the stage 7 mark register. It closes on
seeds 1 and 2, and no fix was tried. Registering the mark comparison one clock
later inside the butterfly would shorten it. `make -C tb/unit/fft ooc
OOC_SEED=3` exits non-zero because nextpnr fails the target.

The nextpnr log has no hold figures, so hold was not checked.

The RTL measured here is the one committed with this record.
