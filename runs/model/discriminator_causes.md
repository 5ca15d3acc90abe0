# Discriminator causes

Command: `cd model && python3 -m dfcmodel.studies.discriminator_causes`

Revision: a9df343 with uncommitted model or case files

Each reference goes through the fixed-point estimator with noise-free bins
made as in the discriminator sweep, at the offsets
-2000, -1000, 0, 1000, 2000 Hz and timing errors of -0.5, 0 and 0.5 µs. The
error of a reading is split into three parts. The self-term part is the
reading at 0 Hz and zero timing, which the flat self-term subtraction should
make zero. The gain part is the largest error at zero timing once the
self-term part is taken away, which is how far γ misses the reference's true
gain. The timing part is the largest change of a reading between zero timing
and ±0.5 µs at the same offset. The noise columns give the standard
deviation of one reading at 0 Hz over 64 noise draws, with the SNR taken per RE
and antenna. A column gives the largest value over the references of its
row, and the branch choice has 1000 Hz of room. The 1- and 2-PRB rows use
100 random phase-code sequences each. The plain discriminator is
𝒩/𝓜 with the γ of the reference alone (the design before the second
attempt), and the slope-removed one is the second attempt of the record
*Discriminator, second attempt*.

| discriminator | references                           | count | self term (Hz) | gain error (Hz) | timing, ±0.5 µs (Hz) | noise σ, 20 dB (Hz) | noise σ, 10 dB (Hz) | wrong branches |
|---------------|--------------------------------------|-------|----------------|-----------------|----------------------|---------------------|---------------------|----------------|
| plain         | 6 PRBs, the eight failing references | 8     | 4              | 43              | 1355                 | 68                  | 228                 | 48             |
| plain         | 1 PRB, random phase codes            | 100   | 5              | 454             | 1658                 | 275                 | 970                 | 8              |
| plain         | 2 PRBs, random phase codes           | 100   | 5              | 297             | 1017                 | 150                 | 531                 | 0              |
| plain         | 3, 10, 25 PRBs, groups 0, 2, 15      | 18    | 9              | 137             | 442                  | 118                 | 405                 | 0              |
| slope removed | 6 PRBs, the eight failing references | 8     | 4              | 44              | 115                  | 77                  | 214                 | 0              |
| slope removed | 1 PRB, random phase codes            | 100   | 5              | 451             | 213                  | 307                 | 927                 | 0              |
| slope removed | 2 PRBs, random phase codes           | 100   | 5              | 285             | 132                  | 161                 | 518                 | 0              |
| slope removed | 3, 10, 25 PRBs, groups 0, 2, 15      | 18    | 9              | 204             | 132                  | 114                 | 398                 | 0              |

The eight 6-PRB references that failed in the discriminator sweep, plain
discriminator:

| PRBs | group | v | n_cs | bias at 0 Hz, -0.5 µs (Hz) | bias at 0 Hz, +0.5 µs (Hz) | gain error (Hz) | wrong, plain | wrong, slope removed |
|------|-------|---|------|----------------------------|----------------------------|-----------------|--------------|----------------------|
| 6    | 2     | 1 | 0    | 1266                       | -1249                      | 43              | 6            | 0                    |
| 6    | 2     | 1 | 1    | 1248                       | -1266                      | 38              | 6            | 0                    |
| 6    | 2     | 1 | 6    | -1265                      | 1248                       | 35              | 6            | 0                    |
| 6    | 2     | 1 | 7    | -1247                      | 1265                       | 31              | 6            | 0                    |
| 6    | 27    | 1 | 0    | -1251                      | 1264                       | 42              | 6            | 0                    |
| 6    | 27    | 1 | 5    | 1265                       | -1248                      | 30              | 6            | 0                    |
| 6    | 27    | 1 | 6    | 1250                       | -1264                      | 35              | 6            | 0                    |
| 6    | 27    | 1 | 11   | -1266                      | 1249                       | 36              | 6            | 0                    |

Timing slope. The wrong branches of the plain discriminator come from the
timing part. On the eight 6-PRB references it is about 1.25 kHz at 0.5 µs,
of opposite sign at -0.5 and +0.5 µs, while their gain error is under
50 Hz and their self-term part under 5 Hz. Groups 2 and 27 have roots near
3N/31 and its mirror, so the phase pattern that an offset puts on the
subcarriers repeats about every 10 subcarriers, close to one PRB, and within
a PRB it looks like a timing slope. Why only v = 1 on 6 PRBs crosses the
1 kHz was not worked out. On the random phase
codes the timing part reaches 1.66 kHz on 1 PRB and about 1 kHz on 2 PRBs,
and there it adds to a larger gain error.

Self-term subtraction. The flat self term leaves under 10 Hz at zero timing
in every row, so the subtraction itself is not a cause. Its limit is that
it is flat, which is the timing slope above.

PRB count. In the full sweep of the plain discriminator the wrong branches
were 214 on 1 PRB, 13 on 2 PRBs, none on 3 to 5, 48 on 6 PRBs (the eight
references) and none from 7 PRBs on (run on a9df343 with
``--sizes 1,3`` and ``--sizes 2,3``). Fewer PRBs leave fewer subcarriers to
average the timing term and a larger gain error, so the small allocations
are worst.

Noise. One reading at 10 dB has a standard deviation of about 1 kHz on
1 PRB and about 0.2 to 0.5 kHz from 2 PRBs. The sweep is noise-free, so noise
causes none of its wrong branches. In the loop the branch comes from the
average A, which holds about seven readings, and a pair must agree three
times in a row before lock. The lock runs carry the noise (records *Lock
time* and *Lock time of 1- and 2-PRB allocations*).

With the slope removed the timing part falls to at most 213 Hz on 1 PRB and
132 Hz elsewhere, and no reading of this set picks a wrong branch. The gain
part of the short ZC references rises a little (137 to 204 Hz on 3, 10 and
25 PRBs), because an offset adds a small slope to *P* there, which the
correction takes for timing.
