# Discriminator, second attempt

Commands:

- before: `cd model && DFC_WORKERS=4 python3 -m dfcmodel.studies.discriminator_sweep --no-record`
  at a9df343 (model as committed)
- after: the same command on a9df343 with the uncommitted estimator, loop
  engine and sweep changes of this record

Both runs cover the whole sweep of the discriminator sweep record: every ZC
reference of 3 to 100 PRBs (30 groups, both base sequence numbers from 6
PRBs, 12 cyclic shifts), 600 random phase-code sequences each for 1 and 2
PRBs, offsets of -2, -1, 0, 1 and 2 kHz and timing errors from -0.5 to
0.5 µs in steps of 0.125 µs, on four worker processes.

## Cause

The first attempt gave each PRB its exact gain γ_j from the known
reference. That fixed the slowly turning groups at zero timing, but not the
timing bias. A timing error turns the channel phase by θ = 0.047 rad per
subcarrier at 0.5 µs. The flat self term does not follow that slope, so the
numerator picks up θ𝓣, with 𝓣 = Σ τ_j m and τ_j = 2^11 Im Σ (2i - 11) X ΔX* / E_0
known from the reference. On 6 PRBs of group 2 or 27 with v = 1 this is
about 1.25 kHz at 0.5 µs, which is more than the 1 kHz of room of the branch
choice. Within one PRB such a chirp-like sequence makes a frequency offset
look like the same slope, so a fit inside each PRB cannot separate the two
(the sweep record gives its gain as 0.013 per RE on the worst reference).
The split of the errors is in the discriminator causes record.

## Method

We measure the slope where an offset leaves none and take its known share
out of the numerator. On a ZC sequence the phase that an offset puts on the
subcarriers is a sawtooth with no mean slope, while a timing error is a
straight ramp, so the angle of P = Σ Ẑ_j Ẑ*_{j-1} over neighbouring PRBs and
both antennas gives -12θ. The loop engine turns the angle into ϑ = -θ × 2^16
and adds ϑ𝓣 to the normalised numerator before the divide. A single PRB has
no neighbour, so it uses the two halves of the PRB (-6θ), where an offset
does add a slope κε. The reference build computes κ from the split sum of
L X* and reduces γ_0 by κτ_0, so the corrected numerator is ε times the new
gain. The fixed-point definition is in the specification's *Doppler
estimation and loop engine*, sections *Discriminator sums* and *Loop
engine*, Step 2.

## Result

Before (plain discriminator with exact per-PRB gain):

| PRBs      | sequences | gain at τ = 0  | max bias at 0 Hz (Hz) | max error at ±2 kHz (Hz) | wrong, |τ| ≤ 0.25 µs | wrong, |τ| ≤ 0.375 µs | wrong, |τ| ≤ 0.5 µs | readings |
|-----------|-----------|----------------|-----------------------|--------------------------|----------------------|-----------------------|---------------------|----------|
| 1 to 2    | 1200      | 0.832 to 1.311 | 1780                  | 2060                     | 0                    | 36                    | 227                 | 54000    |
| 3 to 5    | 1080      | 0.921 to 1.106 | 871                   | 952                      | 0                    | 0                     | 0                   | 48600    |
| 6 to 12   | 5040      | 0.814 to 1.124 | 1265                  | 1389                     | 0                    | 0                     | 48                  | 226800   |
| 13 to 25  | 9360      | 0.863 to 1.105 | 590                   | 670                      | 0                    | 0                     | 0                   | 421200   |
| 26 to 50  | 18000     | 0.946 to 1.049 | 113                   | 278                      | 0                    | 0                     | 0                   | 810000   |
| 51 to 100 | 36000     | 0.955 to 1.051 | 49                    | 289                      | 0                    | 0                     | 0                   | 1620000  |

After (timing slope taken out):

| PRBs      | sequences | gain at τ = 0  | max bias at 0 Hz (Hz) | max error at ±2 kHz (Hz) | wrong, |τ| ≤ 0.25 µs | wrong, |τ| ≤ 0.375 µs | wrong, |τ| ≤ 0.5 µs | readings |
|-----------|-----------|----------------|-----------------------|--------------------------|----------------------|-----------------------|---------------------|----------|
| 1 to 2    | 1200      | 0.805 to 1.307 | 70                    | 755                      | 0                    | 0                     | 0                   | 54000    |
| 3 to 5    | 1080      | 0.946 to 1.139 | 50                    | 382                      | 0                    | 0                     | 0                   | 48600    |
| 6 to 12   | 5040      | 0.815 to 1.122 | 34                    | 385                      | 0                    | 0                     | 0                   | 226800   |
| 13 to 25  | 9360      | 0.863 to 1.104 | 18                    | 358                      | 0                    | 0                     | 0                   | 421200   |
| 26 to 50  | 18000     | 0.945 to 1.050 | 13                    | 170                      | 0                    | 0                     | 0                   | 810000   |
| 51 to 100 | 36000     | 0.955 to 1.050 | 10                    | 158                      | 0                    | 0                     | 0                   | 1620000  |

