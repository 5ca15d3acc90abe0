# Cleanup unit, out-of-context timing

Each cleanup unit is synthesized, placed and routed on its own at 163 MHz, the same target as the other units, which leaves about a quarter in hand over the 122.88 MHz local clock. The current sources meet it on units 0 and 2 with seeds 1 and 2, and the slowest of those four runs reaches 163.29 MHz. Unit 1 has the same logic as unit 0, because both of its paths are tracked, and it was not run.

## Commands

Tools were Yosys 0.69 and nextpnr-0.11.1. The runs of the current sources were made with

```
make -C tb/unit/cleanup ooc UNIT=0 OOC_SEED=1
make -C tb/unit/cleanup ooc UNIT=0 OOC_SEED=2
make -C tb/unit/cleanup ooc UNIT=2 OOC_SEED=1
make -C tb/unit/cleanup ooc UNIT=2 OOC_SEED=2
```

and the target runs these commands (unit 0 and seed 1 shown, paths relative to the checkout):

```
yosys -q -l build/cleanup2/ooc_unit0_seed1/yosys.log \
    -p 'read_slang --top cleanup_unit -G UNIT=0 rtl/cleanup_pkg.sv rtl/cleanup_edges.sv rtl/cleanup_moments.sv rtl/cleanup_window.sv rtl/cleanup_unit.sv' \
    -p 'synth_ecp5 -nowidelut -top cleanup_unit' -p 'tee -o build/cleanup2/ooc_unit0_seed1/utilisation.txt stat -width' \
    -p 'write_json build/cleanup2/ooc_unit0_seed1/cleanup_unit.json'
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap \
    --freq 163 --seed 1 --json build/cleanup2/ooc_unit0_seed1/cleanup_unit.json \
    --report build/cleanup2/ooc_unit0_seed1/report_seed1.json --log build/cleanup2/ooc_unit0_seed1/nextpnr_seed1.log -q
```

The rows for commit e1c8e4e were made with the same target, with that commit's five sources passed in `RTL=` and a separate `BUILD=` folder. The tables are `rtl/gen/cleanup_taps.hex`, `cleanup_span.hex` and `cleanup_core.hex`, written by `python3 -m dfcmodel.fixed.cleanup --write`.

## First attempts

The first attempt used `--placer static`, as the NCO record does. On this unit the static placer never settled one of its five block RAMs. After more than 4,000 iterations the log still showed

```
Info: overlap: COMB=1.9%, FF=0.8%, RAM=20.0%, MUL=0.0%
```

so we stopped the run and changed the target to the heap placer (`PLACER ?= heap` in the makefile).

The heap run then closed at 106.50 MHz on unit 2. The worst path went from `window.k_next` through the comparisons that picked the next RE of the span pass, a jump to the upper span and the end-of-pass test, into the clock enable of `window.pass`. That was 6.47 ns of routing on nine levels. We moved the comparisons onto the first clock of each tick, so the second clock only selects between registered results, and we replaced the saturation compares by a check of the bits above bit 17. The edge table was also changed from two banks with a select on every read to three plain copies (built, summing, window), which removed about 650 LUT4s of multiplexers.

The second run reached about 128 MHz. Its worst path now started at a block RAM without its output register (4.26 ns clock-to-out) and went through the core table's three-way data select into a multiplier operand. We registered the data of all three tables once more before the multipliers, at the cost of a clock in each pipeline. These runs were made on the working copy before its first commit.

| Run | Unit | Fmax after routing | LUT4 | DFF | Worst path |
|---|---|---|---|---|---|
| bank-selected table, heap | 2 | 106.50 MHz | 5,351 | 2,952 | `window.k_next` to `window.pass` enable |
| comparisons moved, three copies | 0 | 127.73 MHz | not kept | 3,200 | `window.core_rom` to `window.operand_a[0]` |
| comparisons moved, three copies | 2 | 128.53 MHz | not kept | 2,715 | `window.core_rom` to `window.operand_a[0]` |
| table data registered | 0 | 136.43 MHz | 5,020 | 3,382 | `edges.limit[0]` to `edges.side[3].present.span` |
| table data registered | 2 | 129.74 MHz | 4,479 | 2,897 | `edges.prb` to `edges.scan_run` |

## Edge builder and window reads

Commit e1c8e4e closed at 128.87 to 138.47 MHz. Every one of its four worst paths was in the edge builder, which runs once per symbol. On unit 0 it ran from the allocation end to the span length of an edge:

```
Info: clk-to-q  0.40  0.40 Source edges.limit[0]_TRELLIS_FF_Q_10.Q
Info:    setup  0.29  7.33 Source edges.side[3].present.span_TRELLIS_FF_Q_3.LSR
Info: 3.49 ns logic, 3.84 ns routing
```

In one clock that path clamped the allocation end to PRB 100, subtracted the first PRB, compared the PRBs in use with 8 and formed 12 times their number. The PRB scan had the same shape, with the five per-user range tests, the owner priority and the run comparison in front of `scan_run` (7.71 ns on unit 2, seed 1). The builder has over 8,000 clocks a symbol, so we registered every step of it. The allocation end and the PRBs in use are now registered on every clock and settle two clocks after the capture, and the scan goes through three registered steps (range tests, owner, run count). The edge table is ready two clocks later than before, about 125 clocks after body sample 0.

With the builder fixed, five more paths came up one after another, each a few tenths of a nanosecond over:

