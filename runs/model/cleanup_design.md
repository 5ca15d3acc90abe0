# Cleanup design

Command: `cd model && python3 -m dfcmodel.studies.cleanup_design`

Revision: a9df343 with uncommitted model or case files

The leakage model is the flat-channel one of the table design: white
neighbour data of unit power on every RE of the run, the leakage weight of
the receive window's kernel without its linear phase, and noise 0.01
(20 dB) on every tap bin. Suppression is the leakage energy over the 96-RE span of one upper edge
before and after the filter, in expectation. The columns compare the
least-squares filter over every bin of the run, the least-squares filter on
the nearest 48 bins, and the committed tables (four moments,
interpolated core, four span weights) in floating point. The turn of the taps
and of the leakage puts the linear phase back exactly in floating point, so
it needs no column of its own. Runs of more than 192 REs are seen through
their nearest 192.

| ε (subcarrier) | run (REs) | all run bins (dB) | nearest 48 bins (dB) | tables (dB) |
|----------------|-----------|-------------------|----------------------|-------------|
| -0.267         | 12        | 18.3              | 18.3                 | 18.2        |
| -0.267         | 48        | 18.2              | 18.2                 | 17.6        |
| -0.267         | 96        | 18.2              | 16.5                 | 17.8        |
| -0.267         | 192       | 18.2              | 16.5                 | 17.8        |
| -0.267         | 600       | 18.2              | 16.5                 | 17.8        |
| -0.133         | 12        | 19.6              | 19.6                 | 19.6        |
| -0.133         | 48        | 19.6              | 19.6                 | 18.6        |
| -0.133         | 96        | 19.6              | 19.6                 | 18.4        |
| -0.133         | 192       | 19.6              | 19.6                 | 18.3        |
| -0.133         | 600       | 19.6              | 19.6                 | 18.3        |
| +0.133         | 12        | 19.7              | 19.7                 | 19.6        |
| +0.133         | 48        | 19.7              | 19.7                 | 18.4        |
| +0.133         | 96        | 19.7              | 19.6                 | 18.3        |
| +0.133         | 192       | 19.7              | 19.6                 | 18.3        |
| +0.133         | 600       | 19.7              | 19.6                 | 18.3        |
| +0.267         | 12        | 18.6              | 18.6                 | 18.6        |
| +0.267         | 48        | 18.6              | 18.6                 | 17.4        |
| +0.267         | 96        | 18.6              | 18.6                 | 17.3        |
| +0.267         | 192       | 18.6              | 18.6                 | 17.3        |
| +0.267         | 600       | 18.6              | 18.6                 | 17.3        |

With neighbours on both sides, each edge's taps also carry the leakage of
the other neighbour through the user, which the per-edge filter cannot tell
from its own neighbour. The table below gives the loss at 20 dB of a user
between two runs at the same ε in its path, for the two edges of the tables
and for one joint least-squares filter over both runs, which the hardware
does not have. Nothing beyond the two runs is modelled.

| user (REs) | runs (REs) | ε      | loss uncleaned (dB) | loss, tables (dB) | loss, joint filter (dB) |
|------------|------------|--------|---------------------|-------------------|-------------------------|
| 12         | 12, 12     | -0.267 | 6.22                | 0.30              | 0.19                    |
| 12         | 12, 12     | +0.267 | 6.22                | 0.30              | 0.19                    |
| 36         | 96, 108    | -0.267 | 3.32                | 0.09              | 0.07                    |
| 36         | 96, 108    | +0.267 | 3.32                | 0.09              | 0.07                    |
| 48         | 96, 96     | -0.267 | 2.70                | 0.06              | 0.05                    |
| 48         | 96, 96     | +0.267 | 2.70                | 0.06              | 0.05                    |
| 144        | 96, 144    | -0.267 | 1.10                | 0.02              | 0.02                    |
| 144        | 96, 144    | +0.267 | 1.10                | 0.02              | 0.02                    |

With the plain FFT window and the first design of the tables (the previous
version of this record, revision df97992), the same tables read as follows.
The tables column there applied the real weights to bins without the linear
phase, and the last column to bins with it, which the first design left out.

| ε (subcarrier) | run (REs) | all run bins (dB) | nearest 48 bins (dB) | tables (dB) | tables, bins with phase (dB) |
|----------------|-----------|-------------------|----------------------|-------------|------------------------------|
| -0.267         | 12        | 18.3              | 18.3                 | 18.2        | 18.1                         |
| -0.267         | 48        | 18.2              | 18.2                 | 17.1        | 16.5                         |
| -0.267         | 96        | 18.1              | 5.2                  | 16.5        | 15.2                         |
| -0.267         | 192       | 18.1              | 4.3                  | 16.1        | 13.5                         |
| -0.267         | 600       | 18.1              | 3.8                  | 6.1         | 6.0                          |
| -0.133         | 12        | 19.6              | 19.6                 | 19.6        | 19.3                         |
| -0.133         | 48        | 19.6              | 19.6                 | 18.8        | 18.1                         |
| -0.133         | 96        | 19.6              | 8.0                  | 18.6        | 17.2                         |
| -0.133         | 192       | 19.6              | 6.6                  | 18.3        | 15.7                         |
| -0.133         | 600       | 19.6              | 5.7                  | 9.2         | 8.9                          |
| +0.133         | 12        | 19.7              | 19.7                 | 19.6        | 19.4                         |
| +0.133         | 48        | 19.6              | 19.6                 | 18.6        | 18.0                         |
| +0.133         | 96        | 19.6              | 13.2                 | 18.2        | 17.4                         |
| +0.133         | 192       | 19.6              | 10.9                 | 18.0        | 16.8                         |
| +0.133         | 600       | 19.6              | 9.4                  | 14.3        | 13.6                         |
| +0.267         | 12        | 18.5              | 18.5                 | 18.5        | 18.3                         |
| +0.267         | 48        | 18.4              | 18.4                 | 17.1        | 16.8                         |
| +0.267         | 96        | 18.4              | 14.8                 | 16.7        | 16.3                         |
| +0.267         | 192       | 18.4              | 12.6                 | 16.4        | 15.8                         |
| +0.267         | 600       | 18.3              | 11.0                 | 14.9        | 14.4                         |

| user (REs) | runs (REs) | ε      | loss uncleaned (dB) | loss, tables (dB) | loss, joint filter (dB) |
|------------|------------|--------|---------------------|-------------------|-------------------------|
| 12         | 12, 12     | -0.267 | 6.44                | 0.46              | 0.21                    |
| 12         | 12, 12     | +0.267 | 6.44                | 0.46              | 0.21                    |
| 36         | 96, 108    | -0.267 | 4.15                | 0.42              | 0.10                    |
| 36         | 96, 108    | +0.267 | 4.15                | 0.42              | 0.10                    |
| 48         | 96, 96     | -0.267 | 3.51                | 0.28              | 0.08                    |
| 48         | 96, 96     | +0.267 | 3.51                | 0.28              | 0.08                    |
| 144        | 96, 144    | -0.267 | 1.67                | 0.15              | 0.03                    |
| 144        | 96, 144    | +0.267 | 1.67                | 0.15              | 0.03                    |

The window is what changes the picture. The nearest 48 bins of a wide run now
carry almost everything that a filter over the whole run can use (16.5
against 5.2 dB for a 96-bin run at ε = -0.267), so a run of 600 seen through
192 taps is cleaned by 17.8 dB instead of 6.1 dB. Between two runs, the
per-edge tables come within 0.1 dB of the joint filter (0.09 against
0.07 dB for the 3-PRB user), where with the plain window they left
0.42 against 0.10 dB.

