# Closure rounds after the release run of 610e97e

Two rounds of `make pnr-seeds`, widened to eight seeds, ran on main between
the release run of 610e97e (runs/release/12-release-timing-miss.md) and the
next release run. Each round ran the seeds side by side on a machine of 15
cores with nextpnr at a raised priority, from the committed flow
(`make -j8 pnr-seed-1 ... pnr-seed-8`, `FLOORPLAN=edges`, static placer).

## Round 1, commit 4124b14

The NCO fold product is registered in the fabric and the fold multipliers
keep only their product register. The fold path left the reports of every
seed, but no seed of 1 to 4 met local_clk, and only seed 8 of the eight
did.

| Seed | local_clk (MHz) | Worst local path |
|---|---|---|
| 1 | 113.84 | estimator 2, multiplier `out_tag` decoded into the finish sequencer's enables and `finish_single`'s reset (8.78 ns, 7.02 ns of routing) |
| 2 | 107.33 | FFT 2, first butterfly `head_word` through the difference adder into the delay line's DP16KD data input (9.32 ns, two nets of 3.25 and 2.65 ns) |
| 3 | 120.89 | cleanup 1, sine table DP16KD output (4.26 ns) into `window.sine_q` over a 4.01 ns net |
| 4 | 117.80 | cleanup 2, window `lower_hit` decoded into the span table's address (8.49 ns, one net of 4.09 ns) |
| 5 | 111.81 | estimator 0, `builder_start_copy` into the builder (8.95 ns, 8.01 ns of routing, the first net 4.45 ns) |
| 6 | 120.53 | link scheduler, `fly_extended` through the send limit compare |
| 7 | 117.76 | NCO 2, `difference_im_f2` into the fold MULT18X18D's A input without its input register (5.46 ns net, 2.63 ns setup) |
| 8 | 129.63 | met |

The first four paths were fixed in their units, each bit-exact in its unit
testbench and timed out of context at 163 MHz (runs/ooc/fft.md,
cleanup.md, estimator.md): the FFT's block-RAM delay-line writes are
registered, the cleanup's span, tap and sine table addresses come from
registers and the sine word is registered beside its RAM, and the
estimator's result flags travel beside its shared multiplier.

## Round 2, commit 27daa84

| Seed | local_clk (MHz) | Worst local path |
|---|---|---|
| 1 | 116.81 | link scheduler, `fly_extended` through the send limit compare into `take_flywheel`, `create` and the entries' busy flags (8.56 ns, 2.51 ns logic) |
| 2 | 125.02 | met |
| 3 | 111.26 | cleanup 2, the new `depth_ahead` logic into the span address register (a 4.10 ns net from column 113 to column 28) |
| 5 | 128.06 | met |
| 7 | 123.29 | met |
| 4, 6, 8 | not finished | stopped in Router1 once seed 1 had failed |

Three of the five finished seeds met, but the committed seed did not. Its
path is the send limit compare of the link scheduler, which also led seed
6 of round 1 and seed 3 of the release run of 610e97e. Commit 6a42285
registers that flag a clock ahead. The cleanup's `depth_ahead` path of
seed 3 and the NCO fold's multiplier input of seed 7 in round 1 were not
changed.

Every failing path of both rounds is a chain whose nets cross much of the
die: the units of a path group are not held to regions (doc/floorplan.rst,
section *Regions*), and with 86 % of the block RAMs and 81 % of the
multipliers in use a unit's memories and multipliers can sit far from its
logic. Each round moves the placement of every unit, so a fix of one
seed's path says nothing about the next round's seeds.
