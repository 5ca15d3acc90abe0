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

# Lookup ports from LUT RAM

The block held 2,633 flip-flops, of which 820 were the output registers of the three lookup ports and 660 the shadow bank. The runs below were made on uncommitted changes on top of 3a71de3 with the same tools and commands as above.

## Cause and fix

Each lookup port read the slot tables into a register of every user's fields, 80 bits for the mapper and the cleanup and 660 bits for the estimator. The ports now register only the row they read, and the LUT RAM drives the outputs. The timing at the ports is unchanged, because the row follows the slot a clock later just as the data register did. A slot that no commit has written since the reset selects row 4, which is never written and reads as zero. A copy into the slot being looked up now shows a clock earlier than before, but that slot is the pending bank, which no consumer looks up until it comes into force.

Two pipeline copies of each register write (`write_address_d`, `write_data_d`) and the registered RAM write address and data were dropped. The captured write words stay put until the next write, at least 240 local clocks later, so every later stage reads them directly. A host schedule entry is now gathered into `sched_data` word by word instead of through two staging words and an 88-bit entry register. The words arrive between two `sched_we` pulses, so the entry is complete a clock before it is sent.

The shadow bank stays in flip-flops. A commit captured one clock before the cutoff must leave the whole bank readable from the clock after the cutoff, as the interface specification (Allocation timing) states, so it has to be copied in one clock, and a LUT RAM copy would need a fourth full-width read port.

## Results

Flat count of `build/regs/ooc/regs.json` with `scripts/utilisation.py --top regs --depth 2`, and nextpnr on seeds 1 and 2 at 163 MHz `local_clk` and 25 MHz `spi_sck`. The "before" row is the same synthesis of 3a71de3 and the seed runs recorded above.

| | LUT4 logic | LUT4 carry | LUT4 RAM | Flip-flops | DP16KD | `local_clk` seed 1 / 2 | `spi_sck` seed 1 / 2 |
|---|---|---|---|---|---|---|---|
| before | 892 | 504 | 410 | 2,633 | 1 | 186.32 / 181.52 MHz | 146.41 / 139.28 MHz |
| after | 883 | 504 | 410 | 1,590 | 1 | 184.54 / 185.63 MHz | 148.77 / 151.93 MHz |

The LUT4 total is 1,797 (1,806 before) against the requirements' 2,000, and no MULT18X18D is used. `make -C tb/unit/regs all` passes, with the SPI and commit timing cases unchanged and all five planted faults caught. A fault planted by hand in the new gathering of host schedule entries (word 0 inverted) was caught by the table load check.

```
Info: Max frequency for clock   'spi_sck': 148.77 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock 'local_clk': 184.54 MHz (PASS at 163.03 MHz)
Info: Max delay posedge local_clk -> negedge spi_sck  : 1.59 ns
Info: Max delay posedge spi_sck   -> posedge local_clk: 1.16 ns
Info:      Total DFFs:      1590/83640     1%
```

In a synthesis of the whole design with these changes (`make cdc`), `u_regs` counts 1,737 LUT4 and 1,551 flip-flops, against 1,680 and 2,584 for the same synthesis (`flow/synth.tcl`) of 3a71de3, and the structural crossing check passes. The LUT4 figure there rose by 57, although the block alone lost 9. The count names a LUT after the net it drives, and the lookup outputs now come straight from the LUT RAM, so some logic of the consumers is likely counted here. This was not traced further.

The worst `local_clk` path on seed 1 is the read select, from `read_address_q` into `register_q`, 5.42 ns.

## Not checked

The lookup outputs now leave the block through the LUT RAM read, so their delay to each consumer is only timed at the top level. The interface specification (Allocation timing) still says the ports give the fields from a register. The 288 flip-flops of the nine 32-bit counters were left as they are, because a counter may count on every clock and the testbench checks a read against that.

## Shadow write enables registered

The long-net map of the release run (commit c198510) showed the shadow bank's word enables, decoded from the captured write, reaching their 10 to 16 flip-flops after 8.7 to 9.0 ns. The enables and the write data are now registered, and a shadow write lands one clock later. Writes reach the local domain at least 240 clocks apart, so nothing can observe the extra clock. The lookup ports themselves are unchanged, and `dfc_top` now registers each of them beside its reader.

The runs were made on base commit 81c83ee plus the working tree, with the commands of the first section (seeds 1 and 2).

| | Flip-flops | LUT4 | `local_clk` seed 1 / 2 | `spi_sck` seed 1 / 2 |
|---|---|---|---|---|
| before (recorded above) | 1,590 | | 184.54 / 185.63 MHz | 148.77 / 151.93 MHz |
| after | 1,655 | 2,624 | 180.60 / 185.84 MHz | 144.01 / 140.73 MHz |

