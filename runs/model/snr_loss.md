# SNR loss after lock

Command: `cd model && python3 -m dfcmodel.studies.snr_loss`

Revision: 3061a6b with uncommitted model or case files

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

Every scene was also run with the cleanup bypassed, with and without
Doppler, through a study hook of the pipeline. That column repeats the
figures of this record from before the cleanup was in the chain.

| scenario           | rows met, bypassed | rows met, with cleanup | worst loss, bypassed (dB) | worst loss, with cleanup (dB) | worst case with cleanup      |
|--------------------|--------------------|------------------------|---------------------------|-------------------------------|------------------------------|
| perf_lone          | 15 of 15           | 15 of 15               | 0.01                      | 0.02                          | lone, 2000 Hz, -5000 Hz/s    |
| perf_full_same     | 15 of 15           | 15 of 15               | 0.02                      | 0.02                          | second, 0 Hz, 5000 Hz/s      |
| perf_full_zero     | 7 of 15            | 15 of 15               | 1.77                      | 0.10                          | fourth, -2000 Hz, -5000 Hz/s |
| perf_full_opposite | 3 of 15            | 9 of 15                | 4.48                      | 0.83                          | narrow, 2000 Hz, 5000 Hz/s   |

Rows that miss the 0.5 dB bar:

- ``perf_full_opposite`` at -2000 Hz and -5000 Hz/s: 0.60 dB (narrow)
- ``perf_full_opposite`` at -2000 Hz and 0 Hz/s: 0.64 dB (narrow)
- ``perf_full_opposite`` at -2000 Hz and 5000 Hz/s: 0.52 dB (narrow)
- ``perf_full_opposite`` at 2000 Hz and -5000 Hz/s: 0.65 dB (narrow)
- ``perf_full_opposite`` at 2000 Hz and 0 Hz/s: 0.64 dB (narrow)
- ``perf_full_opposite`` at 2000 Hz and 5000 Hz/s: 0.83 dB (narrow)

Every miss is the 3-PRB user ``narrow`` at ±2 kHz, 4 kHz away from the
untracked runs on both of its sides (8 PRBs below, 9 PRBs above). The loop
adds little. Every user was locked on the right branch in every row, and
the cleanup alone, with the host schedule at the true offsets, leaves 0.56
to 0.78 dB on the same rows (run record *SNR loss with and without the
cleanup*). Two limits of the cleanup account for it. Each edge is estimated
from its own run, so the taps of one edge also carry the other neighbour's
leakage through the narrow user, and allocations beyond the adjacent run are
not cleaned at all. With the untracked allocations that do not touch the
narrow user silenced, its loss at +2 kHz drops from 0.76 to 0.44 dB in that
record. Both limits are described in *Inter-carrier cleanup*, section
*Limits*. A joint filter over both runs would need a core per user width and
per pair of offsets, which the cleanup's table cannot hold, so these rows
stay missed.

With the cleanup, the cell with neighbours at 0 Hz meets the bar in every
row. The lone user, whose edges are cleaned against empty PRBs, stays within
a few hundredths of a dB of its figure with the cleanup bypassed. The figures
come from the model alone, with one seed per scenario and the register held
for the whole run.

Every row:

