# Tenth place and route: register copies per region

The release run of commit c198510 failed local_clk on every routed seed
(103.36, 104.92 and 104.31 MHz), and each worst path was a net that one
register drove across the die into several units: the local reset, the
allocation table's LUT RAM lookup and the second stream stage, whose link
copy synthesis had merged with the shared stage.

## Cause and fix

Yosys merges flip-flops with equal inputs, and `(* keep *)` on the signals
did not stop it. The copies are now `copy_register` instances, which place
each bit as a TRELLIS_FF of its own in synthesis, and `make copies` checks
the netlist for every one of them (`flow/copies.yaml`). The design now has:

- a registered copy of `local_rst` for every unit, set with `local_rst` and
  released one clock after it, all on the same clock,
- one copy of the second stream stage per path group, for the loop engine
  and for the link, and the register block's copy of the first stage,
- an output register on each allocation lookup port beside its reader, so
  the readers see the fields two clocks after the slot (the mapper and the
  estimator wait one clock more, the cleanup already had the margin),
- a copy of the NCO schedule write port per path group, one clock later,
- one port B read address register per FFT unit in the link, and the
  shadow bank's write enables registered.

On the netlist of the first synthesis, 46 copies (1,622 bits) are found as
separate cells, each reaching only its own units. The release netlist, made
with the old mechanism, fails the same check with all 46 copies missing.

## Result

`make pnr SEED=1` on base commit 81c83ee plus the working tree (static
placer, receiver and link regions), first run:

| | release, seed 1 | this run, seed 1 |
|---|---|---|
| local_clk | 103.36 MHz | 117.70 MHz |
| loop_clk | 100.62 MHz | 78.63 MHz |
| radio | 141.04 MHz | 146.86 MHz |
| spi | 124.29 MHz | 152.07 MHz |
| LUT4 (nextpnr) | 60,836 | 61,103 |
| flip-flops | 44,050 | 46,895 |

Hold, every crossing net, the reset assertions and the Gray pointer skew pass
`scripts/check_timing.py`. The worst local path is no longer a copy but the
link's loop reset request, formed from `loop_hold` by two LUTs, which crossed
the die (3.47 ns) into the register block's OR with the host request and on
through the loop engine's discard logic:

```
clk-to-q  0.40   0.40 u_link.scheduler.loop_hold_TRELLIS_FF_Q_4
routing   3.47   5.24 link_loop_reset_request_LUT4_Z -> u_regs.host_loop_reset_LUT4_B
logic     0.18   7.75 u_loop.schedule_port.late_LUT4_Z
setup     0.00   8.50 u_loop.schedule_port.late_schedule_TRELLIS_FF_Q
```

The request now leaves the link from a register that is set exactly when
`loop_hold` is not zero, so its timing at the loop engine is unchanged, and
each second-stage copy forms the tag itself (`alloc_tag`) from its own
sample and a registered copy of the table state, so the tag's decode no
longer sits in front of the nets to the other regions. The second run, on
that netlist (50 copies, 56,779 LUT4 and 46,916 flip-flops by
`scripts/utilisation.py`):

| | first run, seed 1 | second run, seed 1 |
|---|---|---|
| local_clk | 117.70 MHz | 117.19 MHz |
| loop_clk | 78.63 MHz | 84.77 MHz |
| radio | 146.86 MHz | 156.84 MHz |
| spi | 152.07 MHz | 127.23 MHz |
| LUT4 (nextpnr) | 61,103 | 61,307 |

Hold, crossings, reset assertions and pointer skew pass again. The worst
local path is now inside one estimator, the fabric-registered pair multiplier
with 4.09 ns of routing into the MULT18X18D:

```
clk-to-q  0.40   0.40 g_path[1].u_estimator.pair_left_x_TRELLIS_FF_Q_4
routing   4.09   4.49 -> g_path[1].u_estimator.pair_left_x_MULT18X18D_A9
logic     3.07   7.55 g_path[1].u_estimator.pair_left_x_MULT18X18D_A9
routing   0.98   8.53 -> g_path[1].u_estimator.pair_product_x_TRELLIS_FF_Q_34
```

About 1,100 of the 2,845 added flip-flops are not new logic. With one shared
reset, Yosys had merged identical control registers of the three path
groups, the way seed 4's body-zero decode served three units; with a reset
copy per unit they stay apart.

## Next

The estimator's pair and scaling multipliers can keep their registers inside
the MULT18X18D, as the complex multiplier already does. The longest nets
between units left in the second run are the cleanup start word (`cln_bank`,
7.1 to 7.6 ns from its one register beside the link to the three cleanups),
which a copy per path group would shorten without changing its timing, and
the FFT reset copies (fan-out 339 to 367, up to 6.0 ns). Inside one path
group the tag formed beside the stage copy still travels 6.7 ns to the NCO's
tag register, because the path groups are not held to regions.

## Not checked

Only seed 1 was run, once per netlist, and seeds 2 to 4 were not. The async
set of the reset copies is timed only through their D input, which is the
same net.
