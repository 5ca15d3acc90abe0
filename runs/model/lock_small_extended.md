# Lock time of 1- and 2-PRB allocations, extended CP

Command: `cd model && python3 -m dfcmodel.studies.lock_small --extended --record lock_small_extended`

Revision: 86a9b01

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
Every run is in extended cyclic prefix (case key ``extended_cp``): 12
symbols of 512 + 2,048 samples per subframe, DMRS in symbols 2 and 8, and
the lock time in subframes of 12 symbols.

| PRBs | SNR (dB) | τ (µs) | runs | median (subframes) | worst (subframes) | wrong branch | runs over 10 | bar 10 |
|------|----------|--------|------|--------------------|-------------------|--------------|--------------|--------|
| 1    | 20       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 20       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 20       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 1    | 10       | -0.5   | 120  | 2.9                | 3.4               | 0            | 0            | met    |
| 1    | 10       | +0.0   | 120  | 2.9                | 8.9               | 0            | 0            | met    |
| 1    | 10       | +0.5   | 120  | 2.9                | 4.4               | 0            | 0            | met    |
| 2    | 20       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 20       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 20       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | -0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | +0.0   | 120  | 2.9                | 2.9               | 0            | 0            | met    |
| 2    | 10       | +0.5   | 120  | 2.9                | 2.9               | 0            | 0            | met    |

No run missed the bar.
