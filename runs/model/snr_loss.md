# SNR loss after lock

Command: `cd model && python3 -m dfcmodel.studies.snr_loss --workers 2`

Revision: c95545a, with no uncommitted changes

The run used 2 worker processes and took 3 min 37 s of wall time.

Each row runs the scene with Doppler through the fixed-point receiver, NCO,
FFT, estimator, loop engine, inter-carrier cleanup and mapper, and compares
every tracked user's SNR with the same scene without Doppler (same data,
channel and noise draws). The SNR is the specification's measure, one
least-squares gain per slot and antenna over the user's data REs, taken on
the mapper's output over subframes 10 to 19 of a
20-subframe run at 20 dB per RE. Each row lists its worst tracked user.
"All locked" means every tracked user held its lock flag through the window
and ended within 200 Hz of its true offset.

UNTRACKED_OFFSET is written in the setup and held for the whole run. We set
it to the untracked users' offset at the middle of the window (15 ms), which
is what the host would write for traffic on the same train, so with a rate
of 5 kHz/s the register is off by at most 25 Hz inside the window. The run
without Doppler writes 0, because every user of that scene is at 0 Hz.
``perf_lone`` has no untracked users and also writes 0, so its edges are
cleaned against empty PRBs.

Every scene was also run with the receive window and the cleanup bypassed,
with and without Doppler, through study hooks of the pipeline. That column
repeats the figures of this record from before the cleanup was in the chain.

| scenario           | rows met, bypassed | rows met, with cleanup | worst loss, bypassed (dB) | worst loss, with cleanup (dB) | worst case with cleanup   |
|--------------------|--------------------|------------------------|---------------------------|-------------------------------|---------------------------|
| perf_lone          | 15 of 15           | 15 of 15               | 0.01                      | 0.02                          | lone, 2000 Hz, -5000 Hz/s |
| perf_full_same     | 15 of 15           | 15 of 15               | 0.02                      | 0.02                          | second, 0 Hz, 5000 Hz/s   |
| perf_full_zero     | 7 of 15            | 15 of 15               | 1.77                      | 0.02                          | narrow, -2000 Hz, 0 Hz/s  |
| perf_full_opposite | 3 of 15            | 15 of 15               | 4.48                      | 0.07                          | narrow, -2000 Hz, 0 Hz/s  |

Rows that miss the 0.5 dB bar:

- none

The cleanup here is the one of *Inter-carrier cleanup*: the receive window
that folds the last 64 prefix samples onto the end of the body on every
tracked path, and the per-edge estimate with its taps and leakage turned by
the window's linear phase. The window makes the leakage of a shifted
neighbour fall off as 1/d³, so the taps of an edge no longer carry the other
neighbour's leakage through a narrow user or that of runs further off, which
were the causes of the misses of the plain window (run record *Parts of the
SNR loss left by the cleanup*). The loop's part of the loss stays within a
few hundredths of a dB, as the same scenes on the host schedule show (run
record *SNR loss with and without the cleanup*).

This run is on the final model, with the timing slope taken out of the
discriminator before the branch choice. Every figure of every table is the
same as that of the previous version of this record, which was run on the
window and cleanup with the plain discriminator. In both runs every tracked
user locks on the right branch in every row.

Against the record before the receive window, with the plain window and the
first cleanup (commit a9df343):

| scenario           | rows met, first cleanup | worst loss, first cleanup (dB) | rows met, window and cleanup | worst loss, window and cleanup (dB) |
|--------------------|-------------------------|--------------------------------|------------------------------|-------------------------------------|
| perf_lone          | 15 of 15                | 0.02                           | 15 of 15                     | 0.02                                |
| perf_full_same     | 15 of 15                | 0.02                           | 15 of 15                     | 0.02                                |
| perf_full_zero     | 15 of 15                | 0.10                           | 15 of 15                     | 0.02                                |
| perf_full_opposite | 9 of 15                 | 0.83                           | 15 of 15                     | 0.07                                |

The SNR without Doppler is 0.04 dB higher than with the plain window (20.07
against 20.03 dB for the lone user), because the fold averages the noise of
64 prefix samples into the end of the body. Both runs of a row get it, so it
does not enter the loss. With the cleanup bypassed the figures are those of
the chain with neither the window nor the cleanup. The figures come from the
model alone, with one seed per scenario and the register held for the whole
run.

Every row:

| scenario           | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | SNR without Doppler (dB) | SNR with Doppler (dB) | worst loss (dB) | user   | worst loss, bypassed (dB) | all locked | bar 0.5 dB |
|--------------------|-------------|-------------|-----------------------|--------------------------|-----------------------|-----------------|--------|---------------------------|------------|------------|
| perf_lone          | -2000       | -5000       | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -2000       | 0           | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -2000       | 5000        | 0                     | 20.07                    | 20.05                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -1000       | -5000       | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -1000       | 0           | 0                     | 20.07                    | 20.05                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -1000       | 5000        | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 0           | -5000       | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 0           | 0           | 0                     | 20.07                    | 20.07                 | 0.00            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 0           | 5000        | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 1000        | -5000       | 0                     | 20.07                    | 20.06                 | 0.00            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 1000        | 0           | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 1000        | 5000        | 0                     | 20.07                    | 20.05                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 2000        | -5000       | 0                     | 20.07                    | 20.05                 | 0.02            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 2000        | 0           | 0                     | 20.07                    | 20.05                 | 0.01            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 2000        | 5000        | 0                     | 20.07                    | 20.06                 | 0.01            | lone   | -0.00                     | yes        | met        |
| perf_full_same     | -2000       | -5000       | -2075                 | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | -2000       | 0           | -2000                 | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | -2000       | 5000        | -1925                 | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | -1000       | -5000       | -1075                 | 15.71                    | 15.70                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_same     | -1000       | 0           | -1000                 | 20.02                    | 20.02                 | 0.00            | second | 0.00                      | yes        | met        |
| perf_full_same     | -1000       | 5000        | -925                  | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 0           | -5000       | -75                   | 15.71                    | 15.70                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_same     | 0           | 0           | 0                     | 20.73                    | 20.73                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_same     | 0           | 5000        | 75                    | 20.02                    | 20.00                 | 0.02            | second | 0.02                      | yes        | met        |
| perf_full_same     | 1000        | -5000       | 925                   | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 1000        | 0           | 1000                  | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 1000        | 5000        | 1075                  | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 2000        | -5000       | 1925                  | 20.02                    | 20.00                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 2000        | 0           | 2000                  | 20.02                    | 20.01                 | 0.01            | second | 0.00                      | yes        | met        |
| perf_full_same     | 2000        | 5000        | 2075                  | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_zero     | -2000       | -5000       | 0                     | 15.71                    | 15.70                 | 0.02            | fourth | 1.76                      | yes        | met        |
| perf_full_zero     | -2000       | 0           | 0                     | 19.98                    | 19.96                 | 0.02            | narrow | 1.70                      | yes        | met        |
| perf_full_zero     | -2000       | 5000        | 0                     | 20.02                    | 20.00                 | 0.02            | second | 1.59                      | yes        | met        |
| perf_full_zero     | -1000       | -5000       | 0                     | 15.71                    | 15.70                 | 0.01            | fourth | 0.55                      | yes        | met        |
| perf_full_zero     | -1000       | 0           | 0                     | 20.02                    | 20.01                 | 0.00            | second | 0.50                      | yes        | met        |
| perf_full_zero     | -1000       | 5000        | 0                     | 20.02                    | 20.01                 | 0.01            | second | 0.42                      | yes        | met        |
| perf_full_zero     | 0           | -5000       | 0                     | 20.02                    | 20.01                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_zero     | 0           | 0           | 0                     | 20.73                    | 20.73                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_zero     | 0           | 5000        | 0                     | 20.02                    | 20.00                 | 0.02            | second | 0.01                      | yes        | met        |
| perf_full_zero     | 1000        | -5000       | 0                     | 20.02                    | 20.01                 | 0.01            | second | 0.41                      | yes        | met        |
| perf_full_zero     | 1000        | 0           | 0                     | 20.02                    | 20.01                 | 0.01            | second | 0.49                      | yes        | met        |
| perf_full_zero     | 1000        | 5000        | 0                     | 20.02                    | 20.01                 | 0.01            | second | 0.55                      | yes        | met        |
| perf_full_zero     | 2000        | -5000       | 0                     | 20.02                    | 20.00                 | 0.02            | second | 1.56                      | yes        | met        |
| perf_full_zero     | 2000        | 0           | 0                     | 20.02                    | 20.01                 | 0.01            | second | 1.66                      | yes        | met        |
| perf_full_zero     | 2000        | 5000        | 0                     | 20.02                    | 20.00                 | 0.02            | second | 1.77                      | yes        | met        |
| perf_full_opposite | -2000       | -5000       | 2075                  | 19.98                    | 19.93                 | 0.05            | narrow | 4.48                      | yes        | met        |
| perf_full_opposite | -2000       | 0           | 2000                  | 19.98                    | 19.92                 | 0.07            | narrow | 4.27                      | yes        | met        |
| perf_full_opposite | -2000       | 5000        | 1925                  | 19.98                    | 19.93                 | 0.05            | narrow | 4.09                      | yes        | met        |
| perf_full_opposite | -1000       | -5000       | 1075                  | 15.71                    | 15.70                 | 0.02            | fourth | 1.85                      | yes        | met        |
| perf_full_opposite | -1000       | 0           | 1000                  | 19.98                    | 19.97                 | 0.02            | narrow | 1.64                      | yes        | met        |
| perf_full_opposite | -1000       | 5000        | 925                   | 15.71                    | 15.70                 | 0.01            | fourth | 1.51                      | yes        | met        |
| perf_full_opposite | 0           | -5000       | 75                    | 20.02                    | 20.01                 | 0.01            | second | 0.02                      | yes        | met        |
| perf_full_opposite | 0           | 0           | 0                     | 20.73                    | 20.73                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_opposite | 0           | 5000        | -75                   | 20.02                    | 20.00                 | 0.02            | second | 0.02                      | yes        | met        |
| perf_full_opposite | 1000        | -5000       | -925                  | 20.02                    | 20.00                 | 0.01            | second | 1.44                      | yes        | met        |
| perf_full_opposite | 1000        | 0           | -1000                 | 20.02                    | 20.00                 | 0.02            | second | 1.76                      | yes        | met        |
| perf_full_opposite | 1000        | 5000        | -1075                 | 20.02                    | 20.00                 | 0.01            | second | 1.87                      | yes        | met        |
| perf_full_opposite | 2000        | -5000       | -1925                 | 19.98                    | 19.94                 | 0.05            | narrow | 4.05                      | yes        | met        |
| perf_full_opposite | 2000        | 0           | -2000                 | 19.98                    | 19.95                 | 0.03            | narrow | 4.19                      | yes        | met        |
| perf_full_opposite | 2000        | 5000        | -2075                 | 19.98                    | 19.92                 | 0.06            | narrow | 4.41                      | yes        | met        |

## Run again on the release commit

The same command ran on a clean clone of commit 9bbfecd, the model with the
loop reset, deadline and faded-half changes, in 5 min 12 s of wall time on a
machine that was also running the release run. Every line of every table
it wrote is the same as above; only the revision line differed.
