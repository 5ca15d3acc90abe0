# Crossing paths and the MISO path from the routed SDF

Until now the routed crossings were judged by `scripts/check_timing.py` alone,
which reads nextpnr's `detailed_net_timings`. That section carries one
launching clock per net and the arrival at each sink of the net. A held word
that passes through logic is seen only at the net into its capture register,
and only if that net's one clock is the far one, and every crossing had the
same 8.13 ns bound whatever its protocol. The MISO path ends at a pad with no
clock, so nothing read it.

## Fix

`scripts/check_paths.py` reads the SDF that nextpnr writes with `--sdf` and
does its own longest-path pass. It traces every clock pin back through the
DCCA and edge clock buffers to a source named in `flow/timing.yaml`, finds
the longest path from every clock-to-output arc of one domain to every pin
with a setup check in another, and matches each path to a rule by its source
and sink cells. Each rule has its own bound, derived in Pins, banks and
clocks, section Crossing bounds. The MISO rule adds the `spi_sck` pad to DCCA
route, the flop's clock-to-output and the flop-to-pad route, and checks them
against the first three rows of the SPI budget. `make pnr` now writes
`routed.sdf`, and `make pnr` and `make release-timing` run the script after
`check_timing.py`.

## Run

Seed 1 was placed and routed from the netlist of 097d5d1 (the RTL has not
changed since) with

```
make synth
make pnr SEED=1 PNR_OPTIONS="--sdf build/pnr/seed1/routed.sdf" PNR_TIMEOUT=10800
python3 scripts/check_paths.py build/pnr/seed1/routed.sdf
```

nextpnr took about 35 minutes. local_clk reached 116.74 MHz against
122.94 MHz, so `check_timing.py` fails, as it already did on this seed. The
SDF has 118,690 cells and 369,926 connections, and the script read it in
16 s with 0.7 GB of memory.

```
1848 crossing paths from 118690 cells and 369926 connections, 54359 clock pins in a domain, 0 tied to a constant
MISO: spi_sck -> spi_miso_out_TRELLIS_FF_Q (negedge CLK) -> spi_miso
  clock pad to flop                   3.403 ns  allotted  3.000 ns  OVER
  clock to output                     0.395 ns  allotted  0.400 ns  ok
  flop to pad (0 logic arcs)          5.003 ns  allotted  1.000 ns  OVER
  total                               8.801 ns  allotted  4.400 ns  OVER
```

| Rule | From, to | Paths | Worst (ns) | Bound (ns) | Worst source and sink |
|---|---|---|---|---|---|
| prefix mode into the deframer | local, radio | 1 | 1.399 | 8.13 | `u_regs.next_extended` to `u_rx.mode_sync.cdc_chain` |
| level and toggle synchronizers | any | 31 | 2.246 | 8.13 | `u_regs.host_schedule` to `u_loop.host_sync.cdc_chain` |
| reset assertion | any | 18 | 4.830 | 16.27 | `local_rst` to `u_clocking.loop_reset.cdc_chain` |
| FIFO write reset | local, radio | 3 | 1.209 | 8.13 | `u_rx.monitor.fifo_hold` to `u_rx.fifo.write_rst` |
| DDR cell resets | loop, any | 10 | 2.006 | 8.13 | `radio_ddr_rst` to the IOLOGIC of `radio_data[1]` |
| SPI write word and address | spi, local | 317 | 4.036 | 15.97 | `u_regs.spi.request_address` to `u_regs.read_named` |
| SPI read word | local, spi | 32 | 1.570 | 272.0 | `u_regs.read_hold` to a `read_shift` flop |
| estimator mailbox words | local, loop | 1,422 | 2.544 | 32.25 | `g_path[0].u_estimator.mb_user_flags` to `u_loop.held_user_flags` |
| schedule transfer words | loop, local | 14 | 1.377 | 15.97 | `u_loop.transfer_tag` to `u_loop.schedule_port.held_tag` |

Every crossing path matches a rule and is within its bound. The MISO path
fails by 4.40 ns. The flop that drives the pad is placed 5.0 ns of routing
away from it, and the pad's route to the global buffer is 3.40 ns, which is
also over its assumed 3.0 ns.

As a check of the pass itself, the worst path of each of the seven
cross-domain clock pairs in nextpnr's `critical_paths` was compared with the
script's worst path for the same pair. Source, sink and delay agree in all
seven (local to loop 4.830, spi to local 4.036, loop to local 2.233, loop to
radio 2.006, local to radio 1.684, local to the SPI falling edge 1.570 and
radio to local 1.130 ns), and so does the path from the falling edge to the
MISO pad (0.395 + 5.003 ns).

| Check | Before | After |
|---|---|---|
| held word through logic | arrival at its last net, if that net's one clock is the far one, 8.13 ns | every path by rule, 15.97 to 272 ns |
| reset set of a chain | `*_reset.arst` nets, 16.27 ns | every path into the set, 16.27 ns |
| MISO clock-to-pad | not read | 8.80 ns against 4.40 ns, fails |

The netlist check was rerun with the new crossing list (`python3
scripts/check_cdc.py build/synth/dfc_top.json`), and its 2,063 crossing bits
all match a rule, as before.

Seed 2 ran beside seed 1 with the same options (`SEED=2`) and took about
85 minutes. local_clk reached 127.03 MHz and `check_timing.py` passes. Its crossing
paths all pass and its MISO path fails on the flop-to-pad route alone.

| Rule | Seed 1 worst (ns) | Seed 2 worst (ns) | Bound (ns) |
|---|---|---|---|
| prefix mode into the deframer | 1.399 | 1.111 | 8.13 |
| level and toggle synchronizers | 2.246 | 2.197 | 8.13 |
| reset assertion | 4.830 | 4.803 | 16.27 |
| FIFO write reset | 1.209 | 1.180 | 8.13 |
| DDR cell resets | 2.006 | 2.363 | 8.13 |
| SPI write word and address | 4.036 | 4.446 | 15.97 |
| SPI read word | 1.570 | 1.539 | 272.0 |
| estimator mailbox words | 2.544 | 2.825 | 32.25 |
| schedule transfer words | 1.377 | 1.314 | 15.97 |
| MISO, spi_sck pad to flop | 3.403 | 2.974 | 3.0 |
| MISO, clock to output | 0.395 | 0.395 | 0.4 |
| MISO, flop to pad | 5.003 | 4.915 | 1.0 |
| MISO, total | 8.801 | 8.284 | 4.4 |

## Not run or not checked

Seeds 3 and 4 were not run. `make pnr` and `make release-timing` with the
new command were not run end to end. Both runs above used
`PNR_OPTIONS`, so their stamps do not match the new command, and
`make pnr-current` will ask for new runs. The MISO failure is left
to the placement of the MISO flop beside its pad. The route from the
`spi_sck` pad to its global buffer depends on the DCCA that nextpnr takes
(2.98 ns in the SPI block routed alone, 3.40 ns on seed 1 and 2.97 ns on
seed 2), so its 3.0 ns
allotment needs either a placed DCCA or a new figure in the SPI budget.
