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

## Area reduction

The unit held 11,112 flip-flops, the largest share of the design's total, and
most of them carried nothing the unit needed. Every
butterfly and twiddle passed the 12-bit frame mark, the 13-bit frame position
and the delay-line slot through each of its pipeline registers, and each
twiddle kept its data waiting four clocks for the factor and its products for
two. We changed the following, all bit-exact against the model.

- Positions are counted in every stage from the valid and first flags, the
  way the stage in front counted them, so no position travels with the data.
- The frame mark no longer enters the pipeline. A first flag that leaves
  stage 1 always reaches the output, so its mark waits in a two-entry queue
  at the top level and is taken when the flag arrives there.
- The delay line is written straight from the butterfly, without a write
  register, and the write slot comes from a count of writes. Read and write
  slots step through a 2 ** n-state shift-register sequence instead of a
  binary count, which removed 144 carry LUTs for 25 logic LUTs.
- Each second butterfly gives its twiddle the arrival of every word, four
  clocks ahead (three where its delay line is in LUT RAM), and the twiddle
  fetches the factor in that time, so the data no longer waits for it.
- The products are registered once instead of twice, and the k sums are
  kept at 38 bits, the width that 18-bit operands need.
- Delay lines of 32 words or less (stages 8 to 11, LUT RAM) are read in one
  clock instead of two.
- bin_done_ok and the done tag are held from the frame's last word instead
  of being piped, and the bin tag and bank come from the held frame mark.

Merging the pre-adder and operand registers of the twiddles was tried as
well. It gave 5,494 flip-flops, but the operand registers were then fed by
adders and nextpnr placed them up to 23 rows from the multipliers. Seeds 3
and 4 failed at 154.97 and 149.77 MHz on `pair[4].twiddle.w_difference_1`
into the MULT18X18D (2.13 ns and 1.96 ns of routing before the multiplier),
so the operand registers are copies of registers again, as before.

The FFT latency dropped by 29 clocks. bin_done now comes 69 clocks after the
pushing word (sample 2,046, stream 3) instead of 98, and the latest last-bin
write in the testbench is 8,913 clocks after E(s) instead of 8,942, against
the bound of 8,960. The DC bins of a symbol are therefore written 29 clocks
earlier into the bank that the link reads for the symbol two before, which
leaves about 254 clocks between the link's last read and that write (283
before).

| Netlist | LUT4 logic | LUT4 carry | LUT4 RAM | LUT4 total | Flip-flops | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| before (commit 3a71de3) | 3,611 | 2,490 | 90 | 6,191 | 11,112 | 42 | 15 | 170.74 MHz | 168.35 MHz |
| after (working tree) | 3,657 | 2,424 | 90 | 6,171 | 6,138 | 42 | 15 | 162.76 MHz (fails) | 165.73 MHz |

The counts are `python3 scripts/utilisation.py <netlist> --top fft_unit
--depth 2` on the netlist that `make -C tb/unit/fft ooc` writes, which counts
a DPR16X4 as two LUT4. nextpnr counts the same netlists as 6,857 and 6,825
TRELLIS_COMB with 45 TRELLIS_RAMW, and its own LUT4 total (180 RAM LUTs and
90 RAMW LUTs included) is 6,371 before and 6,351 after. Per stage, a twiddle
now holds 669 to 769 flip-flops (1,231 to 1,404 before) and a butterfly 131 to
280 (324 to 467 before).

```
make -C tb/unit/fft ooc OOC_SEED=1
make -C tb/unit/fft ooc OOC_SEED=2
make -C tb/unit/fft ooc OOC_SEED=3
make -C tb/unit/fft ooc OOC_SEED=4
python3 scripts/utilisation.py build/fft/ooc/seed1/fft_unit.json --top fft_unit --depth 2
make -C tb/unit/fft test selftest icarus lint
```

The "before" row comes from the same yosys and nextpnr commands as ooc.sh,
run on the sources of commit 3a71de3 with seeds 1 and 2.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 162.76 (fails) | bin buffer port B, DP16KD data out to `bufb_rdata`, 6.14 ns |
| 2 | 165.73 | `pair[3].twiddle.im_high_2` through the MULT18X18D to `im_part_3`, 6.03 ns |
| 3 | 162.76 (fails) | bin buffer port B, 6.14 ns |
| 4 | 170.74 | `pair[1].twiddle.re_high_2` through the MULT18X18D, 5.86 ns |

Seeds 1 and 3 fail on the bin buffer read, the lasting limit described
above, by 0.01 ns. On seed 1 it has 1.58 ns of routing from
`bin_buffer.high_words` at (84,70) to the select at (84,48):

```
Info:   clk-to-q  4.26  4.26 Source bin_buffer.high_words.0.2.DOB3
Info:    routing  1.58  5.85 Net bin_buffer.high_word[21] (84,70) -> (84,48)
Info:      logic  0.18  6.03 Source bin_buffer.slice[1].read_bits_LUT4_B_Z_LUT4_Z_17.F
Info:    routing  0.12  6.14 Net bin_buffer.slice[1].read_bits_LUT4_B_Z[21] (84,48) -> (84,48)
Info: Max frequency for clock 'local_clk': 162.76 MHz (FAIL at 163.03 MHz)
```

