# Cleanup unit, out-of-context timing

Each cleanup unit was synthesized, placed and routed on its own at 163 MHz, the same target as the other units, which leaves about a quarter in hand over the 122.88 MHz local clock. Units 0 and 2 were run. Unit 1 has the same logic as unit 0, because both of its paths are tracked, and it was not run.

## First attempt and fix

The first attempt used `--placer static`, as the NCO record does. On this unit the static placer never settled one of its five block RAMs. After more than 4,000 iterations the log still showed

```
Info: overlap: COMB=1.9%, FF=0.8%, RAM=20.0%, MUL=0.0%
```

so we stopped the run and changed the target to the heap placer (`PLACER ?= heap` in the makefile).

The heap run then closed at 106.50 MHz on unit 2. The worst path went from `window.k_next` through the comparisons that picked the next RE of the span pass, a jump to the upper span and the end-of-pass test, into the clock enable of `window.pass`. That was 6.47 ns of routing on nine levels. We moved the comparisons onto the first clock of each tick, so the second clock only selects between registered results, and we replaced the saturation compares by a check of the bits above bit 17. The edge table was also changed from two banks with a select on every read to three plain copies (built, summing, window), which removed about 650 LUT4s of multiplexers.

The second run reached about 128 MHz. Its worst path now started at a block RAM without its output register (4.26 ns clock-to-out) and went through the core table's three-way data select into a multiplier operand. We registered the data of all three tables once more before the multipliers. This costs a clock in each pipeline and moves the last write of the worst symbol from window clock 1,693 to 1,694 of 1,919. The unit testbench passed bit for bit after each of these changes.

| Run | Unit | Fmax after routing | LUT4 | DFF | Worst path |
|---|---|---|---|---|---|
| bank-selected table, heap | 2 | 106.50 MHz | 5,351 | 2,952 | `window.k_next` to `window.pass` enable |
| comparisons moved, three copies | 0 | 127.73 MHz | not kept | 3,200 | `window.core_rom` to `window.operand_a[0]` |
| comparisons moved, three copies | 2 | 128.53 MHz | not kept | 2,715 | `window.core_rom` to `window.operand_a[0]` |
| table data registered | 0 | 136.43 MHz | 5,020 | 3,382 | `edges.limit[0]` to `edges.side[3].present.span` |
| table data registered | 2 | 129.74 MHz | 4,479 | 2,897 | `edges.prb` to `edges.scan_run` |

The target is not met. Both units now close above the 122.88 MHz local clock but not at 163 MHz. The remaining worst paths are in the edge builder, which runs once per symbol: the PRB owner test feeding the run counter (5.15 ns of routing on unit 2), and the end-of-allocation limit feeding the span length of an edge. Neither has a register between its adder and its comparison. The next step is to register the per-user owner tests and to split the span and boundary arithmetic over one more finishing clock, which the builder can afford because it has over 8,000 clocks per symbol.

## Commands

Tools were Yosys 0.69 and nextpnr-0.11.1. The runs were made with

```
make -C tb/unit/cleanup ooc UNIT=0 OOC_SEED=1
make -C tb/unit/cleanup ooc UNIT=2 OOC_SEED=1
```

and the target runs these commands (unit 0 shown, paths relative to the checkout):

```
yosys -q -l build/cleanup_rtl/ooc_unit0/yosys.log \
    -p 'read_slang --top cleanup_unit -G UNIT=0 rtl/cleanup_pkg.sv rtl/cleanup_edges.sv rtl/cleanup_moments.sv rtl/cleanup_window.sv rtl/cleanup_unit.sv' \
    -p 'synth_ecp5 -nowidelut -top cleanup_unit' -p 'tee -o build/cleanup_rtl/ooc_unit0/utilisation.txt stat -width' \
    -p 'write_json build/cleanup_rtl/ooc_unit0/cleanup_unit.json'
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap \
    --freq 163 --seed 1 --json build/cleanup_rtl/ooc_unit0/cleanup_unit.json \
    --report build/cleanup_rtl/ooc_unit0/report_seed1.json --log build/cleanup_rtl/ooc_unit0/nextpnr_seed1.log -q
```

The tables are `rtl/gen/cleanup_taps.hex`, `cleanup_span.hex` and `cleanup_core.hex`, written by `python3 -m dfcmodel.fixed.cleanup --write`.

## Utilisation

Figures are from the nextpnr logs of the last runs above.

| Resource | Unit 0 | Unit 2 | Requirements' estimate |
|---|---|---|---|
| LUT4, total | 5,020 | 4,479 | 2,500 |
| Flip-flops | 3,382 | 2,897 | |
| LUT RAM write ports (`TRELLIS_RAMW`) | 191 | 191 | |
| DP16KD | 5 | 5 | 4 |
| MULT18X18D | 8 | 8 | 8 |

The multipliers match the estimate. The block RAMs are the five that the cleanup section of the specification derives (taps, span and three for the core table), one more than the requirements' table. The LUT4 count is about twice the estimate. Most of it is carry logic for the 36-bit moment sums, the 37- and 38-bit component and leakage sums and the rounding adders, and LUT RAM for the moment, core and component memories. Unit 2 is smaller because path 5 has no edges.

## Not checked

- Only seed 1 was run, on units 0 and 2.
- The logs contain no hold analysis, so hold is left to the top-level runs.
- Out of context, no path from or to the unit's ports is timed. The bin bus, port B and the allocation lookup are timed only at the top level.

The RTL measured here is the working copy before its first commit.