Wrong branches drop from 275 (48 from 3 PRBs, 227 on 1 and 2 PRBs) to none
over all 3,181,200 readings. The bias at 0 Hz, which is what a locked user's
watcher sees, falls from 1,265 Hz to 34 Hz from 3 PRBs and from 1,780 Hz to
70 Hz on the phase codes. What is left at ±2 kHz is the gain error of γ,
up to 755 Hz on a few 1- and 2-PRB codes (gain 0.81 to 1.31) and at most
385 Hz from 3 PRBs. The gain column moves a little on 3 to 5 PRBs (0.92 to
0.95 at the low end, 1.11 to 1.14 at the high end). On a short ZC
allocation an offset still adds a small slope to P, because the sawtooth
does not average out over a few PRBs, and the correction takes that slope
for timing.

A floating-point prototype on the same bins (a scratch script, not kept in
the project) was run before the fixed-point version and gave the same
picture: no reading beyond 1 kHz from 2 PRBs with
the slope across PRBs, and 75 readings beyond 1 kHz on 1 PRB when its halves
were used without the κ reduction of γ_0 (none with it). The halves alone
were no use from 2 PRBs up (144 readings beyond 1 kHz on 6 PRBs), for the
same reason as the fit within a PRB.

## Hardware cost

| Unit | Added work | Fits |
|------|------------|------|
| DMRS estimator, reference build | W_j: one weighted accumulate per subcarrier (weight 2i - 11 by shift and add), one scaling product per PRB on the second multiplier; one PRB only: split sum K and two short products for κ and γ_0 | yes, estimated 6,200 clocks for 100 PRBs, ready about 2,500 clocks before the first bin |
| DMRS estimator, bin pass | Z^U accumulator pair per antenna for a single-PRB user, same products as Z | yes, registers only |
| DMRS estimator, finish pass | τ_j m (third coefficient product per PRB and antenna), Ẑ_j Ẑ*_{j-1} (complex product on the idle bin multipliers), 𝓣 and P accumulators (58 and 2 × 43 bits) | estimated 344 of 384 clocks if τ_j m shares the σ and γ multipliers |
| Mailbox | 𝓣 (58 bits) and P (86 bits) per path | yes, held words |
| Loop engine | second CORDIC run on P, one serial product ϑ × sat_40(𝓣 >> s), an add before the divide | estimated +40 clocks per user, longest round 2,092 to about 2,300 of 4,096; longest user 432 to about 470 of 512 |

The block RAM and multiplier counts do not change. The figures for the RTL
are estimates from the present unit testbench figures and must be measured
once the RTL carries the slope.

## Verdict

Bar A is met in the noise-free sweep, so this method is adopted and no third
attempt was made. The sweep does not include noise or frequency-selective
channels. The lock runs (lock time record, and the record of 1- and 2-PRB
lock) carry both, and the discriminator causes record gives the noise of a
single reading.

## Checks

`cd model && python3 -m pytest -q` carries the new checks. On the four
chirp-like 6-PRB references at ±0.5 µs every reading is within 500 Hz of
the offset, and a companion test shows the plain numerator off by more than
1 kHz on the first of them. Forty random single-PRB codes stay within 900 Hz,
and the plain discriminator on the same codes goes beyond 1 kHz. τ_j, 𝓣 and
*P* are compared with a floating-point and an integer reference, and the
slope and correction arithmetic with hand-worked values. Two pipeline tests
lock ``doppler_lock_worst`` at -1 kHz and a 1-PRB user at +0.5 µs. Both
pipeline tests fail on the model at a9df343, and the estimator checks fail
when τ_j is scaled by 2 and *P* is conjugated in a copy of the model.

Not checked: the RTL does not yet carry 𝓣, *P* or the single-PRB γ_0. The
estimator unit testbench takes its expected mailboxes from this model, so
it will differ on 1-PRB users (𝓜), and the loop engine testbench can differ
wherever the corrected reading changes a branch or watch decision. Neither
testbench was run. The clock figures above are estimates.
