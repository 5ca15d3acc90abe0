# Fourth full place and route: registered cleanup start and FFT flags

The top level of commit 82c385a (the cleanup start signals and the FFT
completion flags registered between the link and the paths, floorplan with
the receiver and link regions only) was synthesized and placed and routed on
four seeds side by side. The estimators and the loop engine were not yet in
the top level.

```
make synth
make -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4
```

Seed 3 finished in 27 minutes. Seeds 1, 2 and 4 were still in the router
after 28 minutes, with no sign of converging soon, and were stopped to free
the machine for the next run, so they have no figure.

| Clock | Constraint (MHz) | Seed 3 (MHz) |
|---|---|---|
| local_clk | 122.94 | 110.34, failed |
| radio_sclk | 122.94 | 172.53 |
| loop_clk | 61.44 | 344.00 |
| spi_sck | 25.00 | 138.70 |

The cleanup path of the third run is gone. The new worst local path starts at
the shared broadcast register of `radio_ok`, which the placer put at column 44
near the NCO units, and ends in the link at column 119:

```
clk-to-q  0.40  0.40 Source bcast_radio_ok_TRELLIS_FF_Q.Q
routing   3.67  4.07 Net bcast_radio_ok (44,40) -> (119,31)
...
routing   1.04  9.06 Net u_link.issue_LUT4_D_Z_LUT4_D_Z (122,64) -> (124,49)
setup     0.00  9.06 Source u_link.subcarrier_in_prb_TRELLIS_FF_Q.CE
1.29 ns logic, 7.77 ns routing
```

The rest of the path is inside the link, which the placer spread over rows 31
to 64 of its region. The fix gives the link its own copy of the second
broadcast stage, constrained to the link's region, and limits the link region
to rows 4 to 60 around the baseband pins (rows 14 to 35) and the receiver
region to rows 0 to 45 around the radio pins (rows 11 to 20).

The crossing check on seed 3 found six clock pairs with worst routed delays
from 1.19 to 6.41 ns against 8.13 ns, Gray pointer skews of 0.63 and 0.45 ns
against 1.2 ns, and hold bounds of at least 0.51 ns.

runs/pnr/placement.png is drawn from seed 3 of this run with
`python3 scripts/placement_png.py build/pnr/seed3/routed.json runs/pnr/placement.png`.
It shows the receiver at the left edge and the link at the right, as the
floorplan asks, and the three path units interleaved over the whole die,
which is what the bands of the first floorplan tried and failed to prevent.