The path and the buffer are unchanged, and a smaller unit only moved the
placement. The same path failed seed 1 or 2 in four of the intermediate
netlists, and the 2:1 select behind the eight stage-1 delay-line block RAMs
failed one seed of another at 6.28 ns the same way. Neither can lose its
select without a 43rd block RAM or a third clock of port B latency.

### Checks

`make -C tb/unit/fft test` passes all six cases, including `midreset`, which
is new: two one-clock resets right behind a sample while every pipeline
register holds a word. `selftest` catches all four planted errors, but note
that `tight_deadline` now wins by 13 clocks (8,913 against 8,900) instead of
42. The Icarus run of the short case passes, and `make lint` gives no
warning.

In simulation each twiddle asserts that the word it receives has the
position for which it fetched the factor, and the top level asserts that no
third mark enters the queue and no first flag leaves without one. Each
assertion was seen to fire on a planted error (a lead of 4 clocks for pair 3,
a position counter that restarted at 1, a queue count that counted double),
and the `midreset` case fails when a butterfly's valid pipe is not reset.

Every port was also compared clock by clock with the unit of commit 3a71de3,
using a copy of the testbench that printed each bin bus word, each bin_done
and port B's data on every clock (kept in the build folder, not in the
repository). In all seven cases the bin bus and bin_done are the same, 29
clocks earlier, and port B is left to the testbench's own read-back of every
finished bank. The only difference is in `midreset`, where the reset cuts
the bins of the two incomplete symbols 29 clocks later in their output, so
34 more of their bins appear (tags 1 and 4, both reported invalid).

### Not done or not met

- LUT4 is 6,171 against the requirements' 5,500 per FFT. Flip-flops came
  down to 6,138, and the 5,494 of the merged-register netlist did not meet
  timing. Most of what remains sits in the twiddles' pre-adder, operand,
  product and k-sum registers.
- Seed 1 misses 163 MHz by 0.01 ns on the bin buffer read, as described,
  and so does seed 3. `make -C tb/unit/fft ooc OOC_SEED=1` and `OOC_SEED=3`
  exit non-zero. Seeds 2 and 4 meet the target.
- The products are registered once now, so the product register sits
  between the multiplier and the k adder, and the multiplier paths come to
  5.9 to 6.0 ns on the seeds that pass. They have little margin left.
- Hold was not checked, as before.

## Multiplier registers inside the MULT18X18D

Yosys maps a product onto the bare MULT18X18D, so the twiddle's operand and
product registers were fabric flip-flops. In the whole design nextpnr left
them up to 3.6 ns of routing from the multiplier on each side, and with the
3.07 ns through the block that path limited `local_clk` on two of four seeds.
Out of context the same path was the worst one of seed 2 before the change:

```
Info:   clk-to-q  0.40  0.40 Source pair[3].twiddle.w_difference_2_TRELLIS_FF_Q_4.Q
Info:    routing  1.19  1.59 Net pair[3].twiddle.w_difference_2[4] (53,63) -> (53,58)
Info:      logic  3.07  4.65 Source pair[3].twiddle.re_high_2_MULT18X18D_A9.P34
Info:    routing  1.22  5.88 Net pair[3].twiddle.re_high_2_MULT18X18D_A9_P9[34] (53,58) -> (53,63)
Info:      setup  0.00  5.88 Source pair[3].twiddle.re_part_3_TRELLIS_FF_Q_34.M
```

`rtl/dsp_multiply.sv` now instantiates the MULT18X18D with its A, B and
output registers on CLK0 (CE0 high, RST0 low, pipeline and C registers off,
both operands signed), and the twiddle uses it for its three products in
place of the `*_2` operand and `*_3` product registers. The latency is
unchanged, so the unit stays bit-exact. Outside synthesis the wrapper is the
same two registers in plain SystemVerilog. Every MULT18X18D of the unit (15)
is now registered, and the unit has 1,066 fewer flip-flops.

nextpnr gives a registered MULT18X18D a clock-to-output at P and a setup
time at A and B, so the multiplier no longer sits inside a path. A small
design of one wrapper between shift registers, placed and routed on the
device against 400 MHz, shows the difference. With the wrapper the worst
path starts at the block:

```
Info:   clk-to-q  0.58  0.58 Source multiplier.multiplier.P34
Info:    routing  1.19  1.77 Net p[34] (4,10) -> (4,9)
```

and with the product written as `*` between fabric registers it runs
through it:

```
Info:   clk-to-q  0.40  0.40 Source a_1_TRELLIS_FF_Q_1.Q
Info:    routing  1.01  1.40 Net a_1[17] (4,9) -> (4,10)
Info:      logic  3.07  4.47 Source b_1_MULT18X18D_B9.P35
Info:    routing  1.00  5.47 Net b_1_MULT18X18D_B9_P9[35] (4,10) -> (3,9)
```

