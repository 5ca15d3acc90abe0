# User moved between subframes

Command: `cd model && python3 -m dfcmodel.studies.trace doppler_moved`

Revision: ad022b4 with uncommitted model or case files

The user has a timing error of 0.4 µs at 1.8 kHz and 5 kHz/s. The baseband
moves it by 10 PRBs after subframes 4 and 6 (6 PRBs held in both DMRS), then
to PRBs that it did not hold (no pair at subframe 9, symbol 3), by 2 PRBs,
and back to the bottom of the band (no pair at subframe 13). Pairs are
formed over the PRBs held in both DMRS only, so the channel phase that the
timing error gives each PRB cancels, and the frequency stays within a few
hertz through every move.

Case ``doppler_moved``, run with and without Doppler through the fixed-point
receiver, NCO, FFT, estimator, loop engine and mapper, no cleanup. The trace
gives the loop state after each DMRS symbol, with the frequency error against
the true offset at the centre of that symbol.

| subframes | SNR without Doppler (dB) | SNR with Doppler (dB) | loss (dB) | bar 0.5 dB |
|-----------|--------------------------|-----------------------|-----------|------------|
| 3 to 15   | 19.99                    | 19.99                 | 0.01      | met        |
| 4 to 8    | 19.99                    | 19.98                 | 0.01      | met        |
| 9 to 15   | 20.00                    | 19.99                 | 0.01      | met        |

| subframe | symbol | allocation   | paired | frequency error (Hz) | locked |
|----------|--------|--------------|--------|----------------------|--------|
| 0        | 3      | PRB 10 to 25 |        | -1801.3              |        |
| 0        | 10     | PRB 10 to 25 |        | -1803.8              |        |
| 1        | 3      | PRB 10 to 25 | yes    | -2.0                 |        |
| 1        | 10     | PRB 10 to 25 | yes    | 0.8                  |        |
| 2        | 3      | PRB 10 to 25 | yes    | -2.4                 |        |
| 2        | 10     | PRB 10 to 25 | yes    | -2.1                 | yes    |
| 3        | 3      | PRB 10 to 25 | yes    | -3.6                 | yes    |
| 3        | 10     | PRB 10 to 25 | yes    | -5.5                 | yes    |
| 4        | 3      | PRB 10 to 25 | yes    | -5.5                 | yes    |
| 4        | 10     | PRB 10 to 25 | yes    | -5.8                 | yes    |
| 5        | 3      | PRB 20 to 35 | yes    | -5.6                 | yes    |
| 5        | 10     | PRB 20 to 35 | yes    | -6.2                 | yes    |
| 6        | 3      | PRB 20 to 35 | yes    | -5.5                 | yes    |
| 6        | 10     | PRB 20 to 35 | yes    | -4.8                 | yes    |
| 7        | 3      | PRB 30 to 45 | yes    | -6.1                 | yes    |
| 7        | 10     | PRB 30 to 45 | yes    | -5.5                 | yes    |
| 8        | 3      | PRB 30 to 45 | yes    | -4.5                 | yes    |
| 8        | 10     | PRB 30 to 45 | yes    | -4.7                 | yes    |
| 9        | 3      | PRB 60 to 69 |        | -5.2                 | yes    |
| 9        | 10     | PRB 60 to 69 | yes    | -2.9                 | yes    |
| 10       | 3      | PRB 60 to 69 | yes    | -2.6                 | yes    |
| 10       | 10     | PRB 60 to 69 | yes    | -1.9                 | yes    |
| 11       | 3      | PRB 62 to 73 | yes    | -1.9                 | yes    |
| 11       | 10     | PRB 62 to 73 | yes    | -1.7                 | yes    |
| 12       | 3      | PRB 62 to 73 | yes    | -1.0                 | yes    |
| 12       | 10     | PRB 62 to 73 | yes    | -0.8                 | yes    |
| 13       | 3      | PRB 5 to 24  |        | -0.7                 | yes    |
| 13       | 10     | PRB 5 to 24  | yes    | -0.6                 | yes    |
| 14       | 3      | PRB 5 to 24  | yes    | -0.1                 | yes    |
| 14       | 10     | PRB 5 to 24  | yes    | -0.2                 | yes    |
| 15       | 3      | PRB 5 to 24  | yes    | -0.1                 | yes    |
| 15       | 10     | PRB 5 to 24  | yes    | 0.1                  | yes    |
