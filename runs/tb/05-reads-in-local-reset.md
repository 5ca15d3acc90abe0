# Reads in a local reset

In one top-level run of an extended-CP case, a STATUS read made right after
a local reset by a `ref_clk` stop returned 0xCA7ADFC0, the ID word, where
*Resets*, section *Local reset*, requires zero. The case had been changed to
wait for `regs_rst` to fall before its STATUS read, and the cause was left
open. These runs were made on commit 0860dca and on the commits that
followed it, in Verilator 5.046, with Yosys 0.69 and nextpnr-ecp5 0.11.1 for
the out-of-context runs.

## Cause

`read_hold` was cleared by `rst` only on a rising edge of `local_clk`
(`always_ff @(posedge local_clk)` in `regs`). Every cause of a local reset
also stops `local_clk`. At a `ref_clk` stop the PLL model drops LOCK and
stops all its outputs in the same instant, so no local clock edge comes
until the PLL has relocked and the start-up sequencer has restarted the edge
clock. `regs_rst` rises with LOCK, asynchronously, but `read_hold` keeps the
last word read before the reset for the whole stop. The SPI slave runs on
and loads `read_hold` into its MISO shift register at the falling SCK edge
after rising edge 24 of every read, so each read in the reset returned that
word. A request made in the reset never left `read_sync`, because its clock
was stopped, and a request answered before the reset left its answer in
`read_hold`, where the specification has it cleared.

In `tb_ext_reset_local` the last read before the reset is the ID read of
the start-up. A probe bound into `regs` and `dfc_clocking` (outside the
repository, named with `--rtl-list`) gave these times, in ns:

```
PROBE 1526960.673 LOCK=0
PROBE 1526960.673 regs rst rise read_hold=ca7adfc0
PROBE 1528848.589 loop_clk resumes after 1895.464 gap
PROBE 1532877.704 LOCK=1
PROBE 1533516.439 local_clk resumes after 6559.245 gap
PROBE 1533516.439 read_hold=00000000 rst=1
PROBE 1533687.337 regs rst fall read_hold=00000000
```

`local_clk` had no edge for 6,556 ns after LOCK fell, and `read_hold` held
0xCA7ADFC0 until that edge. The testbench's first ID read after the stop
starts as `ref_clk` restarts and loads inside this window, so it returned
the stale ID, and the wait for ID ended at 1,531.105 µs, with LOCK still
low. A STATUS read right after it loads inside the window as well and
returns 0xCA7ADFC0 too, which is the first report. With the wait for the
fall of `regs_rst` the STATUS read came after the release and passed.

With LOCK dropped and `ref_clk` running (`tb_reset_local_pll`) the local
clock runs for up to one loop clock before the sequencer stops the edge
clock. In that run one rising edge came 2.4 ns after LOCK fell, and a
synchronous clear would have acted on it, so whether `read_hold` was cleared
there depends on the clock phases. The read selects play no part. They are
decoded from the held SPI address and load only on `read_seen`, which `rst`
holds off, and the read pipeline is cleared on the clocks that `reset_sync`
needs before the release. Neither can reach `read_hold` while the clock is
stopped.

## Fix

`read_hold` now has an asynchronous clear on `rst` (`regs_rst`, itself
asserted without a clock in `dfc_top`). The release needs no timing of its
own, because `read_stage` is clear on every clock of the reset, so the flop
is not enabled when `rst` falls and holds zero on either side of the edge.
The 32 flops change from `LSR_OVER_CE` to `ASYNC` in the out-of-context
netlist (155 against 123 `ASYNC` flops).

With the clear alone, `make cdc` failed. Synthesis dropped the name
`read_hold` from the flops once they had the asynchronous clear, so the
crossing list's rule for the read word, which matches `u_regs.read_hold*`,
took 0 bits and the 32 bits came out unlisted:

```
SPI read word, loaded after the turnaround  local -> spi         0
UNLISTED local -> spi: spi_mosi_TRELLIS_FF_DI_Q_LUT4_A_1_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_11_C_TRELLIS_FF_Q -> spi_miso_out_TRELLIS_FF_Q.DI through logic
```