The registered design packed with `ecppack`, and its configuration holds
`MULT18_0.REG_INPUTA_CLK CLK0` and the other register settings. That design
and its LPF were kept in the build folder only.

| Netlist | Flip-flops | LUT4 | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| before (commit 333e1e7) | 6,153 | 6,393 | 15 | 156.81 MHz (fails) | 170.18 MHz |
| after (working tree) | 5,087 | 6,391 | 15 | 178.89 MHz | 165.51 MHz |

The counts are nextpnr's "Total DFFs" and "Total LUT4s". After the change
neither seed has a multiplier on its worst path. Seed 1 is limited by a
stage 1 delay-line read (DP16KD data out through one LUT, 5.59 ns) and seed 2
by the bin buffer read (6.04 ns), the lasting limit described above. In the
detailed report of seed 1 the longest route into a multiplier input is
1.82 ns (`pair[0].twiddle.x_re_1` to `re_product` A4) and the longest out of
a P output is 1.94 ns (`pair[1].twiddle.im_product` P11 to `k3_4`), each now
with a clock of its own.

```
make -C tb/unit/fft ooc OOC_SEED=1
make -C tb/unit/fft ooc OOC_SEED=2
make -C tb/unit/fft test selftest lint
make -C tb/top/netlist/check
```

The "before" row is `tb/unit/fft/ooc.sh` run on the sources of commit
333e1e7 with seeds 1 and 2. The detailed figures come from the same nextpnr
command on the seed 1 netlist with `--detailed-timing-report` added, which
gave the same 178.89 MHz. `ooc.sh` now reads the Yosys cell library with the
design, as `flow/synth.tcl` does, so the MULT18X18D keeps its parameters.

### Checks

`make -C tb/unit/fft test` passes all six cases and `selftest` catches all
four planted errors. The netlist model `tb/top/netlist/MULT18X18D.v` now
models the A, B and output registers with CLK0, CE0 and RST0, and still stops
on the C and pipeline registers, on other clocks, enables or resets, and on
an asynchronous reset. `make -C tb/top/netlist/check` runs the wrapper
through Yosys against its behavioural form, and drives a registered and a
bare model directly with random enables and resets against a reference in
the testbench. Both pass for 200,000 cycles, and a copy of the model whose
output register was bypassed failed both from cycle 2.

### Not done or not met

- Seed 2 is slower than before (165.51 against 170.18 MHz) on the bin buffer
  read, a path the change does not touch. It still meets the target.
- Seeds 3 and 4 and the whole design were not run with the new twiddle, so
  the effect on the routed top level is not yet known.
- The netlist smoke test (`python3 scripts/netlist_sim.py
  tests/cases/smoke.yaml`) was not run.
- Hold was not checked, as before.

## Registered delay-line write

The whole design missed `local_clk` on all four seeds of commit 4124b14
(113.84, 107.33, 120.89 and 117.80 MHz). On seed 2 the worst path ran from a
stage 1 head word through the butterfly difference and the write select into
a delay-line block RAM, and two of its nets crossed most of the die:

```
Info:   clk-to-q  0.40  0.40 Source g_path[2].u_fft.pair[0].first_butterfly.head_word_TRELLIS_FF_Q_1.Q
Info:    routing  3.25  3.65 Net g_path[2].u_fft.pair[0].first_butterfly.head_word[1] (114,24) -> (37,24)
Info:      logic  0.29  5.42 Source g_path[2].u_fft.pair[0].first_butterfly.write_word_LUT4_Z_25_D_CCU2C_S1$CCU2_COMB1.F
Info:      logic  0.18  6.48 Source g_path[2].u_fft.pair[0].first_butterfly.write_word_LUT4_Z_25.F
Info:    routing  2.65  9.14 Net g_path[2].u_fft.pair[0].first_butterfly.write_word[2] (43,21) -> (96,22)
Info:      setup  0.18  9.32 Source g_path[2].u_fft.pair[0].first_butterfly.delay_line.0.4.DIA2
```

The head word register was placed at column 114, the adders at column 37 and
the block RAM at column 96, so the path crossed the die twice. In the stages
whose delay line is in block RAM (stages 1 to 7, DEPTH 64 and up) we now
register the write enable, slot and word in the fabric and write the block
RAM from those registers one clock later. The adders then end at a fabric
register, and the register drives the block RAM. With the placement above,
the two halves would come to about 6.7 ns and 3.2 ns against the 8.14 ns
period. The LUT-RAM stages are unchanged.

The delay is safe because a slot is read again only DEPTH words after its
write. A word that arrives on clock t has its slot written at the end of
clock t + STEPS + 1, and the next read of that slot comes on clock t + DEPTH
at the earliest, so the margin is DEPTH - STEPS - 1 clocks. That is 61 clocks
in stage 7 (DEPTH 64, STEPS 2) and 124 in stage 6 (DEPTH 128, STEPS 3).

