# Lock time, extended CP

Command: `cd model && python3 -m dfcmodel.studies.lock_time --snr 20,10 --extended`

Revision: 86a9b01

Every run is in extended cyclic prefix (case key ``extended_cp``): 12
symbols of 512 + 2,048 samples per subframe, DMRS in symbols 2 and 8, six
schedule entries per DMRS round.

Lock time is counted from the first symbol of the allocation (subframe 0,
symbol 0) to the first link header from which the user's lock flag stays set
to the end of the run, in subframes of 12 symbols. A run whose loop frequency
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
| doppler_lock_3prb  | 10       | -1000       | 0           | 2.7                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | -1000       | 5000        | 2.4                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 10       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 10       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_3prb  | 10       | 1000        | -5000       | 2.4                | 2.9               | 0            | met    |
| doppler_lock_3prb  | 10       | 1000        | 0           | 2.7                | 2.9               | 0            | met    |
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
| perf_lone          | 10       | -1000       | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | -1000       | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 10       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 10       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| perf_lone          | 10       | 1000        | -5000       | 2.7                | 2.9               | 0            | met    |
| perf_lone          | 10       | 1000        | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| perf_lone          | 10       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -1000       | 0           | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | -1000       | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | 0           | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 1000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 20       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -2000       | 5000        | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -1000       | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -1000       | 0           | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | -1000       | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 0           | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 0           | 0           | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 0           | 5000        | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | -5000       | 2.4                | 2.4               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | 0           | 2.4                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 1000        | 5000        | 2.7                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | -5000       | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | 0           | 2.9                | 2.9               | 0            | met    |
| doppler_lock_worst | 10       | 2000        | 5000        | 2.9                | 2.9               | 0            | met    |

No run missed the bar.

A final error of about ±2,000 Hz is a lock on the neighbouring branch. The
case ``doppler_lock_worst`` carries the reference with the largest timing
bias of the plain discriminator (6 PRBs, group 2, v = 1, n_cs 0) at a timing
error of -0.5 µs, where the plain discriminator locked 2 kHz off at -2 to 0
kHz. With the timing slope taken out it locks on the right branch in every
run.
