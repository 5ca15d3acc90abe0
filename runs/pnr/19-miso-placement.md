# MISO flop at its pad

The SPI budget reached its margin only if the MISO flop sat at its I/O cell,
but nothing placed it there. The `edges` floorplan holds only the receiver
and the link, so `read_shift[31]` of the SPI slave
(`spi_miso_out_TRELLIS_FF_Q` in the netlist) went wherever its fan-in pulled
it. The pin test design had already shown 6.70 ns of routing from its MISO
flop to the pad. This record covers the pre-place binding that fixes the
flop beside the pad and the runs that measured it.

## Fix

`flow/miso_placement.py` follows the net into the data input of the
`spi_miso` I/O buffer back to its driver and stops the run unless that is
the Q of a `TRELLIS_FF` whose clock comes, through its DCCA, from the
`spi_sck` pad. It reads the pad's site (X18/Y95/PIOA for T3) from the chip
database, takes the nearest slice tile (x 18, y 93) and binds the flop and
the LUT that feeds its DI to slice A of that tile with user strength.
`flow/floorplan.py` calls it in every variant.

The first version held the pair to a one-tile region instead. On the whole
design the static placer's strict legaliser then ran for 13 minutes without
output and was stopped (`Info: Strict legalising 61974 cells...` as the
last line). Its legaliser never rips up a packed LUT and flop pair, so once
other pairs had filled the tile the held pair had nowhere to go. Binding the
pair before placement avoids the search, and the run below legalised
(`Strict legalising 61973 cells...`, one pair fewer, then `HPWL after
legalise`).

## Commands

The netlist is `make synth` of commit 097d5d1. The flow changes do not touch
the RTL.

```
make -C tb/unit/clocking pnr
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json build/pins/pnr/pins_top.json \
    --lpf constraints/dfc_top.lpf [--pre-place flow/miso_placement.py] \
    --report <dir>/report.json --sdf <dir>/routed.sdf --write <dir>/routed.json --log <dir>/nextpnr.log

make synth
make pnr SEED=1 PNR_OPTIONS="--sdf build/pnr/seed1/routed.sdf" PNR_TIMEOUT=10800
```

The whole design without the binding was placed and routed with the same
nextpnr command as `make pnr`, `FLOORPLAN=edges`, and the floorplan script
of 097d5d1. The pin test design ran with the script of be5c91c, the whole
design with the binding at commit be5c91c. Both whole-design runs shared the
machine with other place and route jobs (load 7 to 25 on 15 cores).

## Results

The figures are the maximum delays of nextpnr's SDF, which agree with the
`critical_paths` of the report JSON. The chain is the sum of the three
routed items that the SPI budget allots 5.0 ns.

| Design | Binding | Flop at | spi_sck pad to DCCA | Clock to Q | Flop to pad | Chain |
|---|---|---|---|---|---|---|
| pin test design | none | x 102, y 20 | 2.98 ns | 0.40 ns | 6.70 ns | 10.08 ns |
| pin test design | slice A of x 18, y 93 | x 18, y 93 | 2.98 ns | 0.40 ns | 0.71 ns | 4.09 ns |
| whole design, seed 1 | none | x 36, y 29 | 3.40 ns | 0.40 ns | 5.00 ns | 8.80 ns |
| whole design, seed 1 | slice A of x 18, y 93 | x 18, y 93 | not routed yet | | | |

```
Info: Critical path report for cross-domain path 'negedge $glbnet$spi_sck$TRELLIS_IO_IN' -> '<async>':
Info:   clk-to-q  0.40  0.40 Source spi_miso_out_TRELLIS_FF_Q.Q
Info:    routing  5.00  5.40 Net spi_miso_out (36,29) -> (18,95)
        (INTERCONNECT spi_sck\$tr_io/O \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKI (2894:3148:3403) (2894:3148:3403))
```

The whole design with the binding placed and legalised with the pair in
slice A of tile x 18, y 93 and was still in Router1 when this was recorded,
at 3,045 s with 474 overused arcs (the run without the binding finished
Router1 in 974 s). Until it finishes, the SPI budget takes its pad-to-DCCA
figure from the run without the binding and its flop-to-pad figure from
the pin test design with it. The run without the binding and the pin test
design both put the `spi_sck` DCCA at X3/Y46/LDCC0, and the bound pair sits
in the same slice two rows above the same pad in both designs, but the
routes of the whole design with the binding can differ.

In both designs `spi_sck` on U1 (x 6, y 95) reaches the DCCA at X3/Y46/LDCC0
over about 45 rows of general routing, which is why the pad-to-DCCA item is
the largest. The pin test design took a shorter path to the same DCCA.

The pin test design's MISO flop is a rising-edge stand-in fed from its M
input, so there the script binds the flop alone. Its check
(`tb/unit/clocking/check_pnr.py`) still passes with the binding.

## Planted faults

Two copies of the pin test design were synthesized with a fault each and
given to `flow/miso_placement.py` alone. Both stop nextpnr with exit code
125 before placement:

```
RuntimeError: miso placement: spi_miso$tr_io is driven by spi_miso_$_TBUF__Y_A_LUT4_Z.F (TRELLIS_COMB), not by the Q of a TRELLIS_FF
RuntimeError: miso placement: irq_n_TRELLIS_FF_Q is not clocked from the spi_sck pad
```

The first drives MISO from `shift[7] ^ shift[0]`, the second from the
`local_clk` flop of `irq_n`.

## Not run or unchecked

- The `slabs` floorplan was run on the whole design only to the end of its
  pre-place script, at commit 9e18ea9 with a second `--pre-place` script
  that raises an exception to stop nextpnr. The pair was bound to the same
  slice and the capacity check passed. It was not placed.
- Only seed 1 was measured here. The release run of commit 2079304 gives
  all four seeds with the binding (runs/release/18-release.md): flop to pad
  0.711 ns on every seed.
- The register block out of context was not used, because out of context
  its ports have no I/O buffers.
- `make -C tb/unit/regs` and the top-level SPI cases were not run, because
  the RTL did not change.
- nextpnr gives the I/O buffers, the DCCA and the primary clock network no
  delay, so the SPI budget keeps them assumed.
- The Makefile's list of place-and-route inputs did not name
  `flow/miso_placement.py` at the time of this record; it does since
  commit 35ba376.