Reset is the one case that needed care. The stored write is not reset, so a
word caught in the butterfly by a reset still lands in its slot as before,
but that slot can be slot 0, which the read side reads right after a reset. A
word arriving in the first clock after a reset could then read the old
contents. Every stage in front of a butterfly clears its valid output on
reset, so this never happens in the unit. Each block-RAM stage asserts it in
simulation, and `make -C tb/unit/fft selftest` now includes `selftest-reset`,
which deletes the reset of `out_valid` in a copy of `rtl/fft_butterfly.sv`
and requires the `midreset` case to stop on that assertion. It does, first in
`pair[2].second_butterfly`.

The read side was left as it is. A DP16KD without its output register gives
data 4.26 ns after the clock, and the head word is one register behind it, so
at 122.88 MHz that leg has about 3.9 ns for routing, or 3.7 ns for the two
routes around the 2:1 row select in stage 1. A third read clock would change
the stage latency, and moving the stage 1 row select behind the head word
would need 36 more registers, so neither was done.

### Result

Before is `tb/unit/fft/ooc.sh` run on the sources of commit 4124b14 (taken
with `git archive` into the build folder), after is the same script on the
sources of commit 649a9c0, with `make -C tb/unit/fft ooc OOC_SEED=1` to
`OOC_SEED=4`.

| Seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 165.15 | stage 1 delay-line read through the row select, 6.05 ns | 172.03 | bin buffer port B, 5.81 ns |
| 2 | 172.18 | bin buffer port B, 5.81 ns | 165.43 | bin buffer port B, 6.05 ns |
| 3 | 164.55 | bin buffer port B, 6.08 ns | 175.72 | bin buffer port B, 5.69 ns |
| 4 | 165.62 | bin buffer port B, 6.04 ns | 174.40 | bin buffer port B, 5.73 ns |

| Netlist | Flip-flops | LUT4 total | LUT4 logic | DP16KD | MULT18X18D | Delay-line data inputs driven by |
|---|---|---|---|---|---|---|
| before (commit 4124b14) | 5,095 | 6,364 | 3,670 | 42 | 15 | 288 LUT4 (write select) |
| after | 5,417 | 6,392 | 3,698 | 42 | 15 | 288 flip-flops |

Flip-flops and LUT4 are nextpnr's "Total DFFs" and "Total LUT4s" on seed 1.
The write registers add 322 flip-flops (36 data bits, the slot and the enable
in each of seven stages). Of the 28 more logic LUTs, 24 are in
`pair[3].twiddle` (`python3 scripts/utilisation.py
build/fft/ooc/seed1/fft_unit.json --top fft_unit --depth 2`), which the
change does not touch, so we read them as synthesis noise. The drivers of the
delay-line block RAM data inputs were counted from the Yosys netlist. The
fixed path type cannot appear in any report after the change, and the OOC
critical path was not this path before either, since it only failed on the
full device.

In the whole design (`make synth` on commit 649a9c0, then `python3
scripts/utilisation.py build/synth/dfc_top.json --units`) each of FFT 0, 1
and 2 has 5,417 flip-flops, 42 DP16KD and 15 MULT18X18D, with 6,207, 6,208
and 6,181 LUT4. `python3 scripts/check_growth.py build/synth/dfc_top.json
--reference runs/synth/units-release-1.1.yaml` gives +6.5 % flip-flops and
-0.5 % to +0.5 % LUT4 for the three FFTs against release 1.1, within the
10 % limit.

### Checks

`make -C tb/unit/fft test extended extended-selftest` passes every case in
both prefix modes and catches every planted error, and so do `selftest` (with
`selftest-reset`), `icarus` and `lint`.

We also compared the new butterfly with that of commit 4124b14 clock by
clock, with both in one testbench (kept in the build folder). Alone, with
DEPTH 16, 64, 128, 256 and 4096 and random words, gaps, first flags and
one-clock resets (2,000,000 clocks, 6,689 resets), every valid word and flag
was the same. The data differed on 189 clocks without a valid word, all of
them within four clocks after a reset, where a read of slot 0 meets the stored
write. With words allowed in the clock after a
reset, 141 valid words differed, which is the case the new assertion stops. A
copy of the old and new `fft_unit` side by side, over 150 random symbols with
cut symbols, gaps and resets on four seeds, gave the same value on every port
on every clock, including port B. A copy writing to the wrong slot failed
that comparison on every bin.

### Not done or not met

- The whole design was synthesized but not placed and routed with the
  change, so its effect on the four failing seeds is not known yet.
- `out_re` and `out_im` of a block-RAM stage can differ from the earlier RTL
  on a clock without a valid word shortly after a reset, as described. No
  valid word and no unit port changed in any comparison.
- `selftest` is not part of `make ci`, so the new planted case runs only
  with `make -C tb/unit/fft selftest`.
- Hold was not checked, as before.

## Flush after extended-CP symbols and the void on a radio loss

