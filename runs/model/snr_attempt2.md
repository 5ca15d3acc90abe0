# Second cleanup attempt: joint estimate over a window

Command: `cd model && python3 -m dfcmodel.studies.cleanup_attempts --methods 'present;joint;joint96;joint48' --workers 2 --record snr_attempt2`

Revision: a9df343 with uncommitted model or case files

The record *Parts of the SNR loss left by the cleanup* shows that each edge
filter does its own job, and that the misses come from what the taps of an
edge see besides their own run: the other neighbour's leakage through a
narrow user and the leakage of runs further off. This attempt replaces the
per-edge filters by one joint least-squares estimate per user. For each
tracked user and symbol, a window of bins of the user's path spans the user
and a reach of 192 subcarriers on each side. Every subcarrier within 384 of
the user is a source of white data with its owner's offset relative to the
user (zero for the user and for users at its frequency, which stay on their
bins). The estimate of the leakage on the user's REs is the LMMSE filter
from the whole window, with the complete complex kernel and noise 20 dB
below the REs, so it models both neighbours, every run within reach and the
leakage of those beyond. "joint96" and "joint48" are the same with reaches of
96 and 48 (sources within 288 and 240).

All methods are floating point on the bins of the fixed-point chain, with the
loop engine on the full cells and the host schedule on the single cases, each
scene captured once and every method applied to the same capture. "present"
is the fixed-point cleanup of commit a9df343.

The joint estimate with a reach of 192 meets the bar in every row, worst
0.28 dB (``cleanup_five_1prb``) and 0.26 dB (``perf_full_opposite``). The
reach matters: with 96 the worst row is 0.46 dB, and with 48 six rows of
``perf_full_opposite`` miss again (0.87 dB), because the slow 1/d tail needs
the whole neighbourhood in the model.

Hardware cost. The filter depends on the whole allocation around a user and
on every offset in it, so it cannot be tabulated and has to be solved
whenever an offset or the allocation changes. For a 12-PRB user the window
holds 528 bins and 912 sources: forming the covariance takes about
2.5 × 10^8 complex products and its factorisation 5 × 10^7, against about
10^6 real products that eight multipliers give per subframe. Applying the
filter to the user's REs takes 144 × 528 complex products per antenna, so two
such users in a unit need about 1.2 × 10^6 real products per symbol, where
the cleanup window of 1,918 clocks gives 15,000 on eight multipliers (about
630 multipliers would be needed). The coefficients alone, 76,000 complex
words per user, would fill about 150 block RAMs. The present unit uses 8
multipliers, 5 block RAMs and 1,663 clocks of its window.

Verdict: meets the bar in every row in floating point but does not fit the
cleanup window, the multipliers or the block RAM by two to three orders of
magnitude, so it was not taken into the fixed-point model. It does show that
the bar is reachable once the far leakage is modelled, which led to the third
attempt (run record *Third cleanup attempt*).

| scene                 | rows met, present | worst loss, present (dB) | worst case, present          | rows met, joint | worst loss, joint (dB) | worst case, joint          | rows met, joint96 | worst loss, joint96 (dB) | worst case, joint96         | rows met, joint48 | worst loss, joint48 (dB) | worst case, joint48          |
|-----------------------|-------------------|--------------------------|------------------------------|-----------------|------------------------|----------------------------|-------------------|--------------------------|-----------------------------|-------------------|--------------------------|------------------------------|
| cleanup_opposite_4prb | 1 of 1            | 0.25                     | user                         | 1 of 1          | 0.13                   | user                       | 1 of 1            | 0.25                     | user                        | 0 of 1            | 0.68                     | user                         |
| cleanup_adjacent      | 1 of 1            | 0.33                     | falling                      | 1 of 1          | 0.06                   | rising                     | 1 of 1            | 0.15                     | rising                      | 0 of 1            | 0.51                     | rising                       |
| cleanup_five_1prb     | 0 of 1            | 1.16                     | fourth                       | 1 of 1          | 0.28                   | third                      | 1 of 1            | 0.33                     | third                       | 1 of 1            | 0.50                     | third                        |
| perf_lone             | 15 of 15          | 0.02                     | lone, 2000 Hz, -5000 Hz/s    | 15 of 15        | 0.02                   | lone, 2000 Hz, -5000 Hz/s  | 15 of 15          | 0.02                     | lone, 2000 Hz, -5000 Hz/s   | 15 of 15          | 0.02                     | lone, -2000 Hz, -5000 Hz/s   |
| perf_full_same        | 15 of 15          | 0.02                     | second, 0 Hz, 5000 Hz/s      | 15 of 15        | 0.02                   | second, 0 Hz, 5000 Hz/s    | 15 of 15          | 0.02                     | second, 0 Hz, 5000 Hz/s     | 15 of 15          | 0.02                     | second, 0 Hz, 5000 Hz/s      |
| perf_full_zero        | 15 of 15          | 0.10                     | fourth, -2000 Hz, -5000 Hz/s | 15 of 15        | 0.05                   | narrow, 2000 Hz, 5000 Hz/s | 15 of 15          | 0.09                     | fifth, -2000 Hz, -5000 Hz/s | 15 of 15          | 0.18                     | narrow, 2000 Hz, 5000 Hz/s   |
| perf_full_opposite    | 9 of 15           | 0.83                     | narrow, 2000 Hz, 5000 Hz/s   | 15 of 15        | 0.26                   | narrow, 2000 Hz, 5000 Hz/s | 15 of 15          | 0.46                     | fifth, -2000 Hz, -5000 Hz/s | 9 of 15           | 0.87                     | narrow, -2000 Hz, -5000 Hz/s |

