# Delay spread and timing margin of the receive window

Command: `cd model && python3 -m dfcmodel.studies.delay_spread --workers 3 --results ../build/delay_spread.json`

Revision: 81c83ee with uncommitted model or case files

Each condition runs a scene through the fixed-point receiver, NCO with the
receive window, FFT, estimator, loop engine, inter-carrier cleanup and
mapper on a linear channel. That is a tapped delay line on the continuous
sample stream, so the end of each symbol runs into the prefix and body of
the next one. Every user of the scene gets the same taps with its own random
phases. The two-tap channels have one tap at the frame and one at the
largest excess delay, either as strong as the first (0 dB) or 6 dB below it.
A largest delay of 0 is a single tap, the same in both. EVA and ETU are the
profiles of the E-UTRA base station radio transmission and reception
specification, annex B.2, with their delays rounded to whole
samples and fixed tap powers (no fading).

The marker timing moves every user against the radio's frame marker, in
whole samples (15 samples is 0.49 µs). In ``perf_full_opposite`` every user
also keeps its own timing error on the sample grid, -12 to +15 samples. The
last arrival is the largest tap delay plus the timing of the user in the
row. The previous symbol reaches the folded prefix samples once the last
arrival passes 80 samples, and reaches the body past 144.

Three runs without Doppler come with every condition: the taps applied
cyclically (the same user with a clean prefix), the linear channel with the
receive window and the cleanup (the reference of the bar), and the linear
channel with neither (the plain FFT window). The fold cost is the SNR of the
first run less that of the second, for the user that loses most. The 15
offset and rate pairs of *SNR loss after lock* are then run on the linear
channel, and each row's loss is taken against the reference of the same
channel. A row meets the bar when its worst tracked user loses at most
0.5 dB and both runs keep every tracked user locked within 200 Hz of its
true frequency through subframes 10 to 19. The SNR is
taken at 20 dB per RE, with one seed per scenario.

| scenario           | channel, last tap (samples) | marker timing (samples) | last arrival (samples) | SNR, cyclic taps (dB) | SNR (dB) | fold cost (dB) | SNR, plain window (dB) | user   | locked without Doppler | rows met | worst loss, locked rows (dB) | worst case                   |
|--------------------|-----------------------------|-------------------------|------------------------|-----------------------|----------|----------------|------------------------|--------|------------------------|----------|------------------------------|------------------------------|
| perf_lone          | two taps, 0 dB, 0           | -15                     | -15                    | 20.05                 | 20.04    | 0.01           | 17.02                  | lone   | yes                    | 15 of 15 | 0.00                         | lone, 1000 Hz, -5000 Hz/s    |
| perf_lone          | two taps, 0 dB, 0           | 0                       | 0                      | 20.06                 | 20.06    | 0.00           | 20.02                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 0           | 15                      | 15                     | 20.06                 | 20.06    | 0.00           | 20.03                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, 0 dB, 40          | -15                     | 25                     | 20.38                 | 20.38    | 0.01           | 18.61                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 40          | 0                       | 40                     | 20.38                 | 20.38    | 0.00           | 20.34                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, 0 dB, 40          | 15                      | 55                     | 20.38                 | 20.38    | 0.00           | 20.34                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 64          | -15                     | 49                     | 20.19                 | 20.18    | 0.01           | 18.41                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 64          | 0                       | 64                     | 20.19                 | 20.19    | 0.00           | 20.15                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 64          | 15                      | 79                     | 20.19                 | 20.19    | 0.00           | 20.15                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 80          | -15                     | 65                     | -15.43                | -15.43   | 0.00           | -15.48                 | lone   | no                     | 0 of 15  | none locked                  |                              |
| perf_lone          | two taps, 0 dB, 80          | 0                       | 80                     | -15.45                | -15.45   | 0.00           | -15.47                 | lone   | no                     | 0 of 15  | none locked                  |                              |
| perf_lone          | two taps, 0 dB, 80          | 15                      | 95                     | -15.48                | -15.48   | -0.00          | -15.50                 | lone   | no                     | 0 of 15  | none locked                  |                              |
| perf_lone          | two taps, 0 dB, 96          | -15                     | 81                     | -15.52                | -15.53   | 0.00           | -15.59                 | lone   | no                     | 0 of 15  | none locked                  |                              |
| perf_lone          | two taps, 0 dB, 96          | 0                       | 96                     | -15.48                | -15.48   | 0.00           | -15.52                 | lone   | no                     | 0 of 15  | none locked                  |                              |
| perf_lone          | two taps, 0 dB, 96          | 15                      | 111                    | -15.52                | -15.52   | 0.00           | -15.57                 | lone   | no                     | 0 of 15  | none locked                  |                              |
| perf_lone          | two taps, 0 dB, 120         | -15                     | 105                    | 20.06                 | 19.98    | 0.08           | 18.29                  | lone   | yes                    | 9 of 15  | 0.00                         | lone, 1000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, 0 dB, 120         | 0                       | 120                    | 20.07                 | 19.45    | 0.61           | 20.03                  | lone   | yes                    | 9 of 15  | 0.01                         | lone, -1000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 120         | 15                      | 135                    | 20.06                 | 18.12    | 1.94           | 20.03                  | lone   | yes                    | 9 of 15  | 0.03                         | lone, 1000 Hz, 0 Hz/s        |
| perf_lone          | two taps, -6 dB, 0          | -15                     | -15                    | 20.05                 | 20.04    | 0.01           | 17.02                  | lone   | yes                    | 15 of 15 | 0.00                         | lone, 1000 Hz, -5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 0          | 0                       | 0                      | 20.06                 | 20.06    | 0.00           | 20.02                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 0          | 15                      | 15                     | 20.06                 | 20.06    | 0.00           | 20.03                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 40         | -15                     | 25                     | 20.32                 | 20.31    | 0.01           | 17.76                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 40         | 0                       | 40                     | 20.32                 | 20.32    | 0.00           | 20.28                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 40         | 15                      | 55                     | 20.32                 | 20.32    | 0.00           | 20.28                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 64         | -15                     | 49                     | 20.16                 | 20.15    | 0.01           | 17.61                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 64         | 0                       | 64                     | 20.16                 | 20.16    | 0.00           | 20.13                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 64         | 15                      | 79                     | 20.16                 | 20.16    | 0.00           | 20.12                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 80         | -15                     | 65                     | 20.18                 | 20.17    | 0.01           | 17.62                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 80         | 0                       | 80                     | 20.18                 | 20.18    | 0.00           | 20.15                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 80         | 15                      | 95                     | 20.18                 | 20.17    | 0.00           | 20.14                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 96         | -15                     | 81                     | 20.18                 | 20.17    | 0.01           | 17.62                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 96         | 0                       | 96                     | 20.18                 | 20.18    | 0.00           | 20.15                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 96         | 15                      | 111                    | 20.17                 | 20.10    | 0.07           | 20.14                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 120        | -15                     | 105                    | 20.06                 | 20.02    | 0.04           | 17.51                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 120        | 0                       | 120                    | 20.07                 | 19.81    | 0.26           | 20.03                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 120        | 15                      | 135                    | 20.06                 | 19.18    | 0.88           | 20.03                  | lone   | yes                    | 15 of 15 | 0.04                         | lone, 2000 Hz, 0 Hz/s        |
| perf_lone          | EVA, 77                     | -15                     | 62                     | 21.80                 | 21.79    | 0.01           | 19.73                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -1000 Hz, -5000 Hz/s   |
| perf_lone          | EVA, 77                     | 0                       | 77                     | 21.80                 | 21.80    | 0.00           | 21.77                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, -5000 Hz/s    |
| perf_lone          | EVA, 77                     | 15                      | 92                     | 21.80                 | 21.80    | 0.00           | 21.77                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | ETU, 154                    | -15                     | 139                    | 22.06                 | 21.86    | 0.20           | 19.72                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 1000 Hz, 5000 Hz/s     |
| perf_lone          | ETU, 154                    | 0                       | 154                    | 22.06                 | 21.68    | 0.37           | 21.97                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -1000 Hz, 0 Hz/s       |
| perf_lone          | ETU, 154                    | 15                      | 169                    | 22.06                 | 21.50    | 0.56           | 21.79                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 0          | 0                       | -12                    | 20.02                 | 20.01    | 0.00           | 17.41                  | second | yes                    | 15 of 15 | 0.07                         | narrow, -2000 Hz, 0 Hz/s     |
| perf_full_opposite | two taps, -6 dB, 40         | 0                       | 28                     | 20.09                 | 20.08    | 0.00           | 17.91                  | second | yes                    | 15 of 15 | 0.09                         | narrow, 2000 Hz, 5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 64         | 0                       | 52                     | 19.87                 | 19.86    | 0.00           | 17.69                  | second | yes                    | 15 of 15 | 0.08                         | narrow, 2000 Hz, 5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 80         | 0                       | 68                     | 20.00                 | 20.00    | 0.00           | 17.82                  | second | yes                    | 15 of 15 | 0.09                         | narrow, 2000 Hz, 5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 96         | 0                       | 111                    | 20.12                 | 20.04    | 0.08           | 19.98                  | fourth | yes                    | 15 of 15 | 0.08                         | narrow, 2000 Hz, 5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 120        | 0                       | 135                    | 20.14                 | 19.21    | 0.94           | 20.00                  | fourth | yes                    | 14 of 15 | 0.57                         | narrow, -2000 Hz, -5000 Hz/s |