After the last word of a whole extended-CP symbol the unit now feeds the
pipeline up to 1,536 flush words, zero in every part, on the idle clocks that
follow, and any valid word ends the flush early. A flush word advances every
stage as a sample does and carries no first flag. The push flag moved from a
frame position of the next symbol to a count of the words after a symbol's
last word, flush words included. A down-counter follows those 8,188 words,
a flag holds whether the next symbol came in order from its start with no
second start among them, and the 8,188th word carries the push flag. A fall
of `radio_ok` clears that flag and the arriving frame's own one, so the
symbol whose push has not ended gets `bin_done_ok` = 0. The unit takes `radio_ok`
from a `copy_register` beside it (`g_path[n].fft_radio_ok`), fed from the
first stream stage like the link's copy, so the void acts on the clock on
which the link sees the loss, two clocks after `radio_ok` falls. The
butterflies and twiddles are unchanged.

Between two extended symbols the next start reaches stage 1 while it still
holds 2,560 words of the previous symbol, and stage 2 while it holds 512.
Each stage restarts its count in the first half of a block and passes those
words on, and the twiddles count from the first flag that leaves a stage, so
the restart needs no change. The extended cases below run that overlap and
are bit-exact.

### Result

Before is `tb/unit/fft/ooc.sh` on the sources of commit 25000b8 (taken with
`git archive` into the build folder), after is `make -C tb/unit/fft ooc
OOC_SEED=1` and `OOC_SEED=2` on the sources of commit 339d2b4.

| Seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 172.03 | bin buffer port B, 5.81 ns | 170.50 | bin buffer port B, 5.86 ns |
| 2 | 165.43 | bin buffer port B, 6.05 ns | 165.92 | bin buffer port B, 6.03 ns |

```
Info:   clk-to-q  4.26  4.26 Source bin_buffer.high_words.0.1.DOB0
Info:    routing  1.47  5.73 Net bin_buffer.high_word[9] (78,22) -> (80,39)
Info:      logic  0.18  5.91 Source bin_buffer.slice[1].read_bits_LUT4_B_Z_LUT4_Z_20.F
Info:    routing  0.12  6.03 Net bin_buffer.slice[1].read_bits_LUT4_B_Z[9] (80,39) -> (80,39)
Info: Max frequency for clock 'local_clk': 165.92 MHz (PASS at 163.03 MHz)
```

| Netlist | Flip-flops | LUT4 total | LUT4 at the top level (logic, carry) | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| before (commit 25000b8) | 5,417 | 6,392 | 121, 58 | 42 | 15 |
| after (commit 339d2b4) | 5,434 | 6,428 | 124, 84 | 42 | 15 |

Flip-flops and LUT4 total are nextpnr's "Total DFFs" and "Total LUT4s" on
seed 1, and the top-level split is `python3 scripts/utilisation.py
build/fft/ooc/seed1/fft_unit.json --top fft_unit --depth 1`. The flush and
push counters add 31 flip-flops and the old push position removed 14. Both
seeds stay limited by the bin buffer read, as before.

### Checks

`make -C tb/unit/fft test extended selftest extended-selftest icarus lint`
passes on commit 339d2b4. Every bin is bit-exact in both modes, and
`bin_done` comes 69 clocks after the pushing word in every case of both.

| Run | Latest last-bin write after E(s) | Bound in the specification | Bound in the testbench |
|---|---|---|---|
| normal CP (`test`, case `realistic`) | 8,920 | 8,959 | 8,960 |
| extended CP (`extended`), before | 10,328 | 10,368 | 10,369 |
| extended CP (`extended`), after | 8,792 | 8,832 | 8,832 |

The normal cases are still checked one clock above the specification's
bound, as before. The extended vectors now take the flush into account, with
the bound of 8,832, and their completeness follows the 8,188 words after a
symbol's last word. The testbench times each `bin_done` from the pushing word
that it finds by the same rule, and fails on a complete symbol reported
before that word. `extended-selftest` catches `tight_deadline` at 8,788
against 8,772.

In simulation the unit asserts that no word other than a symbol start
arrives during a flush, that what a flush word becomes, 8,188 slots after it,
lies outside every output frame and so never reaches the bin bus or port A,
and that no symbol ends while the push of the one before it is open. Each
was seen to fire once on a planted case, kept in the build folder:

| Assertion | Planted case | Run |
|---|---|---|
| start during the flush | a body that begins at sample 5, 100 clocks after an extended symbol | directed testbench |
| flush word written | the output frame left open after its last word | `extended` case `short` |
| push still open | the push count not closed after the push word | `test` case `realistic` |

In the whole design (`make copies` on commit 339d2b4, which synthesizes
`dfc_top` first) each FFT has 5,434 flip-flops and 6,212 to 6,270 LUT4, and
the three `fft_radio_ok` copies are single `TRELLIS_FF` cells whose loads all
lie in their own FFT unit ("copies: 74 listed, 0 failures").
`python3 scripts/check_growth.py build/synth/dfc_top.json --reference
runs/synth/units-release-2.0.yaml` gives +0.3 % flip-flops and 0.0 % to
+0.9 % LUT4 for the three FFTs.

