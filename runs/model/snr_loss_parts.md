# Parts of the SNR loss left by the cleanup

Command: `cd model && python3 -m dfcmodel.studies.snr_parts --workers 2`

Revision: a9df343, run from an export of that commit with the study files capture.py and snr_parts.py of the working tree added, so that the cleanup is the one before the receive window

Each row splits the loss of the worst user of a row that misses the bar into
its parts. The loss and the ideal-loop loss are the specification's SNR
measure against the same scene without Doppler, once with the loop engine and
once with the host schedule at the true offsets. Their difference is the
loop's part. Every other column comes from runs of the same scene on the host
schedule with one allocation alone and no noise, or with the noise alone,
through the fixed-point chain and the cleanup. The error energy that each of
them leaves on the user's data REs over the window is divided by the noise
energy on the same REs, and a part is shown as 10 log10(1 + ratio), the loss
it would cause alone. The parts are energies of independent sources, so they
add, and the sum of parts agrees with the ideal-loop loss to within about
0.15 dB, the spread of cross terms over one seed.

The columns are the lower and upper run each cleaned by its own edge (near
neighbour), the error that the far edge adds when its taps pick up the other
run's leakage through the user (far neighbour), everything that comes from
allocations beyond the adjacent runs, the noise of the tap bins carried into
the user's REs by the estimate, and the user's own signal after the chain.
The last column is the loss that would stay if both adjacent runs were
removed exactly, with their true data.

| case               | offset (Hz) | rate (Hz/s) | user   | loss (dB) | ideal loop (dB) | loop part (dB) | lower run, own edge (dB) | upper run, own edge (dB) | far run through the user (dB) | further runs (dB) | tap noise (dB) | own signal (dB) | sum of parts (dB) | adjacent runs exact (dB) |
|--------------------|-------------|-------------|--------|-----------|-----------------|----------------|--------------------------|--------------------------|-------------------------------|-------------------|----------------|-----------------|-------------------|--------------------------|
| perf_full_opposite | -2000       | -5000       | narrow | 0.60      | 0.60            | 0.00           | 0.06                     | 0.03                     | 0.31                          | 0.25              | 0.10           | 0.00            | 0.70              | 0.25                     |
| perf_full_opposite | -2000       | 0           | narrow | 0.64      | 0.64            | -0.00          | 0.05                     | 0.03                     | 0.26                          | 0.22              | 0.09           | 0.00            | 0.62              | 0.22                     |
| perf_full_opposite | -2000       | 5000        | narrow | 0.52      | 0.52            | 0.00           | 0.04                     | 0.02                     | 0.22                          | 0.19              | 0.09           | 0.00            | 0.54              | 0.19                     |
| perf_full_opposite | 2000        | -5000       | narrow | 0.65      | 0.64            | 0.00           | 0.02                     | 0.05                     | 0.24                          | 0.26              | 0.09           | 0.00            | 0.63              | 0.26                     |
| perf_full_opposite | 2000        | 0           | narrow | 0.64      | 0.64            | -0.00          | 0.02                     | 0.06                     | 0.28                          | 0.29              | 0.10           | 0.00            | 0.71              | 0.29                     |
| perf_full_opposite | 2000        | 5000        | narrow | 0.83      | 0.83            | 0.00           | 0.02                     | 0.07                     | 0.32                          | 0.33              | 0.11           | 0.00            | 0.81              | 0.33                     |
| cleanup_five_1prb  | host        |             | fourth | 1.16      | 1.16            | none           | 0.00                     | 0.00                     | 0.27                          | 0.91              | 0.23           | 0.00            | 1.31              | 0.91                     |

The loop adds nothing measurable. For the 3-PRB user the near-neighbour
terms are small, 0.02 to 0.07 dB, so the filter of each edge does its own job.
The loss comes from the far neighbour (0.22 to 0.32 dB) and from the runs
further off (0.19 to 0.33 dB), with 0.1 dB of tap noise on top. The runs
further off leak only 0.1 dB into the user directly (run neighbour_d alone:
0.014 of the noise energy uncleaned), but their leakage into the tap bins of
the adjacent runs is turned into an error of 0.056 by the filters. For the five
1-PRB users the runs further off dominate at 0.91 dB, mostly the untracked
traffic two PRBs above and the user three PRBs below, for which no edge of
the user is designed. Both causes are the slow 1/d tail of the plain FFT window,
which lets runs far from an edge reach its taps and the user.

The same split on the final model, with the receive window and the turned
edge estimate of *Inter-carrier cleanup* (command
`cd model && python3 -m dfcmodel.studies.snr_parts --workers 2 --no-record`,
working tree on a9df343 with the window in the fixed-point model):

| case               | offset (Hz) | rate (Hz/s) | user   | loss (dB) | ideal loop (dB) | loop part (dB) | lower run, own edge (dB) | upper run, own edge (dB) | far run through the user (dB) | further runs (dB) | tap noise (dB) | own signal (dB) | sum of parts (dB) | adjacent runs exact (dB) |
|--------------------|-------------|-------------|--------|-----------|-----------------|----------------|--------------------------|--------------------------|-------------------------------|-------------------|----------------|-----------------|-------------------|--------------------------|
| perf_full_opposite | -2000       | -5000       | narrow | 0.05      | 0.05            | 0.00           | 0.01                     | 0.01                     | 0.00                          | 0.00              | 0.06           | 0.00            | 0.08              | 0.00                     |
| perf_full_opposite | -2000       | 0           | narrow | 0.07      | 0.07            | 0.00           | 0.00                     | 0.01                     | 0.00                          | 0.00              | 0.06           | 0.00            | 0.07              | 0.00                     |
| perf_full_opposite | -2000       | 5000        | narrow | 0.05      | 0.05            | 0.00           | 0.00                     | 0.01                     | 0.00                          | 0.00              | 0.05           | 0.00            | 0.07              | 0.00                     |
| perf_full_opposite | 2000        | -5000       | narrow | 0.05      | 0.04            | 0.00           | 0.01                     | 0.01                     | 0.00                          | 0.00              | 0.04           | 0.00            | 0.06              | 0.00                     |
| perf_full_opposite | 2000        | 0           | narrow | 0.03      | 0.03            | -0.00          | 0.01                     | 0.01                     | 0.00                          | 0.00              | 0.05           | 0.00            | 0.06              | 0.00                     |
| perf_full_opposite | 2000        | 5000        | narrow | 0.06      | 0.06            | 0.00           | 0.01                     | 0.01                     | 0.00                          | 0.00              | 0.05           | 0.00            | 0.07              | 0.00                     |
| cleanup_five_1prb  | host        |             | fourth | 0.39      | 0.39            | none           | 0.00                     | 0.00                     | 0.10                          | 0.16              | 0.20           | 0.00            | 0.45              | 0.16                     |

The far-neighbour and further-run parts of the 3-PRB user are gone, and what
is left is the noise of the tap bins (0.04 to 0.06 dB). The five 1-PRB users
keep 0.39 dB: tap noise 0.20 dB, runs further off 0.16 dB and the far
neighbour 0.10 dB. Their runs are only 12 subcarriers wide, so the window's
short kernel still reaches across them.

