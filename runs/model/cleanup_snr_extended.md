# SNR loss with and without the cleanup, extended CP

Command: `cd model && python3 -m dfcmodel.studies.cleanup_snr --extended --workers 5`

Revision: 86a9b01

The runs of *SNR loss with and without the cleanup* again, with every
subframe in extended cyclic prefix (case key ``extended_cp``): 12 symbols of
512 + 2,048 samples, the receive window folding CP samples 448 to 511, and
the cleanup's tables, weights and window the same as in normal CP. Each row
runs a scene with Doppler through the fixed-point chain twice, once with
neither the receive window nor the cleanup and once with both, and compares
every tracked user's SNR with the same scene without Doppler. The NCO
entries are the host schedule's entries for the true offsets and rates at
the extended body starts, an ideal loop, so the cleanup is judged alone. The
SNR is the specification's measure over all 10 subframes at 20 dB
per RE, with its two gains per slot over symbols 0 to 5 and 6 to 11, and
each row lists its worst tracked user. UNTRACKED_OFFSET is set as in the
normal-CP record.

Single cases, among them the five adjacent 1-PRB users at alternating
±2 kHz (``cleanup_five_1prb``):

| case                                                 | UNTRACKED_OFFSET (Hz) | worst user | SNR without Doppler (dB) | loss without cleanup (dB) | loss with cleanup (dB) | bar 0.5 dB |
|------------------------------------------------------|-----------------------|------------|--------------------------|---------------------------|------------------------|------------|
| cleanup_opposite_4prb                                | -2000                 | user       | 20.03                    | 3.48                      | 0.07                   | met        |
| cleanup_adjacent                                     | 0                     | falling    | 20.05                    | 2.20                      | 0.03                   | met        |
| cleanup_five_1prb                                    | 0                     | fourth     | 20.12                    | 6.60                      | 0.45                   | met        |
| cleanup_five_1prb, traffic silenced                  | 0                     | fourth     | 20.12                    | 6.53                      | 0.44                   | met        |
| perf_full_opposite at 2 kHz, far neighbours silenced | -2000                 | narrow     | 20.17                    | 4.32                      | 0.08                   | met        |

Full cells and the lone user, worst row of each over the 15 offset and rate
pairs:

| scenario           | rows met | worst loss without cleanup (dB) | worst loss with cleanup (dB) | worst case                  |
|--------------------|----------|---------------------------------|------------------------------|-----------------------------|
| perf_lone          | 15 of 15 | 0.04                            | 0.01                         | lone, 2000 Hz, -5000 Hz/s   |
| perf_full_same     | 15 of 15 | 0.06                            | 0.02                         | narrow, 2000 Hz, -5000 Hz/s |
| perf_full_zero     | 15 of 15 | 1.81                            | 0.04                         | narrow, 2000 Hz, -5000 Hz/s |
| perf_full_opposite | 15 of 15 | 4.44                            | 0.08                         | narrow, 2000 Hz, -5000 Hz/s |

The cleanup does the same arithmetic on the same bins in both modes, and the
channels of these scenes are cyclic within the prefix, so the fold passes
every user unchanged. What differs from the normal-CP record is the draw of
data and noise (10 data symbols per subframe instead of 12) and the symbol
timing of the Doppler ramp, so the figures agree with the normal-CP record in
their bar, not digit for digit.

Every row:

| scenario           | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | worst user without | loss without (dB) | worst user with | loss with (dB) | bar 0.5 dB |
|--------------------|-------------|-------------|-----------------------|--------------------|-------------------|-----------------|----------------|------------|
| perf_lone          | -2000       | -5000       | 0                     | lone               | 0.02              | lone            | -0.00          | met        |
| perf_lone          | -2000       | 0           | 0                     | lone               | 0.02              | lone            | -0.00          | met        |
| perf_lone          | -2000       | 5000        | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | -1000       | -5000       | 0                     | lone               | 0.04              | lone            | 0.01           | met        |
| perf_lone          | -1000       | 0           | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | -1000       | 5000        | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | 0           | -5000       | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | 0           | 0           | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | 0           | 5000        | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | 1000        | -5000       | 0                     | lone               | 0.03              | lone            | 0.00           | met        |
| perf_lone          | 1000        | 0           | 0                     | lone               | 0.03              | lone            | 0.01           | met        |
| perf_lone          | 1000        | 5000        | 0                     | lone               | 0.03              | lone            | 0.01           | met        |
| perf_lone          | 2000        | -5000       | 0                     | lone               | 0.03              | lone            | 0.01           | met        |
| perf_lone          | 2000        | 0           | 0                     | lone               | 0.03              | lone            | 0.01           | met        |
| perf_lone          | 2000        | 5000        | 0                     | lone               | 0.03              | lone            | 0.01           | met        |
| perf_full_same     | -2000       | -5000       | -2025                 | second             | 0.05              | second          | 0.01           | met        |
| perf_full_same     | -2000       | 0           | -2000                 | second             | 0.04              | second          | 0.01           | met        |
| perf_full_same     | -2000       | 5000        | -1975                 | first              | 0.04              | second          | 0.00           | met        |
| perf_full_same     | -1000       | -5000       | -1025                 | narrow             | 0.05              | second          | 0.01           | met        |
| perf_full_same     | -1000       | 0           | -1000                 | fifth              | 0.04              | second          | 0.00           | met        |
| perf_full_same     | -1000       | 5000        | -975                  | fifth              | 0.04              | fifth           | 0.00           | met        |
| perf_full_same     | 0           | -5000       | -25                   | fifth              | 0.04              | fourth          | 0.00           | met        |
| perf_full_same     | 0           | 0           | 0                     | fifth              | 0.04              | first           | 0.00           | met        |
| perf_full_same     | 0           | 5000        | 25                    | fifth              | 0.04              | narrow          | 0.00           | met        |
| perf_full_same     | 1000        | -5000       | 975                   | second             | 0.05              | narrow          | 0.00           | met        |
| perf_full_same     | 1000        | 0           | 1000                  | second             | 0.05              | fourth          | 0.00           | met        |
| perf_full_same     | 1000        | 5000        | 1025                  | fifth              | 0.05              | second          | 0.00           | met        |
| perf_full_same     | 2000        | -5000       | 1975                  | narrow             | 0.06              | narrow          | 0.02           | met        |
| perf_full_same     | 2000        | 0           | 2000                  | narrow             | 0.05              | narrow          | 0.01           | met        |
| perf_full_same     | 2000        | 5000        | 2025                  | fifth              | 0.05              | fifth           | 0.00           | met        |
| perf_full_zero     | -2000       | -5000       | 0                     | narrow             | 1.70              | second          | 0.01           | met        |
| perf_full_zero     | -2000       | 0           | 0                     | narrow             | 1.67              | narrow          | 0.01           | met        |
| perf_full_zero     | -2000       | 5000        | 0                     | narrow             | 1.64              | narrow          | 0.01           | met        |
| perf_full_zero     | -1000       | -5000       | 0                     | narrow             | 0.55              | narrow          | 0.01           | met        |
| perf_full_zero     | -1000       | 0           | 0                     | narrow             | 0.52              | narrow          | 0.00           | met        |
| perf_full_zero     | -1000       | 5000        | 0                     | narrow             | 0.48              | fifth           | 0.00           | met        |
| perf_full_zero     | 0           | -5000       | 0                     | fifth              | 0.04              | fourth          | 0.00           | met        |
| perf_full_zero     | 0           | 0           | 0                     | fifth              | 0.04              | first           | 0.00           | met        |
| perf_full_zero     | 0           | 5000        | 0                     | fifth              | 0.04              | second          | 0.00           | met        |
| perf_full_zero     | 1000        | -5000       | 0                     | narrow             | 0.55              | narrow          | 0.01           | met        |
| perf_full_zero     | 1000        | 0           | 0                     | narrow             | 0.57              | narrow          | 0.01           | met        |
| perf_full_zero     | 1000        | 5000        | 0                     | narrow             | 0.59              | fifth           | 0.00           | met        |
| perf_full_zero     | 2000        | -5000       | 0                     | narrow             | 1.76              | narrow          | 0.04           | met        |
| perf_full_zero     | 2000        | 0           | 0                     | narrow             | 1.78              | narrow          | 0.03           | met        |
| perf_full_zero     | 2000        | 5000        | 0                     | narrow             | 1.81              | narrow          | 0.02           | met        |
| perf_full_opposite | -2000       | -5000       | 2025                  | narrow             | 4.23              | narrow          | 0.06           | met        |
| perf_full_opposite | -2000       | 0           | 2000                  | narrow             | 4.19              | narrow          | 0.06           | met        |
| perf_full_opposite | -2000       | 5000        | 1975                  | narrow             | 4.16              | narrow          | 0.06           | met        |
| perf_full_opposite | -1000       | -5000       | 1025                  | narrow             | 1.76              | narrow          | 0.03           | met        |
| perf_full_opposite | -1000       | 0           | 1000                  | narrow             | 1.70              | narrow          | 0.02           | met        |
| perf_full_opposite | -1000       | 5000        | 975                   | narrow             | 1.61              | narrow          | 0.01           | met        |
| perf_full_opposite | 0           | -5000       | 25                    | fifth              | 0.04              | fourth          | 0.00           | met        |
| perf_full_opposite | 0           | 0           | 0                     | fifth              | 0.04              | first           | 0.00           | met        |
| perf_full_opposite | 0           | 5000        | -25                   | fifth              | 0.04              | second          | 0.00           | met        |
| perf_full_opposite | 1000        | -5000       | -975                  | narrow             | 1.63              | narrow          | 0.02           | met        |
| perf_full_opposite | 1000        | 0           | -1000                 | narrow             | 1.72              | narrow          | 0.01           | met        |
| perf_full_opposite | 1000        | 5000        | -1025                 | narrow             | 1.84              | narrow          | 0.01           | met        |
| perf_full_opposite | 2000        | -5000       | -1975                 | narrow             | 4.35              | narrow          | 0.08           | met        |
| perf_full_opposite | 2000        | 0           | -2000                 | narrow             | 4.39              | narrow          | 0.08           | met        |
| perf_full_opposite | 2000        | 5000        | -2025                 | narrow             | 4.44              | narrow          | 0.06           | met        |
