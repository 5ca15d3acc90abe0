# Smoke case on the synthesized netlist

The smoke case of the top-level testbench was run on the netlist that
`make synth` gives, written back to Verilog by Yosys and simulated in
Verilator with the cell models listed in `tb/top/netlist/README.md`.

```
make -C tb/top/netlist/check JOBS=3
python3 scripts/netlist_sim.py --jobs 4
```

Each run used a copy of the working tree, so that the RTL could not change
under it. Run 1 had the RTL and model of commit 72c0275, with the testbench,
`run_case.py`, `tb/top/Makefile` and the top Makefile as uncommitted working
copies. Run 2 had commit 279158d, with the DMRS estimators and the loop engine
in the top level, and differed from it only in a comment of
`tb/top/netlist/DP16KD.v`.

| Cells | Run 1 | Run 2 |
|---|---|---|
| LUT4 | 20,091 | 31,629 |
| TRELLIS_FF | 49,296 | 67,338 |
| CCU2C | 6,857 | 10,038 |
| TRELLIS_DPR16X4 | 858 | 1,083 |
| DP16KD | 148 | 173 |
| MULT18X18D | 78 | 100 |
| all cells | 77,350 | 110,383 |

## Result

Both runs passed the full case, so no shorter prefix was needed. Every
symbol, header and latency check of the testbench passed, with the same port
latency as the RTL run of the same tree.

| Measure | Run 1 | Run 2 | RTL |
|---|---|---|---|
| symbols compared | 28 of 28 | 28 of 28 | 28 of 28 |
| header and RE errors | 0 | 0 | 0 |
| port latency (local clocks) | 10,953.791 | 10,953.791 | 10,953.791 |
| header group 0 at E(s) + 10,944 | 28 of 28 | 28 of 28 | 28 of 28 |
| synthesis | | 372 s | |
| Verilator build, 4 jobs | 695 s | 975 s | 22 s with the run |
| simulation | 293 s | 463 s | |
| whole script | 20 min | 30 min | |

```
symbols: 28 of 28 compared, 1 after the list ignored
errors: 0 header words, 0 REs, 0 in all
internal latency: 28 of 28 compared symbols with header group 0 at E(s) + 10944, 30 symbol events, 29 link starts
PASS dfc_top_tb
netlist_sim: smoke.yaml on the netlist passes
```

The smoke case runs with the host schedule, so the loop engine of run 2 was
in the netlist but did not write the schedule.

## Earlier attempts

The installed Yosys declares DP16KD in `ecp5/cells_sim.v` only as a blackbox,
and its MULT18X18D exists only as a blackbox in `cells_bb.v`, so neither could
be simulated from the library. We wrote both models in `tb/top/netlist/` and
read only `common_sim.vh` and `ccu2c_sim.vh` in place. `NO_INCLUDES` had to be
defined, because `common_sim.vh` otherwise includes the FD1P3 and I/O wrapper
files, and the one `$_TBUF_` cell (SPI MISO) needed `simcells.v`.

The first Verilator build took 27 minutes, almost all of it in four large C++
files. With `--output-split 4000` it took 11 to 12 minutes on four jobs.

Two runs on netlists from the shared build folder failed, and neither was a
netlist fault. A netlist synthesized before the cleanup joined the top level
gave 7,877 RE errors against vectors from a model that had the cleanup. A
netlist synthesized while the cleanup RTL was still being changed gave 243 RE
errors of one LSB in the second user's allocation, because the RTL had moved
on after that synthesis. We then synthesized and simulated one fixed copy of
the tree, which passed.

The netlist smoke test is only meaningful on a netlist of the same tree as
the vectors, which `make release` gives because it synthesizes first.

## Check of the check

The cell models were compared with Yosys' own mapping of a behavioural design
with the same block RAM and multiplier configurations, over 199,998 random
cycles. The check passed on the models as committed and failed on every
planted model fault.

| Model fault, in a copy | Cycles with a difference |
|---|---|
| none | 0 |
| narrow entries without the skipped ninth bits | 68,964 |
| 36-bit words swapped | 199,998 |
| read before write replaced by a held output | 98,513 |
| byte enables ignored | 175,578 |
| signed multiplier treated as unsigned | 150,280 |

The read-before-write fault first passed unnoticed, because Yosys had mapped
every RAM of the check design with the write and the read on different ports.
A single-port RAM was added to the check design, and the fault was then
caught.

The script itself was run once on a copy of the netlist of run 1 in which the
INIT of one LUT4 on the mapper's RE path (`u_link.selected_TRELLIS_FF_Q_DI_LUT4_Z_5`,
16'hcfc0 made 16'h303f) was inverted. Bit 6 of every RE came out flipped and
the run failed.

```
python3 scripts/netlist_sim.py --netlist build/release/planted/dfc_top_netlist.v --jobs 4

ERROR 498.125 us: symbol 0 (subframe 0 symbol 0) RE 0: got 00010045, expected 00010005
errors: 0 header words, 67200 REs, 112 in all
netlist_sim: smoke.yaml on the netlist FAILS
```

## Not checked

The netlist runs without delays, so timing is not checked here. Verilator is
two-state, so unknown levels after reset are left to the Icarus run of the
RTL, which was not run for this record. Only the smoke case was run on the
netlist.