A directed testbench in the build folder, not in the repository, drove the
unit with a cut-short flush, a short extended symbol and losses at chosen
clocks. It found the bins of a symbol the same with a whole flush, a flush
cut short after 640 clocks and no flush at all, no flush after a symbol cut
short, and the push on the 8,188th word after the last in both flush cases.
A loss in the flush after an extended symbol and one in the gap after a
normal symbol void that symbol and spare the next. A loss in a body voids
that body and the symbol it was pushing. A loss on the clock of the push
word, or on that of a start word in the input register, voids that symbol,
and one clock later, or earlier for the start, it does not. A rise of
`radio_ok` voids nothing.

### Not done or not met

- The model knows no flush and no void, so the top-level cases were not run
  with this RTL, and the new checks of the FFT unit testbench that the
  specification lists (flush bound, flush cut short, void) are not part of
  these runs.
- The whole design was not placed and routed with the change.
- Hold was not checked, as before.

## Block RAM reads through the output register

On both seeds of commit d99a25a the worst path was the bin buffer's port B
read: a DP16KD without its output register, 4.26 ns from clock to data in
nextpnr's timing data for speed grade 8, then the 2:1 select into
`bufb_rdata`. The stage 1 delay line read through its row select had led
seed 1 of 4124b14 the same way. With REGMODE "OUTREG" the block gives its
data 0.68 to 0.72 ns after the clock, but Yosys never infers that register,
so the unit now instantiates its block RAMs through `rtl/block_ram.sv`.

```
Info:   clk-to-q  4.26  4.26 Source bin_buffer.slice[15].bits.0.0.DOB1
Info:    routing  1.48  5.75 Net bin_buffer.low_word[31] (26,46) -> (43,47)
Info:      logic  0.18  5.93 Source bin_buffer.slice[9].read_bits_LUT4_C_Z_LUT4_Z_23.F
Info:    routing  0.12  6.05 Net bin_buffer.slice[9].read_bits_LUT4_C_Z[31] (43,47) -> (43,47)
Info:      setup  0.00  6.05 Source bin_buffer.bufb_rdata_TRELLIS_FF_Q_31.DI
```

The change is one of three kinds, and each keeps every valid word and every
port of the unit on every clock:

- Stages 2 to 7 take the head word from the output register, which replaces
  the fabric register that followed the RAM.
- Stage 1 keeps 4,096 words in two rows of four 2048 x 9 blocks, and its row
  select would sit in front of the adders behind the output register. It
  addresses the blocks a clock ahead with the slot that the next clock will
  hold, `in_valid ? {slot[10:0], feedback_ahead} : slot` (one LUT per bit
  from registers), and registers the selected word in the fabric as before.
  The read then sees the delay line one clock sooner, which matters only for
  a word in the second clock after a reset, when a write caught by the reset
  may land on slot 0. The unit's input register clears its valid flag on
  reset, and a simulation check stops on such a word. On clocks without a
  word shortly after a reset, stage 1's data output can differ from before,
  as the stages' outputs already could after the registered write.
- Port B reads through the output registers of its 22 blocks, and the 2:1
  select of the two parts follows them. `bufb_rdata` is still two clocks
  after the address, but it now leaves the unit from the select instead of
  a flip-flop.

The DP16KD count stays at 42 (18 delay-line blocks, 22 for the bin buffer, 2
for the twiddle tables of pairs 1 and 2), and the unit loses 250
flip-flops: 36 head-word registers in each of stages 2 to 7 and the 36-bit
port B register, with two added in stage 1.

### Result

Before is `tb/unit/fft/ooc.sh` on an export of commit d99a25a with `git
archive` into the build folder, after is the same script on commit a4ff9dc,
with `make -C tb/unit/fft ooc OOC_SEED=1` and `OOC_SEED=2`.

| Seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 172.03 | bin buffer port B, 5.81 ns | 189.29 | pair 1 twiddle table ROM to `table_word`, 5.28 ns |
| 2 | 165.43 | bin buffer port B, 6.05 ns | 196.89 | pair 2 twiddle table ROM to `table_word`, 5.08 ns |

| Netlist | LUT4 | Flip-flops | DP16KD | DP16KD with OUTREG | MULT18X18D |
|---|---|---|---|---|---|
| before (commit d99a25a) | 6,392 | 5,417 | 42 | 0 | 15 |
| after (commit a4ff9dc) | 6,379 | 5,167 | 42 | 40 | 15 |

LUT4 and flip-flops are nextpnr's "Total LUT4s" and "Total DFFs" on seed 1.
In the whole design (`make synth`, then `python3 scripts/utilisation.py
build/synth/dfc_top.json --units`) each FFT has 5,167 flip-flops, 42 DP16KD
and 6,150 to 6,218 LUT4, and `scripts/check_growth.py` against release 1.1
gives +1.6 % flip-flops and -1.0 % to +0.1 % LUT4 for the three FFTs.

The worst path of both seeds is now the other block RAM read of the unit,
the twiddle table of pair 1 or 2 without its output register into the
fabric register behind it:

```
Info:   clk-to-q  4.26  4.26 Source pair[0].twiddle.table_rom.0.0.DOB2
Info:    routing  1.02  5.28 Net pair[0].twiddle.block_table.read_word[20] (51,70) -> (51,61)
Info:      setup  0.00  5.28 Source pair[0].twiddle.table_word_TRELLIS_FF_Q_20.M
```