- The rounding of H in front of the component memories. The rounding constant now goes into the sum of the first half, so only the shift and the saturation are left on that path.
- The core table read. Its 2,992 words take three block RAMs, and the select between them sat behind the 4.26 ns clock-to-out. Yosys does not use the DP16KD output register, so we gave every block RAM its own memory, loaded with the whole image and read with fixed upper address bits. Each block's data is now registered in the fabric before the select, and Yosys keeps only the 1,024 words that each memory can reach, so the unit still has five block RAMs. The INITVAL words of the unit 0 netlist were decoded and each core block holds its own third of the image.
- The filled-bit select of the moment read, which drove the synchronous reset of 144 flip-flops through 5.12 ns of routing. The read now takes two clocks, and the component step of the window takes its operands one clock later to match.
- The rounding of G. Every moment sum now starts at 1,024 instead of zero, so the window only shifts and saturates. An empty sum still reads as zero and gives G = 0.
- The tap match, which now registers its range tests and both tap distances before the queue word is formed.

The unit testbench passed bit for bit after each change. The extra clock of the moment read moves the last write of the worst symbol from window clock 1,694 to 1,695 of 1,919. The after rows also contain a functional change in the same working copy: the moment bank now switches on the symbol's DC bin (k = 600), which the FFT sends ahead of the next body, and the window takes its edge table from one copy per bank. That change adds the second copy of the window's part of the edge table.

The final runs report

```
Info: Max frequency for clock 'local_clk': 166.47 MHz (PASS at 163.00 MHz)
Info: Max frequency for clock 'local_clk': 163.29 MHz (PASS at 163.00 MHz)
```

for unit 0 on seeds 1 and 2. The worst path of seed 2 goes from a multiplier operand through the MULT18X18D to its product register (3.46 ns of logic), so the margin there is small and depends on where the multiplier lands.

| Sources | Unit | Seed | Fmax after routing | LUT4 | DFF | Worst path |
|---|---|---|---|---|---|---|
| commit e1c8e4e | 0 | 1 | 136.43 MHz | 5,020 | 3,382 | `edges.limit[0]` to `edges.side[3].present.span` |
| commit e1c8e4e | 0 | 2 | 128.87 MHz | 5,020 | 3,382 | `edges.limit[0]` to `edges.side[3].present.span` |
| commit e1c8e4e | 2 | 1 | 129.74 MHz | 4,479 | 2,897 | `edges.prb` to `edges.scan_run` |
| commit e1c8e4e | 2 | 2 | 138.47 MHz | 4,479 | 2,897 | `edges.limit[0]` to `edges.side[1].present.span` |
| builder registered | 0 | 1 | 150.65 MHz | not kept | not kept | `window.total_im` to `window.h_even_im` write data |
| H rounding moved | 0 | 1 | 153.23 MHz | 5,154 | 3,595 | `window.core_rom` to `window.core_high_q` |
| core table split | 0 | 1 | 149.23 MHz | 5,150 | 3,671 | `window.core_address` to `moments.read_moment` reset |
| core table split | 2 | 1 | 163.13 MHz | 4,541 | 3,093 | `moments.in_stream` to `moments.push_entry` |
| moment read in two clocks | 0 | 1 | 161.60 MHz | 5,169 | 3,680 | `moments.read_moment` to `window.moment_g` |
| moment read in two clocks | 0 | 2 | 159.67 MHz | 5,169 | 3,680 | `moments.in_stream` to `moments.push_entry` |
| current | 0 | 1 | 166.47 MHz | 5,091 | 3,746 | `moments.stage_index[0]` to `moments.old_filled` |
| current | 0 | 2 | 163.29 MHz | 5,091 | 3,746 | `window.operand_a[1]` to `window.product[1]` |
| current | 2 | 1 | 167.50 MHz | 4,466 | 3,168 | `moments.operand_weight_a` to `moments.product[0]` |
| current | 2 | 2 | 168.75 MHz | 4,466 | 3,168 | `moments.operand_weight_a` to `moments.product[1]` |

The intermediate rows were run on unit 0 and seed 1 unless shown, and the current sources are the working copy on top of commit e1c8e4e.

## Utilisation

Figures are from the nextpnr logs of the current sources, seed 1.

| Resource | Unit 0 | Unit 2 | Requirements' estimate |
|---|---|---|---|
| LUT4, total | 5,091 | 4,466 | 2,500 |
| LUT4 as logic, carry, RAM | 2,407, 1,538, 764 | 1,996, 1,324, 764 | |
| Flip-flops | 3,746 | 3,168 | |
| LUT RAM write ports (`TRELLIS_RAMW`) | 191 | 191 | |
| DP16KD | 5 | 5 | 4 |
| MULT18X18D | 8 | 8 | 8 |

The multipliers match the estimate. The block RAMs are the five that the cleanup section of the specification derives (taps, span and three for the core table), one more than the requirements' table. The LUT4 count is about twice the estimate. Most of it is carry logic for the 36-bit moment sums, the 37- and 38-bit component and leakage sums and the rounding adders, and LUT RAM for the moment, core and component memories. Unit 2 is smaller because path 5 has no edges.

## Not checked

- Only seeds 1 and 2 were run, on units 0 and 2. Seed 2 of unit 0 passes by 0.29 MHz.
- The logs contain no hold analysis, so hold is left to the top-level runs.
- Out of context, no path from or to the unit's ports is timed. The bin bus, port B, the allocation lookup and `cln_bank` are timed only at the top level.
- The split core table relies on Yosys trimming each memory to the words it can reach. The block RAM count and the decoded INITVAL words of unit 0 show that it did, but no check in the flow watches for it.
