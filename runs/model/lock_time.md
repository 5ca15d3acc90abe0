# Lock time

Command: `cd model && python3 -m dfcmodel.studies.lock_time --snr 20,10`

Revision: c95545a, with no uncommitted changes

The run set `DFC_WORKERS=2` (two worker processes) and took 11 min 2 s of
wall time.

Lock time is counted from the first symbol of the allocation (subframe 0,
symbol 0) to the first link header from which the user's lock flag stays set
to the end of the run, in subframes of 14 symbols. A run whose loop frequency
at the end is more than 200 Hz from the true one counts as
a wrong branch and as a miss. Each row is 8 seeds (noise, data and
channel draws). The offset is the value at the start of the run and the rate
moves it from there. The pipeline runs the fixed-point receiver, NCO, FFT,
estimator and loop engine.

| case               | SNR (dB) | offset (Hz) | rate (Hz/s) | median (subframes) | worst (subframes) | wrong branch | bar 10 |
|--------------------|----------|-------------|-------------|--------------------|-------------------|--------------|--------|
| doppler_lock_3prb  | 20       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | -1000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | -1000       | 5000        | 2.4                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 20       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 20       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 20       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 20       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -1000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -1000       | 5000        | 2.4                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 10       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 10       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 10       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | -1000       | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | -1000       | 5000        | 2.4                | 2.9               | 0            | met    |
| perf_lone          | 20       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 20       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 20       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 20       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| perf_lone          | 20       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 20       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | -1000       | 0           | 2.7                | 2.9               | 0            | met    |
| perf_lone          | 10       | -1000       | 5000        | 2.4                | 2.9               | 0            | met    |
| perf_lone          | 10       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 10       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 10       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 10       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| perf_lone          | 10       | 1000        | 0           | 2.7                | 2.9               | 0            | met    |
| perf_lone          | 10       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -1000       | 0           | 2.7                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -1000       | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -1000       | 0           | 2.7                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -1000       | 5000        | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |

No run missed the bar.

Against the previous version of this record, which was run before the model
was committed, every worst time, wrong-branch count and verdict is the same.
Three medians moved by more than their rounding, which means that one or more
of the eight seeds locked one DMRS interval earlier or later:
``doppler_lock_3prb`` at 20 dB, 1000 Hz and 0 Hz/s is 2.9 subframes (was
2.7), ``perf_lone`` at 10 dB, -1000 Hz and 0 Hz/s is 2.7 (was 2.4), and
``doppler_lock_worst`` at 10 dB, -1000 Hz and 0 Hz/s is 2.7 (was 2.9). We
have not traced which difference between the two model states moved them.

A final error of about ±2,000 Hz is a lock on the neighbouring branch. The
case ``doppler_lock_worst`` carries the reference with the largest timing
bias of the plain discriminator (6 PRBs, group 2, v = 1, n_cs 0) at a timing
error of -0.5 µs, where the plain discriminator locked 2 kHz off at -2 to 0
kHz. With the timing slope taken out it locks on the right branch in every
run.

## Run again on the release commit

The same command ran on a clean clone of commit 9bbfecd, the model with the
loop reset, deadline and faded-half changes, in 2 min 6 s of wall time on a
machine that was also running the release run. Every line of every table
it wrote is the same as above; only the revision line differed.
