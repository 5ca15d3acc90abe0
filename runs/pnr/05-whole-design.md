# Fifth full place and route: the whole design

The top level of commit 88933de, the first with every unit in it (receiver,
three NCO, FFT, estimator and cleanup units, loop engine, mapper and link,
registers), was synthesized and placed and routed on four seeds side by side,
with the link's own broadcast stage and the tighter receiver and link regions.

```
make synth
make -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4
```

| Resource | Used | Device | Requirements' table |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 62,855 | 83,640 (75 %) | 44,900 LUTs |
| Flip-flops (TRELLIS_FF) | 67,338 | 83,640 (80 %) | |
| DP16KD | 173 | 208 (83 %) | 149 |
| MULT18X18D | 100 | 156 (64 %) | 105 |
| LUT RAM (TRELLIS_RAMW) | 1,083 | 10,455 | |

The design is 40 % above the requirements' LUT estimate and fills 80 % of
the flip-flops. Synthesis took about 6 minutes and placement about
15 minutes per seed. Routing is the problem: nextpnr's default router had
routed only part of the 290,095 arcs of each seed after 30 minutes, with
progress slowing as the remaining arcs fought over the same congested
wires. A fifth run on seed 1 with the congestion-driven router
(`--router router2`) was started beside them to find out whether it
converges faster.

The figures of this run are added below as the seeds finish.
