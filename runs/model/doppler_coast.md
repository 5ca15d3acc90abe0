# Coasting at 1.8 kHz and 5 kHz/s

Command: `cd model && python3 -m dfcmodel.studies.trace doppler_coast`

Revision: ad022b4 with uncommitted model or case files

The user is locked by subframe 3, which runs stale after a late commit. It
then has no allocation in subframe 6 (a gap of three DMRS intervals), in
subframes 10 and 11 (five intervals) and in subframes 15 to 18 (nine
intervals, beyond the coast bound of eight). The first two coasts keep lock
and pair across the gap. The third clears lock when the gap passes eight
intervals, and the user reacquires through the discriminator.

Case ``doppler_coast``, run with and without Doppler through the fixed-point
receiver, NCO, FFT, estimator, loop engine and mapper, no cleanup. The trace
gives the loop state after each DMRS symbol, with the frequency error against
the true offset at the centre of that symbol.

| subframes | SNR without Doppler (dB) | SNR with Doppler (dB) | loss (dB) | bar 0.5 dB |
|-----------|--------------------------|-----------------------|-----------|------------|
| 3 to 5    | 20.00                    | 19.95                 | 0.05      | met        |
| 7 to 9    | 20.14                    | 20.11                 | 0.03      | met        |
| 12 to 14  | 19.93                    | 19.92                 | 0.01      | met        |
| 19 to 23  | 20.09                    | 20.08                 | 0.01      | met        |
| 21 to 23  | 20.08                    | 20.07                 | 0.01      | met        |

| subframe | symbol | allocation   | paired | frequency error (Hz) | locked |
|----------|--------|--------------|--------|----------------------|--------|
| 0        | 3      | PRB 30 to 37 |        | -1801.3              |        |
| 0        | 10     | PRB 30 to 37 |        | -1803.8              |        |
| 1        | 3      | PRB 30 to 37 | yes    | -1.3                 |        |
| 1        | 10     | PRB 30 to 37 | yes    | -4.5                 |        |
| 2        | 3      | PRB 30 to 37 | yes    | 1.8                  |        |
| 2        | 10     | PRB 30 to 37 | yes    | -4.7                 | yes    |
| 3        | 3      | stale        |        | -7.2                 | yes    |
| 3        | 10     | stale        |        | -9.7                 | yes    |
| 4        | 3      | PRB 30 to 37 | yes    | -9.8                 | yes    |
| 4        | 10     | PRB 30 to 37 | yes    | -9.4                 | yes    |
| 5        | 3      | PRB 30 to 37 | yes    | -9.3                 | yes    |
| 5        | 10     | PRB 30 to 37 | yes    | -8.2                 | yes    |
| 6        | 3      | no PRB       |        | -9.7                 | yes    |
| 6        | 10     | no PRB       |        | -11.2                | yes    |
| 7        | 3      | PRB 30 to 37 | yes    | -10.3                | yes    |
| 7        | 10     | PRB 30 to 37 | yes    | -8.8                 | yes    |
| 8        | 3      | PRB 30 to 37 | yes    | -7.5                 | yes    |
| 8        | 10     | PRB 30 to 37 | yes    | -6.9                 | yes    |
| 9        | 3      | PRB 30 to 37 | yes    | -4.8                 | yes    |
| 9        | 10     | PRB 30 to 37 | yes    | -4.6                 | yes    |
| 10       | 3      | no PRB       |        | -4.8                 | yes    |
| 10       | 10     | no PRB       |        | -5.1                 | yes    |
| 11       | 3      | no PRB       |        | -5.3                 | yes    |
| 11       | 10     | no PRB       |        | -5.5                 | yes    |
| 12       | 3      | PRB 30 to 37 | yes    | -4.5                 | yes    |
| 12       | 10     | PRB 30 to 37 | yes    | -2.3                 | yes    |
| 13       | 3      | PRB 30 to 37 | yes    | -2.3                 | yes    |
| 13       | 10     | PRB 30 to 37 | yes    | -1.8                 | yes    |
| 14       | 3      | PRB 30 to 37 | yes    | -2.0                 | yes    |
| 14       | 10     | PRB 30 to 37 | yes    | -0.5                 | yes    |
| 15       | 3      | no PRB       |        | -0.2                 | yes    |
| 15       | 10     | no PRB       |        | 0.0                  | yes    |
| 16       | 3      | no PRB       |        | 0.3                  | yes    |
| 16       | 10     | no PRB       |        | 0.5                  | yes    |
| 17       | 3      | no PRB       |        | 0.8                  | yes    |
| 17       | 10     | no PRB       |        | 1.1                  | yes    |
| 18       | 3      | no PRB       |        | 1.3                  | yes    |
| 18       | 10     | no PRB       |        | 1.6                  | yes    |
| 19       | 3      | PRB 30 to 37 |        | 1.8                  |        |
| 19       | 10     | PRB 30 to 37 | yes    | 0.6                  |        |
| 20       | 3      | PRB 30 to 37 | yes    | 0.7                  |        |
| 20       | 10     | PRB 30 to 37 | yes    | 0.8                  | yes    |
| 21       | 3      | PRB 30 to 37 | yes    | 0.2                  | yes    |
| 21       | 10     | PRB 30 to 37 | yes    | 0.5                  | yes    |
| 22       | 3      | PRB 30 to 37 | yes    | 0.3                  | yes    |
| 22       | 10     | PRB 30 to 37 | yes    | -0.3                 | yes    |
| 23       | 3      | PRB 30 to 37 | yes    | 0.9                  | yes    |
| 23       | 10     | PRB 30 to 37 | yes    | 0.7                  | yes    |