| scenario           | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | SNR without Doppler (dB) | SNR with Doppler (dB) | worst loss (dB) | user   | worst loss, bypassed (dB) | all locked | bar 0.5 dB |
|--------------------|-------------|-------------|-----------------------|--------------------------|-----------------------|-----------------|--------|---------------------------|------------|------------|
| perf_lone          | -2000       | -5000       | 0                     | 20.03                    | 20.01                 | 0.02            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -2000       | 0           | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -2000       | 5000        | 0                     | 20.03                    | 20.01                 | 0.02            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -1000       | -5000       | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -1000       | 0           | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | -1000       | 5000        | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 0           | -5000       | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 0           | 0           | 0                     | 20.03                    | 20.03                 | 0.00            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 0           | 5000        | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 1000        | -5000       | 0                     | 20.03                    | 20.03                 | 0.00            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 1000        | 0           | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 1000        | 5000        | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 2000        | -5000       | 0                     | 20.03                    | 20.01                 | 0.02            | lone   | 0.01                      | yes        | met        |
| perf_lone          | 2000        | 0           | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | 0.00                      | yes        | met        |
| perf_lone          | 2000        | 5000        | 0                     | 20.03                    | 20.02                 | 0.01            | lone   | -0.00                     | yes        | met        |
| perf_full_same     | -2000       | -5000       | -2075                 | 15.68                    | 15.67                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_same     | -2000       | 0           | -2000                 | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | -2000       | 5000        | -1925                 | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | -1000       | -5000       | -1075                 | 15.68                    | 15.67                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_same     | -1000       | 0           | -1000                 | 19.98                    | 19.98                 | 0.00            | second | 0.00                      | yes        | met        |
| perf_full_same     | -1000       | 5000        | -925                  | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 0           | -5000       | -75                   | 15.68                    | 15.67                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_same     | 0           | 0           | 0                     | 20.70                    | 20.70                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_same     | 0           | 5000        | 75                    | 19.98                    | 19.96                 | 0.02            | second | 0.02                      | yes        | met        |
| perf_full_same     | 1000        | -5000       | 925                   | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 1000        | 0           | 1000                  | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 1000        | 5000        | 1075                  | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 2000        | -5000       | 1925                  | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_same     | 2000        | 0           | 2000                  | 20.70                    | 20.69                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_same     | 2000        | 5000        | 2075                  | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_zero     | -2000       | -5000       | 0                     | 15.68                    | 15.58                 | 0.10            | fourth | 1.76                      | yes        | met        |
| perf_full_zero     | -2000       | 0           | 0                     | 15.68                    | 15.59                 | 0.08            | fourth | 1.70                      | yes        | met        |
| perf_full_zero     | -2000       | 5000        | 0                     | 15.68                    | 15.60                 | 0.08            | fourth | 1.59                      | yes        | met        |
| perf_full_zero     | -1000       | -5000       | 0                     | 15.68                    | 15.65                 | 0.03            | fourth | 0.55                      | yes        | met        |
| perf_full_zero     | -1000       | 0           | 0                     | 19.98                    | 19.96                 | 0.02            | second | 0.50                      | yes        | met        |
| perf_full_zero     | -1000       | 5000        | 0                     | 19.98                    | 19.96                 | 0.02            | second | 0.42                      | yes        | met        |
| perf_full_zero     | 0           | -5000       | 0                     | 15.68                    | 15.67                 | 0.01            | fourth | 0.01                      | yes        | met        |
| perf_full_zero     | 0           | 0           | 0                     | 20.70                    | 20.70                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_zero     | 0           | 5000        | 0                     | 19.98                    | 19.97                 | 0.01            | second | 0.01                      | yes        | met        |
| perf_full_zero     | 1000        | -5000       | 0                     | 15.68                    | 15.66                 | 0.02            | fourth | 0.41                      | yes        | met        |
| perf_full_zero     | 1000        | 0           | 0                     | 19.98                    | 19.96                 | 0.02            | second | 0.49                      | yes        | met        |
| perf_full_zero     | 1000        | 5000        | 0                     | 15.68                    | 15.65                 | 0.03            | fourth | 0.55                      | yes        | met        |
| perf_full_zero     | 2000        | -5000       | 0                     | 15.68                    | 15.60                 | 0.08            | fourth | 1.56                      | yes        | met        |
| perf_full_zero     | 2000        | 0           | 0                     | 15.68                    | 15.60                 | 0.08            | fourth | 1.66                      | yes        | met        |
| perf_full_zero     | 2000        | 5000        | 0                     | 19.95                    | 19.86                 | 0.10            | narrow | 1.77                      | yes        | met        |
| perf_full_opposite | -2000       | -5000       | 2075                  | 19.95                    | 19.35                 | 0.60            | narrow | 4.48                      | yes        | missed     |
| perf_full_opposite | -2000       | 0           | 2000                  | 19.95                    | 19.31                 | 0.64            | narrow | 4.27                      | yes        | missed     |
| perf_full_opposite | -2000       | 5000        | 1925                  | 19.95                    | 19.44                 | 0.52            | narrow | 4.09                      | yes        | missed     |
| perf_full_opposite | -1000       | -5000       | 1075                  | 15.68                    | 15.56                 | 0.12            | fourth | 1.85                      | yes        | met        |
| perf_full_opposite | -1000       | 0           | 1000                  | 15.68                    | 15.60                 | 0.08            | fourth | 1.64                      | yes        | met        |
| perf_full_opposite | -1000       | 5000        | 925                   | 15.68                    | 15.60                 | 0.08            | fourth | 1.51                      | yes        | met        |
| perf_full_opposite | 0           | -5000       | 75                    | 15.68                    | 15.67                 | 0.01            | fourth | 0.02                      | yes        | met        |
| perf_full_opposite | 0           | 0           | 0                     | 20.70                    | 20.70                 | 0.00            | first  | 0.00                      | yes        | met        |
| perf_full_opposite | 0           | 5000        | -75                   | 19.98                    | 19.96                 | 0.02            | second | 0.02                      | yes        | met        |
| perf_full_opposite | 1000        | -5000       | -925                  | 15.68                    | 15.61                 | 0.07            | fourth | 1.44                      | yes        | met        |
| perf_full_opposite | 1000        | 0           | -1000                 | 19.95                    | 19.86                 | 0.10            | narrow | 1.76                      | yes        | met        |
| perf_full_opposite | 1000        | 5000        | -1075                 | 15.68                    | 15.58                 | 0.10            | fourth | 1.87                      | yes        | met        |
| perf_full_opposite | 2000        | -5000       | -1925                 | 19.95                    | 19.31                 | 0.65            | narrow | 4.05                      | yes        | missed     |
| perf_full_opposite | 2000        | 0           | -2000                 | 19.95                    | 19.32                 | 0.64            | narrow | 4.19                      | yes        | missed     |
| perf_full_opposite | 2000        | 5000        | -2075                 | 19.95                    | 19.13                 | 0.83            | narrow | 4.41                      | yes        | missed     |