### Checks

`make -C tb/unit/fft test extended extended-selftest selftest icarus lint`
passes. `selftest` has two new plants. `selftest-early-read` deletes the
reset of the input register's valid flag in a copy of `rtl/fft_unit.sv` and
runs `midreset` with `+sample_in_reset`, which drives a sample in the first
clock of every reset, and the new check stops it:

```
%Error: fft_butterfly.sv:286: Assertion failed in fft_tb.dut.pair[0].first_butterfly.block_line: ...: word arrived in the second clock after a reset
```

The same run on the committed unit passes bit for bit. `selftest-read-slot`
addresses stage 1 with the present slot in a copy of `rtl/fft_butterfly.sv`
and needs the check that the block RAM read the arriving word's slot to stop
it (`block RAM read slot 0 for a word of slot 1`). The existing reset plant
is still caught, in `pair[2].second_butterfly`.

The Icarus run of the short case (`make -C tb/unit/fft icarus`) is slower,
because the 40 block RAMs are now pin-level DP16KD models: 53.9 s with the
model of commit 665025d against 24.6 s for d99a25a, which ran while the
machine was less loaded. The first form of the model took 204.6 s.

We also ran the unit of commit d99a25a and the new one side by side in one
testbench (kept in the build folder), over 150 random symbols with cut and
late-started symbols, gaps, resets and random port B reads and writes, on
seeds 1 to 4: every output was equal on every clock (1,336,504 to 1,358,768
clocks, 52 to 66 resets each). A first version let port B read or write the
word that port A wrote on the same clock, which the device leaves undefined,
and 1 to 17 clocks of `bufb_rdata` differed, all traced to that. A copy with
stage 1's row select inverted differed on 97,383 of 102,298 clocks.

### Not done or not met

- `bufb_rdata` now comes from a LUT behind the output registers. Out of
  context the paths from it to the mapper's `rdata` register and the
  cleanup window's read queue are not timed, and the whole design was not
  placed and routed with the change, so its effect on the full device is
  not known.
- Seeds 3 and 4 and hold were not run.
- The twiddle tables of pairs 1 and 2 still read without the output
  register and now give the worst path of both seeds.

## Position compare registered a clock ahead

On the full device two of the four routed seeds of the edges floorplan
missed `local_clk` on the completeness logic of the flush (*Eight seeds of
the edges and slabs floorplans on the flush netlist*, section *Worst paths
of the edges seeds*). The path ran from `next_position` through the 13-bit
compare with the input register's `{in_index, in_stream}`, then
`frame_good`, `good_now` and `last_now`, into the clock enable of `tail_ok`
or the reset of `tail_sampled`. Out of context the unit met 163 MHz, but the
same logic was already near the top of the endpoint list, where `flush_on`
was the second worst endpoint of seed 1 with 1.11 ns of slack.

The count now runs one clock ahead, on the stream bus. `bus_position` is the
position that the word on the bus needs to continue the frame, and it
advances on `st_valid` and restarts on a start decoded from the bus, as
`in_start` already was. Two flags are registered from it for the word that
enters the input register: `in_order` (the frame is good so far and the word
is at the expected position) and `last_now` (the word is at position 8,191
and the count agrees). `good_now` is then `in_start || in_order`, and every
term of the push and completeness logic comes from a flip-flop. We also
moved the `radio_ok` fall into the reset of `tail_ok`. A fall clears
`tail_ok` on every branch before and after, so this only takes its two terms
out of the clock enable. `next_position` and `next_is_last` are gone, and
synthesis removes `in_index` and `in_stream`, which only the simulation
check below still reads.

LUT levels in front of the flush registers, from `python3
scripts/logic_levels.py <netlist> <register> --top fft_unit` on the seed 1
netlists of the runs below (pins with no LUT in front are left out):

| Register input | Before | After |
|---|---|---|
| `tail_ok` CE | 5 | 2 |
| `tail_ok` DI | 5 | 1 |
| `tail_ok` LSR | 0 | 1 (`rst`, `radio_ok`) |
| `tail_sampled` LSR | 4 | 0 (`last_now`) |
| push flag into stage 1 (`pair[0].first_butterfly.in_push`) DI | 5 | 2 |
| `flush_on` DI | 5 | 1 |
| `tail_left`, `tail_final`, `flush_left`, `flush_final` LSR | 4 | 0 |
| `frame_good` DI | 4 | 1 |
| `in_order` DI | | 3 |
| `last_now` DI, `bus_position` DI | | 4 |

The registered compare itself now has three or four levels in front of
`in_order`, `last_now` and `bus_position`, from the stream bus ports and
from `bus_position`, and these paths end at a data input instead of an
enable or a reset.

### Result

