# SNR loss with and without the cleanup

Command: `cd model && python3 -m dfcmodel.studies.cleanup_snr`

Revision: df97992 with uncommitted model or case files

Each row runs a scene with Doppler through the fixed-point chain twice, with
the cleanup as the identity and with the cleanup model, and compares every
tracked user's SNR with the same scene without Doppler (same data, channel
and noise draws, UNTRACKED_OFFSET 0, where the cleanup does nothing). The
NCO entries are the host schedule's entries for the true offsets and rates,
an ideal loop, so the cleanup is judged alone. The SNR is the
specification's measure over all 10 subframes at 20 dB per RE, and
each row lists its worst tracked user. UNTRACKED_OFFSET is set to the
untracked neighbours' offset at the middle of the run. The lone user has no
neighbours and runs with UNTRACKED_OFFSET 0, so its edges are cleaned
against empty PRBs at the full relative offset, which shows what an unused
untracked region costs.

Single cases:

| case                                                 | UNTRACKED_OFFSET (Hz) | worst user | SNR without Doppler (dB) | loss without cleanup (dB) | loss with cleanup (dB) | bar 0.5 dB |
|------------------------------------------------------|-----------------------|------------|--------------------------|---------------------------|------------------------|------------|
| cleanup_opposite_4prb                                | -2000                 | user       | 19.98                    | 3.60                      | 0.25                   | met        |
| cleanup_adjacent                                     | 0                     | falling    | 20.01                    | 2.06                      | 0.33                   | met        |
| cleanup_five_1prb                                    | 0                     | fourth     | 19.99                    | 6.60                      | 1.16                   | missed     |
| cleanup_five_1prb, traffic silenced                  | 0                     | fourth     | 19.99                    | 6.46                      | 0.98                   | missed     |
| perf_full_opposite at 2 kHz, far neighbours silenced | -2000                 | narrow     | 20.07                    | 4.16                      | 0.44                   | met        |

The two rows marked silenced repeat a miss with the untracked allocations
that are not adjacent to its worst user turned down by 200 dB, with
everything else unchanged. What they gain is the part of the loss that comes
from allocations beyond the adjacent run, which the cleanup does not
address. The rest of the loss of a narrow user between two runs at 4 kHz
comes from each edge's taps carrying the other neighbour's leakage (run
record *Cleanup design*).

Full cells and the lone user, worst row of each over the 15 offset and rate
pairs:

| scenario           | rows met | worst loss without cleanup (dB) | worst loss with cleanup (dB) | worst case                 |
|--------------------|----------|---------------------------------|------------------------------|----------------------------|
| perf_lone          | 15 of 15 | 0.00                            | 0.01                         | lone, 2000 Hz, -5000 Hz/s  |
| perf_full_same     | 15 of 15 | 0.01                            | 0.01                         | first, 2000 Hz, 0 Hz/s     |
| perf_full_zero     | 15 of 15 | 1.73                            | 0.08                         | fourth, 2000 Hz, 5000 Hz/s |
| perf_full_opposite | 9 of 15  | 4.25                            | 0.78                         | narrow, 2000 Hz, 5000 Hz/s |

Every row:

| scenario           | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | worst user without | loss without (dB) | worst user with | loss with (dB) | bar 0.5 dB |
|--------------------|-------------|-------------|-----------------------|--------------------|-------------------|-----------------|----------------|------------|
| perf_lone          | -2000       | -5000       | 0                     | lone               | -0.00             | lone            | 0.00           | met        |
| perf_lone          | -2000       | 0           | 0                     | lone               | 0.00              | lone            | 0.01           | met        |
| perf_lone          | -2000       | 5000        | 0                     | lone               | 0.00              | lone            | 0.01           | met        |
| perf_lone          | -1000       | -5000       | 0                     | lone               | -0.00             | lone            | -0.00          | met        |
| perf_lone          | -1000       | 0           | 0                     | lone               | 0.00              | lone            | 0.00           | met        |
| perf_lone          | -1000       | 5000        | 0                     | lone               | 0.00              | lone            | 0.00           | met        |
| perf_lone          | 0           | -5000       | 0                     | lone               | -0.00             | lone            | -0.00          | met        |
| perf_lone          | 0           | 0           | 0                     | lone               | 0.00              | lone            | 0.00           | met        |
| perf_lone          | 0           | 5000        | 0                     | lone               | 0.00              | lone            | 0.00           | met        |
| perf_lone          | 1000        | -5000       | 0                     | lone               | -0.01             | lone            | -0.01          | met        |
| perf_lone          | 1000        | 0           | 0                     | lone               | -0.00             | lone            | -0.00          | met        |
| perf_lone          | 1000        | 5000        | 0                     | lone               | 0.00              | lone            | 0.00           | met        |
| perf_lone          | 2000        | -5000       | 0                     | lone               | 0.00              | lone            | 0.01           | met        |
| perf_lone          | 2000        | 0           | 0                     | lone               | -0.00             | lone            | 0.01           | met        |
| perf_lone          | 2000        | 5000        | 0                     | lone               | -0.00             | lone            | 0.01           | met        |
| perf_full_same     | -2000       | -5000       | -2025                 | first              | -0.00             | first           | -0.00          | met        |
| perf_full_same     | -2000       | 0           | -2000                 | first              | -0.00             | first           | -0.00          | met        |
| perf_full_same     | -2000       | 5000        | -1975                 | fourth             | 0.00              | fourth          | 0.00           | met        |
| perf_full_same     | -1000       | -5000       | -1025                 | first              | 0.00              | first           | 0.00           | met        |
| perf_full_same     | -1000       | 0           | -1000                 | first              | 0.00              | first           | 0.00           | met        |
| perf_full_same     | -1000       | 5000        | -975                  | first              | 0.01              | first           | 0.01           | met        |
| perf_full_same     | 0           | -5000       | -25                   | narrow             | 0.00              | narrow          | 0.00           | met        |
| perf_full_same     | 0           | 0           | 0                     | first              | 0.00              | first           | 0.00           | met        |
| perf_full_same     | 0           | 5000        | 25                    | fifth              | 0.00              | fifth           | 0.00           | met        |
| perf_full_same     | 1000        | -5000       | 975                   | first              | 0.01              | first           | 0.01           | met        |
| perf_full_same     | 1000        | 0           | 1000                  | first              | 0.00              | first           | 0.00           | met        |
| perf_full_same     | 1000        | 5000        | 1025                  | first              | 0.00              | first           | 0.00           | met        |
| perf_full_same     | 2000        | -5000       | 1975                  | first              | 0.01              | first           | 0.01           | met        |
| perf_full_same     | 2000        | 0           | 2000                  | first              | 0.01              | first           | 0.01           | met        |
| perf_full_same     | 2000        | 5000        | 2025                  | first              | 0.01              | first           | 0.01           | met        |
| perf_full_zero     | -2000       | -5000       | 0                     | narrow             | 1.73              | fourth          | 0.08           | met        |
| perf_full_zero     | -2000       | 0           | 0                     | narrow             | 1.68              | fourth          | 0.08           | met        |
| perf_full_zero     | -2000       | 5000        | 0                     | narrow             | 1.65              | fourth          | 0.08           | met        |
| perf_full_zero     | -1000       | -5000       | 0                     | narrow             | 0.52              | fourth          | 0.02           | met        |
| perf_full_zero     | -1000       | 0           | 0                     | narrow             | 0.50              | fifth           | 0.01           | met        |
| perf_full_zero     | -1000       | 5000        | 0                     | narrow             | 0.48              | first           | 0.01           | met        |
| perf_full_zero     | 0           | -5000       | 0                     | narrow             | 0.00              | narrow          | 0.00           | met        |
| perf_full_zero     | 0           | 0           | 0                     | first              | 0.00              | first           | 0.00           | met        |
| perf_full_zero     | 0           | 5000        | 0                     | fifth              | 0.00              | fifth           | 0.00           | met        |
| perf_full_zero     | 1000        | -5000       | 0                     | narrow             | 0.45              | fourth          | 0.02           | met        |
| perf_full_zero     | 1000        | 0           | 0                     | narrow             | 0.47              | fourth          | 0.02           | met        |
| perf_full_zero     | 1000        | 5000        | 0                     | narrow             | 0.50              | fourth          | 0.02           | met        |
| perf_full_zero     | 2000        | -5000       | 0                     | narrow             | 1.64              | second          | 0.07           | met        |
| perf_full_zero     | 2000        | 0           | 0                     | narrow             | 1.67              | second          | 0.07           | met        |
| perf_full_zero     | 2000        | 5000        | 0                     | narrow             | 1.70              | fourth          | 0.08           | met        |
| perf_full_opposite | -2000       | -5000       | 2025                  | narrow             | 4.16              | narrow          | 0.69           | missed     |
| perf_full_opposite | -2000       | 0           | 2000                  | narrow             | 4.10              | narrow          | 0.61           | missed     |
| perf_full_opposite | -2000       | 5000        | 1975                  | narrow             | 4.04              | narrow          | 0.56           | missed     |
| perf_full_opposite | -1000       | -5000       | 1025                  | narrow             | 1.69              | fourth          | 0.09           | met        |
| perf_full_opposite | -1000       | 0           | 1000                  | narrow             | 1.62              | fourth          | 0.08           | met        |
| perf_full_opposite | -1000       | 5000        | 975                   | narrow             | 1.55              | fourth          | 0.07           | met        |
| perf_full_opposite | 0           | -5000       | 25                    | narrow             | 0.00              | narrow          | 0.00           | met        |
| perf_full_opposite | 0           | 0           | 0                     | first              | 0.00              | first           | 0.00           | met        |
| perf_full_opposite | 0           | 5000        | -25                   | fifth              | 0.00              | fifth           | 0.00           | met        |
| perf_full_opposite | 1000        | -5000       | -975                  | narrow             | 1.54              | narrow          | 0.07           | met        |
| perf_full_opposite | 1000        | 0           | -1000                 | narrow             | 1.62              | narrow          | 0.08           | met        |
| perf_full_opposite | 1000        | 5000        | -1025                 | narrow             | 1.75              | narrow          | 0.09           | met        |
| perf_full_opposite | 2000        | -5000       | -1975                 | narrow             | 4.18              | narrow          | 0.71           | missed     |
| perf_full_opposite | 2000        | 0           | -2000                 | narrow             | 4.23              | narrow          | 0.76           | missed     |
| perf_full_opposite | 2000        | 5000        | -2025                 | narrow             | 4.25              | narrow          | 0.78           | missed     |
