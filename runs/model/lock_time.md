# Lock time

Command: `cd model && python3 -m dfcmodel.studies.lock_time --snr 20,10`

Revision: 8ca39c4 with uncommitted model or case files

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
| doppler_lock_3prb  | 20       | 1000        | 0           | 2.7                | 2.9               | 0            | met    |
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
| perf_lone          | 10       | -1000       | 0           | 2.4                | 2.9               | 0            | met    |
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
| doppler_lock_worst | 20       | -2000       | -5000       | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | -2000       | 0           | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | -2000       | 5000        | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | -1000       | -5000       | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | -1000       | 0           | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | -1000       | 5000        | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | 0           | -5000       | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | 0           | 0           | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | 0           | 5000        | inf                | inf               | 8            | missed |
| doppler_lock_worst | 20       | 1000        | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | -5000       | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | -2000       | 0           | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | -2000       | 5000        | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | -1000       | -5000       | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | -1000       | 0           | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | -1000       | 5000        | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | 0           | -5000       | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | 0           | 0           | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | 0           | 5000        | inf                | inf               | 8            | missed |
| doppler_lock_worst | 10       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |

Rows with runs that missed:

| case               | SNR (dB) | offset (Hz) | rate (Hz/s) | seeds missed | final error (Hz) |
|--------------------|----------|-------------|-------------|--------------|------------------|
| doppler_lock_worst | 20       | -2000       | -5000       | 8            | 2000 to 2001     |
| doppler_lock_worst | 20       | -2000       | 0           | 8            | 1999 to 2001     |
| doppler_lock_worst | 20       | -2000       | 5000        | 8            | 1998 to 2000     |
| doppler_lock_worst | 20       | -1000       | -5000       | 8            | 2000 to 2002     |
| doppler_lock_worst | 20       | -1000       | 0           | 8            | 2000 to 2000     |
| doppler_lock_worst | 20       | -1000       | 5000        | 8            | 1998 to 1999     |
| doppler_lock_worst | 20       | 0           | -5000       | 8            | 1999 to 2001     |
| doppler_lock_worst | 20       | 0           | 0           | 8            | 1999 to 2001     |
| doppler_lock_worst | 20       | 0           | 5000        | 8            | 1998 to 1999     |
| doppler_lock_worst | 10       | -2000       | -5000       | 8            | 1997 to 2004     |
| doppler_lock_worst | 10       | -2000       | 0           | 8            | 1997 to 2002     |
| doppler_lock_worst | 10       | -2000       | 5000        | 8            | 1995 to 2002     |
| doppler_lock_worst | 10       | -1000       | -5000       | 8            | 1998 to 2004     |
| doppler_lock_worst | 10       | -1000       | 0           | 8            | 1998 to 2001     |
| doppler_lock_worst | 10       | -1000       | 5000        | 8            | 1994 to 2000     |
| doppler_lock_worst | 10       | 0           | -5000       | 8            | 1996 to 2002     |
| doppler_lock_worst | 10       | 0           | 0           | 8            | 1996 to 2003     |
| doppler_lock_worst | 10       | 0           | 5000        | 8            | 1996 to 2000     |

A final error of about ±2,000 Hz is a lock on the neighbouring branch. The
case ``doppler_lock_worst`` carries the reference with the largest
discriminator bias of the discriminator sweep at a timing error of -0.5 µs,
where the bias is larger than the 1 kHz that the branch choice can absorb,
so it misses at the offsets where the bias points towards the wrong branch.
