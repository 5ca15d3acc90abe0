# SNR loss after lock

Command: `cd model && python3 -m dfcmodel.studies.snr_loss`

Revision: 63ba60c with uncommitted model or case files

Each row runs the scene with Doppler and compares every tracked user's SNR
with the same scene without Doppler (same data, channel and noise draws). The
SNR is the specification's measure, one least-squares gain per slot and
antenna over the user's data REs, taken on the mapper's output over
subframes 10 to 19 of a 20-subframe run at 20 dB
per RE. The worst tracked user of each row is listed. Both runs go through
the fixed-point receiver, NCO, FFT, estimator, loop engine and mapper. The
inter-carrier cleanup is not in the chain yet (identity), so the neighbour
scenarios show the leakage between users that the cleanup is meant to
remove. "All locked" means every tracked user held its lock flag through the
window and ended within 200 Hz of its true offset.

- ``perf_lone``: 15 of 15 rows meet the bar, worst loss 0.01 dB (lone, -2000 Hz, -5000 Hz/s).
- ``perf_full_same``: 15 of 15 rows meet the bar, worst loss 0.02 dB (second, 0 Hz, 5000 Hz/s).
- ``perf_full_zero``: 7 of 15 rows meet the bar, worst loss 1.77 dB (narrow, 2000 Hz, 5000 Hz/s).
- ``perf_full_opposite``: 3 of 15 rows meet the bar, worst loss 4.48 dB (narrow, -2000 Hz, -5000 Hz/s).

The lone user and the full cell with same-Doppler neighbours show what the
loop itself leaves behind. With neighbours at 0 Hz or at the opposite offset
the tracked users' edge REs collect the neighbours' leakage, which is
largest for the 3-PRB user that has a neighbour on each side and grows with
the offset between them. That loss is the inter-carrier cleanup's to remove,
and these rows stay missed until the cleanup is in the chain.

