# Seventh place and route: multiplier and cutoff paths

Two netlists were placed and routed on four seeds each with `make pnr
SEED=n` (static placer, receiver and link regions), and their routed
critical paths decided the next changes.

## Netlist of commit 333e1e7

The receive window and the FFT's shortened input path were in, the
timing-slope discriminator not yet (50,615 LUT4, 45,568 flip-flops, 179
DP16KD, 120 MULT18X18D).

| Seed | local_clk (MHz) | loop_clk (MHz) | Worst local path |
|---|---|---|---|
| 1 | 104.43 | 88.79 | FFT twiddle multiplier, 3.00 ns into and 3.11 ns out of the MULT18X18D |
| 2 | not routed | | router not finished after 40 minutes, stopped |
| 3 | 91.94 | 96.06 | shared first stream stage across the die into the allocation table's cutoff logic |
| 4 | 98.78 | 81.08 | FFT twiddle multiplier, 3.03 ns into and 3.63 ns out |

```
clk-to-q 0.40 g_path[1].u_fft.pair[1].twiddle.re_high_2_TRELLIS_FF_Q_3
routing  3.00 g_path[1].u_fft.pair[1].twiddle.re_high_2_MULT18X18D_A9
logic    3.07 g_path[1].u_fft.pair[1].twiddle.re_high_2_MULT18X18D_A9
routing  3.11 g_path[1].u_fft.pair[1].twiddle.re_part_3_TRELLIS_FF_Q_23
```

Yosys maps a product onto the MULT18X18D without its registers, and the
placer could not keep the operand and product flip-flops beside the
multiplier rows. The twiddles now keep both inside the block
(`rtl/dsp_multiply.sv`, commit 678f91a), and the register block got its own
copy of the first stream stage (3350068).

## Netlist of commit 678f91a

With the timing-slope discriminator and the registered twiddles the netlist
had 56,228 LUT4, 47,626 flip-flops, 179 DP16KD and 126 MULT18X18D.

| Seed | local_clk (MHz) | loop_clk (MHz) | Result |
|---|---|---|---|
| 1 | | | router had 158,102 arcs left after 31 minutes, stopped |
| 2 | 83.97 | 79.80 | routed in about 20 minutes after placement |
| 3 | | | 74,226 arcs left after 31 minutes, stopped |
| 4 | | | 155,075 arcs left after 31 minutes, stopped |

Seed 2's worst path ran through the cutoff logic behind the register block's
new stage copy, which was now beside it, but whose eight levels still
spread over 11.9 ns:

```
clk-to-q 0.40 regs_stage_valid_TRELLIS_FF_Q
routing  1.02 regs_stage_valid_LUT4_D
routing  0.80 u_regs.alloc.boundary_LUT4_Z
routing  3.19 u_regs.alloc.subframe_known_LUT4_A_D_LUT4_Z_D_LUT4_Z_2
routing  1.18 u_regs.alloc.accept_LUT4_Z
routing  2.75 u_regs.alloc.loaded_TRELLIS_FF_Q_2
ERROR: Max frequency for clock '$glbnet$local_clk': 83.97 MHz (FAIL at 122.94 MHz)
```

Its loop-domain worst path is the loop engine's multiplier, 4.69 ns into and
4.39 ns out of the MULT18X18D, which still meets 61.44 MHz at 79.80 MHz.
Hold and every crossing passed `scripts/check_timing.py` on seed 2.

The subframe boundary is now decoded ahead of the register block's stage
copy, and the NCO, cleanup and estimator multipliers keep their registers in
the block as well (commit c198510). The three seeds that did not route show
that the growth of the discriminator and the receive window (from 46,465 to
56,228 LUT4) brought the router back to its limit, so the pnr stage now stops
a seed after PNR_TIMEOUT seconds (3,300) and counts it as failed.

## Not checked

Seeds 1, 3 and 4 of the second netlist were stopped without a routed
figure. The placer's pre-routing estimates of local_clk were 63 to 78 MHz on
every run, which says little about the routed figure.
