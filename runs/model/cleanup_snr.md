# SNR loss with and without the cleanup

Command: `cd model && python3 -m dfcmodel.studies.cleanup_snr --workers 2`

Revision: c95545a, with no uncommitted changes

The run used 2 worker processes and took 2 min 55 s of wall time.

Each row runs a scene with Doppler through the fixed-point chain twice, once
with neither the receive window nor the cleanup and once with both, and
compares every tracked user's SNR with the same scene without Doppler (same
data, channel and noise draws, UNTRACKED_OFFSET 0, window and cleanup on,
where the cleanup does nothing and the window passes the users unchanged). The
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
| cleanup_opposite_4prb                                | -2000                 | user       | 20.00                    | 3.62                      | 0.04                   | met        |
| cleanup_adjacent                                     | 0                     | rising     | 20.10                    | 2.08                      | 0.02                   | met        |
| cleanup_five_1prb                                    | 0                     | fourth     | 20.06                    | 6.67                      | 0.39                   | met        |
| cleanup_five_1prb, traffic silenced                  | 0                     | fourth     | 20.06                    | 6.53                      | 0.38                   | met        |
| perf_full_opposite at 2 kHz, far neighbours silenced | -2000                 | narrow     | 20.12                    | 4.21                      | 0.05                   | met        |

The two rows marked silenced repeat the two scenes that missed with the
plain window, with the untracked allocations that are not adjacent to the
worst user turned down by 200 dB and everything else unchanged. With the
plain window they gained 0.18 and 0.32 dB from it. With the receive window
the allocations beyond the adjacent run hardly reach the user or the taps,
so silencing them gains little (run record *Parts of the SNR loss left by
the cleanup*).

Full cells and the lone user, worst row of each over the 15 offset and rate
pairs:

| scenario           | rows met | worst loss without cleanup (dB) | worst loss with cleanup (dB) | worst case                   |
|--------------------|----------|---------------------------------|------------------------------|------------------------------|
| perf_lone          | 15 of 15 | 0.02                            | 0.01                         | lone, 2000 Hz, -5000 Hz/s    |
| perf_full_same     | 15 of 15 | 0.05                            | 0.01                         | first, 2000 Hz, 0 Hz/s       |
| perf_full_zero     | 15 of 15 | 1.78                            | 0.02                         | narrow, -2000 Hz, -5000 Hz/s |
| perf_full_opposite | 15 of 15 | 4.30                            | 0.06                         | narrow, -2000 Hz, -5000 Hz/s |

This run is on the final model, with the timing slope in the discriminator.
Every figure of every table is the same as that of the previous version of
this record, which was run on the window and cleanup before the timing slope.
The NCO entries here come from the host schedule, so the loop engine's branch
choice does not enter these figures.

Against the record before the receive window, with the plain window and the
first cleanup (commit a9df343), worst loss with the cleanup:

| scene                 | first cleanup (dB) | rows met | window and cleanup (dB) | rows met |
|-----------------------|--------------------|----------|-------------------------|----------|
| cleanup_opposite_4prb | 0.25               | 1 of 1   | 0.04                    | 1 of 1   |
| cleanup_adjacent      | 0.33               | 1 of 1   | 0.02                    | 1 of 1   |
| cleanup_five_1prb     | 1.16               | 0 of 1   | 0.39                    | 1 of 1   |
| perf_lone             | 0.01               | 15 of 15 | 0.01                    | 15 of 15 |
| perf_full_same        | 0.01               | 15 of 15 | 0.01                    | 15 of 15 |
| perf_full_zero        | 0.08               | 15 of 15 | 0.02                    | 15 of 15 |
| perf_full_opposite    | 0.78               | 9 of 15  | 0.06                    | 15 of 15 |

The losses without the cleanup are a few hundredths of a dB higher than with
the plain window because the reference run has the receive window, whose
fold averages the noise of 64 prefix samples into the end of the body. These
figures are the model's alone.

Every row:

