# Fifteenth place and route: seed 2 traced, fold difference registered

## Seed 2 of the extended design

Seed 2 of commit 0860dca (the extended design of run 14) was placed again
with the same command and the same seed, once with router1 as in `make pnr`
and a 9,000 s limit, and once with `--router router2 --router2-heatmap`.
Both ran beside two unit testbench runs and three top-level case runs, a
lighter load than that of run 14, which also had CI and coverage running.

Router1 finished: 2,684 s of routing after about 11 minutes of placement,
and every clock met.

```
Info: Router1 time 2683.96s
Info: Max frequency for clock             '$glbnet$local_clk': 125.52 MHz (PASS at 122.94 MHz)
Info: Max frequency for clock              '$glbnet$loop_clk': 81.67 MHz (PASS at 61.44 MHz)
```

So the stall of run 14 was the router's tail running past the 5,400 s limit
under load, not a placement that cannot be routed. Router2 did not converge
and was stopped after iteration 15 (8,765 overused wires, down from 9,678 at
iteration 9 and up again from 8,068 at iteration 12). Its heatmap of
iteration 15 puts the overuse at columns 72 to 111 and rows 24 to 71, with
the peak at columns 88 to 95, rows 56 to 63, beside the link region's left
edge. By net the overuse is led by the three estimators (2,852, 2,192 and
1,972), FFT 0 (1,617), the loop engine (1,473) and FFT 1 (1,269), and by
name the estimators' multiplier `product` and `product_held`, `c_value` and
`cm_out_im`, the FFT twiddle parts and `port_b_addr`. That is the same
region and the same units as seed 2 of release 1.0 (run 13).

No region was added. The limit is now 7,200 s (`PNR_TIMEOUT` in the
Makefile), and the release run's simulation steps run at nice 10 so that
each nextpnr process keeps its core.

## Fold difference and flywheel period

Seed 4 of release 1.1 missed on NCO 1's fold path, where the saturated
difference of the stored prefix sample and the body sample went straight
into the multiplier's A register, and seed 4 of run 14 was led by the link
scheduler's flywheel, whose mode picked the period constant in front of the
21-bit add into `fly_left`. Commit fd7554c registers the difference in the
fabric, with the weight read a clock later to match, so the NCO takes 17
clocks instead of 16 and the last bin of a symbol is written one clock
later (E(s) + 8,920 in normal CP and 10,328 in extended CP in the FFT unit
testbench, against 8,959 and 10,368). The link scheduler keeps the next
period in `fly_step`, set a clock ahead with the symbol count, and a
simulation check compares it with the period on every clock. The check
failed as soon as the reset ended when the reset value was planted wrong. Neither
change moves a link slot or a model figure. The NCO units gain 99
flip-flops each (1,923, 1,923 and 1,564 in all, NCO 2 +7.7 % against release
1.1) and the link loses 8 LUT4.

`make pnr-seeds` ran on commit fd7554c in its own checkout, beside the
helper test runs, with the 5,400 s limit:

| Seed | local_clk (MHz) | loop_clk | radio | spi | Router1 (s) | Worst local path |
|---|---|---|---|---|---|---|
| 1 | 124.38 | 87.13 | 154.25 | 160.82 | 1,045 | FFT 1's bin buffer block RAM into `bufb_rdata` (8.04 ns, 3.48 ns of it one net) |
| 2 | 128.77 | 75.79 | 148.85 | 141.80 | 1,674 | an allocation copy bit into estimator 1's `held_active` (7.77 ns) |
| 3 | 127.78 | 84.28 | 145.26 | 155.23 | 1,557 | NCO 2's fold product into `st_re` (7.83 ns) |
| 4 | 117.79 | 88.35 | 156.59 | 148.72 | 1,110 | the link's `loop_reset_request` through the register block's OR gate into the schedule port's `late_schedule` (8.49 ns, 3.48 ns of it one net) |

Seeds 1, 2 and 3 meet every clock, and all four finished routing within
the limit (43 minutes for the four). On every seed the hold bound is
positive in every domain (worst 0.513 ns), every crossing net is within
8.13 ns (worst 4.685 ns, spi to local, seed 1), every reset assertion
within 16.27 ns (worst 11.831 ns, loop to local, seed 3) and the Gray
pointer skew at most 0.777 ns of 1.2 ns (seed 4). nextpnr packs the design
into 67,184 of 83,640 logic cells (80 %) and 48,307 flip-flops (57 %).

Neither fold path nor the flywheel leads any seed now. The output side of
the fold multiplier (seed 3) met with 0.23 ns to spare.

## Left as it is

Seed 4 misses on the loop reset request. The link's request and the
register block's host loop reset meet in one OR gate that feeds the loop
engine's local side, where the request clears the schedule port within the
same clock. A register copy of the two requests beside the schedule port
was written and dropped: the top-level cases that place a loop reset on an
exact clock force `host_loop_reset` itself, and a copy would have needed
those forces moved to its input, which is more risk to the clock-exact
reset cases than one seed of four is worth. The bin buffer read of seed 1
is a 2:1 select behind a block RAM without its output register, and a
register there would add a clock to port B.

## Not checked here

Line coverage, the netlist and four-state runs, the crossing list, the
register copies and the bitstream belong to the release run and were not
run on this netlist.

## Later

`fly_step` was taken out again in commit 610e97e, because its 21 registers
on the flywheel advance enable led seed 4 of the release run of 01bf790
(runs/release/11-release-timing-miss.md).
