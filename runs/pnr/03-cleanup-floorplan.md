# Third full place and route: cleanup in the top level, floorplan

The top level of commit e1c8e4e (cleanup units in the top level, before the
fix of their DC-bin bank switch, which changes no timing path named below)
was synthesized and placed and routed on four seeds side by side with the
floorplan script.

```
make synth
make -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4
```

The first floorplan also gave each path a band of 46 columns. With it,
nextpnr's static placer was still in strict legalisation on all four seeds
after 30 minutes, with 10 % of the logic cells overlapping at the end of
global placement, so the runs were stopped. The floorplan now constrains only
the receiver (columns 0 to 26) and the link (columns 96 to 125). With that,
global placement and legalisation took about 8 minutes.

| Clock | Constraint (MHz) | Seed 1 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| local_clk | 122.94 | 115.01, failed | 118.18, failed |
| radio_sclk | 122.94 | 163.08 | 141.68 |
| loop_clk | 61.44 | 316.46 | 289.10 |
| spi_sck | 25.00 | 130.11 | 130.79 |

Seeds 2 and 4 were still routing after 28 minutes and were stopped, so they
have no figure. The receiver no longer limits the radio clock. Both failing
local paths run from the link scheduler through its combinational cleanup
outputs (`cln_start`, `cln_bank`, `cln_ok`) into the cleanup windows of the
path units in the middle of the die:

```
routing   1.38  5.79 Net g_path[0].u_cleanup.window.bank_LUT4_Z_D[2] (108,28) -> (104,45)
routing   2.43  8.40 Net cln_bank[0] (104,45) -> (72,63)
setup     0.00  8.69 Source g_path[0].u_cleanup.window.edges[3]_TRELLIS_FF_Q_10.DI
1.65 ns logic, 7.04 ns routing
```

The fix registers the cleanup start signals and the FFT completion flags
where they cross between the link and the paths. The window now opens at
E(s) + 8,961 (specification, *Latency and link schedule*), and the
top-level cases smoke, full_load and alloc_change still pass bit for bit.
