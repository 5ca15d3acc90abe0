# Discriminator on a single PRB with a faded half

Command: `cd model && python3 -m dfcmodel.studies.discriminator_faded`

Revision: 81c83ee with uncommitted model or case files

Each of 600 random phase-code sequences of one PRB (QPSK codes, cyclic shift
index mod 12, seed 7) goes through the fixed-point estimator with bins made
as in the discriminator sweep, except that the lower or the upper six
subcarriers are scaled by the energy ratio of the row (a step between the
halves, the hardest channel for the discriminator), at the offsets -2000,
-1000, 0, 1000, 2000 Hz and timing errors of -0.5, -0.25, 0.0, 0.25, 0.5 µs.
Noise is added per RE and antenna at the SNR of the row, taken against the
unfaded half. Before is the reading with the slope between the halves taken
out as it was, after is the same reading with the weak slope gate, which
gives no reading when 32 |P| < 7 E. A wrong branch is counted as in the
discriminator sweep, and a missing reading is not wrong.

| faded to unfaded half (dB) | SNR (dB)   | readings | max error before (Hz) | wrong before | no reading after | max error after (Hz) | wrong after | wrong with ϑ = 0 instead |
|----------------------------|------------|----------|-----------------------|--------------|------------------|----------------------|-------------|--------------------------|
| 0                          | noise-free | 30000    | 672                   | 0            | 0                | 672                  | 0           | 0                        |
| 0                          | 20         | 30000    | 1235                  | 0            | 0                | 1235                 | 0           | 0                        |
| 0                          | 10         | 30000    | 4152                  | 1509         | 0                | 4152                 | 1509        | 1509                     |
| -3                         | noise-free | 30000    | 1344                  | 3            | 0                | 1344                 | 3           | 3                        |
| -3                         | 20         | 30000    | 1802                  | 59           | 0                | 1802                 | 59          | 59                       |
| -3                         | 10         | 30000    | 4901                  | 2928         | 6                | 4901                 | 2927        | 2928                     |
| -6                         | noise-free | 30000    | 2216                  | 308          | 263              | 2216                 | 308         | 308                      |
| -6                         | 20         | 30000    | 2825                  | 822          | 596              | 2825                 | 817         | 822                      |
| -6                         | 10         | 30000    | 4775                  | 4862         | 3423             | 4775                 | 4345        | 4852                     |
| -9                         | noise-free | 30000    | 3224                  | 1812         | 25802            | 2932                 | 570         | 2474                     |
| -9                         | 20         | 30000    | 4066                  | 2703         | 23970            | 3322                 | 832         | 2993                     |
| -9                         | 10         | 30000    | 6965                  | 6446         | 19722            | 6000                 | 2351        | 6357                     |
| -12                        | noise-free | 30000    | 4066                  | 4234         | 29983            | 1757                 | 9           | 3709                     |
| -12                        | 20         | 30000    | 5363                  | 4970         | 29959            | 1767                 | 14          | 4358                     |
| -12                        | 10         | 30000    | 10000                 | 7889         | 28185            | 5546                 | 502         | 7499                     |
| -15                        | noise-free | 30000    | 5437                  | 6297         | 30000            | none                 | 0           | 5327                     |
| -15                        | 20         | 30000    | 6744                  | 6770         | 30000            | none                 | 0           | 5809                     |
| -15                        | 10         | 30000    | 9523                  | 9256         | 29686            | 4664                 | 104         | 8344                     |
| -20                        | noise-free | 30000    | 7847                  | 8481         | 30000            | none                 | 0           | 7412                     |
| -20                        | 20         | 30000    | 9000                  | 8716         | 30000            | none                 | 0           | 7568                     |
| -20                        | 10         | 30000    | 10000                 | 10962        | 29910            | 6678                 | 35          | 9243                     |
| -30                        | noise-free | 30000    | 10000                 | 11033        | 30000            | none                 | 0           | 9260                     |
| -30                        | 20         | 30000    | 10000                 | 11507        | 30000            | none                 | 0           | 9197                     |
| -30                        | 10         | 30000    | 10000                 | 12750        | 29669            | 10000                | 126         | 10330                    |
| half missing               | noise-free | 30000    | 10000                 | 13569        | 30000            | none                 | 0           | 10045                    |
| half missing               | 20         | 30000    | 10000                 | 13738        | 29999            | 7853                 | 1           | 9890                     |
| half missing               | 10         | 30000    | 10000                 | 13477        | 29072            | 10000                | 409         | 10725                    |

The worst reading after the gate over the whole sweep is -10000 Hz off, with
one half missing (lower half faded), an SNR of 10 dB, offset 2000 Hz and τ =
0.0 µs.

The worst reading after the gate without the 10 dB rows is 7853 Hz off, with
one half missing (lower half faded), an SNR of 20 dB, offset -2000 Hz and τ
= -0.5 µs.

Over all 810000 readings the gate takes the wrong branches from 165101 to
14921. With the halves 12 dB or more apart it drops 446463 of 450000
readings, and the wrong branches there fall from 143649 to 1200. On a flat
PRB it drops 0 of 90000 readings.

