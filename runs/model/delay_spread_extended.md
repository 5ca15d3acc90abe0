# Delay spread and timing margin of the receive window, extended CP

Command: `cd model && python3 -m dfcmodel.studies.delay_spread --extended --workers 5 --results /tmp/study/build_delay_spread_extended.json`

Revision: 35b1947

The study of *Delay spread and timing margin of the receive window* again,
with every subframe in extended cyclic prefix (case key ``extended_cp``).
The 512-sample prefix keeps the fold of 64 samples (CP samples 448 to 511),
so the previous symbol reaches the folded samples once the last arrival
passes 448 samples (14.6 µs), and reaches the body past
512. Each condition runs a scene through the fixed-point
receiver, NCO with the receive window, FFT, estimator, loop engine,
inter-carrier cleanup and mapper on a linear channel, a tapped delay line on
the continuous sample stream. Every user of the scene gets the same taps with
its own random phases. The two-tap channels have one tap at the frame and
one at the largest excess delay, as strong as the first (0 dB) or 6 dB below
it, with the largest delays placed against the extended prefix: half of the
free part (224), the free part (448),
16 and 32 samples into the folded tail, the whole prefix (512) and beyond
(544). EVA and ETU are the profiles of the E-UTRA base station radio
transmission and reception specification, annex B.2, on the sample grid with
fixed tap powers. The marker timing moves every user by -15, 0 and 15
samples (±0.49 µs) in ``perf_lone``, and ``perf_full_opposite`` keeps its
users' own timing errors (-12 to +15 samples).

The runs and their measures are those of the normal-CP record: the taps
applied cyclically, the linear channel with the receive window and cleanup
(the reference of the bar) and with neither (the plain window), all without
Doppler, then the 15 offset and rate pairs of *SNR loss after lock* on the
linear channel. The fold cost is the SNR with cyclic taps less that on the
linear channel, for the user that loses most, and a row meets the bar when
its worst tracked user loses at most 0.5 dB against the same channel
without Doppler and both runs keep every tracked user locked within 200 Hz
through subframes 10 to 19, at 20 dB SNR per RE
with one seed per scenario.

| scenario           | channel, last tap (samples) | marker timing (samples) | last arrival (samples) | SNR, cyclic taps (dB) | SNR (dB) | fold cost (dB) | SNR, plain window (dB) | user   | locked without Doppler | rows met | worst loss, locked rows (dB) | worst case                   |
|--------------------|-----------------------------|-------------------------|------------------------|-----------------------|----------|----------------|------------------------|--------|------------------------|----------|------------------------------|------------------------------|
| perf_lone          | two taps, 0 dB, 0           | -15                     | -15                    | 20.03                 | 20.02    | 0.01           | 17.25                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 0           | 0                       | 0                      | 20.03                 | 20.03    | 0.00           | 19.99                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 0           | 15                      | 15                     | 20.03                 | 20.03    | 0.00           | 20.00                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 224         | -15                     | 209                    | 20.02                 | 20.01    | 0.01           | 18.39                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 224         | 0                       | 224                    | 20.01                 | 20.01    | 0.00           | 19.98                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 224         | 15                      | 239                    | 20.01                 | 20.01    | 0.00           | 19.97                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 1000 Hz, -5000 Hz/s    |
| perf_lone          | two taps, 0 dB, 448         | -15                     | 433                    | 20.06                 | 20.05    | 0.01           | 18.43                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, 0 dB, 448         | 0                       | 448                    | 20.06                 | 20.06    | 0.00           | 20.02                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 448         | 15                      | 463                    | 20.05                 | 20.04    | 0.01           | 20.02                  | lone   | yes                    | 15 of 15 | 0.00                         | lone, 2000 Hz, 0 Hz/s        |
| perf_lone          | two taps, 0 dB, 464         | -15                     | 449                    | 20.01                 | 20.00    | 0.01           | 18.38                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 464         | 0                       | 464                    | 20.00                 | 19.99    | 0.01           | 19.97                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 0 Hz/s        |
| perf_lone          | two taps, 0 dB, 464         | 15                      | 479                    | 20.00                 | 19.75    | 0.26           | 19.96                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, 0 dB, 480         | -15                     | 465                    | 20.01                 | 19.99    | 0.02           | 18.39                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, 0 dB, 480         | 0                       | 480                    | 20.01                 | 19.71    | 0.29           | 19.97                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, 1000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, 0 dB, 480         | 15                      | 495                    | 20.01                 | 18.64    | 1.36           | 19.97                  | lone   | yes                    | 15 of 15 | 0.05                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | two taps, 0 dB, 512         | -15                     | 497                    | 20.02                 | 18.44    | 1.58           | 18.39                  | lone   | yes                    | 15 of 15 | 0.04                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | two taps, 0 dB, 512         | 0                       | 512                    | 20.01                 | 16.79    | 3.21           | 19.97                  | lone   | yes                    | 15 of 15 | 0.05                         | lone, 2000 Hz, -5000 Hz/s    |
| perf_lone          | two taps, 0 dB, 512         | 15                      | 527                    | 20.01                 | 15.41    | 4.60           | 18.12                  | lone   | yes                    | 15 of 15 | 0.03                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 544         | -15                     | 529                    | 20.05                 | 15.28    | 4.77           | 16.82                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 544         | 0                       | 544                    | 20.04                 | 14.30    | 5.74           | 16.29                  | lone   | yes                    | 15 of 15 | 0.07                         | lone, -1000 Hz, 0 Hz/s       |
| perf_lone          | two taps, 0 dB, 544         | 15                      | 559                    | 20.04                 | 13.48    | 6.56           | 14.99                  | lone   | yes                    | 15 of 15 | 0.04                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 0          | -15                     | -15                    | 20.03                 | 20.02    | 0.01           | 17.25                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 0          | 0                       | 0                      | 20.03                 | 20.03    | 0.00           | 19.99                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 0          | 15                      | 15                     | 20.03                 | 20.03    | 0.00           | 20.00                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 224        | -15                     | 209                    | 20.02                 | 20.01    | 0.01           | 17.66                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 224        | 0                       | 224                    | 20.02                 | 20.02    | 0.00           | 19.98                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 224        | 15                      | 239                    | 20.01                 | 20.01    | 0.00           | 19.98                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 448        | -15                     | 433                    | 20.05                 | 20.04    | 0.01           | 17.69                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, -5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 448        | 0                       | 448                    | 20.05                 | 20.05    | 0.00           | 20.02                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 448        | 15                      | 463                    | 20.05                 | 20.04    | 0.00           | 20.01                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 464        | -15                     | 449                    | 20.01                 | 20.00    | 0.01           | 17.65                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 464        | 0                       | 464                    | 20.01                 | 20.00    | 0.01           | 19.97                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 464        | 15                      | 479                    | 20.01                 | 19.90    | 0.11           | 19.97                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | two taps, -6 dB, 480        | -15                     | 465                    | 20.02                 | 20.00    | 0.02           | 17.65                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 480        | 0                       | 480                    | 20.01                 | 19.89    | 0.12           | 19.98                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 5000 Hz/s     |
| perf_lone          | two taps, -6 dB, 480        | 15                      | 495                    | 20.01                 | 19.41    | 0.60           | 19.97                  | lone   | yes                    | 15 of 15 | 0.04                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 512        | -15                     | 497                    | 20.02                 | 19.31    | 0.71           | 17.66                  | lone   | yes                    | 15 of 15 | 0.03                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 512        | 0                       | 512                    | 20.01                 | 18.44    | 1.58           | 19.98                  | lone   | yes                    | 15 of 15 | 0.04                         | lone, 2000 Hz, -5000 Hz/s    |
| perf_lone          | two taps, -6 dB, 512        | 15                      | 527                    | 20.01                 | 17.58    | 2.43           | 19.14                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 544        | -15                     | 529                    | 20.04                 | 17.49    | 2.55           | 17.06                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 544        | 0                       | 544                    | 20.04                 | 16.85    | 3.19           | 18.14                  | lone   | yes                    | 15 of 15 | 0.08                         | lone, -1000 Hz, 0 Hz/s       |
| perf_lone          | two taps, -6 dB, 544        | 15                      | 559                    | 20.04                 | 16.25    | 3.78           | 17.31                  | lone   | yes                    | 15 of 15 | 0.04                         | lone, 2000 Hz, 0 Hz/s        |
| perf_lone          | EVA, 77                     | -15                     | 62                     | 21.78                 | 21.77    | 0.01           | 19.82                  | lone   | yes                    | 15 of 15 | 0.02                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | EVA, 77                     | 0                       | 77                     | 21.77                 | 21.77    | 0.00           | 21.73                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, -5000 Hz/s    |
| perf_lone          | EVA, 77                     | 15                      | 92                     | 21.77                 | 21.77    | 0.00           | 21.74                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, 2000 Hz, 0 Hz/s        |
| perf_lone          | ETU, 154                    | -15                     | 139                    | 22.05                 | 22.04    | 0.00           | 19.81                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_lone          | ETU, 154                    | 0                       | 154                    | 22.04                 | 22.04    | 0.00           | 22.00                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, 5000 Hz/s    |
| perf_lone          | ETU, 154                    | 15                      | 169                    | 22.05                 | 22.05    | 0.00           | 22.01                  | lone   | yes                    | 15 of 15 | 0.01                         | lone, -2000 Hz, -5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 0          | 0                       | -12                    | 20.00                 | 20.00    | 0.01           | 17.53                  | second | yes                    | 15 of 15 | 0.09                         | narrow, -2000 Hz, -5000 Hz/s |
| perf_full_opposite | two taps, -6 dB, 224        | 0                       | 212                    | 19.96                 | 19.96    | 0.00           | 17.87                  | second | yes                    | 15 of 15 | 0.08                         | narrow, -2000 Hz, -5000 Hz/s |
| perf_full_opposite | two taps, -6 dB, 448        | 0                       | 436                    | 20.04                 | 20.04    | 0.00           | 17.95                  | second | yes                    | 15 of 15 | 0.08                         | narrow, -2000 Hz, -5000 Hz/s |
| perf_full_opposite | two taps, -6 dB, 464        | 0                       | 479                    | 20.04                 | 19.94    | 0.10           | 19.90                  | fourth | yes                    | 15 of 15 | 0.10                         | narrow, -2000 Hz, 5000 Hz/s  |
| perf_full_opposite | two taps, -6 dB, 480        | 0                       | 495                    | 19.99                 | 19.41    | 0.58           | 19.85                  | fourth | yes                    | 15 of 15 | 0.35                         | narrow, -2000 Hz, -5000 Hz/s |
| perf_full_opposite | two taps, -6 dB, 512        | 0                       | 527                    | 20.02                 | 17.62    | 2.41           | 19.11                  | fourth | yes                    | 14 of 15 | 0.52                         | narrow, 2000 Hz, 5000 Hz/s   |
| perf_full_opposite | two taps, -6 dB, 544        | 0                       | 559                    | 20.01                 | 16.25    | 3.76           | 17.15                  | fourth | yes                    | 15 of 15 | 0.28                         | narrow, -2000 Hz, 5000 Hz/s  |

