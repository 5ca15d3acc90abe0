# Second full place and route: broadcast stages, seeds 1 and 2

The top level of commit c0bf94f, which adds the two broadcast stages on the
sample stream, was synthesized and placed and routed on seeds 1 and 2 side by
side, without a floorplan. The loop engine, estimators and cleanup were still
outside the top level.

```
make synth
make pnr SEED=1 & make pnr SEED=2
```

| Clock | Constraint (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|
| local_clk | 122.94 | 117.16, failed | 132.66 |
| radio_sclk | 122.94 | 97.67, failed | 155.40 |
| loop_clk | 61.44 | 317.86 | 302.30 |
| spi_sck | 25.00 | 134.37 | 143.55 |

Seed 2 met every clock, with all crossings under 6 ns, a hold bound of at
least 0.51 ns and Gray pointer skews of 0.24 and 0.41 ns. The broadcast
stages removed the first run's worst path. Seed 1 failed because the static
placer put part of the receiver's deframer at column 116, at the right edge,
while the FIFO memories stayed at columns 21 and 78:

```
routing   2.79  4.94 Net u_rx.fifo.armed_LUT4_A_Z[2] (113,21) -> (52,23)
routing   1.47  6.59 Net u_rx.fifo.accept (52,23) -> (21,23)
routing   2.75 10.04 Net u_rx.fifo.memory.0.1_ADA3 (21,23) -> (78,22)
1.50 ns logic, 8.74 ns routing
```

Without regions every path unit spread over the whole die (each of the three
`g_path` instances spanned columns 2 to 123). The fix is the floorplan in
flow/floorplan.py, which nextpnr runs before placement: the receiver stays in
columns 0 to 26 beside its pins, the link in columns 96 to 125 beside its
pins, and each path in a band of 46 columns that spans the full height and so
takes its share of every block RAM and multiplier row.