**Fold.** Up to a last arrival of 96 samples (3.1 µs) the fold costs at most
0.01 dB, and at 105 and 111 samples at most 0.08 dB. The sin² ramp gives the
first prefix samples almost no weight (the first 16 carry 0.8 of one sample
between them), so the margin ends softly. At 120 samples the fold costs
0.26 dB with the second tap 6 dB down and 0.61 dB with equal taps, and at
135 samples 0.88 and 1.94 dB. EVA (77 samples) costs nothing at any timing.
ETU reaches past the prefix (154 samples) and costs the fold 0.37 dB, where
the plain window reads 0.09 dB below the clean fold. A user 15 samples early
costs the fold at most 0.01 dB, because the end of the body, where the next
symbol's prefix now falls, has almost no weight either. The plain window
reads 1.8 to 3.0 dB below the clean fold on the same users, and path 5 keeps
that window, so untracked users that arrive early lose as much.

**Doppler bar.** Wherever the loop holds the right branch, every row up to a
last arrival of 111 samples meets the bar, with a worst loss of 0.09 dB (the
3-PRB user of the full cell). The fold causes one miss. In the full cell with
the second tap at 120 samples, the 3-PRB user (last arrival 123 samples)
loses 0.57 dB at -2 kHz and -5 kHz/s, on top of a fold cost of 0.39 dB. Its
neighbours at the opposite offset also carry the previous symbol in their
folded samples, and we have not split that loss into its parts.

**Branch choice on equal echoes.** With two equal taps 80 or 96 samples
apart the loop settles 2 kHz off even without Doppler, and no row meets the
bar. With 120 samples the run without Doppler holds, but 6 of the 15 rows
with Doppler lock 2 kHz off. The cyclic taps and the plain window give the
same result, so the receive window is not the cause. The echo puts nulls
every 21 to 26 subcarriers, and the discriminator takes the channel's change
across each PRB for leakage. The table below repeats the lone user without
Doppler on the taps applied cyclically. Its first two readings, taken before
the loop writes the NCO, are -3.4 and +2.4 kHz at 80 samples and -2.6 and
+2.1 kHz at 96, against -0.08 and +0.06 kHz at 40 samples. The phase of *P*
gives a delay of at most 0.36 µs there, where the pair's group delay is 1.30
and 1.56 µs, so the timing-slope correction does not take the bias out. The
likely reason is that the channel's sign flips at every null. At 40 and 64
samples the delay from *P* stops at its limit of 0.6 µs.

| channel, last tap (samples) | first two readings (Hz) | delay from the phase of P (us) | group delay of the pair (us) | loop frequency at the end (Hz) |
|-----------------------------|-------------------------|--------------------------------|------------------------------|--------------------------------|
| two taps, 0 dB, 40          | -80 and 60              | 0.57 to 0.60                   | 0.65                         | -1                             |
| two taps, 0 dB, 64          | 695 and -841            | 0.58 to 0.60                   | 1.04                         | -0                             |
| two taps, 0 dB, 80          | -3362 and 2355          | 0.16 to 0.36                   | 1.30                         | -2001                          |
| two taps, 0 dB, 96          | -2618 and 2073          | -0.15 to -0.08                 | 1.56                         | -2004                          |
| two taps, 0 dB, 120         | -123 and 13             | -0.14 to -0.11                 | 1.95                         | -0                             |
| two taps, -6 dB, 96         | -1422 and 1184          | -0.03 to -0.02                 |                              | -0                             |

**What a change would cost.** More late margin for the fold costs leakage or
early margin. A 48-sample fold would leave 96 samples, but the cleanup's
tables are designed for 64 and its tightest case (five 1-PRB users,
0.39 dB) would get worse by an amount we have not run. Taking the whole
window 16 samples earlier would move 16 samples of margin from early to late
arrivals, and it changes the cleanup's linear phase and tables, the NCO's
take-up and the receiver's prefix indices. Equal echoes need a change of the
discriminator, which would have to take the channel's change within a PRB
out of its self term, for example from the neighbouring PRBs' Ẑ. That
touches the estimator and the loop engine in the model and the RTL and needs
the discriminator sweep and the lock and SNR runs again on selective
channels. None of these was run or costed in resources.