**Fold.** Up to a last arrival of 464 samples (15.1 µs), the 448 free
samples and the first 16 folded ones, the fold costs at most 0.01 dB on
every channel, and 0.02 dB at 465 samples. Past that it grows as the sin²
weights rise: 0.10 to 0.12 dB with the second tap 6 dB down and 0.26 to
0.29 dB with equal taps at 479 and 480 samples, 0.58 to 1.36 dB at 495, and
0.71 to 6.56 dB once the last arrival reaches the end of the prefix (497
samples and more). EVA and ETU (154 samples) lie well inside the free part and
cost nothing at any timing. A user 15 samples early costs the fold at most
0.02 dB wherever its last arrival stays within 465 samples, and the plain
window reads 1.6 to 2.8 dB below the clean fold on the same users, as in
normal CP.

**Doppler bar.** Every row of the lone user meets the bar, up to a last
arrival of 559 samples with a worst loss of 0.08 dB, because the bar
compares with the same linear channel without Doppler and the fold's cost is
in both runs. In the full cell every row meets the bar up to a last arrival
of 495 samples (worst 0.35 dB, the 3-PRB user with the second tap at 480
samples, at -2 kHz and -5 kHz/s). The one miss is the full cell with the
second tap at 512 samples (last arrival 527, past the prefix): 0.52 dB at
+2 kHz and +5 kHz/s on a fold cost of 2.41 dB. At 544 samples the same cell
meets the bar again with 0.28 dB, so past the prefix the loss of one draw
sits close to the bar either way.

**Equal echoes.** Every equal-echo condition of this run, 224 to 544 samples
apart, holds the right branch with and without Doppler. The nulls of such an
echo are 4 to 9 subcarriers apart, so each PRB holds several of them, and
the first readings stay within ±0.94 kHz (905 and -933 Hz at 448 samples).
The equal echo of 96 samples, which the normal-CP record misses, reads -2.5
and +2.0 kHz in extended CP too, and the loop settles 2,004 Hz off without
Doppler (table below). That miss belongs to the discriminator, not to the
prefix, and extended CP keeps it.