| scenario           | offset (Hz) | rate (Hz/s) | SNR without Doppler (dB) | SNR with Doppler (dB) | worst loss (dB) | user   | all locked | bar 0.5 dB |
|--------------------|-------------|-------------|--------------------------|-----------------------|-----------------|--------|------------|------------|
| perf_lone          | -2000       | -5000       | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | -2000       | 0           | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | -2000       | 5000        | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | -1000       | -5000       | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | -1000       | 0           | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | -1000       | 5000        | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | 0           | -5000       | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | 0           | 0           | 20.03                    | 20.03                 | 0.00            | lone   | yes        | met        |
| perf_lone          | 0           | 5000        | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | 1000        | -5000       | 20.03                    | 20.03                 | 0.00            | lone   | yes        | met        |
| perf_lone          | 1000        | 0           | 20.03                    | 20.03                 | 0.01            | lone   | yes        | met        |
| perf_lone          | 1000        | 5000        | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | 2000        | -5000       | 20.03                    | 20.02                 | 0.01            | lone   | yes        | met        |
| perf_lone          | 2000        | 0           | 20.03                    | 20.03                 | 0.00            | lone   | yes        | met        |
| perf_lone          | 2000        | 5000        | 20.03                    | 20.03                 | -0.00           | lone   | yes        | met        |
| perf_full_same     | -2000       | -5000       | 15.68                    | 15.67                 | 0.01            | fourth | yes        | met        |
| perf_full_same     | -2000       | 0           | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | -2000       | 5000        | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | -1000       | -5000       | 15.68                    | 15.67                 | 0.01            | fourth | yes        | met        |
| perf_full_same     | -1000       | 0           | 19.98                    | 19.98                 | 0.00            | second | yes        | met        |
| perf_full_same     | -1000       | 5000        | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | 0           | -5000       | 15.68                    | 15.67                 | 0.01            | fourth | yes        | met        |
| perf_full_same     | 0           | 0           | 20.70                    | 20.70                 | 0.00            | first  | yes        | met        |
| perf_full_same     | 0           | 5000        | 19.98                    | 19.96                 | 0.02            | second | yes        | met        |
| perf_full_same     | 1000        | -5000       | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | 1000        | 0           | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | 1000        | 5000        | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | 2000        | -5000       | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_same     | 2000        | 0           | 20.70                    | 20.69                 | 0.00            | first  | yes        | met        |
| perf_full_same     | 2000        | 5000        | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_zero     | -2000       | -5000       | 19.95                    | 18.20                 | 1.76            | narrow | yes        | missed     |
| perf_full_zero     | -2000       | 0           | 19.95                    | 18.26                 | 1.70            | narrow | yes        | missed     |
| perf_full_zero     | -2000       | 5000        | 19.95                    | 18.37                 | 1.59            | narrow | yes        | missed     |
| perf_full_zero     | -1000       | -5000       | 19.95                    | 19.40                 | 0.55            | narrow | yes        | missed     |
| perf_full_zero     | -1000       | 0           | 19.95                    | 19.46                 | 0.50            | narrow | yes        | met        |
| perf_full_zero     | -1000       | 5000        | 19.95                    | 19.53                 | 0.42            | narrow | yes        | met        |
| perf_full_zero     | 0           | -5000       | 15.68                    | 15.67                 | 0.01            | fourth | yes        | met        |
| perf_full_zero     | 0           | 0           | 20.70                    | 20.70                 | 0.00            | first  | yes        | met        |
| perf_full_zero     | 0           | 5000        | 19.98                    | 19.97                 | 0.01            | second | yes        | met        |
| perf_full_zero     | 1000        | -5000       | 19.95                    | 19.54                 | 0.41            | narrow | yes        | met        |
| perf_full_zero     | 1000        | 0           | 19.95                    | 19.46                 | 0.49            | narrow | yes        | met        |
| perf_full_zero     | 1000        | 5000        | 19.95                    | 19.40                 | 0.55            | narrow | yes        | missed     |
| perf_full_zero     | 2000        | -5000       | 19.95                    | 18.39                 | 1.56            | narrow | yes        | missed     |
| perf_full_zero     | 2000        | 0           | 19.95                    | 18.30                 | 1.66            | narrow | yes        | missed     |
| perf_full_zero     | 2000        | 5000        | 19.95                    | 18.18                 | 1.77            | narrow | yes        | missed     |
| perf_full_opposite | -2000       | -5000       | 19.95                    | 15.48                 | 4.48            | narrow | yes        | missed     |
| perf_full_opposite | -2000       | 0           | 19.95                    | 15.69                 | 4.27            | narrow | yes        | missed     |
| perf_full_opposite | -2000       | 5000        | 19.95                    | 15.86                 | 4.09            | narrow | yes        | missed     |
| perf_full_opposite | -1000       | -5000       | 19.95                    | 18.10                 | 1.85            | narrow | yes        | missed     |
| perf_full_opposite | -1000       | 0           | 19.95                    | 18.32                 | 1.64            | narrow | yes        | missed     |
| perf_full_opposite | -1000       | 5000        | 19.95                    | 18.44                 | 1.51            | narrow | yes        | missed     |
| perf_full_opposite | 0           | -5000       | 15.68                    | 15.66                 | 0.02            | fourth | yes        | met        |
| perf_full_opposite | 0           | 0           | 20.70                    | 20.70                 | 0.00            | first  | yes        | met        |
| perf_full_opposite | 0           | 5000        | 19.98                    | 19.96                 | 0.02            | second | yes        | met        |
| perf_full_opposite | 1000        | -5000       | 19.95                    | 18.51                 | 1.44            | narrow | yes        | missed     |
| perf_full_opposite | 1000        | 0           | 19.95                    | 18.20                 | 1.76            | narrow | yes        | missed     |
| perf_full_opposite | 1000        | 5000        | 19.95                    | 18.09                 | 1.87            | narrow | yes        | missed     |
| perf_full_opposite | 2000        | -5000       | 19.95                    | 15.91                 | 4.05            | narrow | yes        | missed     |
| perf_full_opposite | 2000        | 0           | 19.95                    | 15.76                 | 4.19            | narrow | yes        | missed     |
| perf_full_opposite | 2000        | 5000        | 19.95                    | 15.55                 | 4.41            | narrow | yes        | missed     |