Before is `tb/unit/fft/ooc.sh` on an export of commit 097d5d1 (`git
archive` into the build folder, with the `--detailed-timing-report` option
of commit 9f79fe6 added), after is `make -C tb/unit/fft ooc OOC_SEED=1` and
`OOC_SEED=2` on commit 9f79fe6. Commit 1415042 after it changes a comment
only. The two seeds ran side by side, with Yosys 0.69 and nextpnr-ecp5
0.11.1. The before figures are the same as those of the FFT in *Every unit
out of context, release 2.1 sources*, and a run of the same export without
the detailed report gave them as well.

| Seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 192.57 | pair 2 twiddle table ROM to `table_word`, 5.19 ns | 189.39 | pair 1 twiddle table ROM to `table_word`, 5.28 ns |
| 2 | 174.49 | pair 2 `out_valid` through `fetch_first` to the twiddle `exponent`, 5.73 ns | 189.04 | pair 2 twiddle table ROM to `table_word`, 5.29 ns |

```
Info:   clk-to-q  4.26  4.26 Source pair[1].twiddle.table_rom.0.0.DOB4
Info:    routing  1.03  5.29 Net pair[1].twiddle.block_table.read_word[22] (73,22) -> (73,25)
Info:      setup  0.00  5.29 Source pair[1].twiddle.table_word_TRELLIS_FF_Q_22.M
Info: Max frequency for clock 'local_clk': 189.04 MHz (PASS at 163.03 MHz)
```

The flush logic left the worst paths. The table below gives its worst
endpoint on each seed, with its rank among the 1,325 or 1,326 `local_clk`
endpoints, from `python3 scripts/long_nets.py --endpoints 10` on each
`report.json`. That script takes the setup time as zero except on LSR, so
these slacks are a little high.

| Seed | Before: worst flush endpoint, slack, rank | After: worst flush endpoint, slack, rank |
|---|---|---|
| 1 | `flush_on` DI, 1.11 ns, 2 (`tail_ok` CE 1.16 ns, 6) | `last_now` DI, 2.86 ns, 186 (`tail_ok` CE 3.00 ns, 193) |
| 2 | `tail_ok` CE, 1.58 ns, 50 | `last_now` DI, 2.74 ns, 179 (`tail_ok` CE 2.99 ns, 199) |

| Netlist | LUT4 | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|
| before (commit 097d5d1) | 6,416 | 5,184 | 42 | 15 |
| after (commit 9f79fe6) | 6,426 | 5,172 | 42 | 15 |

LUT4 and flip-flops are nextpnr's "Total LUT4s" and "Total DFFs". Both
seeds are now limited by the twiddle table reads of pairs 1 and 2, which
still have no output register.

### Checks

`make -C tb/unit/fft test selftest extended extended-selftest plants`, the
targets that CI runs, passes on commit 1415042, and so do `lint` and
`icarus` (on commit 9f79fe6). Every case is bit-exact, `bin_done` comes 69
clocks after the pushing word as before, and all six plants are caught by
the same checks with the same error counts as on the export of commit
097d5d1 (for example `no_void`, completeness, 3 errors).

In simulation the unit holds `in_order` and `last_now`, on every clock out
of reset, to the compare of the input register with a count that follows
that register, as the unit counted before (`the registered position
compare differs from that of the input register`). The new
`selftest-compare`, part of `selftest`, plants a bus count that does not
restart at a start in a copy of the unit, and that check stops the
`realistic` case:

```
[52000] %Error: fft_unit.sv:501: Assertion failed in fft_tb.dut: fft_tb.dut: the registered position compare differs from that of the input register
selftest: compare caught
```

We also ran the unit of commit 097d5d1 and the new one side by side in one
testbench (kept in the build folder), on random traffic with gaps, cut and
restarted symbols, skipped, repeated and wrong positions, random extended
tags, flushes run whole and cut by a start, `radio_ok` falls and resets.
Port B was read at random addresses and never written. Every output port,
`bufb_rdata` included, and the stage 1 valid, first and push flags,
`tail_ok`, `flush_on`, `frame_live`, `last_now` and `good_now` were compared
on every clock.

| Seed | Clocks | Differing clocks | `bin_done` (with ok) | Resets | `radio_ok` falls | Flush clocks |
|---|---|---|---|---|---|---|
| 1 | 10,020,021 | 0 | 948 (609) | 6 | 33 | 438,607 |
| 2 | 10,020,047 | 0 | 949 (587) | 12 | 49 | 395,633 |
| 3 | 10,020,060 | 0 | 947 (223) | 16 | 118 | 232,490 |
| 4 | 10,020,035 | 0 | 962 (207) | 9 | 110 | 289,184 |

The planted copy of `selftest-compare` in the same testbench differed from
the unit of commit 097d5d1 on 1,945,405 of 2,020,010 clocks.

### Not done or not met

- The whole design was not placed and routed with the change, so its effect
  on the full-device seeds is not known.
- The paths from the stream bus now have up to four LUT levels (into
  `bus_position` and `last_now`), where the deepest had three (into
  `in_start`). Out of context the bus is a set of input ports, so these
  paths are timed only from the port and not from the NCO's output
  registers. On the full device they start at the NCO's output registers.
- Seeds 3 and 4 and hold were not run.
- The side-by-side testbench is not part of the repository.
