# First full place and route

The whole top level as it stood at commit 8ca39c4, with the FFT unit's working
files that were not yet committed and the twiddle images that df97992 then
added, was synthesized and placed and routed once on the committed seed. The
loop engine, the DMRS estimators and the inter-carrier cleanup were not yet in
the top level.

```
yosys -q -l build/synth/yosys.log -c flow/synth.tcl
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/dfc_top.json \
    --lpf constraints/dfc_top.lpf --placer static --seed 1 --report build/pnr/seed1/report.json \
    --detailed-timing-report --write build/pnr/seed1/routed.json \
    --textcfg build/pnr/seed1/dfc_top.config --log build/pnr/seed1/nextpnr.log -q
```

Synthesis took 2 minutes and place and route 9 minutes. nextpnr exited with
an error because `local_clk` missed its constraint by 0.4 MHz.

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| local_clk | 122.94 | 122.55, failed |
| radio_sclk | 122.94 | 153.59 |
| loop_clk | 61.44 | 359.97 |
| spi_sck | 25.00 | 127.36 |

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 28,014 | 83,640 |
| TRELLIS_FF | 38,354 | 83,640 |
| DP16KD | 133 | 208 |
| MULT18X18D | 54 | 156 |

The worst local path runs from `radio_ok` at the receiver's monitor on the
left edge (column 16) to the link scheduler on the right edge (column 96):

```
clk-to-q  0.40  0.40 Source u_rx.monitor.radio_ok_TRELLIS_FF_Q.Q
routing   3.19  3.58 Net radio_ok (16,26) -> (96,26)
...
routing   1.94  7.69 Net u_link.issue_LUT4_D_1_Z[1] (88,25) -> (46,25)
setup     0.00  8.16 Source u_link.next_prb_TRELLIS_FF_Q.CE
1.29 ns logic, 6.86 ns routing
```

This is the fan-out from the left-side FIFO that the architecture expected.
The fix puts two register stages on the sample stream and `radio_ok` between
the receiver and every consumer. The first stage feeds the allocation table
and the second carries the stream with its tag to the NCO units and the link,
so every consumer still sees them aligned. E(s) is now taken at the second
stage, which adds two clocks to the input side of the latency budget
(specification, *Latency and link schedule*).

The crossing check on this run found six clock pairs, each with a worst
routed delay under 6.1 ns, and a hold bound of at least 0.51 ns in every
domain. Hold rests on the assumed figures in flow/timing.yaml, because nextpnr
does no hold analysis.