**Supported range.** Extended CP supports a last arrival of up to 464 samples
(15.1 µs) and an early timing error of up to 0.5 µs, where the fold costs at
most 0.01 dB and every row meets the bar, apart from the equal echoes of
80 to 96 samples that the discriminator misreads in both modes.

Branch choice on equal echoes, the lone user without Doppler on the taps
applied cyclically (first two readings before the loop writes the NCO):

| channel, last tap (samples) | first two readings (Hz) | delay from the phase of P (us) | group delay of the pair (us) | loop frequency at the end (Hz) |
|-----------------------------|-------------------------|--------------------------------|------------------------------|--------------------------------|
| two taps, 0 dB, 40          | 36 and 31               | 0.57 to 0.60                   | 0.65                         | 0                              |
| two taps, 0 dB, 96          | -2480 and 1981          | -0.14 to -0.08                 | 1.56                         | -2004                          |
| two taps, 0 dB, 224         | 42 and -83              | 0.02 to 0.04                   | 3.65                         | 1                              |
| two taps, 0 dB, 448         | 905 and -933            | -0.03 to -0.01                 | 7.29                         | 1                              |
| two taps, 0 dB, 480         | 261 and -255            | -0.01 to -0.00                 | 7.81                         | 1                              |
| two taps, -6 dB, 448        | 503 and -493            | -0.01 to -0.00                 |                              | 0                              |

Rows that miss the 0.5 dB bar:

- ``perf_full_opposite``, two taps, -6 dB, 512, timing 0, 2000 Hz and 5000 Hz/s: 0.52 dB (narrow, both locked: yes)

Every row with Doppler:

| scenario           | channel, last tap (samples) | timing (samples) | offset (Hz) | rate (Hz/s) | SNR without Doppler (dB) | SNR with Doppler (dB) | loss (dB) | user   | both locked | bar 0.5 dB |
|--------------------|-----------------------------|------------------|-------------|-------------|--------------------------|-----------------------|-----------|--------|-------------|------------|
| perf_lone          | two taps, 0 dB, 0           | -15              | -2000       | -5000       | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -2000       | 0           | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -2000       | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -1000       | -5000       | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -1000       | 0           | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | -1000       | 5000        | 20.02                    | 20.03                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 0           | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 0           | 0           | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 0           | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 1000        | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 1000        | 0           | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 1000        | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 2000        | -5000       | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 2000        | 0           | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | -15              | 2000        | 5000        | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -2000       | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -2000       | 0           | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -2000       | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -1000       | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -1000       | 0           | 20.03                    | 20.04                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | -1000       | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 0           | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 0           | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 0           | 5000        | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 1000        | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 1000        | 0           | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 1000        | 5000        | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 2000        | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 2000        | 0           | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 0                | 2000        | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -2000       | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -2000       | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -2000       | 5000        | 20.03                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -1000       | -5000       | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -1000       | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | -1000       | 5000        | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 0           | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 0           | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 0           | 5000        | 20.03                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 1000        | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 1000        | 0           | 20.03                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 1000        | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 2000        | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 2000        | 0           | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 0           | 15               | 2000        | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | -2000       | -5000       | 20.01                    | 19.99                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | -2000       | 0           | 20.01                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | -2000       | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | -1000       | -5000       | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | -1000       | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | -1000       | 5000        | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 0           | -5000       | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 0           | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 0           | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 1000        | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 1000        | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 1000        | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 2000        | -5000       | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 2000        | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | -15              | 2000        | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | -2000       | -5000       | 20.01                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | -2000       | 0           | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | -2000       | 5000        | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | -1000       | -5000       | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | -1000       | 0           | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | -1000       | 5000        | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 0           | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 0           | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 0           | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 1000        | -5000       | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 1000        | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 1000        | 5000        | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 2000        | -5000       | 20.01                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 2000        | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 0                | 2000        | 5000        | 20.01                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | -2000       | -5000       | 20.01                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | -2000       | 0           | 20.01                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | -2000       | 5000        | 20.01                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | -1000       | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | -1000       | 0           | 20.01                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | -1000       | 5000        | 20.01                    | 20.01                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 0           | -5000       | 20.01                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 0           | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 0           | 5000        | 20.01                    | 20.01                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 1000        | -5000       | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 1000        | 0           | 20.01                    | 20.01                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 1000        | 5000        | 20.01                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 2000        | -5000       | 20.01                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 2000        | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 224         | 15               | 2000        | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | -2000       | -5000       | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | -2000       | 0           | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | -2000       | 5000        | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | -1000       | -5000       | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | -1000       | 0           | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | -1000       | 5000        | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 0           | -5000       | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 0           | 0           | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 0           | 5000        | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 1000        | -5000       | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 1000        | 0           | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 1000        | 5000        | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 2000        | -5000       | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 2000        | 0           | 20.05                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | -15              | 2000        | 5000        | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | -2000       | -5000       | 20.06                    | 20.04                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | -2000       | 0           | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | -2000       | 5000        | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | -1000       | -5000       | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | -1000       | 0           | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | -1000       | 5000        | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 0           | -5000       | 20.06                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 0           | 0           | 20.06                    | 20.06                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 0           | 5000        | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 1000        | -5000       | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 1000        | 0           | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 1000        | 5000        | 20.06                    | 20.05                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 2000        | -5000       | 20.06                    | 20.06                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 2000        | 0           | 20.06                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 0                | 2000        | 5000        | 20.06                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | -2000       | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | -2000       | 0           | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | -2000       | 5000        | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | -1000       | -5000       | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | -1000       | 0           | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | -1000       | 5000        | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 0           | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 0           | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 0           | 5000        | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 1000        | -5000       | 20.04                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 1000        | 0           | 20.04                    | 20.06                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 1000        | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 2000        | -5000       | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 2000        | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 448         | 15               | 2000        | 5000        | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | -2000       | -5000       | 20.00                    | 19.98                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | -2000       | 0           | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | -2000       | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | -1000       | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | -1000       | 0           | 20.00                    | 20.00                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | -1000       | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 0           | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 0           | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 0           | 5000        | 20.00                    | 20.00                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 1000        | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 1000        | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 1000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 2000        | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 2000        | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | -15              | 2000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | -2000       | -5000       | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | -2000       | 0           | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | -2000       | 5000        | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | -1000       | -5000       | 19.99                    | 19.99                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | -1000       | 0           | 19.99                    | 20.00                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | -1000       | 5000        | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 0           | -5000       | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 0           | 0           | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 0           | 5000        | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 1000        | -5000       | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 1000        | 0           | 19.99                    | 19.99                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 1000        | 5000        | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 2000        | -5000       | 19.99                    | 20.00                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 2000        | 0           | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 0                | 2000        | 5000        | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | -2000       | -5000       | 19.75                    | 19.73                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | -2000       | 0           | 19.75                    | 19.75                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | -2000       | 5000        | 19.75                    | 19.74                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | -1000       | -5000       | 19.75                    | 19.75                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | -1000       | 0           | 19.75                    | 19.76                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | -1000       | 5000        | 19.75                    | 19.76                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 0           | -5000       | 19.75                    | 19.76                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 0           | 0           | 19.75                    | 19.75                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 0           | 5000        | 19.75                    | 19.76                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 1000        | -5000       | 19.75                    | 19.75                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 1000        | 0           | 19.75                    | 19.75                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 1000        | 5000        | 19.75                    | 19.74                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 2000        | -5000       | 19.75                    | 19.75                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 2000        | 0           | 19.75                    | 19.74                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 464         | 15               | 2000        | 5000        | 19.75                    | 19.74                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | -2000       | -5000       | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | -2000       | 0           | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | -2000       | 5000        | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | -1000       | -5000       | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | -1000       | 0           | 19.99                    | 19.99                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | -1000       | 5000        | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 0           | -5000       | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 0           | 0           | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 0           | 5000        | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 1000        | -5000       | 19.99                    | 19.99                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 1000        | 0           | 19.99                    | 19.99                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 1000        | 5000        | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 2000        | -5000       | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 2000        | 0           | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | -15              | 2000        | 5000        | 19.99                    | 19.98                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | -2000       | -5000       | 19.71                    | 19.70                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | -2000       | 0           | 19.71                    | 19.72                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | -2000       | 5000        | 19.71                    | 19.72                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | -1000       | -5000       | 19.71                    | 19.72                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | -1000       | 0           | 19.71                    | 19.73                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | -1000       | 5000        | 19.71                    | 19.73                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 0           | -5000       | 19.71                    | 19.73                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 0           | 0           | 19.71                    | 19.71                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 0           | 5000        | 19.71                    | 19.72                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 1000        | -5000       | 19.71                    | 19.72                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 1000        | 0           | 19.71                    | 19.72                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 1000        | 5000        | 19.71                    | 19.70                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 2000        | -5000       | 19.71                    | 19.72                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 2000        | 0           | 19.71                    | 19.70                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 0                | 2000        | 5000        | 19.71                    | 19.70                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | -2000       | -5000       | 18.64                    | 18.63                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | -2000       | 0           | 18.64                    | 18.62                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | -2000       | 5000        | 18.64                    | 18.60                 | 0.05      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | -1000       | -5000       | 18.64                    | 18.62                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | -1000       | 0           | 18.64                    | 18.66                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | -1000       | 5000        | 18.64                    | 18.61                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 0           | -5000       | 18.64                    | 18.66                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 0           | 0           | 18.64                    | 18.64                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 0           | 5000        | 18.64                    | 18.63                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 1000        | -5000       | 18.64                    | 18.63                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 1000        | 0           | 18.64                    | 18.62                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 1000        | 5000        | 18.64                    | 18.66                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 2000        | -5000       | 18.64                    | 18.63                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 2000        | 0           | 18.64                    | 18.62                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 480         | 15               | 2000        | 5000        | 18.64                    | 18.61                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | -2000       | -5000       | 18.44                    | 18.42                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | -2000       | 0           | 18.44                    | 18.41                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | -2000       | 5000        | 18.44                    | 18.40                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | -1000       | -5000       | 18.44                    | 18.42                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | -1000       | 0           | 18.44                    | 18.45                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | -1000       | 5000        | 18.44                    | 18.40                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 0           | -5000       | 18.44                    | 18.46                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 0           | 0           | 18.44                    | 18.44                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 0           | 5000        | 18.44                    | 18.43                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 1000        | -5000       | 18.44                    | 18.43                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 1000        | 0           | 18.44                    | 18.41                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 1000        | 5000        | 18.44                    | 18.44                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 2000        | -5000       | 18.44                    | 18.43                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 2000        | 0           | 18.44                    | 18.43                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | -15              | 2000        | 5000        | 18.44                    | 18.40                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | -2000       | -5000       | 16.79                    | 16.76                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | -2000       | 0           | 16.79                    | 16.77                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | -2000       | 5000        | 16.79                    | 16.80                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | -1000       | -5000       | 16.79                    | 16.78                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | -1000       | 0           | 16.79                    | 16.78                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | -1000       | 5000        | 16.79                    | 16.81                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 0           | -5000       | 16.79                    | 16.76                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 0           | 0           | 16.79                    | 16.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 0           | 5000        | 16.79                    | 16.81                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 1000        | -5000       | 16.79                    | 16.76                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 1000        | 0           | 16.79                    | 16.81                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 1000        | 5000        | 16.79                    | 16.78                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 2000        | -5000       | 16.79                    | 16.75                 | 0.05      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 2000        | 0           | 16.79                    | 16.79                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 0                | 2000        | 5000        | 16.79                    | 16.77                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | -2000       | -5000       | 15.41                    | 15.42                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | -2000       | 0           | 15.41                    | 15.38                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | -2000       | 5000        | 15.41                    | 15.40                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | -1000       | -5000       | 15.41                    | 15.43                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | -1000       | 0           | 15.41                    | 15.40                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | -1000       | 5000        | 15.41                    | 15.40                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 0           | -5000       | 15.41                    | 15.40                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 0           | 0           | 15.41                    | 15.41                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 0           | 5000        | 15.41                    | 15.43                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 1000        | -5000       | 15.41                    | 15.41                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 1000        | 0           | 15.41                    | 15.43                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 1000        | 5000        | 15.41                    | 15.42                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 2000        | -5000       | 15.41                    | 15.39                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 2000        | 0           | 15.41                    | 15.40                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 512         | 15               | 2000        | 5000        | 15.41                    | 15.40                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | -2000       | -5000       | 15.28                    | 15.30                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | -2000       | 0           | 15.28                    | 15.26                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | -2000       | 5000        | 15.28                    | 15.29                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | -1000       | -5000       | 15.28                    | 15.29                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | -1000       | 0           | 15.28                    | 15.27                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | -1000       | 5000        | 15.28                    | 15.28                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 0           | -5000       | 15.28                    | 15.27                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 0           | 0           | 15.28                    | 15.28                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 0           | 5000        | 15.28                    | 15.31                 | -0.04     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 1000        | -5000       | 15.28                    | 15.28                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 1000        | 0           | 15.28                    | 15.30                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 1000        | 5000        | 15.28                    | 15.29                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 2000        | -5000       | 15.28                    | 15.26                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 2000        | 0           | 15.28                    | 15.28                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | -15              | 2000        | 5000        | 15.28                    | 15.29                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | -2000       | -5000       | 14.30                    | 14.25                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | -2000       | 0           | 14.30                    | 14.27                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | -2000       | 5000        | 14.30                    | 14.28                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | -1000       | -5000       | 14.30                    | 14.31                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | -1000       | 0           | 14.30                    | 14.23                 | 0.07      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | -1000       | 5000        | 14.30                    | 14.26                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 0           | -5000       | 14.30                    | 14.28                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 0           | 0           | 14.30                    | 14.30                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 0           | 5000        | 14.30                    | 14.24                 | 0.06      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 1000        | -5000       | 14.30                    | 14.30                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 1000        | 0           | 14.30                    | 14.25                 | 0.05      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 1000        | 5000        | 14.30                    | 14.27                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 2000        | -5000       | 14.30                    | 14.27                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 2000        | 0           | 14.30                    | 14.26                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 0                | 2000        | 5000        | 14.30                    | 14.30                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | -2000       | -5000       | 13.48                    | 13.44                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | -2000       | 0           | 13.48                    | 13.47                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | -2000       | 5000        | 13.48                    | 13.47                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | -1000       | -5000       | 13.48                    | 13.47                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | -1000       | 0           | 13.48                    | 13.50                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | -1000       | 5000        | 13.48                    | 13.46                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 0           | -5000       | 13.48                    | 13.46                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 0           | 0           | 13.48                    | 13.48                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 0           | 5000        | 13.48                    | 13.46                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 1000        | -5000       | 13.48                    | 13.46                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 1000        | 0           | 13.48                    | 13.49                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 1000        | 5000        | 13.48                    | 13.45                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 2000        | -5000       | 13.48                    | 13.49                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 2000        | 0           | 13.48                    | 13.44                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, 0 dB, 544         | 15               | 2000        | 5000        | 13.48                    | 13.49                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -2000       | -5000       | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -2000       | 0           | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -2000       | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -1000       | -5000       | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -1000       | 0           | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | -1000       | 5000        | 20.02                    | 20.03                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 0           | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 0           | 0           | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 0           | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 1000        | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 1000        | 0           | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 1000        | 5000        | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 2000        | -5000       | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 2000        | 0           | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | -15              | 2000        | 5000        | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -2000       | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -2000       | 0           | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -2000       | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -1000       | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -1000       | 0           | 20.03                    | 20.04                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | -1000       | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 0           | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 0           | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 0           | 5000        | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 1000        | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 1000        | 0           | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 1000        | 5000        | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 2000        | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 2000        | 0           | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 0                | 2000        | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -2000       | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -2000       | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -2000       | 5000        | 20.03                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -1000       | -5000       | 20.03                    | 20.03                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -1000       | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | -1000       | 5000        | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 0           | -5000       | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 0           | 0           | 20.03                    | 20.03                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 0           | 5000        | 20.03                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 1000        | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 1000        | 0           | 20.03                    | 20.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 1000        | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 2000        | -5000       | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 2000        | 0           | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 0          | 15               | 2000        | 5000        | 20.03                    | 20.02                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | -2000       | -5000       | 20.01                    | 19.99                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | -2000       | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | -2000       | 5000        | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | -1000       | -5000       | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | -1000       | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | -1000       | 5000        | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 0           | -5000       | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 0           | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 0           | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 1000        | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 1000        | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 1000        | 5000        | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 2000        | -5000       | 20.01                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 2000        | 0           | 20.01                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | -15              | 2000        | 5000        | 20.01                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | -2000       | -5000       | 20.02                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | -2000       | 0           | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | -2000       | 5000        | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | -1000       | -5000       | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | -1000       | 0           | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | -1000       | 5000        | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 0           | -5000       | 20.02                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 0           | 0           | 20.02                    | 20.02                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 0           | 5000        | 20.02                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 1000        | -5000       | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 1000        | 0           | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 1000        | 5000        | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 2000        | -5000       | 20.02                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 2000        | 0           | 20.02                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 0                | 2000        | 5000        | 20.02                    | 20.00                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | -2000       | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | -2000       | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | -2000       | 5000        | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | -1000       | -5000       | 20.01                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | -1000       | 0           | 20.01                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | -1000       | 5000        | 20.01                    | 20.02                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 0           | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 0           | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 0           | 5000        | 20.01                    | 20.02                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 1000        | -5000       | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 1000        | 0           | 20.01                    | 20.02                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 1000        | 5000        | 20.01                    | 20.02                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 2000        | -5000       | 20.01                    | 20.02                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 2000        | 0           | 20.01                    | 20.01                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 224        | 15               | 2000        | 5000        | 20.01                    | 20.01                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | -2000       | -5000       | 20.04                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | -2000       | 0           | 20.04                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | -2000       | 5000        | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | -1000       | -5000       | 20.04                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | -1000       | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | -1000       | 5000        | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 0           | -5000       | 20.04                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 0           | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 0           | 5000        | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 1000        | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 1000        | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 1000        | 5000        | 20.04                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 2000        | -5000       | 20.04                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 2000        | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | -15              | 2000        | 5000        | 20.04                    | 20.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | -2000       | -5000       | 20.05                    | 20.04                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | -2000       | 0           | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | -2000       | 5000        | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | -1000       | -5000       | 20.05                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | -1000       | 0           | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | -1000       | 5000        | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 0           | -5000       | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 0           | 0           | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 0           | 5000        | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 1000        | -5000       | 20.05                    | 20.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 1000        | 0           | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 1000        | 5000        | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 2000        | -5000       | 20.05                    | 20.06                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 2000        | 0           | 20.05                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 0                | 2000        | 5000        | 20.05                    | 20.03                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | -2000       | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | -2000       | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | -2000       | 5000        | 20.04                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | -1000       | -5000       | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | -1000       | 0           | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | -1000       | 5000        | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 0           | -5000       | 20.04                    | 20.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 0           | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 0           | 5000        | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 1000        | -5000       | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 1000        | 0           | 20.04                    | 20.06                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 1000        | 5000        | 20.04                    | 20.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 2000        | -5000       | 20.04                    | 20.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 2000        | 0           | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 448        | 15               | 2000        | 5000        | 20.04                    | 20.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | -2000       | -5000       | 20.00                    | 19.99                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | -2000       | 0           | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | -2000       | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | -1000       | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | -1000       | 0           | 20.00                    | 20.00                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | -1000       | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 0           | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 0           | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 0           | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 1000        | -5000       | 20.00                    | 20.00                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 1000        | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 1000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 2000        | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 2000        | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | -15              | 2000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | -2000       | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | -2000       | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | -2000       | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | -1000       | -5000       | 20.00                    | 20.00                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | -1000       | 0           | 20.00                    | 20.00                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | -1000       | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 0           | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 0           | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 0           | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 1000        | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 1000        | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 1000        | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 2000        | -5000       | 20.00                    | 20.01                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 2000        | 0           | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 0                | 2000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | -2000       | -5000       | 19.90                    | 19.89                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | -2000       | 0           | 19.90                    | 19.90                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | -2000       | 5000        | 19.90                    | 19.89                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | -1000       | -5000       | 19.90                    | 19.90                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | -1000       | 0           | 19.90                    | 19.91                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | -1000       | 5000        | 19.90                    | 19.91                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 0           | -5000       | 19.90                    | 19.91                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 0           | 0           | 19.90                    | 19.90                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 0           | 5000        | 19.90                    | 19.91                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 1000        | -5000       | 19.90                    | 19.90                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 1000        | 0           | 19.90                    | 19.91                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 1000        | 5000        | 19.90                    | 19.90                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 2000        | -5000       | 19.90                    | 19.91                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 2000        | 0           | 19.90                    | 19.90                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 464        | 15               | 2000        | 5000        | 19.90                    | 19.90                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | -2000       | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | -2000       | 0           | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | -2000       | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | -1000       | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | -1000       | 0           | 20.00                    | 20.00                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | -1000       | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 0           | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 0           | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 0           | 5000        | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 1000        | -5000       | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 1000        | 0           | 20.00                    | 20.00                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 1000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 2000        | -5000       | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 2000        | 0           | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | -15              | 2000        | 5000        | 20.00                    | 19.99                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | -2000       | -5000       | 19.89                    | 19.88                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | -2000       | 0           | 19.89                    | 19.89                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | -2000       | 5000        | 19.89                    | 19.89                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | -1000       | -5000       | 19.89                    | 19.90                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | -1000       | 0           | 19.89                    | 19.90                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | -1000       | 5000        | 19.89                    | 19.90                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 0           | -5000       | 19.89                    | 19.90                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 0           | 0           | 19.89                    | 19.89                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 0           | 5000        | 19.89                    | 19.89                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 1000        | -5000       | 19.89                    | 19.90                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 1000        | 0           | 19.89                    | 19.89                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 1000        | 5000        | 19.89                    | 19.88                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 2000        | -5000       | 19.89                    | 19.89                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 2000        | 0           | 19.89                    | 19.88                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 0                | 2000        | 5000        | 19.89                    | 19.88                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | -2000       | -5000       | 19.41                    | 19.41                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | -2000       | 0           | 19.41                    | 19.40                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | -2000       | 5000        | 19.41                    | 19.38                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | -1000       | -5000       | 19.41                    | 19.40                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | -1000       | 0           | 19.41                    | 19.43                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | -1000       | 5000        | 19.41                    | 19.39                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 0           | -5000       | 19.41                    | 19.42                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 0           | 0           | 19.41                    | 19.41                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 0           | 5000        | 19.41                    | 19.41                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 1000        | -5000       | 19.41                    | 19.41                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 1000        | 0           | 19.41                    | 19.40                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 1000        | 5000        | 19.41                    | 19.43                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 2000        | -5000       | 19.41                    | 19.41                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 2000        | 0           | 19.41                    | 19.40                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 480        | 15               | 2000        | 5000        | 19.41                    | 19.39                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | -2000       | -5000       | 19.31                    | 19.30                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | -2000       | 0           | 19.31                    | 19.29                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | -2000       | 5000        | 19.31                    | 19.28                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | -1000       | -5000       | 19.31                    | 19.30                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | -1000       | 0           | 19.31                    | 19.32                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | -1000       | 5000        | 19.31                    | 19.28                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 0           | -5000       | 19.31                    | 19.32                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 0           | 0           | 19.31                    | 19.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 0           | 5000        | 19.31                    | 19.31                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 1000        | -5000       | 19.31                    | 19.31                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 1000        | 0           | 19.31                    | 19.29                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 1000        | 5000        | 19.31                    | 19.31                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 2000        | -5000       | 19.31                    | 19.30                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 2000        | 0           | 19.31                    | 19.31                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | -15              | 2000        | 5000        | 19.31                    | 19.28                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | -2000       | -5000       | 18.44                    | 18.41                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | -2000       | 0           | 18.44                    | 18.42                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | -2000       | 5000        | 18.44                    | 18.44                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | -1000       | -5000       | 18.44                    | 18.42                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | -1000       | 0           | 18.44                    | 18.43                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | -1000       | 5000        | 18.44                    | 18.45                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 0           | -5000       | 18.44                    | 18.41                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 0           | 0           | 18.44                    | 18.44                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 0           | 5000        | 18.44                    | 18.45                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 1000        | -5000       | 18.44                    | 18.41                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 1000        | 0           | 18.44                    | 18.45                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 1000        | 5000        | 18.44                    | 18.42                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 2000        | -5000       | 18.44                    | 18.40                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 2000        | 0           | 18.44                    | 18.44                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 0                | 2000        | 5000        | 18.44                    | 18.42                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | -2000       | -5000       | 17.58                    | 17.60                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | -2000       | 0           | 17.58                    | 17.56                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | -2000       | 5000        | 17.58                    | 17.58                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | -1000       | -5000       | 17.58                    | 17.60                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | -1000       | 0           | 17.58                    | 17.57                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | -1000       | 5000        | 17.58                    | 17.58                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 0           | -5000       | 17.58                    | 17.57                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 0           | 0           | 17.58                    | 17.58                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 0           | 5000        | 17.58                    | 17.61                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 1000        | -5000       | 17.58                    | 17.58                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 1000        | 0           | 17.58                    | 17.61                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 1000        | 5000        | 17.58                    | 17.59                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 2000        | -5000       | 17.58                    | 17.56                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 2000        | 0           | 17.58                    | 17.58                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 512        | 15               | 2000        | 5000        | 17.58                    | 17.58                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | -2000       | -5000       | 17.49                    | 17.52                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | -2000       | 0           | 17.49                    | 17.47                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | -2000       | 5000        | 17.49                    | 17.51                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | -1000       | -5000       | 17.49                    | 17.51                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | -1000       | 0           | 17.49                    | 17.49                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | -1000       | 5000        | 17.49                    | 17.50                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 0           | -5000       | 17.49                    | 17.49                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 0           | 0           | 17.49                    | 17.49                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 0           | 5000        | 17.49                    | 17.54                 | -0.04     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 1000        | -5000       | 17.49                    | 17.50                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 1000        | 0           | 17.49                    | 17.52                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 1000        | 5000        | 17.49                    | 17.51                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 2000        | -5000       | 17.49                    | 17.48                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 2000        | 0           | 17.49                    | 17.50                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | -15              | 2000        | 5000        | 17.49                    | 17.51                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | -2000       | -5000       | 16.85                    | 16.80                 | 0.05      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | -2000       | 0           | 16.85                    | 16.82                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | -2000       | 5000        | 16.85                    | 16.83                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | -1000       | -5000       | 16.85                    | 16.86                 | -0.02     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | -1000       | 0           | 16.85                    | 16.76                 | 0.08      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | -1000       | 5000        | 16.85                    | 16.80                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 0           | -5000       | 16.85                    | 16.83                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 0           | 0           | 16.85                    | 16.85                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 0           | 5000        | 16.85                    | 16.78                 | 0.07      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 1000        | -5000       | 16.85                    | 16.85                 | -0.00     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 1000        | 0           | 16.85                    | 16.79                 | 0.05      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 1000        | 5000        | 16.85                    | 16.81                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 2000        | -5000       | 16.85                    | 16.81                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 2000        | 0           | 16.85                    | 16.80                 | 0.05      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 0                | 2000        | 5000        | 16.85                    | 16.84                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | -2000       | -5000       | 16.25                    | 16.21                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | -2000       | 0           | 16.25                    | 16.25                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | -2000       | 5000        | 16.25                    | 16.24                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | -1000       | -5000       | 16.25                    | 16.24                 | 0.01      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | -1000       | 0           | 16.25                    | 16.28                 | -0.03     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | -1000       | 5000        | 16.25                    | 16.23                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 0           | -5000       | 16.25                    | 16.23                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 0           | 0           | 16.25                    | 16.25                 | 0.00      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 0           | 5000        | 16.25                    | 16.23                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 1000        | -5000       | 16.25                    | 16.24                 | 0.02      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 1000        | 0           | 16.25                    | 16.27                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 1000        | 5000        | 16.25                    | 16.23                 | 0.03      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 2000        | -5000       | 16.25                    | 16.26                 | -0.01     | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 2000        | 0           | 16.25                    | 16.21                 | 0.04      | lone   | yes         | met        |
| perf_lone          | two taps, -6 dB, 544        | 15               | 2000        | 5000        | 16.25                    | 16.27                 | -0.02     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -2000       | -5000       | 21.77                    | 21.76                 | 0.02      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -2000       | 0           | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -2000       | 5000        | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -1000       | -5000       | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -1000       | 0           | 21.77                    | 21.77                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | -1000       | 5000        | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 0           | -5000       | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 0           | 0           | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 0           | 5000        | 21.77                    | 21.77                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 1000        | -5000       | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 1000        | 0           | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 1000        | 5000        | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 2000        | -5000       | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 2000        | 0           | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | -15              | 2000        | 5000        | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -2000       | -5000       | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -2000       | 0           | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -2000       | 5000        | 21.77                    | 21.76                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -1000       | -5000       | 21.77                    | 21.77                 | -0.01     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -1000       | 0           | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | -1000       | 5000        | 21.77                    | 21.78                 | -0.01     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 0           | -5000       | 21.77                    | 21.78                 | -0.01     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 0           | 0           | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 0           | 5000        | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 1000        | -5000       | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 1000        | 0           | 21.77                    | 21.78                 | -0.01     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 1000        | 5000        | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 2000        | -5000       | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 2000        | 0           | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 0                | 2000        | 5000        | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -2000       | -5000       | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -2000       | 0           | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -2000       | 5000        | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -1000       | -5000       | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -1000       | 0           | 21.77                    | 21.78                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | -1000       | 5000        | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 0           | -5000       | 21.77                    | 21.77                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 0           | 0           | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 0           | 5000        | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 1000        | -5000       | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 1000        | 0           | 21.77                    | 21.78                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 1000        | 5000        | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 2000        | -5000       | 21.77                    | 21.78                 | -0.00     | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 2000        | 0           | 21.77                    | 21.76                 | 0.01      | lone   | yes         | met        |
| perf_lone          | EVA, 77                     | 15               | 2000        | 5000        | 21.77                    | 21.77                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -2000       | -5000       | 22.04                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -2000       | 0           | 22.04                    | 22.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -2000       | 5000        | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -1000       | -5000       | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -1000       | 0           | 22.04                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | -1000       | 5000        | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 0           | -5000       | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 0           | 0           | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 0           | 5000        | 22.04                    | 22.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 1000        | -5000       | 22.04                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 1000        | 0           | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 1000        | 5000        | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 2000        | -5000       | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 2000        | 0           | 22.04                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | -15              | 2000        | 5000        | 22.04                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -2000       | -5000       | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -2000       | 0           | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -2000       | 5000        | 22.04                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -1000       | -5000       | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -1000       | 0           | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | -1000       | 5000        | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 0           | -5000       | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 0           | 0           | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 0           | 5000        | 22.04                    | 22.04                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 1000        | -5000       | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 1000        | 0           | 22.04                    | 22.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 1000        | 5000        | 22.04                    | 22.05                 | -0.01     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 2000        | -5000       | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 2000        | 0           | 22.04                    | 22.04                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 0                | 2000        | 5000        | 22.04                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -2000       | -5000       | 22.05                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -2000       | 0           | 22.05                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -2000       | 5000        | 22.05                    | 22.03                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -1000       | -5000       | 22.05                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -1000       | 0           | 22.05                    | 22.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | -1000       | 5000        | 22.05                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 0           | -5000       | 22.05                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 0           | 0           | 22.05                    | 22.05                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 0           | 5000        | 22.05                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 1000        | -5000       | 22.05                    | 22.04                 | 0.00      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 1000        | 0           | 22.05                    | 22.05                 | -0.00     | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 1000        | 5000        | 22.05                    | 22.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 2000        | -5000       | 22.05                    | 22.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 2000        | 0           | 22.05                    | 22.04                 | 0.01      | lone   | yes         | met        |
| perf_lone          | ETU, 154                    | 15               | 2000        | 5000        | 22.05                    | 22.04                 | 0.01      | lone   | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -2000       | -5000       | 20.04                    | 19.95                 | 0.09      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -2000       | 0           | 20.04                    | 19.97                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -2000       | 5000        | 20.04                    | 19.98                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -1000       | -5000       | 20.04                    | 20.02                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -1000       | 0           | 20.04                    | 20.03                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | -1000       | 5000        | 20.04                    | 20.02                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 0           | -5000       | 20.04                    | 20.03                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 0           | 0           | 20.01                    | 20.01                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 0           | 5000        | 20.04                    | 20.04                 | 0.00      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 1000        | -5000       | 20.04                    | 20.03                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 1000        | 0           | 20.01                    | 20.00                 | 0.01      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 1000        | 5000        | 20.04                    | 20.01                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 2000        | -5000       | 20.04                    | 19.97                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 2000        | 0           | 20.04                    | 19.99                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 0          | 0                | 2000        | 5000        | 20.04                    | 19.97                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | -2000       | -5000       | 20.10                    | 20.02                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | -2000       | 0           | 20.10                    | 20.02                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | -2000       | 5000        | 20.10                    | 20.02                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | -1000       | -5000       | 20.10                    | 20.06                 | 0.04      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | -1000       | 0           | 20.10                    | 20.08                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | -1000       | 5000        | 20.10                    | 20.09                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 0           | -5000       | 20.10                    | 20.10                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 0           | 0           | 20.01                    | 20.01                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 0           | 5000        | 20.10                    | 20.09                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 1000        | -5000       | 20.10                    | 20.09                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 1000        | 0           | 20.10                    | 20.08                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 1000        | 5000        | 20.10                    | 20.07                 | 0.03      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 2000        | -5000       | 20.10                    | 20.04                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 2000        | 0           | 20.10                    | 20.04                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 224        | 0                | 2000        | 5000        | 20.10                    | 20.04                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | -2000       | -5000       | 20.01                    | 19.93                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | -2000       | 0           | 20.01                    | 19.94                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | -2000       | 5000        | 20.01                    | 19.94                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | -1000       | -5000       | 20.01                    | 19.99                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | -1000       | 0           | 20.01                    | 20.00                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | -1000       | 5000        | 20.04                    | 20.02                 | 0.01      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 0           | -5000       | 20.01                    | 20.01                 | 0.00      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 0           | 0           | 20.04                    | 20.04                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 0           | 5000        | 20.01                    | 20.00                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 1000        | -5000       | 20.04                    | 20.03                 | 0.00      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 1000        | 0           | 20.01                    | 20.00                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 1000        | 5000        | 20.01                    | 20.00                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 2000        | -5000       | 20.01                    | 19.96                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 2000        | 0           | 20.01                    | 19.95                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 448        | 0                | 2000        | 5000        | 20.01                    | 19.97                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | -2000       | -5000       | 19.97                    | 19.88                 | 0.09      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | -2000       | 0           | 19.97                    | 19.89                 | 0.08      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | -2000       | 5000        | 19.97                    | 19.87                 | 0.10      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | -1000       | -5000       | 19.97                    | 19.95                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | -1000       | 0           | 20.01                    | 20.00                 | 0.01      | fifth  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | -1000       | 5000        | 19.94                    | 19.93                 | 0.01      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 0           | -5000       | 20.00                    | 20.00                 | 0.00      | second | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 0           | 0           | 19.97                    | 19.97                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 0           | 5000        | 19.97                    | 19.97                 | 0.00      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 1000        | -5000       | 19.97                    | 19.96                 | 0.00      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 1000        | 0           | 19.97                    | 19.95                 | 0.02      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 1000        | 5000        | 19.97                    | 19.96                 | 0.01      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 2000        | -5000       | 19.97                    | 19.91                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 2000        | 0           | 19.97                    | 19.92                 | 0.05      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 464        | 0                | 2000        | 5000        | 19.97                    | 19.90                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | -2000       | -5000       | 19.69                    | 19.34                 | 0.35      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | -2000       | 0           | 19.69                    | 19.41                 | 0.28      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | -2000       | 5000        | 19.69                    | 19.37                 | 0.32      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | -1000       | -5000       | 19.69                    | 19.59                 | 0.10      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | -1000       | 0           | 19.69                    | 19.61                 | 0.07      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | -1000       | 5000        | 19.69                    | 19.64                 | 0.04      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 0           | -5000       | 19.41                    | 19.39                 | 0.02      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 0           | 0           | 19.72                    | 19.72                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 0           | 5000        | 19.41                    | 19.38                 | 0.02      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 1000        | -5000       | 19.41                    | 19.38                 | 0.03      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 1000        | 0           | 19.41                    | 19.38                 | 0.03      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 1000        | 5000        | 19.41                    | 19.39                 | 0.02      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 2000        | -5000       | 19.69                    | 19.55                 | 0.13      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 2000        | 0           | 19.69                    | 19.54                 | 0.15      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 480        | 0                | 2000        | 5000        | 19.69                    | 19.52                 | 0.17      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | -2000       | -5000       | 18.24                    | 17.87                 | 0.38      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | -2000       | 0           | 18.24                    | 17.89                 | 0.35      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | -2000       | 5000        | 18.24                    | 17.86                 | 0.38      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | -1000       | -5000       | 18.82                    | 18.75                 | 0.07      | fifth  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | -1000       | 0           | 18.24                    | 18.07                 | 0.18      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | -1000       | 5000        | 18.82                    | 18.73                 | 0.09      | fifth  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 0           | -5000       | 18.82                    | 18.74                 | 0.08      | fifth  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 0           | 0           | 18.02                    | 18.02                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 0           | 5000        | 17.62                    | 17.58                 | 0.04      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 1000        | -5000       | 18.02                    | 17.93                 | 0.09      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 1000        | 0           | 18.24                    | 18.12                 | 0.13      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 1000        | 5000        | 18.24                    | 18.12                 | 0.13      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 2000        | -5000       | 18.24                    | 17.84                 | 0.41      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 2000        | 0           | 18.24                    | 17.90                 | 0.34      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 512        | 0                | 2000        | 5000        | 18.24                    | 17.72                 | 0.52      | narrow | yes         | missed     |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | -2000       | -5000       | 16.52                    | 16.25                 | 0.27      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | -2000       | 0           | 16.52                    | 16.33                 | 0.19      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | -2000       | 5000        | 16.52                    | 16.24                 | 0.28      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | -1000       | -5000       | 16.25                    | 16.22                 | 0.02      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | -1000       | 0           | 16.52                    | 16.46                 | 0.06      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | -1000       | 5000        | 16.52                    | 16.42                 | 0.10      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 0           | -5000       | 17.15                    | 17.12                 | 0.03      | fifth  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 0           | 0           | 16.54                    | 16.54                 | 0.00      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 0           | 5000        | 16.25                    | 16.24                 | 0.01      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 1000        | -5000       | 16.25                    | 16.20                 | 0.04      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 1000        | 0           | 16.54                    | 16.46                 | 0.08      | first  | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 1000        | 5000        | 16.25                    | 16.18                 | 0.07      | fourth | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 2000        | -5000       | 16.52                    | 16.27                 | 0.25      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 2000        | 0           | 16.52                    | 16.32                 | 0.20      | narrow | yes         | met        |
| perf_full_opposite | two taps, -6 dB, 544        | 0                | 2000        | 5000        | 16.52                    | 16.40                 | 0.12      | narrow | yes         | met        |