Every row:

| scene                 | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | user, present | loss, present (dB) | locked, present | bar, present | user, joint | loss, joint (dB) | locked, joint | bar, joint | user, joint96 | loss, joint96 (dB) | locked, joint96 | bar, joint96 | user, joint48 | loss, joint48 (dB) | locked, joint48 | bar, joint48 |
|-----------------------|-------------|-------------|-----------------------|---------------|--------------------|-----------------|--------------|-------------|------------------|---------------|------------|---------------|--------------------|-----------------|--------------|---------------|--------------------|-----------------|--------------|
| cleanup_opposite_4prb |             |             | -2000                 | user          | 0.25               | yes             | met          | user        | 0.13             | yes           | met        | user          | 0.25               | yes             | met          | user          | 0.68               | yes             | missed       |
| cleanup_adjacent      |             |             | 0                     | falling       | 0.33               | yes             | met          | rising      | 0.06             | yes           | met        | rising        | 0.15               | yes             | met          | rising        | 0.51               | yes             | missed       |
| cleanup_five_1prb     |             |             | 0                     | fourth        | 1.16               | yes             | missed       | third       | 0.28             | yes           | met        | third         | 0.33               | yes             | met          | third         | 0.50               | yes             | met          |
| perf_lone             | -2000       | -5000       | 0                     | lone          | 0.02               | yes             | met          | lone        | 0.02             | yes           | met        | lone          | 0.02               | yes             | met          | lone          | 0.02               | yes             | met          |
| perf_lone             | -2000       | 0           | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.02               | yes             | met          |
| perf_lone             | -2000       | 5000        | 0                     | lone          | 0.02               | yes             | met          | lone        | 0.02             | yes           | met        | lone          | 0.02               | yes             | met          | lone          | 0.02               | yes             | met          |
| perf_lone             | -1000       | -5000       | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | -1000       | 0           | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | -1000       | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | 0           | -5000       | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | 0           | 0           | 0                     | lone          | 0.00               | yes             | met          | lone        | 0.00             | yes           | met        | lone          | 0.00               | yes             | met          | lone          | 0.00               | yes             | met          |
| perf_lone             | 0           | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | 1000        | -5000       | 0                     | lone          | 0.00               | yes             | met          | lone        | 0.00             | yes           | met        | lone          | 0.00               | yes             | met          | lone          | 0.00               | yes             | met          |
| perf_lone             | 1000        | 0           | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | 1000        | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_lone             | 2000        | -5000       | 0                     | lone          | 0.02               | yes             | met          | lone        | 0.02             | yes           | met        | lone          | 0.02               | yes             | met          | lone          | 0.02               | yes             | met          |
| perf_lone             | 2000        | 0           | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.02             | yes           | met        | lone          | 0.02               | yes             | met          | lone          | 0.02               | yes             | met          |
| perf_lone             | 2000        | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone        | 0.01             | yes           | met        | lone          | 0.01               | yes             | met          | lone          | 0.01               | yes             | met          |
| perf_full_same        | -2000       | -5000       | -2075                 | fourth        | 0.01               | yes             | met          | fourth      | 0.01             | yes           | met        | fourth        | 0.01               | yes             | met          | fourth        | 0.01               | yes             | met          |
| perf_full_same        | -2000       | 0           | -2000                 | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | -2000       | 5000        | -1925                 | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | -1000       | -5000       | -1075                 | fourth        | 0.01               | yes             | met          | fourth      | 0.01             | yes           | met        | fourth        | 0.01               | yes             | met          | fourth        | 0.01               | yes             | met          |
| perf_full_same        | -1000       | 0           | -1000                 | second        | 0.00               | yes             | met          | second      | 0.00             | yes           | met        | second        | 0.00               | yes             | met          | second        | 0.00               | yes             | met          |
| perf_full_same        | -1000       | 5000        | -925                  | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | 0           | -5000       | -75                   | fourth        | 0.01               | yes             | met          | fourth      | 0.01             | yes           | met        | fourth        | 0.01               | yes             | met          | fourth        | 0.01               | yes             | met          |
| perf_full_same        | 0           | 0           | 0                     | first         | 0.00               | yes             | met          | first       | 0.00             | yes           | met        | first         | 0.00               | yes             | met          | first         | 0.00               | yes             | met          |
| perf_full_same        | 0           | 5000        | 75                    | second        | 0.02               | yes             | met          | second      | 0.02             | yes           | met        | second        | 0.02               | yes             | met          | second        | 0.02               | yes             | met          |
| perf_full_same        | 1000        | -5000       | 925                   | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | 1000        | 0           | 1000                  | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | 1000        | 5000        | 1075                  | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | 2000        | -5000       | 1925                  | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_same        | 2000        | 0           | 2000                  | first         | 0.00               | yes             | met          | first       | 0.00             | yes           | met        | first         | 0.00               | yes             | met          | first         | 0.00               | yes             | met          |
| perf_full_same        | 2000        | 5000        | 2075                  | second        | 0.01               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.01               | yes             | met          |
| perf_full_zero        | -2000       | -5000       | 0                     | fourth        | 0.10               | yes             | met          | fourth      | 0.04             | yes           | met        | fifth         | 0.09               | yes             | met          | fifth         | 0.16               | yes             | met          |
| perf_full_zero        | -2000       | 0           | 0                     | fourth        | 0.08               | yes             | met          | narrow      | 0.05             | yes           | met        | fifth         | 0.08               | yes             | met          | narrow        | 0.16               | yes             | met          |
| perf_full_zero        | -2000       | 5000        | 0                     | fourth        | 0.08               | yes             | met          | second      | 0.03             | yes           | met        | fifth         | 0.07               | yes             | met          | fifth         | 0.13               | yes             | met          |
| perf_full_zero        | -1000       | -5000       | 0                     | fourth        | 0.03               | yes             | met          | fourth      | 0.02             | yes           | met        | fourth        | 0.02               | yes             | met          | fifth         | 0.04               | yes             | met          |
| perf_full_zero        | -1000       | 0           | 0                     | second        | 0.02               | yes             | met          | second      | 0.01             | yes           | met        | fifth         | 0.02               | yes             | met          | fifth         | 0.04               | yes             | met          |
| perf_full_zero        | -1000       | 5000        | 0                     | second        | 0.02               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.02               | yes             | met          | fifth         | 0.03               | yes             | met          |
| perf_full_zero        | 0           | -5000       | 0                     | fourth        | 0.01               | yes             | met          | fourth      | 0.01             | yes           | met        | fourth        | 0.01               | yes             | met          | fourth        | 0.01               | yes             | met          |
| perf_full_zero        | 0           | 0           | 0                     | first         | 0.00               | yes             | met          | first       | 0.00             | yes           | met        | first         | 0.00               | yes             | met          | first         | 0.00               | yes             | met          |
| perf_full_zero        | 0           | 5000        | 0                     | second        | 0.01               | yes             | met          | second      | 0.02             | yes           | met        | second        | 0.01               | yes             | met          | second        | 0.02               | yes             | met          |
| perf_full_zero        | 1000        | -5000       | 0                     | fourth        | 0.02               | yes             | met          | second      | 0.01             | yes           | met        | fourth        | 0.02               | yes             | met          | fourth        | 0.03               | yes             | met          |
| perf_full_zero        | 1000        | 0           | 0                     | second        | 0.02               | yes             | met          | second      | 0.01             | yes           | met        | second        | 0.02               | yes             | met          | narrow        | 0.04               | yes             | met          |
| perf_full_zero        | 1000        | 5000        | 0                     | fourth        | 0.03               | yes             | met          | second      | 0.01             | yes           | met        | fourth        | 0.02               | yes             | met          | narrow        | 0.04               | yes             | met          |
| perf_full_zero        | 2000        | -5000       | 0                     | fourth        | 0.08               | yes             | met          | second      | 0.04             | yes           | met        | fourth        | 0.06               | yes             | met          | narrow        | 0.15               | yes             | met          |
| perf_full_zero        | 2000        | 0           | 0                     | fourth        | 0.08               | yes             | met          | first       | 0.03             | yes           | met        | fourth        | 0.06               | yes             | met          | narrow        | 0.16               | yes             | met          |
| perf_full_zero        | 2000        | 5000        | 0                     | narrow        | 0.10               | yes             | met          | narrow      | 0.05             | yes           | met        | narrow        | 0.08               | yes             | met          | narrow        | 0.18               | yes             | met          |
| perf_full_opposite    | -2000       | -5000       | 2075                  | narrow        | 0.60               | yes             | missed       | narrow      | 0.18             | yes           | met        | fifth         | 0.46               | yes             | met          | narrow        | 0.87               | yes             | missed       |
| perf_full_opposite    | -2000       | 0           | 2000                  | narrow        | 0.64               | yes             | missed       | narrow      | 0.20             | yes           | met        | fifth         | 0.41               | yes             | met          | narrow        | 0.79               | yes             | missed       |
| perf_full_opposite    | -2000       | 5000        | 1925                  | narrow        | 0.52               | yes             | missed       | narrow      | 0.17             | yes           | met        | fifth         | 0.38               | yes             | met          | narrow        | 0.73               | yes             | missed       |
| perf_full_opposite    | -1000       | -5000       | 1075                  | fourth        | 0.12               | yes             | met          | fourth      | 0.05             | yes           | met        | fifth         | 0.09               | yes             | met          | narrow        | 0.19               | yes             | met          |
| perf_full_opposite    | -1000       | 0           | 1000                  | fourth        | 0.08               | yes             | met          | narrow      | 0.04             | yes           | met        | fifth         | 0.07               | yes             | met          | narrow        | 0.16               | yes             | met          |
| perf_full_opposite    | -1000       | 5000        | 925                   | fourth        | 0.08               | yes             | met          | narrow      | 0.03             | yes           | met        | fifth         | 0.06               | yes             | met          | narrow        | 0.14               | yes             | met          |
| perf_full_opposite    | 0           | -5000       | 75                    | fourth        | 0.01               | yes             | met          | fourth      | 0.01             | yes           | met        | fourth        | 0.01               | yes             | met          | fourth        | 0.01               | yes             | met          |
| perf_full_opposite    | 0           | 0           | 0                     | first         | 0.00               | yes             | met          | first       | 0.00             | yes           | met        | first         | 0.00               | yes             | met          | first         | 0.00               | yes             | met          |
| perf_full_opposite    | 0           | 5000        | -75                   | second        | 0.02               | yes             | met          | second      | 0.02             | yes           | met        | second        | 0.02               | yes             | met          | second        | 0.02               | yes             | met          |
| perf_full_opposite    | 1000        | -5000       | -925                  | fourth        | 0.07               | yes             | met          | second      | 0.03             | yes           | met        | fourth        | 0.05               | yes             | met          | narrow        | 0.13               | yes             | met          |
| perf_full_opposite    | 1000        | 0           | -1000                 | narrow        | 0.10               | yes             | met          | narrow      | 0.05             | yes           | met        | narrow        | 0.09               | yes             | met          | narrow        | 0.19               | yes             | met          |
| perf_full_opposite    | 1000        | 5000        | -1075                 | fourth        | 0.10               | yes             | met          | second      | 0.05             | yes           | met        | narrow        | 0.07               | yes             | met          | fourth        | 0.15               | yes             | met          |
| perf_full_opposite    | 2000        | -5000       | -1925                 | narrow        | 0.65               | yes             | missed       | narrow      | 0.22             | yes           | met        | narrow        | 0.36               | yes             | met          | narrow        | 0.65               | yes             | missed       |
| perf_full_opposite    | 2000        | 0           | -2000                 | narrow        | 0.64               | yes             | missed       | narrow      | 0.20             | yes           | met        | narrow        | 0.37               | yes             | met          | narrow        | 0.75               | yes             | missed       |
| perf_full_opposite    | 2000        | 5000        | -2075                 | narrow        | 0.83               | yes             | missed       | narrow      | 0.26             | yes           | met        | narrow        | 0.43               | yes             | met          | narrow        | 0.84               | yes             | missed       |
