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

After 80 minutes of routing no seed had finished. The default router's count
of arcs still to route stood at 113,016 (seed 1), 242,059 (seed 2), 60,194
(seed 3) and 95,920 (seed 4) of 290,095, and seed 3's count had not moved in
the last 40 minutes. The congestion-driven router on seed 1 went from 4,563
overused wires at its 14th iteration to 24,952 at its 35th, so it diverged.
Its pre-routing estimate put local_clk at 62 MHz. The runs were stopped with
the session, so this run has no routed figure, and no placement picture was
drawn from it.

The cause is area, not a single path: the design needs about 40 % fewer
logic cells and a good share fewer flip-flops before the placer can leave
the router room. This is the first item of the known issues.
