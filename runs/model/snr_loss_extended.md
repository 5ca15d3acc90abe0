# SNR loss after lock, extended CP

Command: `cd model && python3 -m dfcmodel.studies.snr_loss --extended --workers 5`

Revision: 35b1947

The runs of *SNR loss after lock* again, with every subframe in extended
cyclic prefix (case key ``extended_cp``): 12 symbols of 512 + 2,048 samples
per subframe, DMRS in symbols 2 and 8, the receive window folding CP samples
448 to 511, six schedule entries per DMRS round and the extended link delay.
Each row runs the scene with Doppler through the fixed-point receiver, NCO,
FFT, estimator, loop engine, inter-carrier cleanup and mapper, and compares
every tracked user's SNR with the same scene without Doppler (same data,
channel and noise draws). The SNR is the specification's measure, one
least-squares gain per slot (symbols 0 to 5 and 6 to 11) and antenna over
the user's data REs, over subframes 10 to 19 of a
20-subframe run at 20 dB per RE. Each row lists its worst tracked user. "All
locked" means every tracked user held its lock flag through the window and
ended within 200 Hz of its true offset. UNTRACKED_OFFSET is set as in the
normal-CP record, and the bypassed column has neither the receive window nor
the cleanup.

| scenario           | rows met, bypassed | rows met, with cleanup | worst loss, bypassed (dB) | worst loss, with cleanup (dB) | worst case with cleanup      |
|--------------------|--------------------|------------------------|---------------------------|-------------------------------|------------------------------|
| perf_lone          | 15 of 15           | 15 of 15               | 0.00                      | 0.01                          | lone, 2000 Hz, -5000 Hz/s    |
| perf_full_same     | 15 of 15           | 15 of 15               | 0.02                      | 0.01                          | narrow, 2000 Hz, -5000 Hz/s  |
| perf_full_zero     | 6 of 15            | 15 of 15               | 1.79                      | 0.03                          | narrow, 2000 Hz, -5000 Hz/s  |
| perf_full_opposite | 3 of 15            | 15 of 15               | 4.46                      | 0.09                          | narrow, -2000 Hz, -5000 Hz/s |

Rows that miss the 0.5 dB bar:

- none

An extended subframe carries 10 data symbols instead of 12, so each SNR
figure rests on fewer REs than in normal CP, and its DMRS are the same
15,360 samples apart, so the loop sees the same interval. The noise, data
and channel draws differ from the normal-CP record because the symbols do,
so the two records agree in their bar and not figure for figure.

Every row:

| scenario           | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | SNR without Doppler (dB) | SNR with Doppler (dB) | worst loss (dB) | user   | worst loss, bypassed (dB) | all locked | bar 0.5 dB |
|--------------------|-------------|-------------|-----------------------|--------------------------|-----------------------|-----------------|--------|---------------------------|------------|------------|
| perf_lone          | -2000       | -5000       | 0                     | 20.02                    | 20.02                 | 0.00            | lone   | -0.00                     | yes        | met        |
| perf_lone          | -2000       | 0           | 0                     | 20.02                    | 20.02                 | -0.00           | lone   | -0.01                     | yes        | met        |
| perf_lone          | -2000       | 5000        | 0                     | 20.02                    | 20.02                 | 0.00            | lone   | -0.00                     | yes        | met        |
| perf_lone          | -1000       | -5000       | 0                     | 20.02                    | 20.03                 | -0.01           | lone   | -0.01                     | yes        | met        |
| perf_lone          | -1000       | 0           | 0                     | 20.02                    | 20.02                 | 0.00            | lone   | -0.00                     | yes        | met        |
| perf_lone          | -1000       | 5000        | 0                     | 20.02                    | 20.04                 | -0.01           | lone   | -0.01                     | yes        | met        |
| perf_lone          | 0           | -5000       | 0                     | 20.02                    | 20.03                 | -0.01           | lone   | -0.01                     | yes        | met        |
| perf_lone          | 0           | 0           | 0                     | 20.02                    | 20.02                 | 0.00            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 0           | 5000        | 0                     | 20.02                    | 20.03                 | -0.00           | lone   | -0.00                     | yes        | met        |
| perf_lone          | 1000        | -5000       | 0                     | 20.02                    | 20.03                 | -0.00           | lone   | -0.00                     | yes        | met        |
| perf_lone          | 1000        | 0           | 0                     | 20.02                    | 20.03                 | -0.01           | lone   | -0.01                     | yes        | met        |
| perf_lone          | 1000        | 5000        | 0                     | 20.02                    | 20.03                 | -0.01           | lone   | -0.01                     | yes        | met        |
| perf_lone          | 2000        | -5000       | 0                     | 20.02                    | 20.02                 | 0.01            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 2000        | 0           | 0                     | 20.02                    | 20.03                 | -0.01           | lone   | -0.01                     | yes        | met        |
| perf_lone          | 2000        | 5000        | 0                     | 20.02                    | 20.02                 | 0.00            | lone   | -0.00                     | yes        | met        |
| perf_full_same     | -2000       | -5000       | -2075                 | 20.04                    | 20.03                 | 0.01            | narrow | 0.02                      | yes        | met        |
| perf_full_same     | -2000       | 0           | -2000                 | 20.04                    | 20.04                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_same     | -2000       | 5000        | -1925                 | 20.04                    | 20.03                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_same     | -1000       | -5000       | -1075                 | 20.04                    | 20.04                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_same     | -1000       | 0           | -1000                 | 20.05                    | 20.05                 | 0.00            | fifth  | 0.00                      | yes        | met        |
| perf_full_same     | -1000       | 5000        | -925                  | 15.67                    | 15.66                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_same     | 0           | -5000       | -75                   | 20.04                    | 20.04                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_same     | 0           | 0           | 0                     | 20.75                    | 20.75                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_same     | 0           | 5000        | 75                    | 20.04                    | 20.04                 | 0.00            | narrow | 0.00                      | yes        | met        |
| perf_full_same     | 1000        | -5000       | 925                   | 20.00                    | 20.00                 | 0.00            | second | 0.00                      | yes        | met        |
| perf_full_same     | 1000        | 0           | 1000                  | 15.67                    | 15.66                 | 0.00            | fourth | 0.00                      | yes        | met        |
| perf_full_same     | 1000        | 5000        | 1075                  | 20.04                    | 20.03                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_same     | 2000        | -5000       | 1925                  | 20.04                    | 20.03                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_same     | 2000        | 0           | 2000                  | 20.00                    | 20.00                 | 0.01            | second | 0.00                      | yes        | met        |
| perf_full_same     | 2000        | 5000        | 2075                  | 20.00                    | 19.99                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_zero     | -2000       | -5000       | 0                     | 20.04                    | 20.02                 | 0.03            | narrow | 1.79                      | yes        | met        |
| perf_full_zero     | -2000       | 0           | 0                     | 20.04                    | 20.02                 | 0.02            | narrow | 1.68                      | yes        | met        |
| perf_full_zero     | -2000       | 5000        | 0                     | 20.04                    | 20.02                 | 0.02            | narrow | 1.57                      | yes        | met        |
| perf_full_zero     | -1000       | -5000       | 0                     | 20.04                    | 20.03                 | 0.01            | narrow | 0.56                      | yes        | met        |
| perf_full_zero     | -1000       | 0           | 0                     | 20.05                    | 20.05                 | 0.01            | fifth  | 0.48                      | yes        | met        |
| perf_full_zero     | -1000       | 5000        | 0                     | 15.67                    | 15.66                 | 0.01            | fourth | 0.42                      | yes        | met        |
| perf_full_zero     | 0           | -5000       | 0                     | 20.04                    | 20.04                 | 0.01            | narrow | 0.01                      | yes        | met        |
| perf_full_zero     | 0           | 0           | 0                     | 20.75                    | 20.75                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_zero     | 0           | 5000        | 0                     | 20.04                    | 20.04                 | 0.00            | narrow | 0.01                      | yes        | met        |
| perf_full_zero     | 1000        | -5000       | 0                     | 20.04                    | 20.04                 | 0.01            | narrow | 0.46                      | yes        | met        |
| perf_full_zero     | 1000        | 0           | 0                     | 15.67                    | 15.66                 | 0.01            | fourth | 0.51                      | yes        | met        |
| perf_full_zero     | 1000        | 5000        | 0                     | 20.04                    | 20.03                 | 0.02            | narrow | 0.60                      | yes        | met        |
| perf_full_zero     | 2000        | -5000       | 0                     | 20.04                    | 20.01                 | 0.03            | narrow | 1.62                      | yes        | met        |
| perf_full_zero     | 2000        | 0           | 0                     | 15.67                    | 15.66                 | 0.01            | fourth | 1.70                      | yes        | met        |
| perf_full_zero     | 2000        | 5000        | 0                     | 20.04                    | 20.03                 | 0.02            | narrow | 1.79                      | yes        | met        |
| perf_full_opposite | -2000       | -5000       | 2075                  | 20.04                    | 19.95                 | 0.09            | narrow | 4.46                      | yes        | met        |
| perf_full_opposite | -2000       | 0           | 2000                  | 20.04                    | 19.97                 | 0.07            | narrow | 4.25                      | yes        | met        |
| perf_full_opposite | -2000       | 5000        | 1925                  | 20.04                    | 19.98                 | 0.06            | narrow | 4.13                      | yes        | met        |
| perf_full_opposite | -1000       | -5000       | 1075                  | 20.04                    | 20.02                 | 0.02            | narrow | 1.88                      | yes        | met        |
| perf_full_opposite | -1000       | 0           | 1000                  | 20.04                    | 20.03                 | 0.01            | narrow | 1.71                      | yes        | met        |
| perf_full_opposite | -1000       | 5000        | 925                   | 20.04                    | 20.02                 | 0.02            | narrow | 1.49                      | yes        | met        |
| perf_full_opposite | 0           | -5000       | 75                    | 20.04                    | 20.04                 | 0.01            | narrow | 0.02                      | yes        | met        |
| perf_full_opposite | 0           | 0           | 0                     | 20.75                    | 20.75                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_opposite | 0           | 5000        | -75                   | 20.04                    | 20.04                 | 0.00            | narrow | 0.02                      | yes        | met        |
| perf_full_opposite | 1000        | -5000       | -925                  | 20.04                    | 20.03                 | 0.01            | narrow | 1.50                      | yes        | met        |
| perf_full_opposite | 1000        | 0           | -1000                 | 15.67                    | 15.66                 | 0.01            | fourth | 1.64                      | yes        | met        |
| perf_full_opposite | 1000        | 5000        | -1075                 | 20.04                    | 20.01                 | 0.03            | narrow | 1.87                      | yes        | met        |
| perf_full_opposite | 2000        | -5000       | -1925                 | 20.04                    | 19.97                 | 0.07            | narrow | 3.98                      | yes        | met        |
| perf_full_opposite | 2000        | 0           | -2000                 | 20.04                    | 19.99                 | 0.05            | narrow | 4.24                      | yes        | met        |
| perf_full_opposite | 2000        | 5000        | -2075                 | 20.04                    | 19.97                 | 0.07            | narrow | 4.26                      | yes        | met        |
