# Register block out of context

The register block (`regs` with `spi_slave`, `alloc_table`, `regs_counter`, `toggle_sync` and `sync_level`) was placed and routed alone on the LFE5U-85F-8 in CABGA381 with `local_clk` at 163 MHz and `spi_sck` at 25 MHz. Tools were Yosys 0.69+post and nextpnr-ecp5 0.11.1. The runs were made on uncommitted changes on top of c2ef2e3.

## Commands

```
mkdir -p build/regs/ooc
printf 'ctx.addClock("local_clk", 163)\nctx.addClock("spi_sck", 25)\n' > build/regs/ooc/clocks.py
yosys -q -l build/regs/ooc/yosys.log -p "read_slang -D SYNTHESIS --top regs rtl/regs.sv rtl/spi_slave.sv rtl/alloc_table.sv rtl/regs_counter.sv rtl/toggle_sync.sv rtl/sync_level.sv; synth_ecp5 -nowidelut -top regs -json build/regs/ooc/regs.json; tee -o build/regs/ooc/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 --json build/regs/ooc/regs.json --pre-pack build/regs/ooc/clocks.py --report build/regs/ooc/report_seed1.json --log build/regs/ooc/nextpnr_seed1.log
```

The clocks are set in a pre-pack script because an LPF in out-of-context mode asks for a location on every port. The second run used `--seed 2` with its own report and log names.

## Result

Both seeds meet 163 MHz on `local_clk`, and SPI has a wide margin.

| Seed | local_clk | spi_sck | local_clk to SPI falling edge | SPI to local_clk |
|---|---|---|---|---|
| 1 | 186.32 MHz | 146.41 MHz | 1.55 ns | 1.40 ns |
| 2 | 181.52 MHz | 139.28 MHz | 1.75 ns | 1.43 ns |

```
Info: Max frequency for clock   'spi_sck': 146.41 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock 'local_clk': 186.32 MHz (PASS at 163.03 MHz)
Info: Max delay posedge local_clk -> negedge spi_sck  : 1.55 ns
Info: Max delay posedge spi_sck   -> posedge local_clk: 1.40 ns
```

The worst `local_clk` path is now the block RAM's own clock-to-output (4.26 ns) into the register behind it. Both crossings are one register hop. The path into the SPI falling edge has one LUT, the load multiplexer of the MISO shift register, in front of the flop.

Utilisation (seed 1):

| Resource | Used | Requirements' estimate |
|---|---|---|
| LUT4, total | 2,626 | 2,000 |
| of which logic | 892 | |
| of which carry | 504 | |
| of which distributed RAM and its write ports | 820 + 410 | |
| DP16KD | 1 | 4 |
| TRELLIS_FF | 2,633 | |
| MULT18X18D | 0 | 0 |

The block is 31 % over the requirements' LUT estimate. The three allocation lookup ports take 205 `TRELLIS_DPR16X4` cells, 1,230 LUTs, and 145 of those cells hold the DMRS descriptors of the estimator port, which gives all five users' descriptors of a slot in one clock. A flop table with a four-way multiplexer per bit and port was estimated at about two LUTs per bit, which is more, and was not built. A descriptor port that gives one user per clock would need about 58 such cells instead of 145 and so save roughly 500 LUTs (estimate, not built), but it would change the allocation lookup of the RTL module boundaries.

## Runs that failed first

The first placement missed 163 MHz, and four fixes followed, each rerun on the default seed.

| Run | local_clk | Worst path | Fix |
|---|---|---|---|
| 1 | 154.51 MHz | register write address through six LUT levels to the clock enable of a shadow word, 6.47 ns | decode the write in its own register stage |
| 2 | 158.63 MHz | block RAM output (4.26 ns) through the read multiplexer into `read_hold` | a register behind the block RAM |
| 3 | 160.46 MHz | overlap check of ten user pairs in one clock, seven LUT levels | split it into three stages |
| 4 | 174.79 MHz | `pending_valid` through the cutoff decision to the write address of the slot RAM, 5.72 ns | write the slot copy one clock after the commit |
| 5 | 185.87 MHz | block RAM clock to output, 5.38 ns | none needed |

The extra clocks are allowed by the SPI framing. A read is still answered within seven local clocks of SCK edge 16, and writes reach the registers at least 1,960 ns apart, so a commit can never meet a shadow write in the clock after it.

After run 5 the overlap check was found to map two user pairs onto one flag bit, which Yosys reported as conflicting drivers and Verilator's lint did not. The index was corrected, the testbench gained a case with every pair overlapping alone, and the two seeds above were run on the corrected code.

## Not checked

The outputs `smp_tag_slot` and `smp_tag_stale` are combinational from the sample stream, and out of context nextpnr does not time paths from ports, so that path is only timed once the receiver drives it at the top level. The routed delays of the crossings were read from this report, not from the project's crossing check. No I/O timing was done here.

The RTL measured here is the one committed in 4207c61, which also added this record.
