# Lock time of 1- and 2-PRB allocations

Command: `cd model && python3 -m dfcmodel.studies.lock_small`

Revision: c95545a, with no uncommitted changes

The run set `DFC_WORKERS=2` (two worker processes) and took 16 min 36 s of
wall time.

Each run takes the case ``doppler_lock_3prb`` and gives its user a 1- or
2-PRB allocation at PRB 60, with 12 random QPSK phase codes per PRB in the
descriptor, drawn afresh for each slot and each run (the two SNRs share
them), and a random cyclic shift, so each allocation width is tried on 360
code pairs. Lock time is counted as in the lock-time record, from subframe
0, symbol 0 to the first header from which the lock flag stays set, and a
run whose final frequency is more than 200 Hz off counts as a wrong branch
and as a miss. Each row covers the offsets -2000, -1000, 0, 1000, 2000 Hz,
the rates -5000, 0, 5000 Hz/s and 8 seeds (phase codes, noise and data). The
pipeline runs the fixed-point receiver, NCO, FFT, estimator and loop engine.

| PRBs | SNR (dB) | τ (µs) | runs | median (subframes) | worst (subframes) | wrong branch | runs over 10 | bar 10 |
|------|----------|--------|------|--------------------|-------------------|--------------|--------------|--------|
| 1    | 20       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 20       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 20       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 10       | -0.5   | 120  | 2.9                | 3.4               | 0            | 0            | met    |
| 1    | 10       | +0.0   | 120  | 2.9                | 3.9               | 0            | 0            | met    |
| 1    | 10       | +0.5   | 120  | 2.9                | 4.4               | 0            | 0            | met    |
| 2    | 20       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 20       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 20       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |

No run missed the bar.

Every figure of the table above is the same as that of the previous version
of this record, which was run before the model was committed (a9df343 with
uncommitted model files).

## Before the timing slope

The same study was run on the model as committed at a9df343 (plain
discriminator, no timing slope), with this study file copied into that
tree: `cd model && DFC_WORKERS=2 python3 -m dfcmodel.studies.lock_small --no-record`.
The run above used `DFC_WORKERS=2` as well, which sets only the number of
worker processes. Both runs draw the same phase codes, noise and data. This
comparison was not run again, and its figures are those of the previous
version of this record.

| PRBs | SNR (dB) | τ (µs) | runs | median (subframes) | worst (subframes) | wrong branch | runs over 10 | bar 10 |
|------|----------|--------|------|--------------------|-------------------|--------------|--------------|--------|
| 1    | 20       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 20       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 20       | +0.5   | 120  | 2.9                | inf               | 2            | 2            | missed |
| 1    | 10       | -0.5   | 120  | 2.9                | 4.4               | 0            | 0            | met    |
| 1    | 10       | +0.0   | 120  | 2.9                | 3.9               | 0            | 0            | met    |
| 1    | 10       | +0.5   | 120  | 2.9                | inf               | 2            | 2            | missed |
| 2    | 20       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 20       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 20       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | +0.5   | 120  | 2.9                | 3.9               | 0            | 0            | met    |

| PRBs | offset (Hz) | rate (Hz/s) | τ (µs) | seed | SNR (dB) | lock (subframes) | final error (Hz) |
|------|-------------|-------------|--------|------|----------|------------------|------------------|
| 1    | 0           | -5000       | +0.5   | 2006 | 20       | inf              | -1959            |
| 1    | 0           | 5000        | +0.5   | 2000 | 10       | inf              | -1998            |
| 1    | 1000        | 0           | +0.5   | 2002 | 10       | inf              | -2005            |
| 1    | 1000        | 0           | +0.5   | 2002 | 20       | inf              | -2006            |

## Cause and fix

The four misses before the change are locks on the neighbouring branch
(final error about -2 kHz) on 1 PRB at +0.5 µs. The timing error turned the
channel phase across the PRB, and on those codes the plain discriminator
read that slope as an offset large enough to pass the 1 kHz of room of the
branch choice, the same cause as the 6-PRB references of the discriminator
sweep. The timing slope of the second discriminator attempt removes them:
every run locks on the right branch, within 2.9 subframes at 20 dB and
within 4.4 subframes at 10 dB, so 1 and 2 PRBs meet the bar of ten subframes
in these runs.

Not covered: 360 code pairs per width is a sample, not every sequence of the
standard's tables, and the runs use a flat channel, one user and timing
errors of -0.5, 0 and +0.5 µs only (the timing bias is linear in τ, so the
ends are the worst case for it). The slower runs at 10 dB were not traced.
Their extra 0.5 to 1.5 subframes are one to three DMRS intervals, which
fits pairs that disagree under noise and restart the count of three.

## Run again on the release commit

The same command ran on a clean clone of commit 9bbfecd, the model with the
loop reset, deadline and faded-half changes, in 3 min 7 s of wall time on a
machine that was also running the release run. Every line of every table
it wrote is the same as above; only the revision line differed.
