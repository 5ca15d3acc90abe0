# Discriminator sweep

Command: `cd model && python3 -m dfcmodel.studies.discriminator_sweep`

Revision: df97992 with uncommitted model or case files

Every ZC reference of 3 to 100 PRBs (30 groups, both base sequence numbers
from 6 PRBs, 12 cyclic shifts) and 600 random phase-code
sequences each for 1 and 2 PRBs go through the fixed-point estimator. The
DMRS is noise-free on a flat channel at the nominal bin level
(2675 per RE), with the offsets -2000, -1000, 0, 1000, 2000 Hz
and timing errors from -0.5 to 0.5 µs in steps of 0.125 µs. The bins come
from a floating-point FFT rounded to integers. Each reading is taken as the
only discriminator reading of an unlocked user whose NCO is at 0 Hz, and the
branch is chosen with the loop engine's own rule. A wrong branch is a choice
that is one or more turns (2 kHz) away from the true offset.

| PRBs      | sequences | gain at τ = 0  | max bias at 0 Hz (Hz) | max error at ±2 kHz (Hz) | wrong, |τ| ≤ 0.25 µs | wrong, |τ| ≤ 0.375 µs | wrong, |τ| ≤ 0.5 µs | readings |
|-----------|-----------|----------------|-----------------------|--------------------------|----------------------|-----------------------|---------------------|----------|
| 1 to 2    | 1200      | 0.832 to 1.311 | 1780                  | 2060                     | 0                    | 36                    | 227                 | 54000    |
| 3 to 5    | 1080      | 0.921 to 1.106 | 871                   | 952                      | 0                    | 0                     | 0                   | 48600    |
| 6 to 12   | 5040      | 0.814 to 1.124 | 1265                  | 1389                     | 0                    | 0                     | 48                  | 226800   |
| 13 to 25  | 9360      | 0.863 to 1.105 | 590                   | 670                      | 0                    | 0                     | 0                   | 421200   |
| 26 to 50  | 18000     | 0.946 to 1.049 | 113                   | 278                      | 0                    | 0                     | 0                   | 810000   |
| 51 to 100 | 36000     | 0.955 to 1.051 | 49                    | 289                      | 0                    | 0                     | 0                   | 1620000  |

The gain column is the reading divided by the offset at ±2 kHz and zero
timing, so it shows how well γ predicts each reference's true gain.
Over the ZC references, γ_j lies between -565 and 12417 and |σ_j| is at most 687.

From 3 PRBs, 48 readings pick a wrong branch. They come from 8 references (6
PRBs, group 2, v = 1, n_cs 0, 1, 6, 7; 6 PRBs, group 27, v = 1, n_cs 0, 5,
6, 11), at timing errors of -0.5 µs and 0.5 µs and offsets of -2000, -1000,
0, 1000, 2000 Hz. Their bias is larger than the 1 kHz of room that the
branch choice has at any offset. This misses the target of no wrong branch
up to ±0.5 µs, and the sweep stays in the project with these cases open. The
1- and 2-PRB phase codes, for which lock is not promised, pick 227 wrong
branches.

The bias at 0 Hz is what a locked user's watcher sees. From 3 PRBs it is at
most 1265 Hz and stays under the watch threshold of 1.5 kHz. On the 1- and
2-PRB phase codes it reaches 1780 Hz.

Cause. On chirp-like sequences a timing error turns the channel phase across
each PRB, and the leakage of a frequency offset looks the same in the
interior of the allocation. The self term that is subtracted per PRB is the
flat-channel one, so the slope is left over and reads as an offset. The
branch choice has 1 kHz of room at any offset, and gain error and timing
bias together exceed it in the cases listed. A discriminator that also
removes a slope within each PRB has no timing bias, but on some sequences it
keeps almost no response to frequency: over every ZC reference of 3 to 25
PRBs its exact gain falls to 0.013 per RE (10 PRBs, group 29, v = 1, n_cs =
7), against about 2 for a random-like sequence, and a gain that small cannot
be predicted from near neighbours. It was therefore not taken.

Wrong branches from 3 PRBs:

| PRBs | group | v | n_cs | offset (Hz) | τ (µs) | reading error (Hz) |
|------|-------|---|------|-------------|--------|--------------------|
| 6    | 2     | 1 | 0    | -2000       | -0.5   | 1244               |
| 6    | 2     | 1 | 0    | -1000       | -0.5   | 1259               |
| 6    | 2     | 1 | 0    | 0           | -0.5   | 1265               |
| 6    | 2     | 1 | 0    | 0           | 0.5    | -1249              |
| 6    | 2     | 1 | 0    | 1000        | 0.5    | -1249              |
| 6    | 2     | 1 | 0    | 2000        | 0.5    | -1243              |
| 6    | 2     | 1 | 1    | -2000       | -0.5   | 1246               |
| 6    | 2     | 1 | 1    | -1000       | -0.5   | 1254               |
| 6    | 2     | 1 | 1    | 0           | -0.5   | 1253               |
| 6    | 2     | 1 | 1    | 0           | 0.5    | -1261              |
| 6    | 2     | 1 | 1    | 1000        | 0.5    | -1258              |
| 6    | 2     | 1 | 1    | 2000        | 0.5    | -1249              |
| 6    | 2     | 1 | 6    | 0           | -0.5   | -1264              |
| 6    | 2     | 1 | 6    | 1000        | -0.5   | -1258              |
| 6    | 2     | 1 | 6    | 2000        | -0.5   | -1249              |
| 6    | 2     | 1 | 6    | -2000       | 0.5    | 1232               |
| 6    | 2     | 1 | 6    | -1000       | 0.5    | 1242               |
| 6    | 2     | 1 | 6    | 0           | 0.5    | 1249               |
| 6    | 2     | 1 | 7    | 0           | -0.5   | -1252              |
| 6    | 2     | 1 | 7    | 1000        | -0.5   | -1248              |
| 6    | 2     | 1 | 7    | 2000        | -0.5   | -1242              |
| 6    | 2     | 1 | 7    | -2000       | 0.5    | 1248               |
| 6    | 2     | 1 | 7    | -1000       | 0.5    | 1257               |
| 6    | 2     | 1 | 7    | 0           | 0.5    | 1260               |
| 6    | 27    | 1 | 0    | 0           | -0.5   | -1250              |
| 6    | 27    | 1 | 0    | 1000        | -0.5   | -1249              |
| 6    | 27    | 1 | 0    | 2000        | -0.5   | -1242              |
| 6    | 27    | 1 | 0    | -2000       | 0.5    | 1246               |
| 6    | 27    | 1 | 0    | -1000       | 0.5    | 1259               |
| 6    | 27    | 1 | 0    | 0           | 0.5    | 1265               |
| 6    | 27    | 1 | 5    | -2000       | -0.5   | 1249               |
| 6    | 27    | 1 | 5    | -1000       | -0.5   | 1255               |
| 6    | 27    | 1 | 5    | 0           | -0.5   | 1262               |
| 6    | 27    | 1 | 5    | 0           | 0.5    | -1252              |
| 6    | 27    | 1 | 5    | 1000        | 0.5    | -1248              |
| 6    | 27    | 1 | 5    | 2000        | 0.5    | -1242              |
| 6    | 27    | 1 | 6    | -2000       | -0.5   | 1233               |
| 6    | 27    | 1 | 6    | -1000       | -0.5   | 1241               |
| 6    | 27    | 1 | 6    | 0           | -0.5   | 1250               |
| 6    | 27    | 1 | 6    | 0           | 0.5    | -1264              |
| 6    | 27    | 1 | 6    | 1000        | 0.5    | -1257              |
| 6    | 27    | 1 | 6    | 2000        | 0.5    | -1248              |
| 6    | 27    | 1 | 11   | 0           | -0.5   | -1263              |
| 6    | 27    | 1 | 11   | 1000        | -0.5   | -1259              |
| 6    | 27    | 1 | 11   | 2000        | -0.5   | -1247              |
| 6    | 27    | 1 | 11   | -2000       | 0.5    | 1248               |
| 6    | 27    | 1 | 11   | -1000       | 0.5    | 1255               |
| 6    | 27    | 1 | 11   | 0           | 0.5    | 1253               |

Gain rules on slowly turning groups (reading of +2 kHz at zero timing, v = 0,
n_cs = 0):

| PRBs | group | gain 2 assumed (Hz) | 2(1 - |a|²) (Hz) | γ (Hz) |
|------|-------|---------------------|------------------|--------|
| 4    | 0     | 403                 | 749              | 2060   |
| 4    | 29    | 404                 | 751              | 2066   |
| 6    | 0     | 373                 | 1807             | 1907   |
| 6    | 29    | 372                 | 1805             | 1906   |
| 10   | 0     | 988                 | 2673             | 2020   |
| 10   | 29    | 988                 | 2673             | 2019   |
| 25   | 0     | 750                 | 2946             | 1986   |
| 25   | 29    | 753                 | 2956             | 1993   |
| 50   | 0     | 773                 | 2783             | 2024   |
| 50   | 29    | 774                 | 2787             | 2027   |
| 100  | 0     | 777                 | 2774             | 1996   |
| 100  | 29    | 780                 | 2783             | 2001   |
