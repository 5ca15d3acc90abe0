# Release run of commit c448cd7, failed on the coverage step

`make release` ran on a clean clone of commit c448cd7 with an empty build
folder from 01:09, with the two fixes of the run before it (the placed loss
cases placed again, the testbench declaration that Icarus needs). Every step
that finished passed except line coverage, whose own script was at fault.
The run was stopped at 02:10, with seeds 2 and 3 still in Router1, to start
the next run sooner.

```
git clone /work/main src && cd src && ln -s <empty folder> build
make release
```

| Step | Result |
|---|---|
| synth | pass, 268 s, the netlist byte-identical to that of the run of 433e5b1 |
| cdc | pass, 2,063 crossing bits |
| copies | pass, 88 copies |
| full | pass, 1,150 s |
| ci | pass, 19 of 19 checks in 1,545 s beside the other steps, 71 short cases among them |
| netlist | pass, `smoke` and `tb_ext_smoke` bit-exact on the synthesized netlist |
| fourstate | pass, `smoke` in 1,783 s and `tb_ext_smoke` in 1,657 s under Icarus, the planted unknown level caught |
| growth | pass, largest the cleanup's flip-flops at +9.7 % |
| constraints | pass |
| coverage | **fail**, see below |
| pnr-seeds | seeds 1 and 4 routed, seeds 2 and 3 stopped in Router1 |

## Coverage

```
total                              4176   4010    96.0%
cases: 62 of 71 passed and merged, failed: tb_irq_host tb_irq_sources tb_ext_loss_to_extended_first ...
coverage: FAIL: 1 RTL files never elaborated: rtl/block_ram.sv
coverage: FAIL: 9 cases failed and were left out: ...
```

The coverage build took its probe defines from four of the seven probe sets
of `run_case.py`. The interrupt and loss probes, added for the interrupt and
placed-loss cases, were missing, so those nine cases stopped at once:

```
%Fatal: dfc_top_tb.sv:1858: Assertion failed in dfc_top_tb.read_irq_expectation: placed IRQ_STATUS writes need the register probes, which only the RTL build defines
```

`rtl/block_ram.sv` holds only continuous assignments and the DP16KD
instance, which give Verilator no line points, and the script took any
module without points for one that was never elaborated. Both were fixed in
commit 2079304: the coverage build now takes every probe from the function
that the design build uses, and a file of assignments and instances that a
covered file instantiates is listed as having no line points. A file with a
process and no points, or one that no covered file instantiates, still
fails (`scripts/tests/test_coverage.py`). Coverage was last run on main
before the interrupt probes, so the missing probes had not shown.

## Timing of the two routed seeds

Seeds 1 and 4 gave the figures of the run of 433e5b1 again (local_clk 135.56
and 133.07 MHz, MISO chain 4.080 and 4.508 ns), since netlist, constraints
and command were the same. Router1 took 2,222 and 1,369 s. When the run was stopped, seed 2 had 53,210
arcs left after 2,605 s of Router1 and seed 3 had printed no progress since
54 arcs left at 2,264 s.