| scenario           | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | worst user without | loss without (dB) | worst user with | loss with (dB) | bar 0.5 dB |
|--------------------|-------------|-------------|-----------------------|--------------------|-------------------|-----------------|----------------|------------|
| perf_lone          | -2000       | -5000       | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | -2000       | 0           | 0                     | lone               | 0.02              | lone            | 0.01           | met        |
| perf_lone          | -2000       | 5000        | 0                     | lone               | 0.02              | lone            | 0.01           | met        |
| perf_lone          | -1000       | -5000       | 0                     | lone               | 0.02              | lone            | -0.00          | met        |
| perf_lone          | -1000       | 0           | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | -1000       | 5000        | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | 0           | -5000       | 0                     | lone               | 0.02              | lone            | -0.00          | met        |
| perf_lone          | 0           | 0           | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | 0           | 5000        | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | 1000        | -5000       | 0                     | lone               | 0.01              | lone            | -0.01          | met        |
| perf_lone          | 1000        | 0           | 0                     | lone               | 0.01              | lone            | -0.00          | met        |
| perf_lone          | 1000        | 5000        | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | 2000        | -5000       | 0                     | lone               | 0.02              | lone            | 0.01           | met        |
| perf_lone          | 2000        | 0           | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_lone          | 2000        | 5000        | 0                     | lone               | 0.02              | lone            | 0.00           | met        |
| perf_full_same     | -2000       | -5000       | -2025                 | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_same     | -2000       | 0           | -2000                 | narrow             | 0.04              | first           | -0.00          | met        |
| perf_full_same     | -2000       | 5000        | -1975                 | narrow             | 0.04              | first           | 0.00           | met        |
| perf_full_same     | -1000       | -5000       | -1025                 | first              | 0.04              | first           | 0.01           | met        |
| perf_full_same     | -1000       | 0           | -1000                 | first              | 0.04              | first           | 0.01           | met        |
| perf_full_same     | -1000       | 5000        | -975                  | first              | 0.04              | first           | 0.01           | met        |
| perf_full_same     | 0           | -5000       | -25                   | narrow             | 0.05              | narrow          | 0.01           | met        |
| perf_full_same     | 0           | 0           | 0                     | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_same     | 0           | 5000        | 25                    | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_same     | 1000        | -5000       | 975                   | first              | 0.05              | first           | 0.01           | met        |
| perf_full_same     | 1000        | 0           | 1000                  | first              | 0.04              | first           | 0.01           | met        |
| perf_full_same     | 1000        | 5000        | 1025                  | first              | 0.04              | first           | 0.00           | met        |
| perf_full_same     | 2000        | -5000       | 1975                  | first              | 0.05              | first           | 0.01           | met        |
| perf_full_same     | 2000        | 0           | 2000                  | first              | 0.05              | first           | 0.01           | met        |
| perf_full_same     | 2000        | 5000        | 2025                  | first              | 0.05              | first           | 0.01           | met        |
| perf_full_zero     | -2000       | -5000       | 0                     | narrow             | 1.78              | narrow          | 0.02           | met        |
| perf_full_zero     | -2000       | 0           | 0                     | narrow             | 1.74              | narrow          | 0.01           | met        |
| perf_full_zero     | -2000       | 5000        | 0                     | narrow             | 1.70              | narrow          | 0.01           | met        |
| perf_full_zero     | -1000       | -5000       | 0                     | narrow             | 0.57              | first           | 0.01           | met        |
| perf_full_zero     | -1000       | 0           | 0                     | narrow             | 0.55              | first           | 0.01           | met        |
| perf_full_zero     | -1000       | 5000        | 0                     | narrow             | 0.53              | first           | 0.01           | met        |
| perf_full_zero     | 0           | -5000       | 0                     | narrow             | 0.06              | narrow          | 0.00           | met        |
| perf_full_zero     | 0           | 0           | 0                     | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_zero     | 0           | 5000        | 0                     | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_zero     | 1000        | -5000       | 0                     | narrow             | 0.50              | first           | 0.01           | met        |
| perf_full_zero     | 1000        | 0           | 0                     | narrow             | 0.52              | first           | 0.01           | met        |
| perf_full_zero     | 1000        | 5000        | 0                     | narrow             | 0.55              | first           | 0.00           | met        |
| perf_full_zero     | 2000        | -5000       | 0                     | narrow             | 1.69              | first           | 0.01           | met        |
| perf_full_zero     | 2000        | 0           | 0                     | narrow             | 1.72              | first           | 0.01           | met        |
| perf_full_zero     | 2000        | 5000        | 0                     | narrow             | 1.75              | fourth          | 0.01           | met        |
| perf_full_opposite | -2000       | -5000       | 2025                  | narrow             | 4.21              | narrow          | 0.06           | met        |
| perf_full_opposite | -2000       | 0           | 2000                  | narrow             | 4.15              | narrow          | 0.06           | met        |
| perf_full_opposite | -2000       | 5000        | 1975                  | narrow             | 4.09              | narrow          | 0.05           | met        |
| perf_full_opposite | -1000       | -5000       | 1025                  | narrow             | 1.75              | first           | 0.01           | met        |
| perf_full_opposite | -1000       | 0           | 1000                  | narrow             | 1.67              | first           | 0.01           | met        |
| perf_full_opposite | -1000       | 5000        | 975                   | narrow             | 1.60              | first           | 0.01           | met        |
| perf_full_opposite | 0           | -5000       | 25                    | narrow             | 0.06              | narrow          | 0.00           | met        |
| perf_full_opposite | 0           | 0           | 0                     | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_opposite | 0           | 5000        | -25                   | narrow             | 0.05              | first           | 0.00           | met        |
| perf_full_opposite | 1000        | -5000       | -975                  | narrow             | 1.59              | fourth          | 0.01           | met        |
| perf_full_opposite | 1000        | 0           | -1000                 | narrow             | 1.67              | fourth          | 0.01           | met        |
| perf_full_opposite | 1000        | 5000        | -1025                 | narrow             | 1.80              | first           | 0.01           | met        |
| perf_full_opposite | 2000        | -5000       | -1975                 | narrow             | 4.23              | narrow          | 0.05           | met        |
| perf_full_opposite | 2000        | 0           | -2000                 | narrow             | 4.28              | narrow          | 0.05           | met        |
| perf_full_opposite | 2000        | 5000        | -2025                 | narrow             | 4.30              | narrow          | 0.05           | met        |

## Run again on the release commit

The same command ran on a clean clone of commit 9bbfecd, the model with the
loop reset, deadline and faded-half changes, in 2 min 39 s of wall time on a
machine that was also running the release run. Every line of every table
it wrote is the same as above; only the revision line differed.