Rows that miss the 0.5 dB bar:

- ``perf_lone``, two taps, 0 dB, 80, timing -15, -2000 Hz and -5000 Hz/s: -35.62 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, -2000 Hz and 0 Hz/s: -35.63 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, -2000 Hz and 5000 Hz/s: -35.62 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, -1000 Hz and -5000 Hz/s: -35.63 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, -1000 Hz and 0 Hz/s: -35.63 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, -1000 Hz and 5000 Hz/s: -35.62 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 0 Hz and -5000 Hz/s: 0.09 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 0 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 0 Hz and 5000 Hz/s: 0.05 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 1000 Hz and -5000 Hz/s: 0.06 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 1000 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 1000 Hz and 5000 Hz/s: 0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 2000 Hz and -5000 Hz/s: 0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 2000 Hz and 0 Hz/s: 0.02 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing -15, 2000 Hz and 5000 Hz/s: -0.02 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, -2000 Hz and -5000 Hz/s: -35.65 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, -2000 Hz and 0 Hz/s: -35.65 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, -2000 Hz and 5000 Hz/s: -35.65 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, -1000 Hz and -5000 Hz/s: -35.65 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, -1000 Hz and 0 Hz/s: -35.66 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, -1000 Hz and 5000 Hz/s: -35.66 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 0 Hz and -5000 Hz/s: 0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 0 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 0 Hz and 5000 Hz/s: -0.02 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 1000 Hz and -5000 Hz/s: 0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 1000 Hz and 0 Hz/s: -0.01 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 1000 Hz and 5000 Hz/s: -0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 2000 Hz and -5000 Hz/s: 0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 2000 Hz and 0 Hz/s: 0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 0, 2000 Hz and 5000 Hz/s: 0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, -2000 Hz and -5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, -2000 Hz and 0 Hz/s: -35.67 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, -2000 Hz and 5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, -1000 Hz and -5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, -1000 Hz and 0 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, -1000 Hz and 5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 0 Hz and -5000 Hz/s: -0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 0 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 0 Hz and 5000 Hz/s: -0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 1000 Hz and -5000 Hz/s: -0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 1000 Hz and 0 Hz/s: -0.05 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 1000 Hz and 5000 Hz/s: -0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 2000 Hz and -5000 Hz/s: -0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 2000 Hz and 0 Hz/s: -0.01 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 80, timing 15, 2000 Hz and 5000 Hz/s: -0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, -2000 Hz and -5000 Hz/s: -35.72 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, -2000 Hz and 0 Hz/s: -35.72 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, -2000 Hz and 5000 Hz/s: -35.72 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, -1000 Hz and -5000 Hz/s: -35.72 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, -1000 Hz and 0 Hz/s: -35.73 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, -1000 Hz and 5000 Hz/s: -35.72 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 0 Hz and -5000 Hz/s: 0.04 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 0 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 0 Hz and 5000 Hz/s: -0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 1000 Hz and -5000 Hz/s: -0.08 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 1000 Hz and 0 Hz/s: -0.13 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 1000 Hz and 5000 Hz/s: -0.09 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 2000 Hz and -5000 Hz/s: -0.08 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 2000 Hz and 0 Hz/s: -0.10 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing -15, 2000 Hz and 5000 Hz/s: -0.12 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, -2000 Hz and -5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, -2000 Hz and 0 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, -2000 Hz and 5000 Hz/s: -35.67 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, -1000 Hz and -5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, -1000 Hz and 0 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, -1000 Hz and 5000 Hz/s: -35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 0 Hz and -5000 Hz/s: 0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 0 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 0 Hz and 5000 Hz/s: 0.03 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 1000 Hz and -5000 Hz/s: -0.06 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 1000 Hz and 0 Hz/s: -0.10 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 1000 Hz and 5000 Hz/s: -0.07 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 2000 Hz and -5000 Hz/s: -0.06 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 2000 Hz and 0 Hz/s: -0.08 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 0, 2000 Hz and 5000 Hz/s: -0.05 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, -2000 Hz and -5000 Hz/s: -35.53 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, -2000 Hz and 0 Hz/s: -35.52 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, -2000 Hz and 5000 Hz/s: -35.54 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, -1000 Hz and -5000 Hz/s: -35.54 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, -1000 Hz and 0 Hz/s: -35.54 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, -1000 Hz and 5000 Hz/s: -35.54 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 0 Hz and -5000 Hz/s: -0.05 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 0 Hz and 0 Hz/s: 0.00 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 0 Hz and 5000 Hz/s: -0.06 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 1000 Hz and -5000 Hz/s: -0.09 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 1000 Hz and 0 Hz/s: -0.15 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 1000 Hz and 5000 Hz/s: -0.10 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 2000 Hz and -5000 Hz/s: -0.16 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 2000 Hz and 0 Hz/s: -0.08 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 96, timing 15, 2000 Hz and 5000 Hz/s: -0.13 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing -15, -2000 Hz and -5000 Hz/s: 35.64 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing -15, -2000 Hz and 0 Hz/s: 35.69 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing -15, -2000 Hz and 5000 Hz/s: 35.63 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing -15, 2000 Hz and -5000 Hz/s: 35.67 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing -15, 2000 Hz and 0 Hz/s: 35.68 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing -15, 2000 Hz and 5000 Hz/s: 35.62 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 0, -2000 Hz and -5000 Hz/s: 35.11 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 0, -2000 Hz and 0 Hz/s: 35.10 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 0, -2000 Hz and 5000 Hz/s: 35.16 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 0, 2000 Hz and -5000 Hz/s: 35.13 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 0, 2000 Hz and 0 Hz/s: 35.11 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 0, 2000 Hz and 5000 Hz/s: 35.15 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 15, -2000 Hz and -5000 Hz/s: 33.73 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 15, -2000 Hz and 0 Hz/s: 33.77 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 15, -2000 Hz and 5000 Hz/s: 33.75 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 15, 2000 Hz and -5000 Hz/s: 33.76 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 15, 2000 Hz and 0 Hz/s: 33.80 dB (lone, both locked: no)
- ``perf_lone``, two taps, 0 dB, 120, timing 15, 2000 Hz and 5000 Hz/s: 33.77 dB (lone, both locked: no)
- ``perf_full_opposite``, two taps, -6 dB, 120, timing 0, -2000 Hz and -5000 Hz/s: 0.57 dB (narrow, both locked: yes)

Every row with Doppler:

| scenario           | channel, last tap (samples) | timing (samples) | offset (Hz) | rate (Hz/s) | SNR without Doppler (dB) | SNR with Doppler (dB) | loss (dB) | user   | both locked | bar 0.5 dB |
|--------------------|-----------------------------|------------------|-------------|-------------|--------------------------|-----------------------|-----------|--------|-------------|------------|
| perf_lone          | two taps, 0 dB, 0           | -15              | -2000       | -5000       | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -2000       | 0           | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -2000       | 5000        | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -1000       | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -1000       | 0           | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -1000       | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 0           | -5000       | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 0           | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 0           | 5000        | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 1000        | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 1000        | 0           | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 1000        | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 2000        | -5000       | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 2000        | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 2000        | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -2000       | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -2000       | 0           | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -2000       | 5000        | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -1000       | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -1000       | 0           | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -1000       | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 0           | -5000       | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 0           | 0           | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 0           | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 1000        | -5000       | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 1000        | 0           | 20.06                    | 20.07                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 1000        | 5000        | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 2000        | -5000       | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 2000        | 0           | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 2000        | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -2000       | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -2000       | 0           | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -2000       | 5000        | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -1000       | -5000       | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -1000       | 0           | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -1000       | 5000        | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 0           | -5000       | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 0           | 0           | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 0           | 5000        | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 1000        | -5000       | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 1000        | 0           | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 1000        | 5000        | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 2000        | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 2000        | 0           | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 2000        | 5000        | 20.06                    | 20.05                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | -2000       | -5000       | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | -2000       | 0           | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | -2000       | 5000        | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | -1000       | -5000       | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | -1000       | 0           | 20.38                    | 20.37                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | -1000       | 5000        | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 0           | -5000       | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 0           | 0           | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 0           | 5000        | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 1000        | -5000       | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 1000        | 0           | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 1000        | 5000        | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 2000        | -5000       | 20.38                    | 20.37                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 2000        | 0           | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | -15              | 2000        | 5000        | 20.38                    | 20.37                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | -2000       | -5000       | 20.38                    | 20.37                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | -2000       | 0           | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | -2000       | 5000        | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | -1000       | -5000       | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | -1000       | 0           | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | -1000       | 5000        | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 0           | -5000       | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 0           | 0           | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 0           | 5000        | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 1000        | -5000       | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 1000        | 0           | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 1000        | 5000        | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 2000        | -5000       | 20.38                    | 20.37                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 2000        | 0           | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 0                | 2000        | 5000        | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | -2000       | -5000       | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | -2000       | 0           | 20.38                    | 20.37                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | -2000       | 5000        | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | -1000       | -5000       | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | -1000       | 0           | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | -1000       | 5000        | 20.38                    | 20.38                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 0           | -5000       | 20.38                    | 20.39                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 0           | 0           | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 0           | 5000        | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 1000        | -5000       | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 1000        | 0           | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 1000        | 5000        | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 2000        | -5000       | 20.38                    | 20.37                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 2000        | 0           | 20.38                    | 20.38                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 40          | 15               | 2000        | 5000        | 20.38                    | 20.38                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | -2000       | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | -2000       | 0           | 20.18                    | 20.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | -2000       | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | -1000       | -5000       | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | -1000       | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | -1000       | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 0           | -5000       | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 0           | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 0           | 5000        | 20.18                    | 20.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 1000        | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 1000        | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 1000        | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 2000        | -5000       | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 2000        | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | -15              | 2000        | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | -2000       | -5000       | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | -2000       | 0           | 20.19                    | 20.19                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | -2000       | 5000        | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | -1000       | -5000       | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | -1000       | 0           | 20.19                    | 20.19                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | -1000       | 5000        | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 0           | -5000       | 20.19                    | 20.19                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 0           | 0           | 20.19                    | 20.19                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 0           | 5000        | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 1000        | -5000       | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 1000        | 0           | 20.19                    | 20.19                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 1000        | 5000        | 20.19                    | 20.19                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 2000        | -5000       | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 2000        | 0           | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 0                | 2000        | 5000        | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | -2000       | -5000       | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | -2000       | 0           | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | -2000       | 5000        | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | -1000       | -5000       | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | -1000       | 0           | 20.19                    | 20.19                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | -1000       | 5000        | 20.19                    | 20.19                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 0           | -5000       | 20.19                    | 20.19                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 0           | 0           | 20.19                    | 20.19                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 0           | 5000        | 20.19                    | 20.19                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 1000        | -5000       | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 1000        | 0           | 20.19                    | 20.19                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 1000        | 5000        | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 2000        | -5000       | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 2000        | 0           | 20.19                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 64          | 15               | 2000        | 5000        | 20.19                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 80          | -15              | -2000       | -5000       | -15.43                   | 20.19                 | -35.62    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | -2000       | 0           | -15.43                   | 20.20                 | -35.63    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | -2000       | 5000        | -15.43                   | 20.19                 | -35.62    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | -1000       | -5000       | -15.43                   | 20.20                 | -35.63    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | -1000       | 0           | -15.43                   | 20.20                 | -35.63    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | -1000       | 5000        | -15.43                   | 20.19                 | -35.62    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 0           | -5000       | -15.43                   | -15.52                | 0.09      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 0           | 0           | -15.43                   | -15.43                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 0           | 5000        | -15.43                   | -15.48                | 0.05      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 1000        | -5000       | -15.43                   | -15.49                | 0.06      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 1000        | 0           | -15.43                   | -15.43                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 1000        | 5000        | -15.43                   | -15.47                | 0.04      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 2000        | -5000       | -15.43                   | -15.46                | 0.03      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 2000        | 0           | -15.43                   | -15.45                | 0.02      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | -15              | 2000        | 5000        | -15.43                   | -15.41                | -0.02     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | -2000       | -5000       | -15.45                   | 20.20                 | -35.65    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | -2000       | 0           | -15.45                   | 20.20                 | -35.65    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | -2000       | 5000        | -15.45                   | 20.20                 | -35.65    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | -1000       | -5000       | -15.45                   | 20.20                 | -35.65    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | -1000       | 0           | -15.45                   | 20.21                 | -35.66    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | -1000       | 5000        | -15.45                   | 20.21                 | -35.66    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 0           | -5000       | -15.45                   | -15.48                | 0.03      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 0           | 0           | -15.45                   | -15.45                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 0           | 5000        | -15.45                   | -15.43                | -0.02     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 1000        | -5000       | -15.45                   | -15.49                | 0.04      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 1000        | 0           | -15.45                   | -15.44                | -0.01     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 1000        | 5000        | -15.45                   | -15.42                | -0.03     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 2000        | -5000       | -15.45                   | -15.49                | 0.04      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 2000        | 0           | -15.45                   | -15.48                | 0.03      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 0                | 2000        | 5000        | -15.45                   | -15.48                | 0.03      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | -2000       | -5000       | -15.48                   | 20.21                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | -2000       | 0           | -15.48                   | 20.20                 | -35.67    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | -2000       | 5000        | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | -1000       | -5000       | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | -1000       | 0           | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | -1000       | 5000        | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 0           | -5000       | -15.48                   | -15.43                | -0.04     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 0           | 0           | -15.48                   | -15.48                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 0           | 5000        | -15.48                   | -15.44                | -0.04     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 1000        | -5000       | -15.48                   | -15.47                | -0.00     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 1000        | 0           | -15.48                   | -15.43                | -0.05     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 1000        | 5000        | -15.48                   | -15.44                | -0.03     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 2000        | -5000       | -15.48                   | -15.44                | -0.04     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 2000        | 0           | -15.48                   | -15.47                | -0.01     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 80          | 15               | 2000        | 5000        | -15.48                   | -15.44                | -0.04     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | -2000       | -5000       | -15.53                   | 20.19                 | -35.72    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | -2000       | 0           | -15.53                   | 20.20                 | -35.72    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | -2000       | 5000        | -15.53                   | 20.20                 | -35.72    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | -1000       | -5000       | -15.53                   | 20.20                 | -35.72    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | -1000       | 0           | -15.53                   | 20.21                 | -35.73    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | -1000       | 5000        | -15.53                   | 20.20                 | -35.72    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 0           | -5000       | -15.53                   | -15.57                | 0.04      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 0           | 0           | -15.53                   | -15.53                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 0           | 5000        | -15.53                   | -15.52                | -0.00     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 1000        | -5000       | -15.53                   | -15.45                | -0.08     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 1000        | 0           | -15.53                   | -15.39                | -0.13     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 1000        | 5000        | -15.53                   | -15.43                | -0.09     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 2000        | -5000       | -15.53                   | -15.44                | -0.08     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 2000        | 0           | -15.53                   | -15.43                | -0.10     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | -15              | 2000        | 5000        | -15.53                   | -15.41                | -0.12     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | -2000       | -5000       | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | -2000       | 0           | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | -2000       | 5000        | -15.48                   | 20.19                 | -35.67    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | -1000       | -5000       | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | -1000       | 0           | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | -1000       | 5000        | -15.48                   | 20.20                 | -35.68    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 0           | -5000       | -15.48                   | -15.51                | 0.03      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 0           | 0           | -15.48                   | -15.48                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 0           | 5000        | -15.48                   | -15.51                | 0.03      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 1000        | -5000       | -15.48                   | -15.42                | -0.06     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 1000        | 0           | -15.48                   | -15.38                | -0.10     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 1000        | 5000        | -15.48                   | -15.41                | -0.07     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 2000        | -5000       | -15.48                   | -15.42                | -0.06     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 2000        | 0           | -15.48                   | -15.40                | -0.08     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 0                | 2000        | 5000        | -15.48                   | -15.43                | -0.05     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | -2000       | -5000       | -15.52                   | 20.01                 | -35.53    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | -2000       | 0           | -15.52                   | 19.99                 | -35.52    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | -2000       | 5000        | -15.52                   | 20.02                 | -35.54    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | -1000       | -5000       | -15.52                   | 20.01                 | -35.54    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | -1000       | 0           | -15.52                   | 20.02                 | -35.54    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | -1000       | 5000        | -15.52                   | 20.02                 | -35.54    | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 0           | -5000       | -15.52                   | -15.47                | -0.05     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 0           | 0           | -15.52                   | -15.52                | 0.00      | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 0           | 5000        | -15.52                   | -15.46                | -0.06     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 1000        | -5000       | -15.52                   | -15.43                | -0.09     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 1000        | 0           | -15.52                   | -15.38                | -0.15     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 1000        | 5000        | -15.52                   | -15.42                | -0.10     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 2000        | -5000       | -15.52                   | -15.36                | -0.16     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 2000        | 0           | -15.52                   | -15.44                | -0.08     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 96          | 15               | 2000        | 5000        | -15.52                   | -15.39                | -0.13     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | -15              | -2000       | -5000       | 19.98                    | -15.66                | 35.64     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | -15              | -2000       | 0           | 19.98                    | -15.71                | 35.69     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | -15              | -2000       | 5000        | 19.98                    | -15.64                | 35.63     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | -15              | -1000       | -5000       | 19.98                    | 20.00                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | -1000       | 0           | 19.98                    | 19.99                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | -1000       | 5000        | 19.98                    | 19.98                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 0           | -5000       | 19.98                    | 19.99                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 0           | 0           | 19.98                    | 19.98                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 0           | 5000        | 19.98                    | 20.00                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 1000        | -5000       | 19.98                    | 19.99                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 1000        | 0           | 19.98                    | 19.98                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 1000        | 5000        | 19.98                    | 19.98                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | -15              | 2000        | -5000       | 19.98                    | -15.69                | 35.67     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | -15              | 2000        | 0           | 19.98                    | -15.70                | 35.68     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | -15              | 2000        | 5000        | 19.98                    | -15.64                | 35.62     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 0                | -2000       | -5000       | 19.45                    | -15.66                | 35.11     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 0                | -2000       | 0           | 19.45                    | -15.65                | 35.10     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 0                | -2000       | 5000        | 19.45                    | -15.71                | 35.16     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 0                | -1000       | -5000       | 19.45                    | 19.45                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | -1000       | 0           | 19.45                    | 19.44                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | -1000       | 5000        | 19.45                    | 19.47                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 0           | -5000       | 19.45                    | 19.46                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 0           | 0           | 19.45                    | 19.45                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 0           | 5000        | 19.45                    | 19.45                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 1000        | -5000       | 19.45                    | 19.45                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 1000        | 0           | 19.45                    | 19.45                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 1000        | 5000        | 19.45                    | 19.46                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 0                | 2000        | -5000       | 19.45                    | -15.68                | 35.13     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 0                | 2000        | 0           | 19.45                    | -15.66                | 35.11     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 0                | 2000        | 5000        | 19.45                    | -15.70                | 35.15     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 15               | -2000       | -5000       | 18.12                    | -15.61                | 33.73     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 15               | -2000       | 0           | 18.12                    | -15.65                | 33.77     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 15               | -2000       | 5000        | 18.12                    | -15.63                | 33.75     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 15               | -1000       | -5000       | 18.12                    | 18.10                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | -1000       | 0           | 18.12                    | 18.11                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | -1000       | 5000        | 18.12                    | 18.12                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 0           | -5000       | 18.12                    | 18.10                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 0           | 0           | 18.12                    | 18.12                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 0           | 5000        | 18.12                    | 18.12                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 1000        | -5000       | 18.12                    | 18.12                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 1000        | 0           | 18.12                    | 18.09                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 1000        | 5000        | 18.12                    | 18.15                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 120         | 15               | 2000        | -5000       | 18.12                    | -15.64                | 33.76     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 15               | 2000        | 0           | 18.12                    | -15.68                | 33.80     | lone   | no          | missed     |
| perf_lone          | two taps, 0 dB, 120         | 15               | 2000        | 5000        | 18.12                    | -15.65                | 33.77     | lone   | no          | missed     |
| perf_lone          | two taps, -6 dB, 0          | -15              | -2000       | -5000       | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -2000       | 0           | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -2000       | 5000        | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -1000       | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -1000       | 0           | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -1000       | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 0           | -5000       | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 0           | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 0           | 5000        | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 1000        | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 1000        | 0           | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 1000        | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 2000        | -5000       | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 2000        | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 2000        | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -2000       | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -2000       | 0           | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -2000       | 5000        | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -1000       | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -1000       | 0           | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -1000       | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 0           | -5000       | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 0           | 0           | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 0           | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 1000        | -5000       | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 1000        | 0           | 20.06                    | 20.07                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 1000        | 5000        | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 2000        | -5000       | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 2000        | 0           | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 2000        | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -2000       | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -2000       | 0           | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -2000       | 5000        | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -1000       | -5000       | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -1000       | 0           | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -1000       | 5000        | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 0           | -5000       | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 0           | 0           | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 0           | 5000        | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 1000        | -5000       | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 1000        | 0           | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 1000        | 5000        | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 2000        | -5000       | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 2000        | 0           | 20.06                    | 20.06                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 2000        | 5000        | 20.06                    | 20.05                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | -2000       | -5000       | 20.31                    | 20.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | -2000       | 0           | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | -2000       | 5000        | 20.31                    | 20.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | -1000       | -5000       | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | -1000       | 0           | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | -1000       | 5000        | 20.31                    | 20.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 0           | -5000       | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 0           | 0           | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 0           | 5000        | 20.31                    | 20.31                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 1000        | -5000       | 20.31                    | 20.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 1000        | 0           | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 1000        | 5000        | 20.31                    | 20.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 2000        | -5000       | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 2000        | 0           | 20.31                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | -15              | 2000        | 5000        | 20.31                    | 20.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | -2000       | -5000       | 20.32                    | 20.31                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | -2000       | 0           | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | -2000       | 5000        | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | -1000       | -5000       | 20.32                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | -1000       | 0           | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | -1000       | 5000        | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 0           | -5000       | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 0           | 0           | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 0           | 5000        | 20.32                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 1000        | -5000       | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 1000        | 0           | 20.32                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 1000        | 5000        | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 2000        | -5000       | 20.32                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 2000        | 0           | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 0                | 2000        | 5000        | 20.32                    | 20.31                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | -2000       | -5000       | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | -2000       | 0           | 20.32                    | 20.31                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | -2000       | 5000        | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | -1000       | -5000       | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | -1000       | 0           | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | -1000       | 5000        | 20.32                    | 20.32                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 0           | -5000       | 20.32                    | 20.32                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 0           | 0           | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 0           | 5000        | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 1000        | -5000       | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 1000        | 0           | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 1000        | 5000        | 20.32                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 2000        | -5000       | 20.32                    | 20.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 2000        | 0           | 20.32                    | 20.32                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 40         | 15               | 2000        | 5000        | 20.32                    | 20.32                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | -2000       | -5000       | 20.15                    | 20.14                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | -2000       | 0           | 20.15                    | 20.15                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | -2000       | 5000        | 20.15                    | 20.14                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | -1000       | -5000       | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | -1000       | 0           | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | -1000       | 5000        | 20.15                    | 20.14                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 0           | -5000       | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 0           | 0           | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 0           | 5000        | 20.15                    | 20.15                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 1000        | -5000       | 20.15                    | 20.14                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 1000        | 0           | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 1000        | 5000        | 20.15                    | 20.14                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 2000        | -5000       | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 2000        | 0           | 20.15                    | 20.15                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | -15              | 2000        | 5000        | 20.15                    | 20.15                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | -2000       | -5000       | 20.16                    | 20.15                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | -2000       | 0           | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | -2000       | 5000        | 20.16                    | 20.15                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | -1000       | -5000       | 20.16                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | -1000       | 0           | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | -1000       | 5000        | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 0           | -5000       | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 0           | 0           | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 0           | 5000        | 20.16                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 1000        | -5000       | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 1000        | 0           | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 1000        | 5000        | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 2000        | -5000       | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 2000        | 0           | 20.16                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 0                | 2000        | 5000        | 20.16                    | 20.15                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | -2000       | -5000       | 20.16                    | 20.16                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | -2000       | 0           | 20.16                    | 20.15                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | -2000       | 5000        | 20.16                    | 20.16                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | -1000       | -5000       | 20.16                    | 20.16                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | -1000       | 0           | 20.16                    | 20.17                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | -1000       | 5000        | 20.16                    | 20.17                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 0           | -5000       | 20.16                    | 20.17                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 0           | 0           | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 0           | 5000        | 20.16                    | 20.16                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 1000        | -5000       | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 1000        | 0           | 20.16                    | 20.16                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 1000        | 5000        | 20.16                    | 20.16                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 2000        | -5000       | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 2000        | 0           | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 64         | 15               | 2000        | 5000        | 20.16                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | -2000       | -5000       | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | -2000       | 0           | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | -2000       | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | -1000       | -5000       | 20.17                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | -1000       | 0           | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | -1000       | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 0           | -5000       | 20.17                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 0           | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 0           | 5000        | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 1000        | -5000       | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 1000        | 0           | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 1000        | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 2000        | -5000       | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 2000        | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | -15              | 2000        | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | -2000       | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | -2000       | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | -2000       | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | -1000       | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | -1000       | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | -1000       | 5000        | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 0           | -5000       | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 0           | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 0           | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 1000        | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 1000        | 0           | 20.18                    | 20.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 1000        | 5000        | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 2000        | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 2000        | 0           | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 0                | 2000        | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | -2000       | -5000       | 20.17                    | 20.18                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | -2000       | 0           | 20.17                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | -2000       | 5000        | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | -1000       | -5000       | 20.17                    | 20.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | -1000       | 0           | 20.17                    | 20.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | -1000       | 5000        | 20.17                    | 20.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 0           | -5000       | 20.17                    | 20.18                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 0           | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 0           | 5000        | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 1000        | -5000       | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 1000        | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 1000        | 5000        | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 2000        | -5000       | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 2000        | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 80         | 15               | 2000        | 5000        | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | -2000       | -5000       | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | -2000       | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | -2000       | 5000        | 20.17                    | 20.16                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | -1000       | -5000       | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | -1000       | 0           | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | -1000       | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 0           | -5000       | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 0           | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 0           | 5000        | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 1000        | -5000       | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 1000        | 0           | 20.17                    | 20.17                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 1000        | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 2000        | -5000       | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 2000        | 0           | 20.17                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | -15              | 2000        | 5000        | 20.17                    | 20.16                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | -2000       | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | -2000       | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | -2000       | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | -1000       | -5000       | 20.18                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | -1000       | 0           | 20.18                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | -1000       | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 0           | -5000       | 20.18                    | 20.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 0           | 0           | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 0           | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 1000        | -5000       | 20.18                    | 20.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 1000        | 0           | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 1000        | 5000        | 20.18                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 2000        | -5000       | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 2000        | 0           | 20.18                    | 20.17                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 0                | 2000        | 5000        | 20.18                    | 20.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | -2000       | -5000       | 20.10                    | 20.10                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | -2000       | 0           | 20.10                    | 20.08                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | -2000       | 5000        | 20.10                    | 20.10                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | -1000       | -5000       | 20.10                    | 20.10                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | -1000       | 0           | 20.10                    | 20.11                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | -1000       | 5000        | 20.10                    | 20.10                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 0           | -5000       | 20.10                    | 20.10                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 0           | 0           | 20.10                    | 20.10                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 0           | 5000        | 20.10                    | 20.10                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 1000        | -5000       | 20.10                    | 20.10                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 1000        | 0           | 20.10                    | 20.09                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 1000        | 5000        | 20.10                    | 20.09                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 2000        | -5000       | 20.10                    | 20.09                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 2000        | 0           | 20.10                    | 20.09                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 96         | 15               | 2000        | 5000        | 20.10                    | 20.09                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | -2000       | -5000       | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | -2000       | 0           | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | -2000       | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | -1000       | -5000       | 20.02                    | 20.03                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | -1000       | 0           | 20.02                    | 20.03                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | -1000       | 5000        | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 0           | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 0           | 0           | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 0           | 5000        | 20.02                    | 20.03                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 1000        | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 1000        | 0           | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 1000        | 5000        | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 2000        | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 2000        | 0           | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | -15              | 2000        | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | -2000       | -5000       | 19.81                    | 19.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | -2000       | 0           | 19.81                    | 19.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | -2000       | 5000        | 19.81                    | 19.79                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | -1000       | -5000       | 19.81                    | 19.81                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | -1000       | 0           | 19.81                    | 19.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | -1000       | 5000        | 19.81                    | 19.81                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 0           | -5000       | 19.81                    | 19.81                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 0           | 0           | 19.81                    | 19.81                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 0           | 5000        | 19.81                    | 19.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 1000        | -5000       | 19.81                    | 19.81                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 1000        | 0           | 19.81                    | 19.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 1000        | 5000        | 19.81                    | 19.81                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 2000        | -5000       | 19.81                    | 19.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 2000        | 0           | 19.81                    | 19.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 0                | 2000        | 5000        | 19.81                    | 19.79                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | -2000       | -5000       | 19.18                    | 19.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | -2000       | 0           | 19.18                    | 19.15                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | -2000       | 5000        | 19.18                    | 19.18                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | -1000       | -5000       | 19.18                    | 19.16                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | -1000       | 0           | 19.18                    | 19.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | -1000       | 5000        | 19.18                    | 19.18                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 0           | -5000       | 19.18                    | 19.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 0           | 0           | 19.18                    | 19.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 0           | 5000        | 19.18                    | 19.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 1000        | -5000       | 19.18                    | 19.18                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 1000        | 0           | 19.18                    | 19.16                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 1000        | 5000        | 19.18                    | 19.20                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 2000        | -5000       | 19.18                    | 19.16                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 2000        | 0           | 19.18                    | 19.14                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 120        | 15               | 2000        | 5000        | 19.18                    | 19.17                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -2000       | -5000       | 21.79                    | 21.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -2000       | 0           | 21.79                    | 21.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -2000       | 5000        | 21.79                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -1000       | -5000       | 21.79                    | 21.78                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -1000       | 0           | 21.79                    | 21.79                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -1000       | 5000        | 21.79                    | 21.79                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 0           | -5000       | 21.79                    | 21.79                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 0           | 0           | 21.79                    | 21.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 0           | 5000        | 21.79                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 1000        | -5000       | 21.79                    | 21.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 1000        | 0           | 21.79                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 1000        | 5000        | 21.79                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 2000        | -5000       | 21.79                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 2000        | 0           | 21.79                    | 21.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 2000        | 5000        | 21.79                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -2000       | -5000       | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -2000       | 0           | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -2000       | 5000        | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -1000       | -5000       | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -1000       | 0           | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -1000       | 5000        | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 0           | -5000       | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 0           | 0           | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 0           | 5000        | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 1000        | -5000       | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 1000        | 0           | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 1000        | 5000        | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 2000        | -5000       | 21.80                    | 21.79                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 2000        | 0           | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 2000        | 5000        | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -2000       | -5000       | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -2000       | 0           | 21.80                    | 21.79                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -2000       | 5000        | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -1000       | -5000       | 21.80                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -1000       | 0           | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -1000       | 5000        | 21.80                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 0           | -5000       | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 0           | 0           | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 0           | 5000        | 21.80                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 1000        | -5000       | 21.80                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 1000        | 0           | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 1000        | 5000        | 21.80                    | 21.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 2000        | -5000       | 21.80                    | 21.80                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 2000        | 0           | 21.80                    | 21.80                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 2000        | 5000        | 21.80                    | 21.79                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -2000       | -5000       | 21.86                    | 21.86                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -2000       | 0           | 21.86                    | 21.86                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -2000       | 5000        | 21.86                    | 21.86                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -1000       | -5000       | 21.86                    | 21.86                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -1000       | 0           | 21.86                    | 21.87                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -1000       | 5000        | 21.86                    | 21.86                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 0           | -5000       | 21.86                    | 21.87                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 0           | 0           | 21.86                    | 21.86                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 0           | 5000        | 21.86                    | 21.87                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 1000        | -5000       | 21.86                    | 21.85                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 1000        | 0           | 21.86                    | 21.86                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 1000        | 5000        | 21.86                    | 21.85                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 2000        | -5000       | 21.86                    | 21.86                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 2000        | 0           | 21.86                    | 21.87                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 2000        | 5000        | 21.86                    | 21.85                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -2000       | -5000       | 21.68                    | 21.70                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -2000       | 0           | 21.68                    | 21.69                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -2000       | 5000        | 21.68                    | 21.69                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -1000       | -5000       | 21.68                    | 21.70                 | -0.02     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -1000       | 0           | 21.68                    | 21.66                 | 0.02      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -1000       | 5000        | 21.68                    | 21.68                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 0           | -5000       | 21.68                    | 21.69                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 0           | 0           | 21.68                    | 21.68                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 0           | 5000        | 21.68                    | 21.69                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 1000        | -5000       | 21.68                    | 21.71                 | -0.02     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 1000        | 0           | 21.68                    | 21.69                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 1000        | 5000        | 21.68                    | 21.69                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 2000        | -5000       | 21.68                    | 21.69                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 2000        | 0           | 21.68                    | 21.68                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 2000        | 5000        | 21.68                    | 21.70                 | -0.02     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -2000       | -5000       | 21.50                    | 21.48                 | 0.02      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -2000       | 0           | 21.50                    | 21.48                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -2000       | 5000        | 21.50                    | 21.51                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -1000       | -5000       | 21.50                    | 21.50                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -1000       | 0           | 21.50                    | 21.51                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -1000       | 5000        | 21.50                    | 21.51                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 0           | -5000       | 21.50                    | 21.51                 | -0.02     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 0           | 0           | 21.50                    | 21.50                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 0           | 5000        | 21.50                    | 21.51                 | -0.02     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 1000        | -5000       | 21.50                    | 21.50                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 1000        | 0           | 21.50                    | 21.50                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 1000        | 5000        | 21.50                    | 21.50                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 2000        | -5000       | 21.50                    | 21.50                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 2000        | 0           | 21.50                    | 21.50                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 2000        | 5000        | 21.50                    | 21.48                 | 0.01      | lone   | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -2000       | -5000       | 19.98                    | 19.93                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -2000       | 0           | 19.98                    | 19.92                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -2000       | 5000        | 19.98                    | 19.93                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -1000       | -5000       | 20.01                    | 20.00                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -1000       | 0           | 19.98                    | 19.97                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -1000       | 5000        | 20.00                    | 19.98                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 0           | -5000       | 20.01                    | 20.00                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 0           | 0           | 20.00                    | 20.00                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 0           | 5000        | 20.01                    | 20.00                 | 0.02      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 1000        | -5000       | 20.01                    | 20.00                 | 0.02      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 1000        | 0           | 20.01                    | 20.00                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 1000        | 5000        | 20.01                    | 20.00                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 2000        | -5000       | 19.98                    | 19.94                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 2000        | 0           | 19.98                    | 19.95                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 2000        | 5000        | 19.98                    | 19.92                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | -2000       | -5000       | 18.93                    | 18.85                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | -2000       | 0           | 18.93                    | 18.86                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | -2000       | 5000        | 18.93                    | 18.86                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | -1000       | -5000       | 20.08                    | 20.07                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | -1000       | 0           | 18.93                    | 18.90                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | -1000       | 5000        | 19.96                    | 19.95                 | 0.02      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 0           | -5000       | 18.93                    | 18.92                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 0           | 0           | 19.96                    | 19.96                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 0           | 5000        | 19.96                    | 19.96                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 1000        | -5000       | 18.93                    | 18.90                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 1000        | 0           | 18.93                    | 18.90                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 1000        | 5000        | 20.08                    | 20.07                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 2000        | -5000       | 18.93                    | 18.86                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 2000        | 0           | 18.93                    | 18.87                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 40         | 0                | 2000        | 5000        | 18.93                    | 18.83                 | 0.09      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | -2000       | -5000       | 20.03                    | 19.97                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | -2000       | 0           | 20.03                    | 19.97                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | -2000       | 5000        | 20.03                    | 19.98                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | -1000       | -5000       | 20.03                    | 20.02                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | -1000       | 0           | 20.03                    | 20.01                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | -1000       | 5000        | 19.86                    | 19.84                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 0           | -5000       | 19.86                    | 19.85                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 0           | 0           | 19.86                    | 19.86                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 0           | 5000        | 20.03                    | 20.03                 | 0.00      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 1000        | -5000       | 20.03                    | 20.01                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 1000        | 0           | 20.03                    | 20.01                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 1000        | 5000        | 19.82                    | 19.81                 | 0.01      | fifth  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 2000        | -5000       | 20.03                    | 19.98                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 2000        | 0           | 20.03                    | 19.99                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 64         | 0                | 2000        | 5000        | 20.03                    | 19.95                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | -2000       | -5000       | 20.53                    | 20.46                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | -2000       | 0           | 20.53                    | 20.48                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | -2000       | 5000        | 20.53                    | 20.46                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | -1000       | -5000       | 20.53                    | 20.52                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | -1000       | 0           | 20.53                    | 20.51                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | -1000       | 5000        | 20.08                    | 20.06                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 0           | -5000       | 20.53                    | 20.53                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 0           | 0           | 20.08                    | 20.08                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 0           | 5000        | 20.53                    | 20.53                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 1000        | -5000       | 20.53                    | 20.51                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 1000        | 0           | 20.53                    | 20.51                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 1000        | 5000        | 20.00                    | 19.99                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 2000        | -5000       | 20.53                    | 20.47                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 2000        | 0           | 20.53                    | 20.48                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 80         | 0                | 2000        | 5000        | 20.53                    | 20.45                 | 0.09      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | -2000       | -5000       | 20.14                    | 20.06                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | -2000       | 0           | 20.14                    | 20.06                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | -2000       | 5000        | 20.14                    | 20.07                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | -1000       | -5000       | 19.96                    | 19.94                 | 0.02      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | -1000       | 0           | 20.14                    | 20.12                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | -1000       | 5000        | 19.96                    | 19.95                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 0           | -5000       | 19.96                    | 19.95                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 0           | 0           | 19.96                    | 19.96                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 0           | 5000        | 19.96                    | 19.96                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 1000        | -5000       | 20.14                    | 20.12                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 1000        | 0           | 20.14                    | 20.12                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 1000        | 5000        | 19.96                    | 19.95                 | 0.01      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 2000        | -5000       | 20.14                    | 20.08                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 2000        | 0           | 20.14                    | 20.08                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 96         | 0                | 2000        | 5000        | 20.14                    | 20.05                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | -2000       | -5000       | 19.48                    | 18.91                 | 0.57      | narrow | yes         | missed     |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | -2000       | 0           | 19.48                    | 19.04                 | 0.44      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | -2000       | 5000        | 19.48                    | 19.04                 | 0.44      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | -1000       | -5000       | 19.48                    | 19.34                 | 0.13      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | -1000       | 0           | 19.48                    | 19.32                 | 0.16      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | -1000       | 5000        | 19.48                    | 19.41                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 0           | -5000       | 19.21                    | 19.18                 | 0.02      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 0           | 0           | 19.53                    | 19.53                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 0           | 5000        | 19.48                    | 19.43                 | 0.04      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 1000        | -5000       | 19.53                    | 19.48                 | 0.05      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 1000        | 0           | 19.48                    | 19.41                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 1000        | 5000        | 19.48                    | 19.39                 | 0.09      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 2000        | -5000       | 19.48                    | 19.24                 | 0.24      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 2000        | 0           | 19.48                    | 19.21                 | 0.27      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 120        | 0                | 2000        | 5000        | 19.48                    | 19.22                 | 0.26      | narrow | yes         | met        |