## Cause

A single PRB takes its timing slope from P = Σ Ẑ^U (Ẑ^L)* between its
halves, and its reduced γ_0 relies on that slope. When one half is faded,
the phase of P comes from the noise and rounding of the weak half, ϑ can
reach tens of thousands of LSB, and ϑ𝓣 moves the reading by kilohertz.
This is the before column.

## Fix

The loop engine drops the reading of a single PRB when 32 |P|~ < 7 E, with
|P|~ the larger part of P plus half the smaller and E the power of the
PRB's own Ẑ over both antennas (*Doppler estimation and loop engine*,
Step 2). A dropped reading leaves the average A alone, so the branch choice
keeps the earlier readings. Setting ϑ to zero instead keeps the reading but
not the slope that γ_0 relies on, and the last column shows that it picks
about as many wrong branches as no gate at all.

## What is left

With the halves 3 to 9 dB apart readings still pick wrong branches without
noise, and the gate does not close on most of them. The flat self term and
γ_0 assume a flat channel across the PRB, which a step between the halves
breaks, and no gate on P can see that. At 10 dB SNR the noise on P
sometimes holds the gate open on a deeply faded half. The flat rows at
10 dB show that one reading of a single PRB picks a wrong branch now and
then on noise alone. In the loop the branch comes from the average A over
about seven readings, and a pair must agree three times before lock, which
this sweep does not run.

Not covered. The channel is a step between the halves, the hardest case for
the flat-channel assumption, and no real channel turns that fast; a
two-path channel with its notch in one half, and a notch between the PRBs
of a wider allocation (where ϑ stays limited to 0.6 µs), were not run.
Rates are not swept: the discriminator sweep has none either, and
5 kHz/s moves the frequency by 0.3 Hz over one symbol, which a single
reading cannot see.

## Worst readings

The worst reading over the sweep is saturated (-8 kHz, the limit of d, read
for +2 kHz) on a PRB with one half missing, where noise on the empty half
held |P| above the gate. The worst one without the 10 dB rows is the only
reading that the gate lets through at 20 dB with one half missing.

## Reruns of the existing records

The gate only acts on single-PRB readings. Both records below were rerun on
the same working tree (81c83ee with the gate in the model), with
`DFC_WORKERS=3` and `--no-record`, so their record files were not
rewritten. The discriminator sweep now takes its readings through the
engine's own gate and says how many it drops.

| Record | Command | Wall time | Result |
|---|---|---|---|
| Discriminator sweep, every size | `cd model && DFC_WORKERS=3 python3 -m dfcmodel.studies.discriminator_sweep --no-record` | 11 min 41 s | every row of the record's table the same, 3,180,600 readings, no wrong branch; the gate drops no reading |
| Lock time of 1- and 2-PRB allocations | `cd model && DFC_WORKERS=3 python3 -m dfcmodel.studies.lock_small --no-record` | 11 min 0 s | the record's table row for row, 1,440 runs, no wrong branch, worst 4.4 subframes (1 PRB, 10 dB, +0.5 µs) |

The lock-time runs from 3 PRBs (record *Lock time*) were not rerun, as the
gate cannot act there. The lock runs use a flat channel, so they show that
the gate costs a flat single PRB no lock time; no lock run has a faded
half.

## RTL

The loop engine reads the two Ẑ words of a single PRB a second time during
its pass, squares them on the four pass multipliers into E, and compares
32 |P|~ with 7 E before the reading is taken. The unit testbench's longest
user and round stay at 476 and 2,345 loop clocks, and the single-PRB user
still has 39 clocks of margin, because the two extra pass clocks fall inside
its slope angle.

Yosys `synth_ecp5 -nowidelut` of `loop_engine` (as in `make -C
tb/unit/loop ooc`), counted with `scripts/utilisation.py --top loop_engine
--depth 1`, and nextpnr-ecp5 out of context with `tb/unit/loop/ooc_clocks.py`
(82 and 163 MHz targets), before on 81c83ee and after on the working tree:

| | LUT4 logic | LUT4 carry | flip-flops | DP16KD | MULT18X18D | LUT4 total | `loop_clk` seed 1 / 2 | `local_clk` seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| before | 4,177 | 1,054 | 3,807 | 4 | 6 | 5,239 | 110.13 / 108.35 MHz | 194.86 / 183.05 MHz |
| after | 4,381 | 1,362 | 4,003 | 4 | 6 | 5,751 | 109.19 / 107.01 MHz | 188.79 / 188.79 MHz |

The 512 LUT4 are mostly carry chains: the magnitudes of the two 38-bit
parts of P, their compare and sum, the 37-bit sum of E, 7 E and the final
43-bit compare. A first version took the single-PRB flag straight from the
user select into the pass address, and `loop_clk` fell to 90.35 and
93.19 MHz on seeds 1 and 2, with that select, the address add and the
reference RAM address on the critical path. The flag is now registered
when the pass starts.