The out-of-context synthesis shows the same loss. `read_hold` now carries
`keep`, with which the names come back, and `make cdc` lists all 2,063
crossing bits, 32 of them on that rule. `make copies` passes with 65 copies.
The attribute costs 6 LUT4 in the out-of-context count.

## Checks

The top-level testbench now requires zero from every read whose load edge
comes while `regs_rst` is high, from one local clock after the rise, and
reads STATUS right after ID answers again. `tb_ext_reset_local_reads` places
a STATUS read around seven `ref_clk` stops. The unit testbench stops
`local_clk` with the reset at seven offsets from SCK edge 16 of an ID read,
after a read of UNTRACKED_OFFSET, and checks that read and a second one
made wholly in the reset, 14 loads. A planted copy of `regs.sv` with the
synchronous clear (`fault_hold_clear`) fails it.

On the register block of 0860dca:

```
ERROR 1531.065 us: SPI read of 0000 loaded 2823.944 ns after regs_rst rose, read ca7adfc0, expected zero
ERROR 1533.345 us: SPI read of 0003 loaded 5103.944 ns after regs_rst rose, read ca7adfc0, expected zero
ERROR 1533.385 us: STATUS after the local reset: read 0003 gave ca7adfc0, expected 00400404
```

from `tb_ext_reset_local`, and from the unit testbench with the fault:

```
ERROR at 3374164208 ps: read with the reset -40000 ps after SCK edge 16 and the clock stopped gave 0x00005a5a
ERROR at 3407806598 ps: read with the reset 80000 ps after SCK edge 16 and the clock stopped gave 0xca7adfc0
```

A reset up to 40 ns after edge 16 catches the request in the synchronizer
and gives the word of the read before, and one from 80 ns on comes after
the answer and gives ID.

| Run | 0860dca | With the clear |
|---|---|---|
| `tb_ext_reset_local` | fails, 3 errors, STATUS read 0xCA7ADFC0 | passes |
| `tb_reset_local` | fails, the first ID read loaded 2,824 ns into the reset gives 0xCA7ADFC0 | passes |
| `tb_ext_reset_local_reads` | fails on 6 of 7 placed reads and on 12 ID reads | passes, every read in the reset zero |
| `tb_reset_external`, `tb_reset_local_pll` | pass | pass |
| `make -C tb/unit/regs`, case with the clock stopped | 14 of 14 loads wrong (`fault_hold_clear`) | passes, with 10 planted faults caught |
| `regs` out of context, seed 1, `local_clk` / `spi_sck` | 184.40 / 149.75 MHz | 186.19 / 134.95 MHz |
| `regs` out of context, seed 2, `local_clk` / `spi_sck` | 181.52 / 122.88 MHz | 184.77 / 167.73 MHz |
| `make cdc`, `make copies` | not run | pass, 2,063 crossing bits listed, 65 copies |

The placed reads and what each returned are tabulated in *Top-level
testbench*, section *Reads in a local reset*. The out-of-context runs are
`OUT=... SEED=n sh tb/unit/regs/ooc.sh`, for 0860dca on an export of that
commit and for the fix on the RTL of commit a2d7031. nextpnr counts 2,647
LUT4 and 1,720 flip-flops, against 2,641 and 1,720 before. The clear
without `keep` gave 181.42 and 183.69 MHz on seeds 1 and 2, with the block
RAM's clock to output into `ram_data` as the worst `local_clk` path, as on
0860dca.

With the fix, `make -C tb/top -k -j2 short` passed all 46 short cases, and
`make -C tb/top -k selftest plants` passed its 5 loopback cases and caught
its 7 planted faults. Both were run on commit 69bcd8a and again on a2d7031,
which adds only the attribute.

## Not done

`irq_n` had the same synchronous clear. In a run of the unit testbench
with a case added outside the repository, `irq_n` was still low 1 µs into a
local reset with the clock stopped and went high on the first edge after
the restart, where *Resets*, section *Local reset*, has it go high with the
reset. A later commit sets it without a clock as well, and the unit case
above now pulls `irq_n` low before each stop and checks it high inside the
reset, with a planted clocked set (`fault_irq_set`) that it catches. The
whole design was
synthesized for `make cdc` and `make copies` only. It was not placed and
routed, and the Icarus build of the top-level testbench was made but not
run.