```
Info: Max frequency for clock   'spi_sck': 144.01 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock 'local_clk': 180.60 MHz (PASS at 163.03 MHz)
```

The RTL adds 35 word enables and a 32-bit data register, and the count rose by 65. Where the other two went was not traced. The worst `local_clk` path on seed 1 is still the read select from `read_address_q`. `make -C tb/unit/regs` passes with its five planted faults caught. The block later gained the `tag_state` output, which only brings existing registers out, and was not placed and routed again. Its table now uses `rtl/alloc_tag.sv`, which the Yosys command above must then read as well.

## Commit decision and read select

The next local endpoints after the estimators in the release run of 9bbfecd
were the allocation table's `loaded` enable, `commit_refused`,
`commit_accepted`, the pending registers and the register block's
`register_q` (runs/pnr/13-fixed-list.md). The commit's subframe number is
steady a clock before `commit_we`, so its range check, the subframe before
it and its zero flag are registered, and at a boundary the commit is compared
with the stream's subframe rather than with its increment. Enumerating all
256 pairs of commit and stream subframe gives the old decision for each. The
`loaded` flag is set with the table copy, and the lookups read
`loaded_now`, the flag ORed with the copy in flight, which equals the old
flag on every clock. The shadow word enables and the read selects are
decoded as the address is captured.

| Seed | Fmax, 9bbfecd record | Fmax, commit 1e72365 | spi_sck |
|---|---|---|---|
| 1 | 185.94 MHz | 187.23 MHz | 145.48 MHz |
| 2 | 183.05 MHz | 185.80 MHz | 134.37 MHz |

The runs were made with `OUT=build/regs/ooc_r11_s$SEED SEED=$SEED sh
tb/unit/regs/ooc.sh` (2,640 LUT4 and 1,717 flip-flops in nextpnr's count).
`make -C tb/unit/regs` passes with its five faults caught. The cutoff fault
now rewrites the new boundary compare (`accept = boundary_match` to `accept =
held_match`), the same fault on the moved line. The two stability assertions
were seen failing on planted copies of `regs.sv` that capture the write data
or the write address a clock late (`commit subframe 15 changed in the clock
of the commit`, `shadow address changed in the clock of the write`).

## Prefix mode

CONTROL.EXTENDED_CP is now a register of its own, cleared asynchronously by `external_reset` and kept through `rst`. `next_extended` copies it at each `smp_boundary` and follows it while `radio_ok` is 0 or `rst` is 1, and a flag for STATUS.EXTENDED_CP takes `smp_extended` at each boundary. CONTROL and STATUS read the two new bits. Both seeds still meet 163 MHz on `local_clk`, and the worst path is the same as on the "before" runs, from the table RAM's read data through the shared read logic into a read select (`table_ram.0.0.DOB8` to `read_counter_TRELLIS_FF_Q_4.DI` on seed 1).

The runs used `tb/unit/regs/ooc.sh` on the RTL of commit a8d7e09 ("after") and on an export of commit e5d3797 ("before"), both with Yosys 0.69 and nextpnr-0.11.1:

```
OUT=build/regs/ooc_after SEED=1 sh tb/unit/regs/ooc.sh
OUT=build/regs/ooc_after SEED=2 sh tb/unit/regs/ooc.sh
python3 scripts/utilisation.py build/regs/ooc_after/regs.json --top regs --depth 1
```

| RTL | LUT4 total | Flip-flops | DP16KD | MULT18X18D | `local_clk` seed 1 / 2 | `spi_sck` seed 1 / 2 |
|---|---|---|---|---|---|---|
| before (e5d3797) | 1,820 | 1,717 | 1 | 0 | 183.39 / 184.40 MHz | 141.92 / 131.58 MHz |
| after (prefix mode, a8d7e09) | 1,821 | 1,720 | 1 | 0 | 184.40 / 181.52 MHz | 149.75 / 122.88 MHz |

```
Info: Max frequency for clock 'local_clk': 184.40 MHz (PASS at 163.03 MHz)
Info: Max frequency for clock 'local_clk': 181.52 MHz (PASS at 163.03 MHz)
```

nextpnr counts 2,641 LUT4 and 1,720 flip-flops after packing (2,640 and 1,717 before). The "before" runs give 183.39 and 184.40 MHz where the record of commit 1e72365 above gives 187.23 and 185.80 MHz for what should be the same register block, and the difference was not traced. In the synthesis of the whole design (`make synth`, `python3 scripts/utilisation.py build/synth/dfc_top.json --units`) the register block grows from 1,708 to 1,714 LUT4 (+0.4 %) and from 1,678 to 1,681 flip-flops (+0.2 %) against e5d3797, with 1 DP16KD and no MULT18X18D in both. The asynchronous clear from `external_reset` is not timed by nextpnr.
